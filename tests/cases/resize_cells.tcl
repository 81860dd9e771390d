source flow/setup.tcl
source flow/common.tcl

# a small netlist change for the placement comparison: every 75th logic cell, in name order, takes the
# next drive strength of its own function and flavour
read_stage 2_1_floorplan
set db [ord::get_db]
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[regexp {^[A-Z]+[0-9]*x} [[$inst getMaster] getName]] && ![[$inst getMaster] isSequential]} {
    lappend names [$inst getName]
  }
}
set resized 0
set index 0
foreach name [lsort $names] {
  if {[incr index] % 75 != 0} {
    continue
  }
  set inst [$block findInst $name]
  if {![regexp {^(\w+?x)(\d+)(p\d+)?(f?_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> base strength fraction tail]} {
    continue
  }
  foreach next [list [expr {$strength + 1}] [expr {$strength * 2}] [expr {$strength + 2}]] {
    set master [$db findMaster $base$next$tail]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr resized
      break
    }
  }
}
puts "resized $resized of [llength $names] logic cells"
write_stage 2_1_floorplan
