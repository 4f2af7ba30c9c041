# ==============================================================================
# eco_swap.tcl : input pin swaps for the nets that the ECO left named
# ==============================================================================
# A session on 5_4_eco.odb after flow/eco.tcl. Its last rule check can leave
# nets named when two of them meet at the inputs of one cell and the router,
# which takes the pins' stored access points, puts the same end-of-line
# conflict between them in every round (run r32: the B1 and B2 inputs of
# one AO22x1, three Lef58EolKeepOut markers on M2). Where two named nets sit
# on inputs that the cell's function treats alike, they swap pins, lose
# their wires and are routed again. Nothing else changes, and with no named
# net the database is left as it is.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
set stem 5_4_eco_swap
set reports $::env(REPORTS_DIR)
file delete {*}[glob -nocomplain $reports/${stem}_*]

set file [open $reports/5_4_eco_left_nets.txt]
set left {}
foreach name [split [string trim [read $file]] \n] {
  if {$name ne {}} { dict set left [string map {\\ {}} $name] 1 }
}
close $file
if {[dict size $left] == 0} {
  puts "$stem: the ECO left no net named, nothing to swap"
  exit
}

load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]

# Input pairs that the cell's function treats alike
set pairs {
  {AO22x*  {{A1 A2} {B1 B2}}}
  {AOI22x* {{A1 A2} {B1 B2}}}
  {OA22x*  {{A1 A2} {B1 B2}}}
  {OAI22x* {{A1 A2} {B1 B2}}}
  {AND2x*  {{A B}}}
  {OR2x*   {{A B}}}
  {NAND2x* {{A B}}}
  {NOR2x*  {{A B}}}
  {XOR2x*  {{A B}}}
  {XNOR2x* {{A B}}}
}

proc named_net {iterm left} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  if {![dict exists $left [string map {\\ {}} [$net getName]]]} { return NULL }
  return $net
}

# ---- swaps
set swapped {}
set done [dict create]
foreach name [dict keys $left] {
  foreach net [$block getNets] {
    if {[string map {\\ {}} [$net getName]] eq $name} break
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $done [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    foreach entry $pairs {
      lassign $entry pattern pin_pairs
      if {![string match $pattern $master]} continue
      foreach pin_pair $pin_pairs {
        lassign $pin_pair first second
        set first_term [$inst findITerm $first]
        set second_term [$inst findITerm $second]
        set first_net [named_net $first_term $left]
        set second_net [named_net $second_term $left]
        if {$first_net eq "NULL" || $second_net eq "NULL" || $first_net eq $second_net} continue
        $first_term disconnect
        $second_term disconnect
        $first_term connect $second_net
        $second_term connect $first_net
        dict set done [$inst getName] 1
        lappend swapped $first_net $second_net
        puts "$stem: [$inst getName] ($master) swaps $first and $second:\
              [$first_net getName] and [$second_net getName]"
      }
    }
  }
}
if {[llength $swapped] == 0} {
  puts "$stem: no two named nets share a swappable input pair, nothing swapped"
  exit
}

# ---- route of the swapped nets
remove_fillers
set unwired [dict create]
foreach net $swapped {
  if {[dict exists $unwired [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  dict set unwired [$net getName] 1
}
puts "$stem: [dict size $unwired] nets lose their wires"
eco_guides
eco_route $block $stem
eco_finish $block $stem
