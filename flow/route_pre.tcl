# ==============================================================================
# route_pre.tcl : scan enable tree before global route
# ==============================================================================
# The clock stage leaves the 15,500 scan enable pins on the one port buffer
# (60 pF), because repair_design there does not take the net up. Loaded
# afresh, without the case analysis of the placement SDC, it builds the
# tree.
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
