# ==============================================================================
# pins.tcl : pin sides and bands for bpm_tile
# ==============================================================================

set die [[ord::get_db_block] getDieArea]

set die_left   [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right  [ord::dbu_to_microns [$die xMax]]
set die_top    [ord::dbu_to_microns [$die yMax]]
set die_width  [expr {$die_right - $die_left}]
set middle     [expr {($die_bottom + $die_top) / 2}]
set centre     [expr {($die_left + $die_right) / 2}]

# ---- ring, west and east edges
# Clockwise traffic enters on the west and leaves on the east in the upper
# half, counterclockwise traffic the other way in the lower half, so that
# through flits run straight across.
set_io_pin_constraint -pin_names {cw_in_*}   -region left:$middle-$die_top
set_io_pin_constraint -pin_names {ccw_out_*} -region left:$die_bottom-$middle
set_io_pin_constraint -pin_names {cw_out_*}  -region right:$middle-$die_top
set_io_pin_constraint -pin_names {ccw_in_*}  -region right:$die_bottom-$middle

# ---- packet engine, south centre
set_io_pin_constraint -pin_names {ingress_*} \
  -region bottom:[expr {$centre - 40}]-[expr {$centre + 40}]

# ---- north edge
# The pool SRAM pairs stand on the quarter lines, so pins go between them:
# flow control, clock and reset in the centre gap, scan and straps at the
# west and east ends.
set quarter [expr {$die_width / 4}]
set_io_pin_constraint -pin_names {depletion* status_* core_clk core_rst_n} \
  -region top:[expr {$centre - 20}]-[expr {$centre + 20}]
set_io_pin_constraint -pin_names {scan_en scan_in* strap_*} \
  -region top:$die_left-[expr {$die_left + $quarter - 26}]
set_io_pin_constraint -pin_names {scan_out*} \
  -region top:[expr {$die_right - $quarter + 26}]-$die_right
