source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source flow/corners.tcl

# global route, then setup and hold repair at the slow corner on the routes' parasitics
read_stage 4_2_hold
read_corners $setup_corners
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_clock_layer
dont_use_cells $repair_dont_use

# nothing above M7
# M1 carries the cell pins and rails, so signal routing starts on M2 as in the kit's own flow
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# the last overflow sits at the mouths of the bank channels and is left to the detailed router
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_slack $report_dir/5_1_grt_slack_before_repair.txt
report_worst_slack -min

# repair on the routes; hold with scan_en free, so that the shift paths between chain neighbours are
# repaired too
global_route -start_incremental
repair_timing -setup -setup_margin $grt_setup_margin -max_utilization $max_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_after_repair.rpt
estimate_parasitics -global_routing

report_clock_slack $report_dir/5_1_grt_slack.txt
report_worst_slack -min > $report_dir/5_1_grt_hold.txt
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 \
  > $report_dir/5_1_grt_paths.txt
report_design_area

# the kit has no antenna rules, so this only confirms that none apply
check_antennas -report_file $report_dir/5_1_antenna.txt
write_stage 5_1_grt
