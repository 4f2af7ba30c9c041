# ==============================================================================
# bpm_pair.sdc : func mode of two stops timed flat
# ==============================================================================
# Times in ps, capacitance in fF.

# ------------------------------------------------------------------- clocks
# Each clock reaches both tiles at the same time from a driver of its own,
# the one that the tile's SDC gives to every input.
create_clock -name core_clk    -period 1162.574 [get_ports {core_clk_a core_clk_b}]
create_clock -name ingress_clk -period 2560.000 [get_ports {ingress_clk_a ingress_clk_b}]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks ingress_clk]
set_clock_uncertainty -hold  10 [get_clocks ingress_clk]

set_propagated_clock [all_clocks]

# --------------------------------------------------------------------- mode
set_case_analysis 0 [get_ports scan_en]

# -------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------ derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# ------------------------------------------------------- asynchronous paths
# The same exceptions as inside one tile: Gray-coded FIFO pointers between
# the two unrelated clocks, bounded to one core period, and no hold check
# between them.
set_max_delay 1160 -ignore_clock_latency -from [get_clocks ingress_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ingress_clk] -to [get_clocks core_clk]
set_max_delay 1160 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ingress_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ingress_clk]
