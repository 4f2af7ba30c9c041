# ==============================================================================
# eco.tcl : timing ECO on the routed database, in sessions of their own
# ==============================================================================
# Run through the flow's environment (make run). This session loads no
# design: it starts one OpenROAD session for each step, each with the flow's
# own command line (OPENROAD_CMD) and its log in LOG_DIR, and stops on the
# first that fails.
#
#   5_4_eco_in     flow/eco_extract.tcl: OpenRCX on 5_3_fillcell.odb, slack
#   5_4_eco_repair flow/eco_repair.tcl: repair on extracted wires and the
#                  route of the changed nets, 5_4_eco.odb
#   5_4_eco_1..3   flow/eco_reroute.tcl: the nets that the last route left
#                  with violations, routed again, while any are left
#   5_4_eco_out    flow/eco_extract.tcl: OpenRCX on 5_4_eco.odb, slack
#
# Extraction never shares a session with a step that writes the database,
# since OpenRCX encodes every wire again (flow/eco_extract.tcl). A second
# detailed_route in one session stops with DRT-0053 (run r22d), so each
# route has a session of its own as well.

set here [file dirname [file normalize [info script]]]

proc eco_session {stem script settings} {
  set log $::env(LOG_DIR)/$stem.log
  set assignments {}
  foreach {name value} $settings { lappend assignments $name=$value }
  set start [clock seconds]
  set failed [catch {exec env {*}$assignments {*}$::env(OPENROAD_CMD) -no_splash $script >& $log} message]
  set took [expr {[clock seconds] - $start}]
  puts [format "eco: %s (%s) took %d min %02d s" $stem [file tail $script] \
          [expr {$took / 60}] [expr {$took % 60}]]
  if {$failed} {
    puts [exec tail -n 30 $log]
    error "eco: $stem failed ($message), log $log"
  }
}

proc nets_in {file} {
  if {![file exists $file]} {
    error "eco: $file is missing"
  }
  set in [open $file]
  set nets [split [string trim [read $in]] \n]
  close $in
  return [lsearch -all -inline -not -exact $nets {}]
}

set reports $::env(REPORTS_DIR)
file delete {*}[glob -nocomplain $reports/5_4_eco*_nets.txt]

eco_session 5_4_eco_in $here/eco_extract.tcl {ECO_DB 5_3_fillcell.odb ECO_STAGE eco_in}
eco_session 5_4_eco_repair $here/eco_repair.tcl {}

set nets_file $reports/5_4_eco_nets.txt
foreach round {1 2 3} {
  if {[llength [nets_in $nets_file]] == 0} break
  eco_session 5_4_eco_$round $here/eco_reroute.tcl \
    [list ECO_ROUND $round ECO_NETS $nets_file]
  set nets_file $reports/5_4_eco_${round}_nets.txt
}
set left [nets_in $nets_file]
if {[llength $left] > 0} {
  puts "eco: the route left violations on [llength $left] nets after three\
        further rounds: [join $left { }]"
} else {
  puts "eco: the route left no violations"
}

eco_session 5_4_eco_out $here/eco_extract.tcl {ECO_DB 5_4_eco.odb ECO_STAGE eco_out}
