source flow/setup.tcl
source flow/common.tcl
source flow/estimate.tcl
source flow/backend_setup.tcl
source flow/corners.tcl

# hold repair at the fast corner alone, after the tree; the slow corner's hold is repaired after global
# route (flow/route.tcl), also in a session of its own
read_stage 4_1_cts
read_corners $hold_corners
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_estimate_rc
dont_use_cells $repair_dont_use
estimate_parasitics -placement

report_worst_slack -min > $report_dir/4_2_hold_before.txt
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_clock_slack $report_dir/4_2_hold_slack_FF.txt
report_worst_slack -min > $report_dir/4_2_hold.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_dir/4_2_hold.txt
report_design_area

write_stage 4_2_hold
