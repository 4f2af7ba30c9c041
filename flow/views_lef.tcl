# ==============================================================================
# views_lef.tcl : abstract LEF of bpm_tile
# ==============================================================================

read_db $::env(RESULTS_DIR)/$::env(VIEWS_DATABASE)

# Every occupied layer, M1 to M9 and the threshold implants, is obstructed
# over the whole block, so the parent routes over nothing. The signal pins
# (M4 on the west and east edges, M5 on the north and south) and the VDD and
# VSS straps on M8 and M9 lie inside these obstructions.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
