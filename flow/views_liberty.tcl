# ==============================================================================
# views_liberty.tcl : timing model of bpm_tile at one corner
# ==============================================================================
# Writes the model as write_timing_model gives it (VIEWS_OUT), and beside it
# (VIEWS_DERATE_OUT) each input's slacks and each output's arrivals with and
# without the derates of the func SDC (VIEWS_DERATE), from which
# scripts/liberty_derate.py writes the late and the early model.
#
# write_timing_model sets the SDC's derates aside, and it gives every
# clocked output the latest arrival of its paths, which the parent then
# reads for hold as well. On run r30 at FF that left the ring link hold of
# two stops timed from the models 22 ps above the same link timed flat, and
# ingress_tready's clock-to-output 60 ps above its earliest path. So each
# input's setup and hold slack and each output's latest and earliest
# arrival are timed here without the derates, as the written model has
# them, and with them.

source $::env(SCRIPTS_DIR)/load.tcl

# ---- libraries
# Only the model's own corner is loaded. With both corners loaded, the fast
# model takes its clock-to-output from the slow corner.
set model_corner $::env(CORNERS)
if {[llength $model_corner] != 1} {
  error "views_liberty: CORNERS must name one corner, not '$model_corner'"
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ---- design
read_db $::env(RESULTS_DIR)/$::env(VIEWS_DATABASE)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# ---- parasitics
# Placement estimates stand in for the SPEF on a database that is not routed.
source $::env(LAYER_PARASITICS_FILE)
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -scene $model_corner -library_name bpm_tile_$model_corner -cell_name bpm_tile \
  $::env(VIEWS_OUT)

# ---- arcs of the written model
# Each pin group names the pin, and in each timing group the related pin
# precedes the timing type. A port is an input or an output, with the
# clocks of its arcs (the reset inputs have arcs to both clocks). Each
# output's clock-to-output tables have the load axis of their template or
# one of their own, the same for both edges.
proc model_arcs {path} {
  set arcs [dict create]
  set axes [dict create]
  set templates [dict create]
  set pin ""
  set related ""
  set table ""
  set template ""
  set type ""
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    } elseif {$template ne "" && [regexp {^\s*index_1\("([^"]*)"\);} $line -> list]} {
      dict set templates $template [split [string map {" " ""} $list] ,]
      set template ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {$type eq "rising_edge" && [regexp {^\s*(cell_rise|cell_fall)\((\w+)\)} $line -> table name]} {
      if {![dict exists $templates $name]} {
        error "views_liberty: $pin $table names no known template $name"
      }
      set axis [dict get $templates $name]
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\);} $line -> list]} {
      set axis [split [string map {" " ""} $list] ,]
    } elseif {$table ne "" && [regexp {^\s*values\(} $line]} {
      if {[dict exists $axes $pin] && [dict get $axes $pin] ne $axis} {
        error "views_liberty: $pin has clock-to-output tables on different load axes"
      }
      dict set axes $pin $axis
      set table ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      switch -- $type {
        setup_rising - hold_rising { set kind input }
        rising_edge                { set kind output }
        min_clock_tree_path - max_clock_tree_path { continue }
        default { error "views_liberty: timing type $type on $pin is not handled" }
      }
      if {$pin eq "" || $related eq ""} {
        error "views_liberty: a $type arc without its pin or related pin"
      }
      if {[dict exists $arcs $pin] && [lindex [dict get $arcs $pin] 0] ne $kind} {
        error "views_liberty: $pin has arcs of an input and of an output"
      }
      set clocks [expr {[dict exists $arcs $pin] ? [lindex [dict get $arcs $pin] 1] : {}}]
      if {$related ni $clocks} {
        lappend clocks $related
      }
      dict set arcs $pin [list $kind $clocks]
    }
  }
  close $handle
  dict for {pin entry} $arcs {
    if {[lindex $entry 0] eq "output" && ![dict exists $axes $pin]} {
      error "views_liberty: output $pin has no clock-to-output table"
    }
  }
  return [list $arcs $axes]
}

lassign [model_arcs $::env(VIEWS_OUT)] arcs axes
if {[dict size $arcs] == 0} {
  error "views_liberty: no port arc in $::env(VIEWS_OUT)"
}

