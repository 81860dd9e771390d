source flow/setup.tcl
source flow/common.tcl
source flow/estimate.tcl
source flow/backend_setup.tcl
source flow/corners.tcl

read_stage 3_3_place
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# divider and bypass muxes in the fast flavour
set divider {}
foreach inst [$block getInsts] {
  foreach pattern $divider_cells {
    if {[string match $pattern [$inst getName]]} {
      lappend divider $inst
      set master [[$inst getMaster] getName]
      if {[dict exists $divider_swaps $master]} {
        $inst swapMaster [$db findMaster [dict get $divider_swaps $master]]
      }
      break
    }
  }
}

# the divider flops have only QN, so the inverters between them and the muxes are on the clock path too
foreach inst $divider {
  if {![string match *u_cell [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach source [$net getITerms] {
      set driver [$source getInst]
      if {[$source isOutputSignal] && [string match INV* [[$driver getMaster] getName]] && $driver ni $divider} {
        $driver swapMaster [$db findMaster $divider_inverter]
        lappend divider $driver
      }
    }
  }
}
puts "divider and muxes: [llength $divider] cells"

read_corners $setup_corners
read_sdc $func_sdc
set_estimate_rc
dont_use_cells $repair_dont_use

# clock root at the core centre, between the coefficient RAMs
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu + [lindex $clock_root_offset 0]}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu + [lindex $clock_root_offset 1]}]
puts [format "clock root at %.2f %.2f um" $root_x $root_y]

# insert_buffer may suffix the names it is given, so the new buffer is found from its load
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  return [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# divider and muxes at the root
set index 0
foreach inst $divider {
  place_at $inst [expr {$root_x + 1.0 * ($index % 3)}] [expr {$root_y + 0.27 * ($index / 3)}]
  incr index
}

# the clk_fs registers hang on a tree root beside the divider, so the divider's clock is taken from the trunk
set divider_names {}
foreach inst $divider {
  lappend divider_names [string map {\\ {}} [$inst getName]]
}
set tree_loads {}
set divider_loads {}
foreach pin [get_pins -of_objects [get_nets $clock_pin]] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  if {[get_full_name [get_cells -of_objects $pin]] in $divider_names} {
    lappend divider_loads $pin
  } else {
    lappend tree_loads $pin
  }
}
puts "clk_fs loads: [llength $divider_loads] on the divider, [llength $tree_loads] on the register tree"
insert_buffer -buffer_cell $tree_root_buffer -net $clock_pin -load_pins $tree_loads \
  -location [list [expr {$root_x + 3.0}] $root_y] -buffer_name clk_fs_tree_root -net_name clk_fs_tree
set tree_root [driver_of [lindex $tree_loads 0]]

# trunk from the northeast pin to the root
set pin_box [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBBox]
set pin_x [expr {min(([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu, [$core xMax] / double($dbu) - $clock_pin_inset)}]
set pin_y [expr {min(([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu, [$core yMax] / double($dbu) - $clock_pin_inset)}]
set trunk {}
for {set segment $trunk_segments} {$segment >= 0} {incr segment -1} {
  set share [expr {double($segment) / $trunk_segments}]
  set x [expr {$pin_x + $share * ($root_x - $pin_x)}]
  set y [expr {$pin_y + $share * ($root_y - $pin_y)}]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $clock_pin]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  insert_buffer -buffer_cell $trunk_buffer -net $clock_pin -load_pins $loads -location [list $x $y] \
    -buffer_name clk_fs_trunk_$segment -net_name clk_fs_trunk_$segment
  lappend trunk [driver_of [lindex $loads 0]]
}
lappend trunk $tree_root

# macro clock pins, each on its own buffer beside the pin, so the tree balances the buffer inputs with the flops
set macro_buffers {}
foreach inst [macros] {
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || $pin_name ni {clk wclk rclk}} {
      continue
    }
    set pin [get_pins $name/$pin_name]
    set net [get_full_name [get_nets -of_objects $pin]]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] / double($dbu) - $macro_buffer_gap - 0.5}]
    } else {
      set x [expr {[$box xMax] / double($dbu) + $macro_buffer_gap}]
    }
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set buffer_name [string map {. _ [ _ ] _ / _} $name]_${pin_name}_buffer
    insert_buffer -buffer_cell $macro_clock_buffer -net $net -load_pins $pin -location [list $x $y] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    lappend macro_buffers [driver_of $pin]
  }
}
puts "macro clock buffers: [llength $macro_buffers]"

