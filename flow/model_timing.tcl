# ==============================================================================
# model_timing.tcl : the ring links of two stops timed from the tile's models
# ==============================================================================
# One corner in OpenSTA: the standard cells of the corner (for the parent's
# driving cells), the tile's late model for setup and its early model for
# hold, the parent of flat_timing.tcl with every tile a model instance, and
# the parent's SDC. Writes the worst setup and hold path of each ring link
# into each tile, in the "link" lines of flat_timing.tcl, for
# scripts/check_model_timing.py to hold against the flat figures.

set libraries [string trim [read [open $::env(MODEL_LIBS)]]]
if {[llength $libraries] == 0} {
  error "model_timing: no Liberty files in $::env(MODEL_LIBS)"
}
foreach library $libraries {
  read_liberty $library
}
read_liberty -max $::env(MODEL_LATE)
read_liberty -min $::env(MODEL_EARLY)

read_verilog $::env(MODEL_PARENT)
link_design $::env(MODEL_TOP)
foreach sdc $::env(MODEL_SDC) {
  read_sdc $sdc
}

set tiles $::env(MODEL_TILES)
foreach tile $tiles {
  set cell [get_lib_cells -of_objects [get_cells $tile]]
  if {[get_name $cell] ne "bpm_tile"} {
    error "model_timing: $tile is not a bpm_tile model"
  }
}

# ---- ring links into each tile
# A link ends at the model's input pins, whose setup and hold arcs stand for
# the registers behind them.
set out [open $::env(MODEL_OUT) w]
puts $out "corner $::env(MODEL_CORNER)"
puts $out "top $::env(MODEL_TOP)"
source [file join [file dirname [info script]] link_timing.tcl]
link_timing $out $tiles -to
puts $out "end"
close $out
