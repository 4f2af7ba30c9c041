# ==============================================================================
# scan_shift_netlist.tcl : netlist of a database for the shift simulation
# ==============================================================================
# Run as: openroad -no_init -exit scan_shift_netlist.tcl, with DATABASE and
# NETLIST set, and CASE set to a Tcl file applied before writing (a test input).

read_db $::env(DATABASE)

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

write_verilog $::env(NETLIST)