# a clock gate with many registers, or a clk_fs gate with scattered ones, is split by location, so
# that each copy drives a local group; a lag unit's 12 snapshot registers spread over the core's height
# made the latest clk_fs branch, while splitting the divided gates by spread made clk_d4 later
proc sink_groups {sinks max_sinks max_span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $max_sinks && ([llength $sinks] == 1 || $span <= $max_span)} {
    return [list $sinks]
  }
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [sink_groups [lrange $sorted $half end] $max_sinks $max_span]]
}

set gate_copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gclk [$inst findITerm GCLK]
  set sinks {}
  foreach iterm [[$gclk getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set span 1e9
  if {[[$inst findITerm CLK] getNet] eq [[$tree_root findITerm Y] getNet]} {
    set span [expr {$clock_gate_max_span * $dbu}]
  }
  set groups [sink_groups $sinks $clock_gate_max_sinks $span]
  if {[llength $groups] == 1} {
    continue
  }
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$index == 0} {
      set gate $inst
    } else {
      set name "[string map {\\ {} [ _ ] _} [$inst getName]]_copy$index"
      set gate [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    incr index
  }
}
puts "clock gate copies: $gate_copies"

# legal, then the root cells stay put
detailed_placement
foreach inst [concat $divider $trunk] {
  $inst setPlacementStatus FIRM
}

# trees below the root: the clk_fs registers, the divided clocks, clk_reg and every clock gate under them
# the trunk is left out of the list, or the builder buffers it again
set tree_nets {}
set pending [list [get_full_name [get_nets -of_objects [lindex $tree_loads 0]]]]
foreach mux {u_mux_d2 u_mux_d4 u_mux_reg} {
  lappend pending [get_full_name [get_nets -of_objects [get_pins u_clock_reset.$mux.u_cell/Y]]]
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  lappend tree_nets $net
  foreach pin [get_pins -of_objects [get_nets $net]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend pending [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
  }
}
puts "clock nets for the tree builder: [llength $tree_nets]"

clock_tree_synthesis -clk_nets $tree_nets -root_buf $cts_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -macro_clustering_size $macro_cluster_size -macro_clustering_max_diameter $macro_cluster_diameter

# the divided trees start after the divider and muxes, so their buffers take the fast flavour
set fast_buffers 0
foreach mux {u_mux_d2 u_mux_d4} {
  set pending [list [[[$block findInst u_clock_reset.$mux.u_cell] findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|ICG)} $master] || [[$iterm getMTerm] getName] ni {A CLK}} {
        continue
      }
      set fast [$db findMaster [string map {_75t_L _75t_SL} $master]]
      if {$fast ne "NULL" && $fast ne [$inst getMaster]} {
        $inst swapMaster $fast
        incr fast_buffers
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
puts "divided tree buffers in the fast flavour: $fast_buffers"
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_latency -clocks [all_clocks] > $report_dir/4_1_cts_latency_pre_repair.txt

# the half-band hand-off: the clk_d2 tree (547 registers) is shallower than clk_d4's, whose registers
# sit behind the bank clock gates, and run G3 read its crossing at 86.9 ps at SS after routing (clk_d2
# side 253 to 260 ps, clk_d4 side 329 to 340 ps); the whole clk_d2 tree is delayed at its root, so that
# its own skew stays as built and the delay cells are routed with the tree
set handoff_buffers [delay_divided_root clk_d2 clk_d4 u_clock_reset.u_mux_d2.u_cell clk_d2_root_delay \
  {estimate_parasitics -placement}]
puts "clk_d2 root delay buffers: $handoff_buffers"
detailed_placement
estimate_parasitics -placement

# clk_fs registers at crossings are delayed toward the divided clocks' latency at their own crossing
# registers, as far as the clk_fs insertion limit allows, so that both sides meet the crossing skew
set skew_buffers [balance_crossings clk_fs_skew {estimate_parasitics -placement}]
puts "clk_fs crossing delay buffers: $skew_buffers"
detailed_placement
estimate_parasitics -placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_slack $report_dir/4_1_cts_before_repair_slack.txt

# slew and capacitance, then setup at the slow corner, the only one loaded here; hold follows in a
# session of its own for each corner (flow/hold.tcl, flow/route.tcl), since with both corners loaded a
# divided clock takes the slow corner's latency up to its divider at the fast corner too
# the static test inputs reach thousands of pins, and repair skips a net under case analysis, so it is lifted here
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_utilization $max_utilization
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# results
report_clock_slack $report_dir/4_1_cts_slack.txt
report_worst_slack -min > $report_dir/4_1_cts_hold.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_dir/4_1_cts_hold.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 \
  > $report_dir/4_1_cts_paths.txt
report_clock_latency -clocks [all_clocks] > $report_dir/4_1_cts_latency.txt
report_design_area

write_stage 4_1_cts
