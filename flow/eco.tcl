# ==============================================================================
# eco.tcl : timing ECO on the routed database, in sessions of their own
# ==============================================================================
# Run through the flow's environment (make run). This session loads no
# design: it starts one OpenROAD session for each step, each with the flow's
# own command line (OPENROAD_CMD) and its log in LOG_DIR, and stops on the
# first that fails.
#
#   5_4_eco_in       flow/eco_extract.tcl: OpenRCX on 5_3_fillcell.odb, slack
#   5_4_eco_repair   flow/eco_repair.tcl: repair on extracted wires and the
#                    route of the changed nets, 5_4_eco.odb
#   <route>_check_*  flow/eco_check.tcl: the router's rule check in windows
#                    round the wires that the last route made, in sessions
#                    side by side
#   5_4_eco_1..3     flow/eco_reroute.tcl: the nets that the last route's
#                    report or the rule check named, routed again, while any
#                    are named
#   5_4_eco_out      flow/eco_extract.tcl: OpenRCX on 5_4_eco.odb, slack
#
# Extraction never shares a session with a step that writes the database,
# since OpenRCX encodes every wire again (flow/eco_extract.tcl). A second
# detailed_route in one session stops with DRT-0053 (run r22d), so each
# route has a session of its own as well.
#
# The route's own report is not enough: it holds the untouched nets as
# special wiring, against which the router keeps neither corner spacing nor
# the end-of-line rules (flow/eco_check.tcl). Each route is therefore
# followed by the router's rule check in windows round its wires. A marker
# that names a net that any of the ECO's routes made sends every net that it
# names to the next round: on run r23's ECO database one more route of the
# 29 nets of sign-off's 27 routing lines left 2 (trial r23b). A marker that
# names no such net was there before the ECO, or lies between wires that it
# did not touch, and is only counted.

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

source [file join $here eco_route.tcl]

# ---- sessions side by side
# eco_sessions JOBS: each job is {stem script settings threads}; all start
# at once, each with the flow's command line at its own thread count, and
# the call returns once all have ended, or stops if any failed.
proc eco_sessions {jobs} {
  set running {}
  set start [clock seconds]
  foreach job $jobs {
    lassign $job stem script settings threads
    set log $::env(LOG_DIR)/$stem.log
    set assignments {}
    foreach {name value} $settings { lappend assignments $name=$value }
    set command [regsub -- {-threads\s+\S+} $::env(OPENROAD_CMD) "-threads $threads"]
    set channel [open |[list env {*}$assignments {*}$command -no_splash $script >& $log] w]
    lappend running $stem $channel $log
  }
  set failures {}
  foreach {stem channel log} $running {
    if {[catch {close $channel} message]} {
      puts [exec tail -n 30 $log]
      lappend failures "$stem ($message), log $log"
    }
  }
  set took [expr {[clock seconds] - $start}]
  puts [format "eco: %d sessions side by side took %d min %02d s" \
          [llength $jobs] [expr {$took / 60}] [expr {$took % 60}]]
  if {[llength $failures] > 0} {
    error "eco: [join $failures {; }]"
  }
}

# ---- the rule check of one route
# eco_check STEM CHANGED: checks the windows of REPORTS_DIR/STEM_tiles.txt in
# ECO_CHECK_SESSIONS sessions (3 unless set) that share the flow's threads,
# writes the nets to route again to REPORTS_DIR/STEM_check_nets.txt and
# returns them: every net of every marker that names a net of the dict
# CHANGED, which holds the names that the ECO's routes made.
proc eco_check {stem changed} {
  set reports $::env(REPORTS_DIR)
  set windows [nets_in $reports/${stem}_tiles.txt]
  if {[llength $windows] == 0} {
    error "eco: $reports/${stem}_tiles.txt holds no window"
  }
  set sessions [expr {[info exists ::env(ECO_CHECK_SESSIONS)] ? $::env(ECO_CHECK_SESSIONS) : 3}]
  set sessions [expr {min($sessions, [llength $windows])}]
  set threads [expr {max(1, $::env(NUM_CORES) / $sessions)}]
  # Windows go to the sessions in turn, not in runs, so that each session
  # gets a share of every part of the die.
  set jobs {}
  for {set k 1} {$k <= $sessions} {incr k} {
    set prefix $reports/${stem}_check_$k
    set out [open $prefix.tiles w]
    for {set w [expr {$k - 1}]} {$w < [llength $windows]} {incr w $sessions} {
      puts $out [lindex $windows $w]
    }
    close $out
    lappend jobs [list ${stem}_check_$k $::here/eco_check.tcl \
                    [list ECO_TILES $prefix.tiles ECO_CHECK $prefix] $threads]
  }
  eco_sessions $jobs

  set check_reports {}
  for {set k 1} {$k <= $sessions} {incr k} {
    set prefix $reports/${stem}_check_$k
    if {![file exists $prefix.done]} {
      error "eco: the rule check $prefix did not finish"
    }
    set count [string trim [exec cat $prefix.done]]
    for {set n 1} {$n <= $count} {incr n} {
      lappend check_reports ${prefix}_$n.rpt
    }
  }
  lassign [marker_nets $check_reports $changed] markers counted nets
  set out [open $reports/${stem}_check_nets.txt w]
  foreach net $nets { puts $out $net }
  close $out
  puts "eco: $stem: the rule check of [llength $windows] windows found $markers\
        markers, $counted of them on nets that the ECO routed, naming\
        [llength $nets] nets: [join $nets { }]"
  return $nets
}

proc add_routed {changed file} {
  foreach net [nets_in $file] {
    dict set changed [string map {\\ {}} $net] 1
  }
  return $changed
}

set reports $::env(REPORTS_DIR)
file delete {*}[glob -nocomplain $reports/5_4_eco*_nets.txt $reports/5_4_eco*_routed.txt \
                  $reports/5_4_eco*_tiles.txt $reports/5_4_eco*_check_*]

eco_session 5_4_eco_in $here/eco_extract.tcl {ECO_DB 5_3_fillcell.odb ECO_STAGE eco_in}
eco_session 5_4_eco_repair $here/eco_repair.tcl {}

# ---- rule check and further routes
# After each route: its own report's nets and the rule check's nets are
# routed again, for at most three further rounds; the rule check of the
# last round's route only reports.
set stem 5_4_eco
set changed [add_routed [dict create] $reports/${stem}_routed.txt]
set left {}
foreach round {1 2 3 {}} {
  set nets [dict create]
  foreach net [concat [nets_in $reports/${stem}_nets.txt] [eco_check $stem $changed]] {
    dict set nets $net 1
  }
  set left [lsort [dict keys $nets]]
  if {[llength $left] == 0 || $round eq {}} break
  set nets_file $reports/${stem}_next_nets.txt
  set out [open $nets_file w]
  foreach net $left { puts $out $net }
  close $out
  eco_session 5_4_eco_$round $here/eco_reroute.tcl \
    [list ECO_ROUND $round ECO_NETS $nets_file]
  set stem 5_4_eco_$round
  set changed [add_routed $changed $reports/${stem}_routed.txt]
}
set out [open $reports/5_4_eco_left_nets.txt w]
foreach net $left { puts $out $net }
close $out
if {[llength $left] > 0} {
  puts "eco: after three further rounds the route or the rule check still names\
        [llength $left] nets: [join $left { }]"
} else {
  puts "eco: neither the route nor the rule check names any net"
}

eco_session 5_4_eco_out $here/eco_extract.tcl {ECO_DB 5_4_eco.odb ECO_STAGE eco_out}
