# ==============================================================================
# eco_extract.tcl : OpenRCX extraction of a routed database, in a session of its own
# ==============================================================================
# Run through the flow's environment (make run). ECO_DB names the database
# in RESULTS_DIR, ECO_STAGE the stage: the SPEF is written as
# RESULTS_DIR/5_4_<ECO_STAGE>.spef, read for each corner, and the stage's
# slack rows go to FLOW_REPORTS/stage_slack.csv.
#
# The extraction runs apart from the ECO's edits because OpenRCX orders every
# net's wire again as it extracts: the shapes stay, but each wire is encoded
# as one chain through its vias. Written back (run r22e), that encoding gave
# the DEF, and so the GDS, M2 ends without their extension at the vias
# (deck V1.M2.EN.2 25,337) and the router's check corner spacing on nets that
# the ECO never touched. The database is therefore never written here.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_slack.tcl]
load_design $::env(ECO_DB) 5_route.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_$::env(ECO_STAGE).spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "$::env(ECO_STAGE): [sta::max_slew_violation_count] slew and\
      [sta::max_capacitance_violation_count] capacitance violations"
stage_slack $::env(ECO_STAGE)
