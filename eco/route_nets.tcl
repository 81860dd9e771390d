source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source flow/route_setup.tcl
source eco/common.tcl

# a database read from DEF, since making nets special in one read from the stored database crashed
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/objects/route_in.def
set block [ord::get_db_block]

# every routed net becomes special, its segments and vias as special boxes that the router keeps clear of
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        set dx [expr {[$shape xMin] - [$via_box xMin]}]
        set dy [expr {[$shape yMin] - [$via_box yMin]}]
        foreach box [$via getBoxes] {
          odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  odb::dbWire_destroy $wire
  $net setSpecial
}
set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    hold_net $net
    incr held
  }
}
puts "nets held as special: $held"

# their patches, which the paths leave out
set tech [[ord::get_db] getTech]
set patches 0
foreach line [read_lines $build_dir/objects/route_patches.txt] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line " "] name layer x1 y1 x2 y2
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    fail "patch of $name, which is not held"
  }
  odb::dbSBox_create [lindex [$net getSWires] 0] [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  incr patches
}
puts "patches held: $patches"
foreach name [read_lines $build_dir/objects/route_clock_nets.txt] {
  if {$name ne ""} {
    [$block findNet $name] setSigType CLOCK
  }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_clock_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# the timer marks the clock nets that global route keeps to the clock layers
read_libraries SS
read_sdc $func_sdc
global_route -allow_congestion -verbose
detailed_route -output_drc $report_dir/route_nets_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
write_def $build_dir/objects/route_out.def
