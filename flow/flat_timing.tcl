# ==============================================================================
# flat_timing.tcl : one corner of bpm_tile timed flat in OpenSTA
# ==============================================================================

# ---- libraries
set libraries [string trim [read [open $::env(FLAT_LIBS)]]]
if {[llength $libraries] == 0} {
  error "flat_timing: no Liberty files in $::env(FLAT_LIBS)"
}
foreach library $libraries {
  read_liberty $library
}

# ---- design
read_verilog $::env(FLAT_NETLIST)
if {$::env(FLAT_PARENT) ne ""} {
  read_verilog $::env(FLAT_PARENT)
}
link_design $::env(FLAT_TOP)

# ---- parasitics
# Every tile instance reads the tile's SPEF under its own path.
set tiles $::env(FLAT_TILES)
if {[llength $tiles] == 0} {
  read_spef $::env(FLAT_SPEF)
} else {
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_SPEF)
  }
}

# ---- constraints
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}

# ---- port nets
# OpenSTA puts no SPEF on a net that crosses a tile's edge, so each such net
# gets the wire capacitance of the port nets that it joins, lumped.
if {[llength $tiles] > 0} {
  set wire [dict create]
  set port_caps [open $::env(FLAT_PORT_CAPS)]
  foreach line [split [string trim [read $port_caps]] \n] {
    lassign $line port cap
    foreach tile $tiles {
      set net [get_nets -of_objects [get_pins $tile/$port]]
      if {[llength $net] != 1} {
        error "flat_timing: $tile/$port joins [llength $net] nets of the parent"
      }
      if {![dict exists $wire $net]} {
        dict set wire $net 0.0
      }
      dict set wire $net [expr {[dict get $wire $net] + $cap}]
    }
  }
  close $port_caps
  dict for {net cap} $wire {
    set_load $cap $net
  }
  puts "flat_timing: wire capacitance on [dict size $wire] nets across the tile edges"
}

# ---- classes
# A path is named by where it starts and ends: a tile instance, or "port"
# for a top port. Without tile instances every cell pin counts as "tile".
proc flat_place {pin} {
  global tiles
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  if {[llength $tiles] == 0} {
    return tile
  }
  set head [lindex [split $name /] 0]
  if {[lsearch -exact $tiles $head] < 0} {
    error "flat_timing: $name lies in no tile"
  }
  return $head
}

set bound $::env(FLAT_SLACK_BOUND)
set out [open $::env(FLAT_OUT) w]
puts $out "corner $::env(FLAT_CORNER)"
puts $out "top $::env(FLAT_TOP)"
puts $out "bound $bound"

# ---- worst path of each class
# Every endpoint with a slack below the bound gives its worst path. A class
# with no endpoint below the bound is written as "above".
foreach {check delay} {setup max hold min} {
  set worst [dict create]
  set count [dict create]
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $bound -unique_paths_to_endpoint]
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set class "[flat_place $start]>[flat_place $end]"
    set slack [get_property $path_end slack]
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack [get_full_name $start] [get_full_name $end]]
    }
  }
  foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack start end
    puts $out [format "class %s %s %.2f %d %s %s" $class $check $slack [dict get $count $class] $start $end]
  }
  puts $out "endpoints $check [llength $ends]"
}

# ---- ring links into each tile
source [file join [file dirname [info script]] link_timing.tcl]
link_timing $out $tiles -through

puts $out "end"
close $out
