source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source flow/corners.tcl

set corner $::env(CORNER)
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]
set scale [expr {[info exists ::env(TARGET_SCALE)] ? $::env(TARGET_SCALE) : 1.0}]
read_stage $stage
read_libraries $corner
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_clock_layer
if {[[$block findNet $clock_pin] getWire] ne "NULL"} {
  extract_for_timing clock_table_$corner
} else {
  estimate_parasitics -placement
}

# latency of each register clock pin, midway between early and late arrival, as the port budgets count it
# divider flops and clock gates belong to the tree, not to its sinks
sta::worst_slack_cmd max
set latency [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set skip 0
  foreach pattern $divider_cells {
    if {[string match $pattern $cell]} {
      set skip 1
    }
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$skip || $edge eq ""} {
    continue
  }
  dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
    dict set latency $clock [get_full_name $pin] [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean [expr {$high - $low}]]
}

set lines {}
set missed 0
proc judge {value limit working} {
  global missed scale
  set verdict ok
  if {$limit ne "" && $value > $scale * $limit} {
    set verdict MISSED
    set missed 1
  } elseif {$working ne "" && $value > $scale * $working} {
    set verdict "over working target"
  }
  return $verdict
}

set format "%-5s %-18s %6s %8s %8s %8s %8s  %-14s %s"
lappend lines [format $format corner item sinks min max mean skew targets verdict]

# per clock
foreach clock {clk_fs clk_d2 clk_d4 clk_reg} {
  if {![dict exists $latency $clock]} {
    lappend lines [format "%-5s %-18s no propagated sinks" $corner $clock]
    set missed 1
    continue
  }
  lassign [spread [dict values [dict get $latency $clock]]] low high mean skew
  switch $clock {
    clk_fs {set limit $target_latency(clk_fs); set working ""}
    clk_reg {set limit ""; set working ""}
    default {set limit $target_latency(divided); set working $working_latency(divided)}
  }
  set verdicts [list [judge $high $limit $working] [judge $skew $target_skew ""]]
  set targets [expr {$limit eq "" ? "-" : [expr {$scale * $limit}]}]/[expr {$scale * $target_skew}]
  lappend lines [format $format $corner $clock [dict size [dict get $latency $clock]] \
    [format %.1f $low] [format %.1f $high] [format %.1f $mean] [format %.1f $skew] $targets [join [lsort -unique $verdicts] ", "]]
}

# crossings: registers of either clock that capture from, or launch to, the other
foreach divided {clk_d2 clk_d4} {
  set registers(clk_fs) {}
  set registers($divided) {}
  foreach {from to} [list clk_fs $divided $divided clk_fs] {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      foreach {pin clock} [list $start $from $end $to] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
          continue
        }
        foreach clock_pin [get_pins -quiet -of_objects $cell] {
          set name [get_full_name $clock_pin]
          if {[dict exists $latency $clock $name]} {
            lappend registers($clock) $name
          }
        }
      }
    }
  }
  if {[llength $registers(clk_fs)] == 0 || [llength $registers($divided)] == 0} {
    lappend lines [format "%-5s %-18s no crossing registers found" $corner clk_fs/$divided]
    set missed 1
    continue
  }
  set values(clk_fs) {}
  foreach name [lsort -unique $registers(clk_fs)] {
    lappend values(clk_fs) [dict get $latency clk_fs $name]
  }
  set values($divided) {}
  foreach name [lsort -unique $registers($divided)] {
    lappend values($divided) [dict get $latency $divided $name]
  }
  foreach clock [list clk_fs $divided] {
    lassign [spread $values($clock)] low high mean skew
    lappend lines [format $format $corner "$clock side" [llength $values($clock)] \
      [format %.1f $low] [format %.1f $high] [format %.1f $mean] [format %.1f $skew] - -]
  }
  lassign [spread [concat $values(clk_fs) $values($divided)]] low high mean skew
  set fs_low [lindex [spread $values(clk_fs)] 0]
  set divided_mean [lindex [spread $values($divided)] 2]
  set lead [expr {$divided_mean - $fs_low}]
  set verdicts [list [judge $skew $target_skew ""] [judge $lead "" $working_crossing_lead]]
  lappend lines [format $format $corner "clk_fs/$divided" [expr {[llength $values(clk_fs)] + [llength $values($divided)]}] \
    [format %.1f $low] [format %.1f $high] [format %.1f $mean] [format %.1f $skew] \
    "[expr {$scale * $target_skew}] lead [format %.1f $lead]/[expr {$scale * $working_crossing_lead}]" [join [lsort -unique $verdicts] ", "]]
}

set name clock_table_$corner[expr {$scale == 1.0 ? "" : "_scaled"}]
set out [open $report_dir/$name.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$missed} {
  fail "clock targets missed at $corner"
}
