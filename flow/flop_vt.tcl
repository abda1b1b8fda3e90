# slvt flops
# The floorplan's timing repair swaps thresholds without regard to the scan twins, and SLVT
# has a twin of the smallest flop only. Its flops go back to LVT of the same size, which
# has every twin, before the scan swap.
set block [ord::get_db_block]
set db [ord::get_db]
set restored 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Za-z0-9]+)_ASAP7_75t_SL$} $master_name -> cell]} {
    continue
  }
  set lvt [$db findMaster "${cell}_ASAP7_75t_L"]
  if {$lvt eq "NULL"} {
    utl::error FLW 911 "$master_name on [$inst getName] has no LVT master"
  }
  $inst swapMaster $lvt
  incr restored
}
utl::info FLW 912 "$restored SLVT flops restored to LVT"
