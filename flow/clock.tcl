# ==============================================================================
# clock.tcl : constraints and timing repair once the clock tree is built
# ==============================================================================
# Port budgets count from the mean clock arrival at the registers, which is
# known only now. The flow clears SDC_FILE by this stage, so the constraints
# come from FLOW_SDC_FILE.

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# The flow leaves the scan enable free, so that hold repair also covers the
# shift paths. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
