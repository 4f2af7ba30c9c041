# ==============================================================================
# clock.tcl : SRAM clocks, constraints and timing repair after the tree
# ==============================================================================

# ---- SRAM clock pins onto the register tree
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the
# net above the ungated leaf net of its clock whose nearest register lies
# closest to the pin. Hung on the leaf net itself, the pins sat 60 to 70 um
# from their leaf buffer and were clocked up to 120 ps late.
proc tree_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "" || $net eq "NULL"} { return "" }
  }
  return [$net getName]
}

proc driver_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} { return $net }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return $net
}

set roots {}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {![dict exists $roots $net]} { dict set roots $net [tree_root $net] }
  dict lappend sinks $net [lrange [$iterm getAvgXY] 1 2]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best          ""
  set best_distance 1e30
  dict for {net leaf_root} $roots {
    if {$leaf_root ne $root} continue
    foreach sink [dict get $sinks $net] {
      set distance [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
      if {$distance < $best_distance} {
        set best          $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "clock.tcl: no leaf net of $root for [[$iterm getInst] getName]" }

  # The buffer stands 3 um outside the macro edge nearest the pin.
  set box [[$iterm getInst] getBBox]
  set gap [expr {3 * $dbu}]
  set sides [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
  set nearest 1e30
  foreach {distance point} $sides {
    if {$distance < $nearest} {
      set nearest  $distance
      set location $point
    }
  }

  set feed [driver_input $best]
  $iterm connect $feed
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"

  # insert_buffer stops on parasitics left stale by the connect (EST-0104).
  estimate_parasitics -placement
  insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins [get_pins $pin_name] \
    -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  puts [format "clock.tcl: %-45s on %-40s %6.1f um from its nearest register" \
          $pin_name [$feed getName] [expr {double($best_distance) / $dbu}]]
  incr index
}

# The tree as built, for analysis apart from the flow
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# ---- far sinks of leaf clock nets
# Below a wide gated net the tree builder can leave a leaf buffer 80 to
# 120 um from some of its flops, and those clock pins then exceed the 60 ps
# clock slew limit (run r14: seven pins of three ring and response queue
# entry nets, 66 to 101 ps at TT). Every leaf net's sinks more than 60 um
# from its buffer get a buffer of their own at their centre; leaf nets
# within 40 to 80 um read at most 52 ps.
set far_reach [expr {60 * $dbu}]
set leaf_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  dict lappend leaf_sinks [$iterm getNet] [list $pin $iterm]
}
set far_index 0
dict for {net entries} $leaf_sinks {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far_pins {}
  set far_iterms {}
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    lassign $entry pin iterm
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_reach} {
      lappend far_pins $pin
      lappend far_iterms $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far_pins] == 0} continue
  set count [llength $far_pins]
  estimate_parasitics -placement
  set net_name [$net getName]
  # Timing pins, not names, as in flow/eco_repair.tcl: get_pins does not
  # find an instance name with escaped brackets again.
  insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $far_pins \
    -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
    -buffer_name clock_far_buffer_$far_index -net_name clock_far_$far_index
  foreach iterm $far_iterms {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] eq $net_name} {
      error "clock.tcl: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still on $net_name after insert_buffer"
    }
  }
  puts "clock.tcl: $net_name gives $count far sinks to clock_far_buffer_$far_index"
  incr far_index
}
puts "clock.tcl: $far_index leaf nets split"