# ---- figures of each arc
# An input gets an input delay of 0 from the clock of its arcs, so that its
# setup and hold slack hold the model's margin: setup margin = period -
# setup uncertainty - setup slack, hold margin = -hold slack - hold
# uncertainty. Only their change between the two timings is used. An input
# with arcs to two clocks (a reset input, whose paths carry a maximum delay
# from the port) gets its delay from the first and reads the worst path to
# the registers of each.
#
# An output gives the latest and the earliest arrival of each edge, from
# the clock's edge at 0, without and with the derates, once for each load
# of its table's axis, set on every output at once. write_timing_model evaluates the
# port driver at the axis load alone, which leaves out the wire of the
# tile's own port net (run r30 at SS: ring link setup 2 to 6 ps above flat
# timing); a load set on the port comes on top of that wire.
dict for {pin entry} $arcs {
  lassign $entry kind clocks
  if {$kind eq "input"} {
    set_input_delay 0 -clock [get_clocks [lindex $clocks 0]] [get_ports $pin]
  }
}

# The worst slack of the paths from PORT's EDGE to registers of CLOCK, or INF
proc clock_slack {port edge clock delay} {
  set worst INF
  foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path_end endpoint_clock]
    if {$end eq "" || [get_name $end] ne $clock} continue
    set slack [get_property $path_end slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One row a figure: input setup and hold slack, output latest and earliest
# arrival, for each clock and edge; "none" where no path is timed.
proc input_figures {pin port clocks label} {
  set rows {}
  foreach clock $clocks {
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        if {[llength $clocks] == 1} {
          set value [get_property $port slack_${delay}_$edge]
        } else {
          set value [clock_slack $port $edge $clock $delay]
        }
        set value [expr {$value eq "INF" ? "none" : [format %.5f $value]}]
        lappend rows [list $pin input $clock ${check}_$edge $label $value]
      }
    }
  }
  return $rows
}

proc output_figures {pin port clock index label} {
  set rows {}
  foreach edge {rise fall} {
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay $delay \
                              -unconstrained -group_path_count 1] 0]
      if {$path_end eq ""} {
        lappend rows [list $pin output $clock ${delay}_${edge}_$index $label none]
        continue
      }
      set start_clock [get_property $path_end startpoint_clock]
      if {$start_clock eq "" || [get_name $start_clock] ne $clock} {
        error "views_liberty: the $delay $edge path to $pin does not start at $clock"
      }
      set arrival [get_property [lindex [get_property $path_end points] end] arrival]
      lappend rows [list $pin output $clock ${delay}_${edge}_$index $label [format %.5f $arrival]]
    }
  }
  return $rows
}

proc model_port {pin} {
  set port [get_ports $pin]
  if {[llength $port] != 1} {
    error "views_liberty: port $pin of the model is not in the design"
  }
  return $port
}

proc input_rows {arcs label} {
  set rows {}
  dict for {pin entry} $arcs {
    lassign $entry kind clocks
    if {$kind eq "input"} {
      lappend rows {*}[input_figures $pin [model_port $pin] $clocks $label]
    }
  }
  return $rows
}

proc output_rows {arcs axes label} {
  set rows {}
  set outputs {}
  set points {}
  dict for {pin entry} $arcs {
    lassign $entry kind clocks
    if {$kind eq "output"} {
      if {[llength $clocks] != 1} {
        error "views_liberty: output $pin has arcs from [llength $clocks] clocks"
      }
      dict set outputs $pin $clocks
      lappend points [llength [dict get $axes $pin]]
    }
  }
  set count [lindex [lsort -unique $points] 0]
  if {[llength [lsort -unique $points]] != 1} {
    error "views_liberty: the output tables have different numbers of loads"
  }
  for {set index 0} {$index < $count} {incr index} {
    dict for {pin clock} $outputs {
      set load [lindex [dict get $axes $pin] $index]
      lappend rows [list $pin load $clock load_$index $label $load]
      set_load $load [model_port $pin]
    }
    dict for {pin clock} $outputs {
      lappend rows {*}[output_figures $pin [model_port $pin] $clock $index $label]
    }
  }
  set_load 0 [get_ports [dict keys $outputs]]
  return $rows
}

set rows [concat [input_rows $arcs plain] [output_rows $arcs $axes plain]]
read_sdc $::env(VIEWS_DERATE)
lappend rows {*}[input_rows $arcs derated] {*}[output_rows $arcs $axes derated]

set out [open $::env(VIEWS_DERATE_OUT) w]
puts $out "port,kind,clock,figure,timing,value"
foreach row $rows {
  puts $out [join $row ,]
}
close $out
puts "views_liberty: [dict size $arcs] ports timed, inputs and outputs at each load of their tables, each without and with the derates"
