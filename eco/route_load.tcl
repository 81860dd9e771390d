source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source flow/route_setup.tcl
source eco/common.tcl

# the spliced DEF becomes the stage's database; reading wires into a stored database by name did not
# take them (read_def -incremental left 201 of 208 nets without wires)
set output $::env(ROUTE_OUTPUT)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/objects/${output}.def
set block [ord::get_db_block]

# the supply rules of the floorplan do not travel in DEF
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set open_nets {}
foreach name [read_lines $build_dir/$output.routed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend open_nets $name
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend open_nets $name
  }
}
if {[llength $open_nets] > 0} {
  fail "[llength $open_nets] routed nets without wires: [lrange $open_nets 0 9]"
}
check_antennas -report_file $report_dir/${output}_antenna.txt

# the router's checker over the area of the routed nets' cells, 2 um around it
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set area {}
foreach name [read_lines $build_dir/$output.routed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$area eq ""} {
      set area $corners
    } else {
      set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
        [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
    }
  }
}
if {$area ne ""} {
  if {[$block getGCellGrid] eq "NULL"} {
    odb::dbGCellGrid_create $block
  }
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set step [expr {[$block getDbUnitsPerMicron] * 3}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  drt::check_drc -box [list [expr {[lindex $area 0] - $margin}] [expr {[lindex $area 1] - $margin}] \
    [expr {[lindex $area 2] + $margin}] [expr {[lindex $area 3] + $margin}]] -output_file $report_dir/${output}_check.rpt
}
if {![file exists $report_dir/${output}_check.rpt]} {
  write_lines $report_dir/${output}_check.rpt {}
}
write_stage $output
