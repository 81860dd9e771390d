source flow/setup.tcl
source flow/common.tcl
source flow/estimate.tcl

read_stage 3_2_scan_stitch
read_libraries SS
set block [ord::get_db_block]
tee -variable sdc_log -quiet [list read_sdc $func_sdc]
check_constraints $sdc_log
set_estimate_rc
dont_use_cells $repair_dont_use
estimate_parasitics -placement
report_clock_slack $report_dir/3_3_before_repair_slack.txt

# port buffers, slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design -max_utilization $max_utilization
estimate_parasitics -placement

# setup at the slow corner
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $max_utilization
estimate_parasitics -placement

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  }
}
estimate_parasitics -placement

# results
report_clock_slack $report_dir/3_3_place_slack.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 \
  > $report_dir/3_3_place_paths.txt
report_tns > $report_dir/3_3_place_tns.txt
report_design_area

set flavours [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set slvt_share [expr {double([dict get $flavours SL]) / $cells}]
set summary [open $report_dir/3_3_place_cells.txt w]
puts $summary [format "standard cells %d (taps apart): LVT %d, RVT %d, SLVT %d (%.1f %%)" \
  $cells [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] [expr {100 * $slvt_share}]]
close $summary
puts [format "standard cells %d: SLVT %.1f %%" $cells [expr {100 * $slvt_share}]]
if {$slvt_share > $slvt_share_max} {
  fail [format "SLVT share %.1f %% over %.0f %%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
}

write_stage 3_3_place
