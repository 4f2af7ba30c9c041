# ==============================================================================
# vt_share_bad.tcl : every LVT cell turned into its SLVT twin
# ==============================================================================
# Applied to the database before counting. The SLVT share then rises above
# half of the standard cells.

set db      [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
utl::info FLW 992 "$swapped LVT cells swapped to SLVT"