# ---- root buffers at the clock pins
# The tree builder leaves two roots on each clock port's net, one for the
# gated branches and one for the plain registers, up to 120 um apart. The
# skew between the two trees then follows the slew of the parent's clock
# driver. Timed flat in a parent with a fast driver at the pin (10 ps instead
# of the 66 ps of the SDC's driving cell), hold at FF to the pool SRAM write
# data fell by 4.4 ps (run r25's views). One buffer beside each clock pin
# drives both roots, so the parent's slew reaches only a common path.
set root_cell [lindex $::env(CTS_BUF_LIST) end]
foreach port {core_clk ingress_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set core [$block getCoreArea]
  set root_x [expr {min(max($pin_x, [$core xMin] / double($dbu) + 2), [$core xMax] / double($dbu) - 2)}]
  set root_y [expr {min(max($pin_y, [$core yMin] / double($dbu) + 2), [$core yMax] / double($dbu) - 2)}]
  estimate_parasitics -placement
  insert_buffer -buffer_cell $root_cell -load_pins [get_pins $loads] -location [list $root_x $root_y] \
    -buffer_name clock_root_$port -net_name ${port}_root
  puts [format "clock.tcl: clock_root_%s at (%.1f, %.1f) drives %s" $port $root_x $root_y $loads]
}
detailed_placement

# ---- constraints
# Port budgets count from the mean clock arrival at the registers, which is
# known only now. The flow clears SDC_FILE by this stage, so the constraints
# come from FLOW_SDC_FILE.
# Once the timing graph exists, set_load on the ports crashes OpenSTA
# (VertexInEdgeIterator in delaysInvalidFromFanin). The loads are already
# those of the stage's SDC, so the second reading skips them.
estimate_parasitics -placement
rename ::set_load ::flow_set_load
proc ::set_load {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
rename ::set_load {}
rename ::flow_set_load ::set_load

# The flow leaves the scan enable free, so that hold repair also covers the
# shift paths. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# Setup from scan_en counts in shift mode alone, at 10 ns, which sign-off
# times apart; the flow times func mode only.
set_false_path -setup -from [get_ports scan_en]

# ---- scan enable
# Held by case analysis until now, scan_en got no port buffer. Its buffer
# tree is built before global route (route_pre.tcl): repair_design in this
# session leaves the net alone, even with fresh estimates (runs r05, r06).
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port_buf \
  -net_name scan_en_buffered
estimate_parasitics -placement
repair_design_helper
detailed_placement

# ---- timing repair, setup and hold at both corners
# The platform bars every cell named *xp*, which takes the HB delay cells
# too. Hold repair gets them back from flow/cells/hold_fix.txt: without them
# it stopped at -18 ps on the pool SRAM write data (run r07), with them it
# met hold (run r06), and the router counted as many violations either way.
set hold_list [open [file join [file dirname [info script]] cells hold_fix.txt]]
foreach line [split [read $hold_list] \n] {
  set pattern [string trim [lindex [split $line #] 0]]
  if {$pattern eq ""} continue
  set cells [get_lib_cells -quiet $pattern]
  if {[llength $cells] == 0} { error "clock.tcl: no library cell matches $pattern" }
  unset_dont_use $cells
}
close $hold_list
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -digits 1
repair_timing_helper
# Hold repair keeps the setup margin, so it stopped short on the pool SRAM
# write data, whose setup and hold windows leave less than the margin
# (run r11: -18.6 ps). A second hold pass keeps only global route's setup
# margin. With none (run r12) it spent all of the setup slack of the ring
# inputs on delay cells, and global route then read -21 ps there (run
# r16); what it leaves on the SRAM write data goes to the routed ECO.
source [file join [file dirname [info script]] stage_margin.tcl]
repair_timing -hold -setup_margin [stage_margin grt setup] -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
# Hold repair places its cells on top of their driver, so it times each
# one with almost no wire. Legalizing spreads them along the crowded edge
# strips of the ring ports: in run r22 an HB4xp67 on a ring input went from
# 0.6 to 2.5 fF of load and from 111 to 136 ps at SS, and 42 ring inputs,
# at +30.2 ps of setup before legalizing, read -37.5 ps after it with hold
# slack of 63 to 80 ps at FF against a margin of 10. Their hold cells become the fastest cells
# that keep the hold margin, on the legal placement; on run r22's
# clock-stage database that replaced 139 cells and took setup back to
# +30.2 ps with hold unchanged, and the second legalizing moved nothing.
source [file join [file dirname [info script]] hold_trim.tcl]
estimate_parasitics -placement
trim_hold_cells [stage_margin grt setup] $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
