source flow/setup.tcl
source flow/common.tcl
source flow/estimate.tcl
source flow/backend_setup.tcl
source flow/corners.tcl

# the backend's eight threads keep repair runs repeatable, which a measurement does not need
set_thread_count $thread_count

set corner $::env(CORNER)
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]
set scale [expr {[info exists ::env(TARGET_SCALE)] ? $::env(TARGET_SCALE) : 1.0}]
read_stage $stage
read_libraries $corner
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_estimate_rc
if {[[$block findNet $clock_pin] getWire] ne "NULL"} {
  extract_for_timing clock_table_$corner
  set parasitics "parasitics extracted from its routed wires by the kit's extraction rules"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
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

proc verdicts {args} {
  set found [lsort -unique [lsearch -all -inline -not -exact $args ok]]
  return [expr {[llength $found] ? [join $found ", "] : "ok"}]
}

proc target {args} {
  global scale
  set words {}
  foreach {name value} $args {
    if {$value ne ""} {
      set value [expr {$scale * $value}]
      lappend words "$name [expr {$value == round($value) ? round($value) : [format %.1f $value]}]"
    }
  }
  return [expr {[llength $words] ? [join $words ", "] : "-"}]
}

set rows {}
proc row {item count values target verdict} {
  global rows
  set figures {}
  foreach value $values {
    lappend figures [expr {$value eq "-" ? "-" : [format %.1f $value]}]
  }
  lappend rows [list $item $count {*}$figures $target $verdict]
}

proc failed_row {item message} {
  global missed
  set missed 1
  row $item 0 {- - - -} - $message
}

# per clock
foreach clock {clk_fs clk_d2 clk_d4 clk_reg} {
  if {![dict exists $latency $clock]} {
    failed_row $clock "no propagated sinks"
    continue
  }
  lassign [spread [dict values [dict get $latency $clock]]] low high mean skew
  switch $clock {
    clk_fs {set limit $target_latency(clk_fs); set working ""}
    clk_reg {set limit ""; set working ""}
    default {set limit $target_latency(divided); set working $working_latency(divided)}
  }
  row $clock [dict size [dict get $latency $clock]] [list $low $high $mean $skew] \
    [target latency $limit working $working skew $target_skew] \
    [verdicts [judge $high $limit $working] [judge $skew $target_skew ""]]
}

# dfe_clk at its port, against the clk_d4 registers that launch the dfe data
set port_vertex [lindex [[sta::get_port_pin [get_ports dfe_clk]] vertices] 0]
set port_arrival [::clock_arrival::at_vertex $port_vertex rise 1]
set launch {}
foreach cell [get_fanin -to [get_ports {dfe_i* dfe_q* dfe_valid}] -startpoints_only -only_cells -flat] {
  foreach pin [get_pins -quiet -of_objects $cell] {
    set name [get_full_name $pin]
    if {[dict exists $latency clk_d4 $name]} {
      lappend launch [dict get $latency clk_d4 $name]
    }
  }
}
if {![dict exists $port_arrival dfe_clk]} {
  failed_row dfe_clk "no arrival at the port"
} elseif {[llength $launch] == 0} {
  failed_row dfe_clk "no launching registers found"
} else {
  set port [expr {1e12 * [lindex [dict values [dict get $port_arrival dfe_clk]] 0]}]
  row "dfe_clk port" 1 [list $port $port $port -] \
    [target latency $target_latency(divided) working $working_latency(divided)] \
    [judge $port $target_latency(divided) $working_latency(divided)]
  lassign [spread [concat $port $launch]] low high mean skew
  row "dfe_clk/clk_d4" [expr {[llength $launch] + 1}] [list $low $high $mean $skew] \
    [target skew $target_skew] [judge $skew $target_skew ""]
  row "clk_d4 side" [llength $launch] [spread $launch] - -
}

# synchronous crossings, both directions, traced through the netlist
# the half-band hand-off between the divided clocks is held to the same skew as the clk_fs crossings
foreach {first second} {clk_fs clk_d2 clk_fs clk_d4 clk_d2 clk_d4} {
  set pins [dict create $first {} $second {}]
  dict for {clock names} [crossing_registers $first $second] {
    foreach name $names {
      if {[dict exists $latency $clock $name]} {
        dict lappend pins $clock $name
      }
    }
  }
  if {[llength [dict get $pins $first]] == 0 || [llength [dict get $pins $second]] == 0} {
    failed_row $first/$second "no crossing registers found"
    continue
  }
  foreach clock [list $first $second] {
    set values($clock) {}
    foreach name [lsort -unique [dict get $pins $clock]] {
      lappend values($clock) [dict get $latency $clock $name]
    }
  }
  lassign [spread [concat $values($first) $values($second)]] low high mean skew
  set count [expr {[llength $values($first)] + [llength $values($second)]}]
  if {$first eq "clk_fs"} {
    set lead [expr {[lindex [spread $values($second)] 2] - [lindex [spread $values($first)] 0]}]
    row $first/$second $count [list $low $high $mean $skew] \
      [target skew $target_skew lead $working_crossing_lead] \
      "[verdicts [judge $skew $target_skew ""] [judge $lead "" $working_crossing_lead]] (lead [format %.1f $lead])"
  } else {
    row $first/$second $count [list $low $high $mean $skew] [target skew $target_skew] [judge $skew $target_skew ""]
  }
  foreach clock [list $first $second] {
    row "$clock side" [llength $values($clock)] [spread $values($clock)] - -
  }
}

# asynchronous crossings and inputs, each endpoint's data path delay with its setup time against its
# set_max_delay bound, since the bound ignores clock latency
set bounded [dict create]
foreach path [find_timing_paths -path_group {{path delay}} -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start_clock [get_property $path startpoint_clock]
  if {$start_clock eq "NULL"} {
    set from [get_full_name [get_property $path startpoint]]
  } else {
    set from [get_name $start_clock]
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  set kind [expr {[string match $sync_first_stage $endpoint] ? "synchronizer" : "data"}]
  set item "$from to [get_name [get_property $path endpoint_clock]] $kind"
  set bound [expr {1e12 * ([$path data_required_time] + [$path margin])}]
  dict lappend bounded $item [list [expr {1e12 * ([$path data_arrival_time] + [$path margin])}] $bound]
}
if {[dict size $bounded] == 0} {
  failed_row "bounded crossings" "no set_max_delay path found"
}
foreach item [lsort [dict keys $bounded]] {
  set delays {}
  set bounds {}
  foreach pair [dict get $bounded $item] {
    lappend delays [lindex $pair 0]
    lappend bounds [lindex $pair 1]
  }
  lassign [spread $delays] low high mean
  set bound [tcl::mathfunc::min {*}$bounds]
  row $item [llength $delays] [list $low $high $mean -] [target bound $bound] [judge $high $bound ""]
}

# report and document fragment
set name clock_table_$corner[expr {$scale == 1.0 ? "" : "_scaled"}]
set format "%-5s %-32s %6s %8s %8s %8s %8s  %-40s %s"
set lines [list [format $format corner item count min max mean skew targets verdict]]
foreach fields $rows {
  lappend lines [format $format $corner {*}$fields]
}
set out [open $report_dir/$name.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

set library [open [lindex $cell_libs($corner) 0]]
set header [read $library 4000]
close $library
regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage
regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $header -> temperature
set title "$corner corner"
set lines [list $title [string repeat - [string length $title]] ""]
set sentence "The $corner figures are taken at $voltage V and $temperature C from ``$stage.odb``,\
  with $parasitics, under the functional constraints (``[string map [list $root_dir/ ""] [file normalize $func_sdc]]``)"
if {$scale != 1.0} {
  append sentence ", and every target is scaled by $scale"
}
lappend lines "$sentence." "" ".. list-table::" "   :header-rows: 1" ""
set heading {Item Count "Min (ps)" "Max (ps)" "Mean (ps)" "Skew (ps)" "Target (ps)" Verdict}
foreach fields [concat [list $heading] $rows] {
  lappend lines "   * - [lindex $fields 0]"
  foreach field [lrange $fields 1 end] {
    lappend lines "     - $field"
  }
}
set out [open $report_dir/$name.rst w]
puts $out [join $lines \n]
close $out

if {$missed} {
  fail "clock targets missed at $corner"
}
