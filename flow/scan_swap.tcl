# ==============================================================================
# scan_swap.tcl : replace every DFFHQN flop with its SDFH scan twin
# ==============================================================================
# SDFH has the same function as DFFHQN (QN is the inverted D) and inverts SI
# as well, so chains invert at each stage. Each flop keeps its name, drive
# and threshold voltage. SI is looped back to the flop's own QN until the
# chains are stitched after global placement. Flops with an asynchronous
# clear (the reset synchronizers) have no scan twin and are left out.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en net not found"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "no scan twin for $master_name"
  }

  set name   [$inst getName]
  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} [list CLK $clock D $data QN $output SE $scan_enable SI $output] {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr remaining }
}
utl::info FLW 903 "scan swap: $swapped flops replaced, $remaining DFFHQN left"
if {$remaining > 0} {
  utl::error FLW 904 "scan swap left $remaining DFFHQN flops"
}
