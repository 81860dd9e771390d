# every third LVT cell swapped to its SLVT twin, which puts the share near a third
read_db $::env(CHECK_DB)
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(\w+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [incr count] % 3 == 0} {
    $inst swapMaster $twin
  }
}
write_db $::env(BAD_DB)
