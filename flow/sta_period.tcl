# setup and hold of the final database in func mode at one corner and clk_fs period (STA_CORNER, FS_PERIOD_PS), reports in STA_OUT

# setup.tcl puts the flow's own period in the environment, so the period asked for is kept first
set ::FS_PERIOD_PS $::env(FS_PERIOD_PS)
source flow/setup.tcl
source flow/common.tcl
source flow/corners.tcl

set corner $::env(STA_CORNER)
set out_dir $::env(STA_OUT)
file mkdir $out_dir

read_stage 6_final
read_libraries $corner

# the port budgets pick their reference registers from the clock arrival, so the parasitics come first
read_spef $build_dir/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_parasitic_annotation > $out_dir/annotation.txt

# summary
report_worst_slack -max -digits 1 > $out_dir/summary.txt
report_tns -max -digits 1 >> $out_dir/summary.txt
report_worst_slack -min -digits 1 >> $out_dir/summary.txt
report_tns -min -digits 1 >> $out_dir/summary.txt

# worst paths
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew input_pins} -digits 1 > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew input_pins} -digits 1 > $out_dir/hold_paths.txt

# the two checks that the period can move besides setup: the snapshot multicycle and the forwarded clock
report_checks -from [get_cells {u_lag_array_*snap*}] -to [get_clocks clk_d4] -path_delay min_max \
  -format full_clock -digits 1 > $out_dir/snapshot_paths.txt
report_checks -to [get_clocks dfe_clk] -path_delay min_max -format full_clock -digits 1 > $out_dir/dfe_paths.txt

# per launch and capture clock: wns, tns, failing endpoints and endpoints within 90.4 ps
set pairs [open $out_dir/clock_pairs.tsv w]
puts $pairs "check\tlaunch\tcapture\twns\ttns\tfailing\tnear"
foreach {side check} {max setup min hold} {
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      set worst [find_timing_paths -from $launch -to $capture -path_delay $side]
      if {[llength $worst] == 0} {
        continue
      }
      # a search frees the paths of the one before
      set worst [get_property $worst slack]
      set ends [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 10000000 \
        -endpoint_path_count 1 -slack_max 90.4]
      set tns 0.0
      set failing 0
      foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
          incr failing
        }
      }
      puts $pairs [format "%s\t%s\t%s\t%.1f\t%.1f\t%d\t%d" $check [get_name $launch] [get_name $capture] \
        $worst $tns $failing [llength $ends]]
    }
  }
}
close $pairs

# every endpoint with its worst path
foreach {side check} {max setup min hold} {
  set list [open $out_dir/${check}_endpoints.tsv w]
  puts $list "slack\tlaunch\tcapture\tendpoint\tstartpoint"
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
    # an asynchronous input's bounded path has no launching clock
    set launch [get_property $end startpoint_clock]
    set launch [expr {$launch eq "NULL" ? "none" : [get_name $launch]}]
    puts $list [format "%.1f\t%s\t%s\t%s\t%s" [get_property $end slack] $launch \
      [get_name [get_property $end endpoint_clock]] [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]]]
  }
  close $list
}

# register clock latencies, midway between early and late arrival
set list [open $out_dir/latencies.tsv w]
foreach pin [all_registers -clock_pins] {
  set latency [clock_latency $pin]
  if {$latency ne ""} {
    puts $list [format "%s\t%.1f" [get_full_name $pin] $latency]
  }
}
close $list
