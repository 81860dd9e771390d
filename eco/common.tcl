proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}

proc write_lines {path lines} {
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
}

# fill is taken out for a placement and put back wherever no new cell landed, under its own name
proc take_out_fill {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  return $fill
}

proc put_back_fill {fill cells prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set displaced {}
  foreach entry $fill {
    lassign $entry name master x y orient
    set master [$db findMaster $master]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set overlap 0
    foreach box $boxes {
      lassign $box box_x box_y box_x_max box_y_max
      if {$x < $box_x_max && $x_max > $box_x && $y < $box_y_max && $y_max > $box_y} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      lappend displaced $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix $prefix $::fill_cells
  global_connect
  return $displaced
}

# the given cells are legalized with every other cell locked
proc place_alone {cells} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $cells $inst] < 0} {
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}
