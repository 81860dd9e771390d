source flow/setup.tcl
source flow/common.tcl
source flow/estimate.tcl
source flow/backend_setup.tcl
source flow/route_setup.tcl
source flow/corners.tcl

# hold at one corner and mode on the global routes, in a session of its own, since with several corners
# loaded a divided clock takes the slow corner's latency up to its divider
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
set output $::env(HOLD_OUTPUT)
read_stage $::env(HOLD_INPUT)
read_corners [list $corner]
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
set_estimate_rc
dont_use_cells $repair_dont_use

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_clock_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# the block is routed afresh, since the incremental route from the stage's guides overflowed M5 and M6
# with 273 hold buffers where a fresh one took 1,205
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -min > $report_dir/${output}_before.txt
report_worst_slack -min

# in func mode scan_en is left free, so that the shift paths between chain neighbours are repaired too
global_route -start_incremental
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin $grt_hold_margin -max_utilization $max_utilization
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/${output}_congestion.rpt
estimate_parasitics -global_routing

report_clock_slack $report_dir/${output}_slack.txt
report_worst_slack -min > $report_dir/${output}_hold.txt
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_dir/${output}_hold.txt
report_design_area
write_stage $output
