source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source flow/corners.tcl

# timing repair on the routed database, on extracted parasitics, one corner a session:
# setup at the slow corner, then hold at the fast one
set corner $::env(ECO_CORNER)
read_stage $::env(ECO_INPUT)
read_corners [list $corner]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
dont_use_cells $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}
report_clock_slack $report_dir/$::env(ECO_OUTPUT)_before.txt
report_worst_slack -min

global_route -start_incremental
if {$corner eq [lindex $setup_corners 0]} {
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
} else {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
  set_case_analysis 0 [get_ports scan_en]
}
detailed_placement
check_placement -verbose

# wires of every net whose pins changed or moved are taken up and routed again
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "nets to route again: $changed"
global_route -end_incremental -congestion_report_file $report_dir/$::env(ECO_OUTPUT)_congestion.rpt
detailed_route -output_drc $report_dir/$::env(ECO_OUTPUT)_drc.rpt -verbose 1
report_design_area

# extraction drops the router's patches, so the database is written first
write_stage $::env(ECO_OUTPUT)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_slack $report_dir/$::env(ECO_OUTPUT)_slack.txt
report_worst_slack -min > $report_dir/$::env(ECO_OUTPUT)_hold.txt
report_worst_slack -min
