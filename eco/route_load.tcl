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
write_stage $output
