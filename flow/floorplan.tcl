# ==============================================================================
# floorplan.tcl : macro placement for bpm_tile
# ==============================================================================
# A fakeram or fakeregfile has every signal pin on its west edge (M4) in R0,
# and on its east edge in MY.

set block [ord::get_db_block]
set core  [$block getCoreArea]

set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set core_width  [expr {$core_right - $core_left}]
set core_centre [expr {($core_left + $core_right) / 2}]

# ---- bands
set edge_strip  15.0
set channel     12.0
set ingress_gap 12.0

# Every instance of a master whose name matches pattern, sorted by name.
proc find_macros {master pattern expected} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $expected} {
    utl::error FLW 921 "expected $expected $master matching $pattern, found [llength $found]"
  }
  set insts {}
  foreach entry [lsort -index 0 $found] { lappend insts [lindex $entry 1] }
  return $insts
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# ---- pool SRAMs, north edge
# Two facing pairs centred on the quarter lines, pins towards a logic channel
# inside each pair. The pool manager fills the band below them. place_macro
# rounds the origin up to the M4 track, so one track is kept below the top.
set pool_rams [find_macros fakeram_256x64 {^u_pool_manager/.*u_pool_ram[0-3]} 4]
set pool_width  [macro_width [lindex $pool_rams 0]]
set pool_bottom [expr {$core_top - [macro_height [lindex $pool_rams 0]] - 0.048}]

foreach {west east} $pool_rams quarter {0.25 0.75} {
  set centre [expr {$core_left + $quarter * $core_width}]
  place $west [expr {$centre - $channel / 2 - $pool_width}] $pool_bottom MY
  place $east [expr {$centre + $channel / 2}]               $pool_bottom R0
}

# ---- portal SRAMs, south corners
# Flush with the south edge just inside the edge strips, pins facing the
# centre.
lassign [find_macros fakeram_256x128 {^u_portal_queues/.*u_portal_ram[01]} 2] portal_west portal_east
place $portal_west [expr {$core_left + $edge_strip}] $core_bottom MY
place $portal_east [expr {$core_right - $edge_strip - [macro_width $portal_east]}] $core_bottom R0

# ---- ingress FIFO and flow table, south centre
# The two FIFO halves face each other across a channel on the centre line.
# The flow table stands east of them, pins towards the channel behind the
# upper half. The ingress input registers sit in the gap below.
set fifo_low   [find_macros fakeregfile_64x64 {^u_ingress_fifo/.*_lo\M} 1]
set fifo_high  [find_macros fakeregfile_64x64 {^u_ingress_fifo/.*_hi\M} 1]
set flow_table [find_macros fakeram7_256x32 {^u_flow_classifier/} 1]
set fifo_width [macro_width $fifo_low]
set fifo_bottom [expr {$core_bottom + $ingress_gap}]

place $fifo_low   [expr {$core_centre - $channel / 2 - $fifo_width}]  $fifo_bottom MY
place $fifo_high  [expr {$core_centre + $channel / 2}]                $fifo_bottom R0
place $flow_table [expr {$core_centre + $channel * 1.5 + $fifo_width}] $fifo_bottom R0
