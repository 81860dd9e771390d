source flow/setup.tcl
source flow/common.tcl

read_stage 2_2_scan_swap
read_libraries SS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints
tee -variable sdc_log -quiet [list read_sdc $func_sdc]
check_constraints $sdc_log
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_clock_layer
dont_use_cells $dont_use_cells

# macros legal: fixed, inside the core, on the grid, in an allowed orientation, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [macros] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[lsearch -exact $allowed_orientations [$inst getOrient]] < 0} {
    fail "macro $name is at [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# every supply connected, to the grid and the fixed cells
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply $net: $message"
  }
}

# seed each unit inside its guide, so that the placer starts from the floorplan's arrangement
# each cell's place is drawn from a checksum of its own name, not from one random sequence in instance
# order, so that a cell starts at the same place whatever other cells the netlist gains or loses
set guides [dict create]
foreach property [odb::dbProperty_getProperties $block] {
  if {[regexp {^guide (.*)$} [$property getName] -> unit]} {
    dict set guides $unit [[odb::dbStringProperty_find $block [$property getName]] getValue]
  }
}
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set seeded 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box {}
  if {[regexp {^(u_\w+?\.)} $name -> unit] && [dict exists $guides $unit]} {
    set box [dict get $guides $unit]
    if {[regexp {^(u_lag_array_\w\.).*g_lag\\?\[(\d+)} $name -> unit bank] && [dict exists $guides ${unit}bank$bank]} {
      set box [dict get $guides ${unit}bank$bank]
    }
  }
  if {$box eq {}} {
    $inst setLocation {*}$centre
  } else {
    lassign $box gx0 gy0 gx1 gy1
    set x [expr {[zlib crc32 $name] / 4294967296.0}]
    set y [expr {[zlib crc32 "$name/y"] / 4294967296.0}]
    $inst setLocation [expr {int(($gx0 + $x * ($gx1 - $gx0)) * $dbu)}] [expr {int(($gy0 + $y * ($gy1 - $gy0)) * $dbu)}]
    incr seeded
  }
  $inst setPlacementStatus PLACED
}
puts "seeded $seeded cells inside their unit guides"

# the timing-driven steps weight nets only and keep no buffers; kept, the first step buffered the scattered
# start (10,300 buffers) and the second took them out again at overflow 0.19, a change of 16% of the
# placer's cells so late that the run diverged on a netlist two cells smaller (runs G6 and G7)
global_placement -timing_driven -skip_initial_place -density $place_density \
  -pad_left $place_pad -pad_right $place_pad -keep_resize_below_overflow 0

report_clock_slack $report_dir/3_1_global_place_slack.txt
write_stage 3_1_global_place
