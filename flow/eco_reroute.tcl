# ==============================================================================
# eco_reroute.tcl : one more route of the nets that the ECO's route left with violations
# ==============================================================================
# Run through the flow's environment (make run) on 5_4_eco.odb. ECO_ROUND
# numbers the round, ECO_NETS names the file of nets that the last route's
# DRC report named (flow/eco_route.tcl). Each named net loses its wire, gets
# new guides and is routed again while every other wire is held; the
# database is written back as 5_4_eco.odb and the nets that this route still
# names go to REPORTS_DIR/5_4_eco_<round>_nets.txt.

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
# of nets at the top), so names are looked up with the escapes removed.
set lookup [dict create]
foreach net [$block getNets] {
  dict set lookup [string map {\\ {}} [$net getName]] $net
}
foreach name $names {
  if {![dict exists $lookup $name]} {
    error "$stem: the database has no net '$name'"
  }
  set net [dict get $lookup $name]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "$stem: '$name' is a supply or special net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "$stem: [llength $names] nets lose their wires"

eco_guides
eco_route $block $stem
eco_finish $block $stem
