source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source flow/route_setup.tcl
source flow/corners.tcl
source eco/common.tcl

# repair of the paths that the ECO changed, one corner and mode a session, with every released cell
# and every unchanged net held as it is
set corner $::env(REPAIR_CORNER)
set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
read_stage $input
read_corners [list $corner]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
dont_use_cells $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_clock_routing_layer
set ::env(EXTRACT_STAGE) $input
exec openroad -no_init -no_splash -exit -log $build_dir/logs/${output}_extract.log flow/extract.tcl >@ stdout 2>@ stderr
read_spef $build_dir/objects/$input.spef

set changed [read_lines $build_dir/$input.nets]
set new_cells [read_lines $build_dir/$input.cells]
set released_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells [$inst getName]] < 0} {
    lappend released_cells $inst
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[lsearch -exact $changed [$net getName]] < 0} {
    $net setDoNotTouch 1
  }
}
set cells_before [llength [$block getInsts]]

if {$::env(REPAIR_KIND) eq "setup"} {
  report_worst_slack -max
  repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -verbose
  report_worst_slack -max
} else {
  report_worst_slack -min
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
  report_worst_slack -min
}
foreach inst $released_cells {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set inserted {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells [$inst getName]] < 0 && [lsearch -exact $released_cells $inst] < 0} {
    lappend inserted $inst
  }
}
puts "cells inserted by the repair: [llength $inserted]"

# inserted buffers take the place of fill, as the new cells did
set names $changed
set repaired {}
if {[llength $inserted] > 0} {
  set fill [take_out_fill]
  place_alone $inserted
  set displaced [put_back_fill $fill ECO_FILLER_${output}_]
  check_placement -verbose
  write_lines $report_dir/${output}_fill.txt $displaced
  foreach inst $inserted {
    lappend new_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend names [[$iterm getNet] getName]
        lappend repaired [[$iterm getNet] getName]
      }
    }
  }
}
write_lines $build_dir/$output.nets [lsort -unique $names]
write_lines $build_dir/$output.repaired [lsort -unique $repaired]
write_lines $build_dir/$output.cells $new_cells
write_stage $output
