# ==============================================================================
# views_check.tcl : form checks of the bpm_tile hand-off views
# ==============================================================================
# VIEWS_KIND is lef, liberty or netlist, VIEWS_FILE the view. The LEF check
# takes the netlist view as VIEWS_NETLIST. A failed check prints a FAIL line.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc read_text {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

# Port bits of the netlist's top module, buses bit by bit
proc port_bits {text} {
  set bits {}
  set declarations [regexp -all -inline -line \
    {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;} $text]
  foreach {match left right name} $declarations {
    if {$left eq ""} {
      lappend bits $name
      continue
    }
    set low  [expr {min($left, $right)}]
    set high [expr {max($left, $right)}]
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
  return $bits
}

set view $::env(VIEWS_KIND)
set path $::env(VIEWS_FILE)
set text [read_text $path]

switch $view {
  netlist {
    # ---- syntax and contents
    if {[catch {read_verilog $path} message]} {
      fail "netlist: $path does not parse ($message)"
    }
    if {![regexp -line {^module bpm_tile\s*\(} $text]} {
      fail "netlist: no module bpm_tile"
    }
    set ports [port_bits $text]
    if {[llength $ports] == 0} {
      fail "netlist: bpm_tile has no ports"
    }
    if {[regexp -line {^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s} $text -> master]} {
      fail "netlist: physical-only cell $master left in"
    }
    puts "netlist: bpm_tile with [llength $ports] port bits"
  }

  lef {
    # ---- macro and pins
    if {![regexp -line {^MACRO bpm_tile$} $text] || ![regexp -line {^END bpm_tile$} $text]} {
      fail "lef: no MACRO bpm_tile"
    }
    set pins {}
    foreach {match name} [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} $text] {
      dict set pins $name 1
    }
    set ports [port_bits [read_text $::env(VIEWS_NETLIST)]]
    set missing {}
    foreach port $ports {
      if {![dict exists $pins $port]} {
        lappend missing $port
      }
    }
    foreach port [lrange $missing 0 19] {
      puts "FAIL lef: pin $port of the netlist is missing"
    }
    if {[llength $missing] > 0} {
      fail "lef: [llength $missing] of [llength $ports] signal ports have no pin"
    }
    foreach {supply use} {VDD POWER VSS GROUND} {
      if {![regexp "PIN $supply\\s+DIRECTION INOUT ;\\s+USE $use ;" $text]} {
        fail "lef: no $use pin $supply"
      }
    }
    if {![regexp {\n  OBS\n} $text]} {
      fail "lef: no obstructions"
    }
    puts "lef: MACRO bpm_tile with [llength $ports] signal pins, VDD and VSS"
  }

  liberty {
    # ---- syntax, cell and clocks
    if {[catch {read_liberty $path} message]} {
      fail "liberty: $path does not parse ($message)"
    }
    if {![regexp {\n\s*cell\s*\(\s*"?bpm_tile"?\s*\)} $text]} {
      fail "liberty: no cell(bpm_tile)"
    }
    foreach clock {core_clk ingress_clk} {
      set pattern [format {pin\("?%s"?\)\s*\{\s*direction : input;\s*clock : true;} $clock]
      if {![regexp $pattern $text]} {
        fail "liberty: no clock pin $clock"
      }
    }

    # ---- checks on the ring inputs
    # Pin by pin, the related pin precedes the timing type in every group.
    set pin     ""
    set related ""
    set found   {setup_rising 0 hold_rising 0}
    foreach line [split $text \n] {
      if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
        set related ""
        continue
      }
      regexp {related_pin\s*:\s*"?(\w+)"?} $line -> related
      if {[regexp {timing_type\s*:\s*(setup_rising|hold_rising)} $line -> type]
          && $related eq "core_clk"
          && [regexp {^(cw|ccw)_(in_valid|in_flit\[\d+\]|out_credit\[\d+\])$} $pin]} {
        dict incr found $type
      }
    }
    dict for {type count} $found {
      if {$count == 0} {
        fail "liberty: no $type arc from core_clk on a ring input"
      }
    }
    puts "liberty: cell bpm_tile, ring inputs with [dict get $found setup_rising] setup\
          and [dict get $found hold_rising] hold arcs"
  }

  default {
    fail "unknown view '$view'"
  }
}
