# ==============================================================================
# eco_route.tcl : the ECO's route of changed nets, shared by its sessions
# ==============================================================================
# Sourced by eco_repair.tcl (the repair and its route) and eco_reroute.tcl (a
# further route of the nets that a route or the rule check named). Each
# session runs one detailed_route: a second one in the same session stops
# with DRT-0053 (run r22d).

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

# The markers of a router DRC report (detailed_route -output_drc or
# drt::check_drc), each as the list of nets that it names, with the escapes
# of the database's names removed, since the route's report writes names
# without them and the rule check with them. A report that cannot be read,
# or a marker that names no sources, stops the session.
proc report_markers {report} {
  set markers {}
  set types 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      incr types
      continue
    }
    if {![regexp {^\s*srcs:} $line]} continue
    set nets {}
    foreach source [lrange [split [string trim $line]] 1 end] {
      if {[string match net:* $source]} {
        lappend nets [string map {\\ {}} [string range $source 4 end]]
      }
    }
    lappend markers $nets
  }
  close $file
  if {[llength $markers] != $types} {
    error "$report: [expr {$types - [llength $markers]}] of $types markers name no sources"
  }
  return $markers
}

# marker_nets REPORTS CHANGED: over the rule check's reports, the markers
# that name a net of the dict CHANGED (the ECO's own routes), returned as
# {markers counted nets}: all markers, those that name such a net, and every
# net that those name, sorted. The other markers were there before the ECO or
# lie between wires that it did not touch.
proc marker_nets {reports changed} {
  set markers 0
  set counted 0
  set nets [dict create]
  foreach report $reports {
    foreach marker [report_markers $report] {
      incr markers
      set ours 0
      foreach net $marker {
        if {[dict exists $changed $net]} { set ours 1 }
      }
      if {!$ours} continue
      incr counted
      foreach net $marker { dict set nets $net 1 }
    }
  }
  return [list $markers $counted [lsort [dict keys $nets]]]
}

# The nets named in a router DRC report
proc violation_nets {report} {
  set nets [dict create]
  foreach marker [report_markers $report] {
    foreach net $marker { dict set nets $net 1 }
  }
  return [dict keys $nets]
}


# ---- windows of the rule check
# The tiles of a square grid (20 um) that hold a shape of the given nets, or
# lie within 1 um of one, each widened by 1 um on every side and clipped to
# the die, in database units, one "x0 y0 x1 y1" a line. flow/eco_check.tcl
# checks them with the router's own rule check.
proc eco_tiles {block nets file} {
  set unit [$block getDbUnitsPerMicron]
  set size [expr {20 * $unit}]
  set halo $unit
  set die [$block getDieArea]
  set tiles [dict create]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
      if {[llength $shape] == 3} {
        lassign $shape via x0 y0
        set x1 $x0
        set y1 $y0
      } else {
        lassign $shape layer x0 y0 x1 y1
      }
      for {set i [expr {($x0 - $halo) / $size}]} {$i <= ($x1 + $halo) / $size} {incr i} {
        for {set j [expr {($y0 - $halo) / $size}]} {$j <= ($y1 + $halo) / $size} {incr j} {
          dict set tiles [list $i $j] 1
        }
      }
    }
  }
  set out [open $file w]
  foreach tile [lsort -dictionary [dict keys $tiles]] {
    lassign $tile i j
    set x0 [expr {max([$die xMin], $i * $size - $halo)}]
    set y0 [expr {max([$die yMin], $j * $size - $halo)}]
    set x1 [expr {min([$die xMax], ($i + 1) * $size + $halo)}]
    set y1 [expr {min([$die yMax], ($j + 1) * $size + $halo)}]
    if {$x0 < $x1 && $y0 < $y1} { puts $out "$x0 $y0 $x1 $y1" }
  }
  close $out
}

# ---- detailed route of the unwired nets
# eco_route STEM: routes every net without a wire while all wired nets are
# held, writes the router's DRC report to REPORTS_DIR/STEM_drc.rpt and the
# nets that it names, one a line, to REPORTS_DIR/STEM_nets.txt, and returns
# them. The nets that it routed go to REPORTS_DIR/STEM_routed.txt and the
# rule check's windows round their wires to REPORTS_DIR/STEM_tiles.txt.
proc eco_route {block stem} {
  set report $::env(REPORTS_DIR)/${stem}_drc.rpt
  set route_args [list -output_drc $report -verbose 1 -no_pin_access]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  set routed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [$net getTermCount] > 1} { lappend routed $net }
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
  set out [open $::env(REPORTS_DIR)/${stem}_routed.txt w]
  foreach net $routed { puts $out [$net getName] }
  close $out
  eco_tiles $block $routed $::env(REPORTS_DIR)/${stem}_tiles.txt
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
