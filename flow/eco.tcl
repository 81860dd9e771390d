source flow/setup.tcl
source flow/common.tcl
source flow/estimate.tcl
source flow/backend_setup.tcl
source flow/route_setup.tcl
source flow/corners.tcl

# repair on the routed database with extracted parasitics, one corner and mode a session; each session
# routes globally the nets that it creates or changes, and the last one routes every net in detail
set corner $::env(ECO_CORNER)
set sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : $func_sdc}]
set repair $::env(ECO_REPAIR)
set route [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE)}]
set output $::env(ECO_OUTPUT)

# a new cell here costs a whole detailed route, so setup and hold are repaired only where they miss or
# come within the few ps by which sign-off's figures differed from these (run F2: -39.4 against -39.3);
# the margins are eco_setup_margin and eco_hold_margin in flow/route_setup.tcl
read_stage $::env(ECO_INPUT)
read_corners [list $corner]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_estimate_rc
dont_use_cells $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_clock_routing_layer
# extraction drops the router's patches from the block in memory, and a block written after it came out
# with 4,400 corner-spacing markers (run G1), so the parasitics come from a session of their own
if {$repair ne "slew"} {
  set ::env(EXTRACT_STAGE) $::env(ECO_INPUT)
  exec openroad -no_init -no_splash -exit -log $build_dir/logs/${output}_extract.log flow/extract.tcl >@ stdout 2>@ stderr
  read_spef $build_dir/objects/$::env(ECO_INPUT).spef
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
  }
  return [lsort $pins]
}

# the clock mux that a register clock pin hangs below, through buffers and clock gates, or the port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[string match u_clock_reset.u_mux_*.u_cell $name]} {
      return $name
    }
    set input ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
        set input $other
      }
    }
    if {$input eq ""} {
      return $name
    }
    set net [$input getNet]
  }
  return ""
}

# clock pins of the registers that take data from a register below another root
proc tree_crossing_pins {} {
  set ::net_sources [dict create]
  set roots [dict create]
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    dict set roots [string map {\\ {}} [$inst getName]] [clock_root $clock]
    lappend registers $inst
  }
  set pins {}
  foreach inst $registers {
    set name [string map {\\ {}} [$inst getName]]
    set own [dict get $roots $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK SI SE}} {
        continue
      }
      foreach source [net_sources [$iterm getNet]] {
        if {[dict exists $roots $source] && [dict get $roots $source] ne $own} {
          lappend pins $name/CLK
        }
      }
    }
  }
  return [lsort -unique $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}

