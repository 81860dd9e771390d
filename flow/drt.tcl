source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source flow/route_setup.tcl

# detailed route along the guides that global route stored in the database
read_stage 5_1_grt_shift_SS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_clock_routing_layer
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/5_2_antenna.txt
write_stage 5_2_route
