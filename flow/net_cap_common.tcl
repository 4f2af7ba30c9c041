# ==============================================================================
# net_cap_common.tcl : parts shared by the net capacitance reports
# ==============================================================================
# Sourced by report_net_cap.tcl and report_net_estimates.tcl after load.tcl.

# read_net_lengths REPORTS WHO: dict of net name to {type length} from
# REPORTS/net_length.csv (scripts/net_length.py); an empty file is an error
proc read_net_lengths {reports who} {
  set lengths [dict create]
  set in [open $reports/net_length.csv]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line ,] name type length
    dict set lengths $name [list $type $length]
  }
  close $in
  if {[dict size $lengths] == 0} {
    error "$who: net_length.csv lists no net"
  }
  return $lengths
}

# wire_cap NAME: wire capacitance of a net at the slow corner (fF), or an
# empty string for a net that the database does not hold
proc wire_cap {name} {
  set net [get_nets -quiet $name]
  if {$net eq ""} { return "" }
  return [format %.3f [sta::capacitance_sta_ui [$net wire_capacitance [sta::find_scene slow] max]]]
}
