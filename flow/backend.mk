# ==============================================================================
# backend.mk : clock tree, routing and final stage settings
# ==============================================================================
# Passed on the flow's command line for the clock, route and final stages
# only, so that the stamps of synthesis, floorplan and placement stay as they
# are. Each stage's list holds the names of its settings.

# $(call cell_list,FILE): the cells of a list in flow/cells, comments left out
cell_list = $(strip $(shell sed -e 's/\#.*//' $(1)))

# ---- clock tree
# Hold is repaired at both corners from the tree on. The tree is built of
# the cells of flow/cells/clock_tree.txt.
CORNERS       = slow fast
PRE_CTS_TCL   = $(CURDIR)/flow/clock_pre.tcl
CTS_BUF_LIST  = $(call cell_list,$(CURDIR)/flow/cells/clock_tree.txt)

# Setup and hold are repaired to the clock stage's margins in
# flow/stage_margins.csv, which scripts/check_stage_margins.py holds each
# full run to. The hold margin there replaces the 20 ps of flow/config.mk.
stage_margin       = $(shell awk -F, '$$1 == "$(1)" { print $$$(2) }' $(CURDIR)/flow/stage_margins.csv)
SETUP_SLACK_MARGIN = $(call stage_margin,clock,2)
HOLD_SLACK_MARGIN  = $(call stage_margin,clock,3)

# Sink clusters of 12 flops within 40 um. Ungated leaves had a median of 12
# loads (at most 15) and read 34 ps or less up to 15 fF at TT, and every
# leaf whose farthest sink lay within 40 um of its buffer read 37 ps or
# less (run r14), against the 60 ps clock slew limit. Given both, the tree
# builder does not search for its own.
CTS_CLUSTER_SIZE     = 12
CTS_CLUSTER_DIAMETER = 40

CLOCK_SETTINGS = CORNERS PRE_CTS_TCL CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
                 HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN

# ---- global and detailed route
# Signals stay on M2 to M7 (the platform's MAX_ROUTING_LAYER); M8 and M9
# carry power only.
# Timing is repaired after the tree at both corners. Global route is judged
# against its margin in flow/stage_margins.csv, not repaired again.
PRE_GLOBAL_ROUTE_TCL          = $(CURDIR)/flow/route_pre.tcl
PRE_DETAIL_ROUTE_TCL          = $(CURDIR)/flow/route_detail_pre.tcl
POST_GLOBAL_ROUTE_TCL         = $(CURDIR)/flow/route_post.tcl
SKIP_INCREMENTAL_REPAIR       = 1
DETAILED_ROUTE_END_ITERATION  = 30

ROUTE_SETTINGS = CORNERS PRE_GLOBAL_ROUTE_TCL PRE_DETAIL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL SKIP_INCREMENTAL_REPAIR \
                 DETAILED_ROUTE_END_ITERATION

# ---- timing ECO on the routed database
# Setup is repaired to 10 ps and hold to 5 ps on extracted wires; sign-off
# extracts its own, at a maximum and a minimum RC corner. On run r18's routed
# database after the ECO (run r21) the flow's extraction read setup +3.1 ps
# where sign-off read -6.0 ps on the same ring inputs: the 10 ps setup
# margin covers that 9.1 ps gap. Slew is repaired to 10% inside the 320 ps
# limit of the library and of sign-off.
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN  = 5
ECO_SLEW_MARGIN  = 10

# Register clock pins above 54 ps at SS get a clock buffer of their own. The
# clock slew limit of 60 ps is judged at TT, and the SS figure read 7 to 12%
# above it on runs r25 and r27, so 60 / 1.12 = 54 ps.
ECO_CLOCK_SLEW   = 54

ECO_SETTINGS = CORNERS DETAILED_ROUTE_END_ITERATION ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CLOCK_SLEW

# ---- final stage and GDS
# The fakeregfile ships no layout, like the fakerams.
GDS_ALLOW_EMPTY = fake.*

FINAL_SETTINGS = CORNERS GDS_ALLOW_EMPTY

# $(call settings,NAMES): the settings as command-line assignments
settings = $(foreach name,$(1),$(name)='$($(name))')
