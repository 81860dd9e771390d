source flow/setup.tcl
source flow/common.tcl
source flow/estimate.tcl
source flow/backend_setup.tcl
source flow/route_setup.tcl
source flow/corners.tcl

# global route, then design rules, setup and hold at the slow corner on the routes' parasitics
read_stage 4_2_hold
read_corners $setup_corners
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_estimate_rc
dont_use_cells $repair_dont_use

# wider spacing on the trunks and the divider's outputs against coupling; the tree builder gives its own
# upper levels a rule, and the leaf nets keep the default one
create_ndr -name clock_trunk -spacing *2
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [[$iterm getInst] getName]
    }
  }
  set trunk [expr {$name in {clk_fs clk_reg} || [string match clk_fs_trunk_* $driver] || [string match clk_fs_tree_root* $driver]}]
  foreach pattern $divider_cells {
    if {[string match $pattern $driver]} {
      set trunk 1
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_trunk -net $name
    incr trunk_nets
  }
}
puts "trunk nets with wider spacing: $trunk_nets"

# M1 carries the cell pins and rails, so signal routing starts on M2 as in the kit's own flow
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_clock_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_slack $report_dir/5_1_grt_slack_before_repair.txt
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_1_grt_drv_before_repair.txt

# repair on the routes; the static test inputs reach thousands of pins and repair skips a net under
# case analysis, so it is lifted for design rules; hold with scan_en free repairs the shift paths
# between chain neighbours too
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $grt_setup_margin -max_utilization $max_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $grt_hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_after_repair.rpt
estimate_parasitics -global_routing

report_clock_slack $report_dir/5_1_grt_slack.txt
report_worst_slack -min > $report_dir/5_1_grt_hold.txt
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_1_grt_drv.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 \
  > $report_dir/5_1_grt_paths.txt
report_design_area

# the kit has no antenna rules, so this only confirms that none apply
check_antennas -report_file $report_dir/5_1_antenna.txt
write_stage 5_1_grt
