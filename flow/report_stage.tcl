# ==============================================================================
# report_stage.tcl : setup and hold slack of one stage, both corners
# ==============================================================================
# Run through the flow's environment (make run) with CORNERS = slow fast.
# STAGE is place, clock, grt or final. Placement and the tree are timed on
# placement estimates, global route on its guides, the final stage on its
# extracted SPEF, read for each corner. One CSV row a corner is appended to
# FLOW_REPORTS/stage_slack.csv (ps).

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
set files {place {3_place.odb 3_place.sdc} clock {4_cts.odb 4_cts.sdc}
           grt {5_1_grt.odb 5_1_grt.sdc} final {6_final.odb 6_final.sdc}}
load_design {*}[dict get $files $stage]

# ---- parasitics
# From the tree on, clocks are propagated and their wires estimated on M5,
# as in the clock stage.
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
switch $stage {
  place -
  clock {
    estimate_parasitics -placement
  }
  grt {
    read_guides $::env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
  }
  final {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
}

# ---- slack
set csv $::env(FLOW_REPORTS)/stage_slack.csv
if {![file exists $csv]} {
  set out [open $csv w]
  puts $out "stage,corner,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps"
  close $out
}
set out [open $csv a]
foreach corner $::env(CORNERS) {
  set row [list $stage $corner]
  foreach side {max min} {
    lappend row [format %.1f [sta::worst_slack -corner $corner -$side]]
    lappend row [format %.1f [sta::total_negative_slack -corner $corner -$side]]
  }
  puts $out [join $row ,]
  puts "stage slack: [join $row ,]"
}
close $out

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(FLOW_REPORTS)/${stage}_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(FLOW_REPORTS)/${stage}_paths.txt