# nets of the earlier sessions have guides but no wires yet, so slew is judged on the global route; a
# port buffer that the shift session moved by 0.9 um took the scan_out[11] net from 121 to 200 um of
# guides, and sign-off read 0.386 ns against 0.32 after the detailed route (run G8)
proc dont_use {name} {
  foreach pattern $::repair_dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc slew_violators_on_guides {} {
  tee -variable estimate_log -quiet {estimate_parasitics -global_routing}
  if {[string match *EST-0026* $estimate_log]} {
    fail "slew is judged on guides that miss pins (EST-0026)"
  }
  tee -variable slew_log -quiet {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $slew_log \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
# guides read back after the earlier sessions' incremental routes missed pins of about a thousand nets
# (EST-0026, run G15), so the slew session routes the whole block globally first and judges every net
# on guides that reach all its pins; every net is routed again in detail at its end anyway
if {$repair eq "slew"} {
  global_route -allow_congestion -congestion_report_file $report_dir/${output}_first_congestion.rpt
  set slew_before [slew_violators_on_guides]
  puts "pins over their slew or capacitance limit on the global route: [llength $slew_before]"
}
report_clock_slack $report_dir/${output}_before.txt
report_worst_slack -min

# each session routes its own new and changed nets globally, since a net that an earlier session created
# got no guides from the last session's incremental route (run G6: 128 open nets)
global_route -start_incremental
switch $repair {
  setup {
    # the crossings judged again on extracted parasitics; new leaf nets have none until routed, and
    # their buffers sit beside their registers
    set crossing_skew_goal $eco_crossing_skew_goal
    # the half-band hand-off judged again too: the tree stage read the clk_d2 side at 314 to 317 ps on
    # its estimate and delayed nothing, and run G11 routed it at 257 ps against 337 on the clk_d4 side
    # (80.7 ps at SS, over the 80 ps target); the clk_d2 root takes its delay buffers here as there
    set handoff_buffers [delay_divided_root clk_d2 clk_d4 u_clock_reset.u_mux_d2.u_cell clk_d2_eco_root_delay {}]
    puts "clk_d2 root delay buffers on extraction: $handoff_buffers"
    set skew_buffers [balance_crossings clk_fs_eco_skew {}]
    puts "clk_fs crossing delay buffers on extraction: $skew_buffers"

    # a route of a few nets here costs a whole detailed route (its first pass reached 10% in 3 minutes,
    # as the block's first route did), so slew is mended first by the driver's fast flavour, which has
    # the same footprint and needs no new wire, and setup by swaps of the same footprint
    tee -variable slew_log -quiet {report_check_types -max_slew -violators}
    set swapped 0
    foreach line [split $slew_log \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
      if {$driver eq ""} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      set fast [regsub {_75t_(L|R)$} $master _75t_SL]
      if {$fast ne $master && [get_lib_cells -quiet $fast] ne ""} {
        replace_cell $cell [lindex [get_lib_cells $fast] 0]
        incr swapped
      }
    }
    puts "slew drivers swapped to the fast flavour: $swapped"
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -match_cell_footprint \
      -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal

    # what the swaps leave is buffered, and routed by the last session
    tee -variable slew_log -quiet {report_check_types -max_slew -max_capacitance -violators}
    if {[string match *VIOLATED* $slew_log]} {
      repair_design -max_utilization $max_utilization
    }
  }
  hold {
    # sign-off checks the scan inputs in func mode and the data inputs in shift mode, which the case
    # analysis on scan_en turns off here (run G1: 5 shift-mode endpoints at -27.7 ps in sign-off, none
    # here), so hold is repaired with scan_en free in both modes
    set scan_value [expr {$sdc eq $func_sdc ? 0 : 1}]
    unset_case_analysis [get_ports scan_en]
    # in shift mode every path between two trees is timed as one clock, across trees that func mode
    # balances against each other only at its own crossings (clk_reg not at all); the last route of every
    # net took 3.6 ps (run G10) and 8.4 ps (run G11) of hold from u_reg_port.field_wdata[10], so the
    # capture pins of every path between trees take a hold uncertainty of 16 ps here, the shift SDC's
    # 8 ps and 8 more
    set eco_tree_hold_uncertainty 16
    if {$sdc ne $func_sdc} {
      set tree_pins [tree_crossing_pins]
      puts "shift-mode capture pins across trees: [llength $tree_pins], hold uncertainty\
$eco_tree_hold_uncertainty ps"
      if {[llength $tree_pins] > 0} {
        set_clock_uncertainty -hold $eco_tree_hold_uncertainty [get_pins $tree_pins]
      }
    }
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
    set_case_analysis $scan_value [get_ports scan_en]
  }
  slew {
    # the resizer cannot build a tree from guides read back for every net (RSZ-0074), so the driver of
    # each violating net takes the strongest drive of its own function and flavour
    set upsized 0
    foreach pin $slew_before {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
      if {$driver eq ""} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {![regexp {^(\w+?)x(\d+)(_ASAP7_75t_\w+)$} $master -> family strength flavour]} {
        continue
      }
      set strongest $master
      set best $strength
      foreach candidate [get_lib_cells -quiet */${family}x*$flavour] {
        set name [get_property $candidate name]
        if {[regexp "^${family}x(\\d+)${flavour}\$" $name -> other] && $other > $best && $other <= 4 * $strength
            && ![dont_use $name]} {
          set strongest $name
          set best $other
        }
      }
      if {$strongest ne $master} {
        replace_cell $cell [lindex [get_lib_cells */$strongest] 0]
        puts "slew: [get_full_name $cell] from $master to $strongest"
        incr upsized
      }
    }
    puts "slew drivers upsized: $upsized"
  }
}
detailed_placement
check_placement -verbose

# wires of every net whose pins changed or moved are taken up
set created 0
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name]} {
    incr created
  } elseif {[dict get $before $name] ne [net_signature $net]} {
    incr changed
  } else {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets created in this session: $created, changed: $changed"

# nets left without wires by an earlier session are routed again in the last; an input pin is
# reconnected so that the incremental global route takes the net as changed
set unrouted 0
if {$route} {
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
}
# an incremental route from stored guides counts overflow that a fresh route of the same block has
# not (596 against none in run G1, M4 and M6), so it is allowed here and the detailed route judges
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${output}_congestion.rpt

# every net with two pins or more must have guides now, and wires after the last session
proc open_nets {kind} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {($kind eq "guides" && [llength [$net getGuides]] == 0) || ($kind eq "wires" && [$net getWire] eq "NULL")} {
      lappend names [$net getName]
    }
  }
  return $names
}
set unguided [open_nets guides]
set nets_report [open $report_dir/${output}_nets.txt w]
puts $nets_report "session $output: created $created, changed $changed"
if {$route} {
  puts $nets_report "nets without wires before the global route, from every session: $unrouted"
}
puts $nets_report "after global route: [llength $unguided] nets without guides"
if {[llength $unguided] > 0} {
  close $nets_report
  fail "[llength $unguided] nets without guides after the global route: [lrange $unguided 0 9]"
}
if {$repair eq "slew"} {
  set slew_after [slew_violators_on_guides]
  puts $nets_report "pins over their slew or capacitance limit on the global route: [llength $slew_before] before the repair, [llength $slew_after] after"
}
close $nets_report

if {$route} {
  # the router finds access points only for the pins of nets that it routes, and stopped in its second
  # pass on an untouched net that it had taken up beside a violation (DRT-1231, run G2, with the nets
  # within 0.5 um of new cells already taken up), so every net is routed again from its guides
  if {$unrouted > 0 || $created > 0 || $changed > 0} {
    set taken_up 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken_up
      }
    }
    puts "routed nets taken up for the detailed route: $taken_up"
    detailed_route -output_drc $report_dir/${output}_drc.rpt -verbose 1
  }
  set open [open_nets wires]
  set nets_report [open $report_dir/${output}_nets.txt a]
  puts $nets_report "after detailed route: [llength $open] nets without wires"
  close $nets_report
  if {[llength $open] > 0} {
    fail "[llength $open] nets without wires after the detailed route: [lrange $open 0 9]"
  }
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
