# ==============================================================================
# outline.mk : die and core outline of bpm_tile
# ==============================================================================
# From the synthesis at CACHED_HANDLES = 6: 10,342 um2 of standard cells
# with 15,430 flops, and 6,437 um2 of macros. The scan swap adds 0.073 um2 a
# flop (1,126 um2), and hold buffers, taps, the clock tree and timing repair
# are allowed 15% on top, which gives 13,188 um2 of cells. At 54%
# utilization the core is 36,343 um2, which is 217.4 by 167.1 um at 1.3 to 1
# on whole sites and rows. The die leaves 1.08 um (four rows) around it.

export CORE_AREA = 1.08 1.08 218.484 168.21
export DIE_AREA  = 0 0 219.564 169.29
