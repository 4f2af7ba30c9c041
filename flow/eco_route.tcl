# ==============================================================================
# eco_route.tcl : the ECO's route of changed nets, shared by its sessions
# ==============================================================================
# Sourced by eco.tcl (the repair and its route) and eco_reroute.tcl (a further
# route of the nets that a route left with violations). Each session runs one
# detailed_route: a second one in the same session stops with DRT-0053
# (run r22d).

# ---- guides
# A global route of the whole block, with the global-route stage's layer
# adjustments (flow/route_pre.tcl), gives the unwired nets their guides. The
# nets that keep their wires drop theirs before the detailed route.
proc eco_guides {} {
  set_global_routing_layer_adjustment M2 0.65
  set_global_routing_layer_adjustment M3 0.5
  set_global_routing_layer_adjustment M4-M7 0.15
  global_route -congestion_iterations 30 -verbose
}

# ---- hold the untouched wiring
# The router takes up every net that has route guides and treats a regular
# wire as its own to move. For the route, each net that keeps its wire
# becomes a special net with the same shapes as special wires, so that it is
# a fixed obstacle, and loses its guides. Its wire is set aside and put back
# unchanged afterwards.
proc wire_shapes {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc hold_wired_nets {block} {
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special_wire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      odb::dbSBox_create $special_wire {*}$shape COREWIRE
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held $net $wire
  }
  puts "eco: [expr {[llength $held] / 2}] nets held"
  return $held
}

proc release_held_nets {held} {
  foreach {net wire} $held {
    foreach special_wire [$net getSWires] {
      odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "eco: the router wired the held net [$net getName]"
    }
    $wire attach $net
  }
}

# The nets named in a router DRC report
proc violation_nets {report} {
  set nets [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [lrange [split [string trim $line]] 1 end] {
      if {[string match net:* $source]} { dict set nets [string range $source 4 end] 1 }
    }
  }
  close $file
  return [dict keys $nets]
}


# ---- detailed route of the unwired nets
# eco_route STEM: routes every net without a wire while all wired nets are
# held, writes the router's DRC report to REPORTS_DIR/STEM_drc.rpt and the
# nets that it names, one a line, to REPORTS_DIR/STEM_nets.txt, and returns
# them.
proc eco_route {block stem} {
  set report $::env(REPORTS_DIR)/${stem}_drc.rpt
  set route_args [list -output_drc $report -verbose 1 -no_pin_access]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  set held [hold_wired_nets $block]
  set route_start [clock seconds]
  detailed_route {*}$route_args
  set route_time [expr {[clock seconds] - $route_start}]
  release_held_nets $held
  puts [format "$stem: detailed route took %d min %02d s" \
          [expr {$route_time / 60}] [expr {$route_time % 60}]]
  if {![file exists $report]} {
    error "$stem: the router wrote no DRC report"
  }
  set nets [violation_nets $report]
  set out [open $::env(REPORTS_DIR)/${stem}_nets.txt w]
  foreach net $nets { puts $out $net }
  close $out
  puts "$stem: the route left violations on [llength $nets] nets: [join $nets { }]"
  return $nets
}

# ---- fillers, supplies and checks, then the database
proc eco_finish {block stem} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
  if {![design_is_routed]} {
    error "$stem: the design has unrouted nets"
  }
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
