source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source flow/corners.tcl

read_stage 4_1_cts
read_corners $repair_corners
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# global route, nothing above M7
# M1 carries the cell pins and rails, so signal routing starts on M2 as in the kit's own flow
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# the last overflow sits in the bank channels and is left to the detailed router
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
write_stage 5_1_grt

# timing on the global routes
estimate_parasitics -global_routing
report_clock_slack $report_dir/5_1_grt_slack.txt
report_worst_slack -min > $report_dir/5_1_grt_hold.txt
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 \
  > $report_dir/5_1_grt_paths.txt

# the kit has no antenna rules, so this only confirms that none apply
check_antennas -report_file $report_dir/5_2_antenna.txt

# detailed route
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -verbose 1
write_stage 5_2_route
