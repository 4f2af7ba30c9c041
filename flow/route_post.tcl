# ==============================================================================
# route_post.tcl : slack at global route, both corners
# ==============================================================================
# Parasitics are those of the guides, as the flow left them. One row a
# corner goes to reports/stage_slack.csv under the flow's work home (ps).

set csv $::env(WORK_HOME)/reports/stage_slack.csv
set out [open $csv a]
foreach corner $::env(CORNERS) {
  set row [list grt $corner]
  foreach side {max min} {
    lappend row [format %.1f [sta::worst_slack -corner $corner -$side]]
    lappend row [format %.1f [sta::total_negative_slack -corner $corner -$side]]
  }
  puts $out [join $row ,]
  puts "stage slack: [join $row ,]"
}
close $out

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(WORK_HOME)/reports/grt_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(WORK_HOME)/reports/grt_paths.txt
