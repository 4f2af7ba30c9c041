# ==============================================================================
# views_netlist.tcl : final netlist of bpm_tile without physical cells
# ==============================================================================

read_db $::env(RESULTS_DIR)/$::env(VIEWS_DATABASE)

# ---- physical-only masters
# Taps, fillers and decaps have no Liberty cell and no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(VIEWS_OUT)
