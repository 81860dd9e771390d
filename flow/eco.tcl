source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source flow/corners.tcl

# repair on the routed database with extracted parasitics, one corner and mode a session; the last
# session routes every net that the sessions before it left without wires
set corner $::env(ECO_CORNER)
set sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : $func_sdc}]
set repair $::env(ECO_REPAIR)
set route [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE)}]
set output $::env(ECO_OUTPUT)
read_stage $::env(ECO_INPUT)
read_corners [list $corner]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
dont_use_cells $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
extract_for_timing ${output}_in

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}
report_clock_slack $report_dir/${output}_before.txt
report_worst_slack -min

if {$route} {
  global_route -start_incremental
}
switch $repair {
  setup {
    repair_design -max_utilization $max_utilization
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
  }
  hold {
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
  }
}
detailed_placement
check_placement -verbose

# wires of every net whose pins changed or moved are taken up
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "nets changed in this session: $changed"

# nets left without wires, here or by an earlier session, are routed again; an input pin is
# reconnected so that the incremental global route takes the net as changed
if {$route} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
    incr unrouted
  }
  puts "nets to route: $unrouted"
  global_route -end_incremental -congestion_report_file $report_dir/${output}_congestion.rpt
  detailed_route -output_drc $report_dir/${output}_drc.rpt -verbose 1
}
report_design_area

# extraction drops the router's patches, so the database is written first
write_stage $output
if {$route} {
  extract_for_timing $output
}
report_clock_slack $report_dir/${output}_slack.txt
report_worst_slack -min > $report_dir/${output}_hold.txt
report_worst_slack -min
