# ==============================================================================
# eco_check.tcl : the router's rule check of the ECO's database, in windows
# ==============================================================================
# A session of flow/eco.tcl, one of several that run side by side. It reads
# 5_4_eco.odb and runs the router's own rule check (drt::check_drc) on each
# window of ECO_TILES ("x0 y0 x1 y1" in database units, one a line), writing
# ECO_CHECK_<n>.rpt for the n-th window (counted from 1), and ECO_CHECK.done
# once every window is checked. It never writes the database.
#
# Why: the ECO's route holds every untouched net as special wiring
# (flow/eco_route.tcl), and against special wiring the router keeps neither
# corner spacing nor the end-of-line rules, and does not report them. On run
# r23 the route reported no violation and sign-off's routing check found 27,
# each between a net that the ECO routed and one that it held. The check of
# the whole die in one call went past 42 GB at 12 threads; a session of
# three 20 um windows took 4.3 GB, and a window about 20 s at 8 threads,
# 11 s of it reading the design, which each call repeats.

read_db $::env(RESULTS_DIR)/5_4_eco.odb

set prefix $::env(ECO_CHECK)
file delete $prefix.done
set file [open $::env(ECO_TILES)]
set windows [split [string trim [read $file]] \n]
close $file

set count 0
foreach window $windows {
  if {[llength $window] != 4 || [llength [lsearch -all -not -regexp $window {^[0-9]+$}]] > 0} {
    error "eco_check: '$window' in $::env(ECO_TILES) is no window"
  }
  incr count
  set report ${prefix}_$count.rpt
  file delete $report
  drt::check_drc -box $window -output_file $report -marker_name eco_check_$count
  if {![file exists $report]} {
    error "eco_check: the rule check of window $count ($window) wrote no report"
  }
}
if {$count == 0} {
  error "eco_check: $::env(ECO_TILES) holds no window"
}
set done [open $prefix.done w]
puts $done $count
close $done
puts "eco_check: $count windows checked"
