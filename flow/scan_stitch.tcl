# ==============================================================================
# scan_stitch.tcl : stitch the scan flops into chains by location
# ==============================================================================
# Chains 0 to 14 take the core_clk flops in vertical slices from west to
# east, and chain 15 takes the ingress_clk flops. Each chain runs down the
# west half of its slice and back up the east half, so that head and tail
# lie near the north edge. A chain never ends on the first stage of a
# synchronizer, whose output would then reach scan_out directly.

set block [ord::get_db_block]

proc flop_position {flop} {
  lassign [$flop getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ---- flops by clock domain
set core_flops    {}
set ingress_flops {}
foreach clock {core_clk ingress_clk} {
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    set flop [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$flop getMaster] getName]]} continue
    if {$clock eq "core_clk"} { lappend core_flops $flop } else { lappend ingress_flops $flop }
  }
}
utl::info FLW 911 "scan stitch: [llength $core_flops] core_clk and [llength $ingress_flops] ingress_clk flops"

# ---- order within a slice
proc serpentine {flops} {
  set placed {}
  foreach flop $flops { lappend placed [list {*}[flop_position $flop] $flop] }
  set placed [lsort -real -index 0 $placed]
  set half   [expr {[llength $placed] / 2}]
  set down   [lsort -real -decreasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set up     [lsort -real -increasing -index 1 [lrange $placed $half end]]
  set order  {}
  foreach entry [concat $down $up] { lappend order [lindex $entry 2] }
  return $order
}

proc is_first_sync_stage {flop} {
  return [regexp {sync[^/]*\.meta\M} [$flop getName]]
}

# Removes a net that drives nothing, its drivers, and so on back to the
# first net that still has a load.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_unloaded $input }
  }
  odb::dbNet_destroy $net
}

# ---- chains
set chains {}
set placed {}
foreach flop $core_flops { lappend placed [list [lindex [flop_position $flop] 0] $flop] }
set placed [lsort -real -index 0 $placed]
set count  [llength $placed]
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $count / 15}]
  set last  [expr {($chain + 1) * $count / 15 - 1}]
  set slice {}
  foreach entry [lrange $placed $first $last] { lappend slice [lindex $entry 1] }
  lappend chains [serpentine $slice]
}
lappend chains [serpentine $ingress_flops]

# ---- wiring
set index 0
foreach flops $chains {
  while {[llength $flops] > 1 && [is_first_sync_stage [lindex $flops end]]} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
  }

  set head [$block findBTerm "scan_in\[$index\]"]
  set tail [$block findBTerm "scan_out\[$index\]"]
  if {$head eq "NULL" || $tail eq "NULL" || [$head getNet] eq "NULL"} {
    utl::error FLW 912 "scan ports of chain $index not found"
  }

  set previous [$head getNet]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The tail drives scan_out in place of the constant from the RTL.
  set constant [$tail getNet]
  $tail disconnect
  $tail connect $previous
  if {$constant ne "NULL"} { remove_unloaded $constant }

  utl::info FLW 913 "scan chain $index: [llength $flops] flops"
  incr index
}
