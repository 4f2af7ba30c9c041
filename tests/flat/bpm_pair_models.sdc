# ==============================================================================
# bpm_pair_models.sdc : the parent's settings for the tile's Liberty models
# ==============================================================================
# Read after bpm_pair.sdc when each tile is its late and early model. The
# models carry the derates of the tile's func SDC in every arc, so the
# parent's own derates must not scale them again.
set_timing_derate -early 1.0 -cell_delay [get_lib_cells {bpm_tile_*/bpm_tile}]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells {bpm_tile_*/bpm_tile}]
