# delay cell of the hold repair of changed paths
set hold_buffer BUFx2_ASAP7_75t_L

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

# fill is taken out for a placement and placed again, and a piece that lands where a released one stood
# takes its name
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

proc put_back_fill {fill prefix} {
  filler_placement -prefix $prefix $::fill_cells
  global_connect
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      dict set placed "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]" $inst
    }
  }
  set displaced {}
  foreach entry $fill {
    lassign $entry name master x y orient
    set key "$master $x $y $orient"
    if {[dict exists $placed $key]} {
      [dict get $placed $key] rename $name
    } else {
      lappend displaced $name
    }
  }
  return $displaced
}

# the given cells are legalized with every other cell locked, and kept from below the wires and vias of
# the nets on M1 and M2 around them: a net that is not rerouted shorted to a flop placed below its wire
# (run E3), and a clock net is never rerouted
proc place_alone {cells} {
  set block [ord::get_db_block]
  set tile [expr {20 * [$block getDbUnitsPerMicron]}]
  set window {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        dict set window "[expr {$x / $tile + $i}] [expr {$y / $tile + $j}]" 1
      }
    }
  }
  set blockages {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![dict exists $window "[expr {[$shape xMin] / $tile}] [expr {[$shape yMin] / $tile}]"]} {
          continue
        }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set via_box [$via getBBox]
          set dx [expr {[$shape xMin] - [$via_box xMin]}]
          set dy [expr {[$shape yMin] - [$via_box yMin]}]
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M1 M2}} {
              lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            }
          }
        } elseif {[[$shape getTechLayer] getName] in {M1 M2}} {
          lappend blockages [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    odb::delete_dbWirePathShape $path_shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $paths
  }
  set statuses {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] < 0} {
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  puts "placed [llength $cells] cells clear of [llength $blockages] wire and via shapes on M1 and M2"
}

proc is_clock_net {net} {
  if {[string match clknet_* [$net getName]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}
