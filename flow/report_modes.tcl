# setup and hold per clock on the placed database, in one mode (MODE = func or shift), slow corner
source flow/setup.tcl
source flow/common.tcl
source flow/estimate.tcl

set mode $::env(MODE)
read_stage 3_3_place
read_libraries SS
read_sdc $root_dir/constraints/$mode.sdc
set_estimate_rc
estimate_parasitics -placement

set out [open $report_dir/3_3_place_${mode}_timing.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -path_group $name -path_delay $side -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set line [format "%-6s %-8s %-5s wns %9.1f ps  (%5.1f %% of %.1f ps)" $mode $name $label $slack \
      [expr {100.0 * $slack / $period}] $period]
    puts $out $line
    puts $line
  }
}
close $out
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 1 \
  > $report_dir/3_3_place_${mode}_paths.txt
