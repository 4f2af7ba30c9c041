# ==============================================================================
# scan_shift_bad.tcl : one scan input moved to another chain's head
# ==============================================================================
# Applied to the database before its netlist is written. The 100th flop of
# chain 5 takes its SI from scan_in[6], so chain 5 loses its first 99 flops
# and gives back chain 6's sequence.

set block [ord::get_db_block]

# ---- next flop of a chain
# Follows buffers and inverters on the way to the next SI pin.
proc next_scan_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set found [next_scan_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# ---- 100th flop of chain 5
set net [[$block findBTerm "scan_in\[5\]"] getNet]
for {set position 1} {$position <= 100} {incr position} {
  set flop [next_scan_flop $net]
  if {$flop eq ""} {
    utl::error FLW 990 "chain 5 ends before flop $position"
  }
  set net [[$flop findITerm QN] getNet]
}

# ---- its SI from scan_in[6]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$block findBTerm "scan_in\[6\]"] getNet]
utl::info FLW 991 "[$flop getName] takes SI from scan_in\[6\]"
