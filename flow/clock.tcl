# ==============================================================================
# clock.tcl : SRAM clocks, constraints and timing repair after the tree
# ==============================================================================

# ---- SRAM clock pins onto the register tree
# Each SRAM clock pin joins the leaf net of its own clock, reached from the
# clock port through buffers alone (no gate), whose nearest register lies
# closest to the pin: the new branch is then short.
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

set roots {}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {![dict exists $roots $net]} { dict set roots $net [tree_root $net] }
  dict lappend sinks $net [lrange [$iterm getAvgXY] 1 2]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
  $iterm connect $best
  puts [format "clock.tcl: %-45s %-5s on %-40s %6.1f um" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# The tree as built, for analysis apart from the flow
write_db $::env(RESULTS_DIR)/4_1_tree.odb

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
# Held by case analysis until now, scan_en got neither a port buffer nor a
# buffer tree: its 15,000 loads hang on the port.
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port_buf \
  -net_name scan_en_buffered
repair_design_helper
detailed_placement

# ---- timing repair, setup and hold at both corners
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
