source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source flow/route_setup.tcl
source eco/common.tcl

# the router's own incremental route on the stage's database: every other net stays an ordinary net with
# its wires and guides, so that the detailed route applies every rule, corner spacing too, between old
# and new wiring; the changed nets are taken up and get guides from an incremental global route, access
# points are computed for every pin, and the detailed route runs its full iterations. A routing session
# that held the other nets as special wiring left 70 corner-spacing markers against them (run G14)
set input $::env(ROUTE_INPUT)
set output $::env(ROUTE_OUTPUT)
read_stage $input
set block [ord::get_db_block]
set names {}
foreach list $::env(ROUTE_NETS) {
  lappend names {*}[read_lines $build_dir/$list]
}
set names [lsort -unique [lsearch -all -inline -not -exact $names {}]]
foreach name $names {
  if {[$block findNet $name] eq "NULL"} {
    fail "changed net $name not found"
  }
}
if {[llength $names] == 0} {
  # no repair session changed a net, so the stage is its input
  puts "nets to route: 0"
  write_lines $build_dir/$output.routed {}
  file copy -force $build_dir/$input.nets $build_dir/$output.nets
  file copy -force $build_dir/$input.cells $build_dir/$output.cells
  write_stage $output
  exit
}

# a held net whose stored guides miss one of its pins gets guides anew from the incremental route too,
# and keeps its wires
proc guides_miss_pin {net} {
  set boxes [lmap guide [$net getGuides] { $guide getBox }]
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set seen 0
    foreach box $boxes {
      if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax] && [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
        set seen 1
        break
      }
    }
    if {!$seen} {
      return 1
    }
  }
  return 0
}
set stale {}
set single 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $names [$net getName]] >= 0 || [llength [$net getGuides]] == 0} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    # a net of one pin has nothing to route, and the detailed route stops on its guides (DRT-0222); run
    # E8 met seven, the outputs of released hold buffers whose loads an earlier scan stitch had taken
    $net clearGuides
    incr single
  } elseif {[guides_miss_pin $net]} {
    lappend stale $net
  }
}
puts "held nets whose guides miss a pin: [llength $stale], nets of one pin whose guides are taken off: $single"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_clock_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# the timer marks the clock nets that global route keeps to the clock layers
read_libraries SS
read_sdc $func_sdc
global_route -start_incremental
set taken_up 0
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken_up
  }
  if {[llength [$net getGuides]] == 0} {
    # the incremental route takes up no net that an earlier session created, so such a net is made
    # again in this one, under its own name, with its pins and kind
    set type [$net getSigType]
    set copy [odb::dbNet_create $block "${name}_eco_copy"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $copy
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $copy
    }
    odb::dbNet_destroy $net
    $copy rename $name
    $copy setSigType $type
  } else {
    # a pin taken off and put back marks the net for the incremental route
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
}
foreach net $stale {
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
puts "nets to route: [llength $names], wires taken up: $taken_up"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${output}_congestion.rpt

set unguided {}
set unrouted {}
foreach name $names {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  fail "[llength $unguided] changed nets without guides: [lrange $unguided 0 9]"
}
pin_access
detailed_route -output_drc $report_dir/${output}_drc.rpt -verbose 1
set violations [llength [lsearch -all [read_lines $report_dir/${output}_drc.rpt] {violation type*}]]
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "after detailed route: $violations violations, [llength $unrouted] nets without wires"
if {$violations > 0 || [llength $unrouted] > 0} {
  fail "$violations routing violations and [llength $unrouted] nets without wires (see $report_dir/${output}_drc.rpt)"
}
check_antennas -report_file $report_dir/${output}_antenna.txt
write_lines $build_dir/$output.routed $names
file copy -force $build_dir/$input.nets $build_dir/$output.nets
file copy -force $build_dir/$input.cells $build_dir/$output.cells
write_stage $output
