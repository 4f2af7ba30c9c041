# ==============================================================================
# eco_repair.tcl : the ECO's repair of the routed database and its first route
# ==============================================================================
# A session of flow/eco.tcl. It reads 5_3_fillcell.odb with the SPEF that
# flow/eco_extract.tcl wrote from it, repairs slew, setup and hold, reroutes
# the nets that it changed, writes 5_4_eco.odb, and lists the nets that the
# route left with violations in REPORTS_DIR/5_4_eco_nets.txt.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ---- parasitics
# Placement estimates first, so that the resizer has a state to update, and
# over them the SPEF that flow/eco_extract.tcl wrote from this database in a
# session of its own, for every corner. Nets that the repair makes or changes
# fall back to placement estimates.
proc eco_read_spef {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_in.spef
  }
}
eco_read_spef

# ---- snapshot of cells and nets
# Fillers are taken out first, so that they count neither as removed cells
# nor as pins, and the repair has room for its new cells.
remove_fillers

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# ---- masters for new cells
# The route skips pin access and reads the access points that the route stage
# stored. With its own pin access, the router of run r22c crashed as it wrote
# the access points back (dbITerm::setAccessPoint, signal 11). A new or
# resized cell borrows those of a placed cell of its master, and the repair
# and the hold-cell trim are kept to masters that are placed already.
set placed_masters [dict create]
foreach inst [$block getInsts] {
  dict set placed_masters [[$inst getMaster] getName] 1
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE" || [dict exists $placed_masters [$master getName]]} continue
    set cells [get_lib_cells -quiet */[$master getName]]
    if {[llength $cells] > 0} { set_dont_use $cells }
  }
}

# ---- register clock pins over the clock slew bound
# The route can leave a leaf clock net longer than the tree built it: in run
# r27 one leaf net of 13 flops grew from 11.3 to 16.2 fF of wire, and 5 of
# its clock pins read 78 ps at SS and 72.9 ps at TT against sign-off's 60 ps.
# The pins over the bound get a tree buffer of their own at their centre, as
# the clock stage gives far sinks (flow/clock.tcl), and both nets are routed
# again with the other changed nets. The bound is at SS, which read 7 to 12%
# above sign-off's TT figure on runs r25 and r27.
set clock_slew_bound $::env(ECO_CLOCK_SLEW)
set slow_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_bound} continue
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend slow_clock_pins [$iterm getNet] [list $pin $iterm]
}
# The loads go to insert_buffer as timing pins, not as names: an instance
# name holds escaped brackets, which get_pins does not find again, and
# insert_buffer then moves nothing (run r29: RSZ-3015, the 5 pins stayed on
# their net at 72.9 ps). Each pin is checked on its new net afterwards.
set clock_index 0
set dbu [$block getDbUnitsPerMicron]
dict for {net entries} $slow_clock_pins {
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    lassign $entry pin iterm
    lappend pins $pin
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  set net_name [$net getName]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
    -buffer_name eco_clock_buffer_$clock_index -net_name eco_clock_$clock_index
  foreach entry $entries {
    set iterm [lindex $entry 1]
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getName] eq $net_name} {
      error "eco_repair: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still on $net_name after insert_buffer"
    }
  }
  puts "eco_repair: $net_name gives $count clock pins over $clock_slew_bound ps to eco_clock_buffer_$clock_index"
  incr clock_index
}
puts "eco_repair: $clock_index leaf clock nets split"
if {$clock_index > 0} {
  eco_read_spef
}

# ---- hold cells that hold the setup of their paths
# The clock stage's trim (flow/hold_trim.tcl), now on extracted wires, to the
# ECO's own margins.
source [file join [file dirname [info script]] hold_trim.tcl]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 5}]
trim_hold_cells $setup_margin $hold_margin [dict keys $placed_masters]
# replace_cell leaves the parasitics state stale for the resizer (EST-0104 in
# repair_design); the nets keep their wires, so the same SPEF is read again.
eco_read_spef

# ---- repair: design rules, setup, then hold
# No incremental global route runs beside the repair: on run r22 it stopped
# setup repair at its first move (GRT-0703, no routed segment reaches a pin
# of a changed net). The changed nets get new guides from a global route
# after the repair instead.
set design_args [list -verbose]
lappend design_args -slew_margin $::env(ECO_SLEW_MARGIN)
if {[info exists ::env(CAP_MARGIN)]}  { lappend design_args -cap_margin  $::env(CAP_MARGIN) }
repair_design {*}$design_args

repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# ---- legalise the new and resized cells
# Every other cell is locked, so that no routed cell moves, and released
# afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---- wires of the changed nets
# Every net whose pins were added, removed, moved or resized loses its wire,
# and all other wires stay.
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
  dict set changed_cells $name 1
}
set removed 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}

set changed_nets 0
set new_nets 0
set to_route 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name]} {
    incr new_nets
    set dirty 1
  } else {
    set dirty [expr {[dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$dirty} break
      set dirty [dict exists $changed_cells [[$iterm getInst] getName]]
    }
  }
  if {$dirty} {
    incr changed_nets
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  if {[$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    incr to_route
  }
}
puts "eco: [dict size $changed_cells] new, resized or moved cells, $removed removed"
puts "eco: $changed_nets changed nets ($new_nets new), $to_route nets to route"

# ---- guides of the unwired nets (flow/eco_route.tcl)
eco_guides

# ---- access points of new and resized cells
# A cell borrows the access points of a placed cell of the same master and
# orientation at the same offset to the M1 and M2 tracks, which is how the
# router groups its cells. A cell without such a twin takes one at the other
# M1 offset. A resized cell still points to the access points of its old
# master and borrows as well.
proc track_pitch {block level} {
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    if {[$layer getRoutingLevel] != $level} continue
    if {[$layer getDirection] eq "VERTICAL"} {
      return [lindex [$grid getGridPatternX 0] 2]
    }
    return [lindex [$grid getGridPatternY 0] 2]
  }
  error "eco: no track grid on routing level $level"
}
set pitch_x [track_pitch $block 1]
set pitch_y [track_pitch $block 2]

proc access_key {inst dx} {
  lassign [$inst getLocation] x y
  return [list [[$inst getMaster] getName] [$inst getOrient] \
            [expr {($x + $dx) % $::pitch_x}] [expr {$y % $::pitch_y}]]
}

proc has_access {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set points [$iterm getPrefAccessPoints]
    if {[llength $points] == 0} { return 0 }
    foreach point $points {
      if {[[$point getMPin] getMaster] ne [$inst getMaster]} { return 0 }
    }
  }
  return 1
}

set twins [dict create]
set borrowers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {![has_access $inst]} {
    lappend borrowers $inst
  } elseif {[$inst getPinAccessIdx] >= 0} {
    dict set twins [access_key $inst 0] $inst
  }
}
set shifted 0
foreach inst $borrowers {
  set key [access_key $inst 0]
  if {![dict exists $twins $key]} {
    set key [access_key $inst [expr {$pitch_x / 2}]]
    incr shifted
  }
  if {![dict exists $twins $key]} {
    error "eco: no placed twin of [$inst getName] ([[$inst getMaster] getName])"
  }
  set twin [dict get $twins $key]
  $inst setPinAccessIdx [$twin getPinAccessIdx]
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
    foreach point [[$twin findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
      $iterm setAccessPoint [$point getMPin] $point
    }
  }
}
puts "eco: [llength $borrowers] cells borrow access points, $shifted from the other M1 offset"

# ---- route, fillers and the database
eco_route $block 5_4_eco
eco_finish $block 5_4_eco
