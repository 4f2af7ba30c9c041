# ==============================================================================
# eco_reroute.tcl : one more route of the nets that the ECO's route left with violations
# ==============================================================================
# A session of flow/eco.tcl on 5_4_eco.odb. ECO_ROUND numbers the round,
# ECO_NETS names the file of nets that the last route's DRC report or the
# rule check after it named (flow/eco_route.tcl, flow/eco_check.tcl). Each
# named signal net loses its wire, gets new guides and is routed again while
# every other wire is held; a named supply or special net is left as it is.
# The database is written back as 5_4_eco.odb and the nets that this route
# still names go to REPORTS_DIR/5_4_eco_<round>_nets.txt.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]
set stem 5_4_eco_$::env(ECO_ROUND)

# Fillers come out for the route and go back after it, as in eco.tcl.
remove_fillers

set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] \n]
close $file
if {[llength $names] == 0} {
  error "$stem: $::env(ECO_NETS) names no net"
}
# The router's report writes names without the escapes that the database
# keeps in some of them (bus indices, and the hierarchy divider in the names
# of nets at the top), and the rule check with them, so names are compared
# with the escapes removed on both sides.
set lookup [dict create]
foreach net [$block getNets] {
  dict set lookup [string map {\\ {}} [$net getName]] $net
}
set unwired 0
foreach name $names {
  set name [string map {\\ {}} $name]
  if {![dict exists $lookup $name]} {
    error "$stem: the database has no net '$name'"
  }
  set net [dict get $lookup $name]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    puts "$stem: '$name' is a supply or special net and keeps its wiring"
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr unwired
}
if {$unwired == 0} {
  error "$stem: $::env(ECO_NETS) names no signal net"
}
puts "$stem: $unwired nets lose their wires"

eco_guides
eco_route $block $stem
eco_finish $block $stem
