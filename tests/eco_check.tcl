# ==============================================================================
# eco_check.tcl : the ECO's reading of the router's rule check, on known reports
# ==============================================================================
# Run by 'make eco-check-test' with tclsh. tests/cases/eco_check_markers.rpt
# holds three markers of the rule check on run r23's ECO database (trial t24):
# one between a net that the ECO routed and a bus bit that it held, one on a
# single net that it did not touch, and one between an ECO net and a net that
# it did not touch. The reading must send the nets of the first and the last
# to the next round and count the middle one only. tests/cases/eco_check_bad.rpt
# has a marker without its sources line, which must stop the reading.

source [file join [file dirname [info script]] .. flow eco_route.tcl]

set cases [file join [file dirname [info script]] cases]
set changed [dict create u_response_queue/net16203 1 u_response_queue/net9950 1]
set failures 0

lassign [marker_nets [list $cases/eco_check_markers.rpt] $changed] markers counted nets
set expected {{dequeue_response_data[108]} u_response_queue/_1336_ u_response_queue/net16203 u_response_queue/net9950}
if {$markers != 3 || $counted != 2 || $nets ne $expected} {
  puts "FAIL markers: read $markers markers, $counted of them counted, nets {$nets}; expected 3, 2, {$expected}"
  incr failures
} else {
  puts "PASS markers: 3 markers, 2 on ECO nets, nets {$nets}"
}

lassign [marker_nets [list $cases/eco_check_markers.rpt] [dict create]] markers counted nets
if {$counted != 0 || [llength $nets] != 0} {
  puts "FAIL no ECO nets: $counted markers counted, nets {$nets}"
  incr failures
} else {
  puts "PASS no ECO nets: nothing to route again"
}

if {[catch {marker_nets [list $cases/eco_check_bad.rpt] $changed} message]} {
  puts "PASS bad report stops the reading: $message"
} else {
  puts "FAIL bad report: a marker without sources was read as $message"
  incr failures
}

if {[catch {marker_nets [list $cases/eco_check_missing.rpt] $changed}]} {
  puts "PASS a missing report stops the reading"
} else {
  puts "FAIL a missing report was read"
  incr failures
}
exit [expr {$failures > 0}]
