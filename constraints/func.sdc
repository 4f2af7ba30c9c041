# ==============================================================================
# func.sdc : functional mode constraints for bpm_tile
# ==============================================================================
# Times in ps, capacitance in fF.

# ------------------------------------------------------------------- clocks
create_clock -name core_clk    -period 1162.574 [get_ports core_clk]
create_clock -name ingress_clk -period 2560.000 [get_ports ingress_clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks ingress_clk]
set_clock_uncertainty -hold  10 [get_clocks ingress_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------- mode
# Functional mode holds the scan enable low, so every scan flop and clock gate
# takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# -------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# ------------------------------------------------------------------ derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# -------------------------------------------------------------- port timing
source /opt/signoff/sdc.tcl
set core    [at_mean_arrival core_clk]
set ingress [at_mean_arrival ingress_clk]

# ring, core_clk
set ring_inputs  [get_ports {cw_in_valid cw_in_flit[*] cw_out_credit[*] ccw_in_valid ccw_in_flit[*] ccw_out_credit[*]}]
set ring_outputs [get_ports {cw_out_valid cw_out_flit[*] cw_in_credit[*] ccw_out_valid ccw_out_flit[*] ccw_in_credit[*]}]
set_input_delay  {*}$core -max 755 $ring_inputs
set_input_delay  {*}$core -min   0 $ring_inputs
set_output_delay {*}$core -max 755 $ring_outputs
set_output_delay {*}$core -min   0 $ring_outputs

# packet engine, ingress_clk
set ingress_inputs [get_ports {ingress_tvalid ingress_tdata[*]}]
set_input_delay  {*}$ingress -max 1150 $ingress_inputs
set_input_delay  {*}$ingress -min    0 $ingress_inputs
set_output_delay {*}$ingress -max 1150 [get_ports ingress_tready]
set_output_delay {*}$ingress -min    0 [get_ports ingress_tready]

# flow control and status, core_clk
set status_outputs [get_ports {depletion[*] status_*}]
set_output_delay {*}$core -max 580 $status_outputs
set_output_delay {*}$core -min   0 $status_outputs

# straps, scan chains 0 to 14 and reset, core_clk
set scan_inputs  {}
set scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_inputs  "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
set core_inputs  [get_ports [concat strap_* scan_en $scan_inputs]]
set core_outputs [get_ports $scan_outputs]
set_input_delay  {*}$core -max 580 $core_inputs
set_input_delay  {*}$core -min   0 $core_inputs
set_output_delay {*}$core -max 580 $core_outputs
set_output_delay {*}$core -min   0 $core_outputs

# scan chain 15, ingress_clk
set_input_delay  {*}$ingress -max 1150 [get_ports scan_in[15]]
set_input_delay  {*}$ingress -min    0 [get_ports scan_in[15]]
set_output_delay {*}$ingress -max  580 [get_ports scan_out[15]]
set_output_delay {*}$ingress -min    0 [get_ports scan_out[15]]

# ------------------------------------------------------- asynchronous paths
# The ingress FIFO pointers cross between the two unrelated clocks in Gray
# code through two-flop synchronizers. Each crossing is bounded to one core
# period, so that the pointer bits arrive within one cycle of each other.

# write pointer into the core domain
set_max_delay 1160 -ignore_clock_latency -from [get_clocks ingress_clk] -to [get_clocks core_clk]
# no hold check between clocks with no phase relation
set_false_path -hold -from [get_clocks ingress_clk] -to [get_clocks core_clk]

# read pointer and read-side ready into the ingress domain
set_max_delay 1160 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ingress_clk]
# no hold check between clocks with no phase relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ingress_clk]

# Both resets assert the reset synchronizers asynchronously, and each
# synchronizer releases its domain in its own clock. The arrival counts from
# the port.
set_input_delay {*}$core    0 [get_ports core_rst_n]
set_input_delay {*}$ingress 0 [get_ports ingress_rst_n]

# reset assertion, bounded to one core period
set_max_delay 1160 -ignore_clock_latency -from [get_ports {core_rst_n ingress_rst_n}]
# no hold check on a reset without a clock
set_false_path -hold -from [get_ports {core_rst_n ingress_rst_n}]
