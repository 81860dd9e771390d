source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source flow/corners.tcl

# slew and hold remnants on the routed database, mended by threshold swaps of the same footprint, which
# need no new wire; sessions: slew at SS, hold at FF in func mode, hold at FF in shift mode, then setup
# at SS in func mode, which takes back any hold swap on a path that it finds missing
set corner $::env(SWAP_CORNER)
set sdc $::env(SWAP_SDC)
set check $::env(SWAP_CHECK)
set output $::env(SWAP_OUTPUT)
set swap_list $build_dir/objects/5_6_swaps.txt
set slew_list $build_dir/objects/5_6_slew_swaps.txt

# sign-off read shift-mode hold at FF 4.3 ps below this flow's figure on the rerouted block (run G2:
# -4.0 ps against +0.3 ps), so the swaps aim 10 ps above zero; setup keeps the repair's own margin
set swap_hold_margin 10
set swap_setup_margin 3
set swap_slew_limit 288

read_stage $::env(SWAP_INPUT)
read_corners [list $corner]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/objects/5_5_eco.spef

proc slower_master {master} {
  foreach {from to} {_75t_SL _75t_L _75t_L _75t_R} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      set cells [get_lib_cells -quiet */$name]
      return [expr {$cells eq "" ? "" : [lindex $cells 0]}]
    }
  }
  return ""
}

proc master_name {cell} {
  return [get_property [get_lib_cells -of_objects $cell] name]
}

proc faster_master {master} {
  foreach from {_75t_R _75t_L} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]_75t_SL
      set cells [get_lib_cells -quiet */$name]
      return [expr {$cells eq "" ? "" : [lindex $cells 0]}]
    }
  }
  return ""
}

set swaps {}
set slew_swaps {}
if {$check ne "slew"} {
  foreach {file name} [list $swap_list swaps $slew_list slew_swaps] {
    if {[file exists $file]} {
      set in [open $file]
      set $name [string trim [read $in]]
      close $in
    }
  }
}
set slew_cells [dict create]
foreach swap $slew_swaps {
  dict set slew_cells [lindex $swap 0] 1
}

if {$check eq "slew"} {
  # the route of the repair's last session lengthens some nets after its slew repair (run G8: a scan
  # flop output from 87 to 151 um, 0.386 ns against 0.32), so drivers within 10% of the limit take the
  # fast flavour, and the hold sessions leave them alone
  set_max_transition $swap_slew_limit [current_design]
  tee -variable slew_log -quiet {report_check_types -max_slew -violators}
  foreach line [split $slew_log \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set master [master_name $cell]
    set faster [faster_master $master]
    if {$faster eq "" || [dict exists $slew_cells $name]} {
      continue
    }
    replace_cell $cell $faster
    lappend slew_swaps [list $name $master [get_property $faster name]]
    dict set slew_cells $name 1
  }
  puts "slew drivers swapped to the fast flavour: [llength $slew_swaps]"
  tee -variable slew_log -quiet {report_check_types -max_slew -violators}
  puts "pins over [format %.0f $swap_slew_limit] ps after the swaps: [regexp -all {VIOLATED} $slew_log]"
} elseif {$check eq "hold"} {
  # the scan inputs in func mode and the data inputs in shift mode, as in the repair before routing
  unset_case_analysis [get_ports scan_en]
  set margin $swap_hold_margin
  for {set round 1} {$round <= 10} {incr round} {
    set swapped 0
    set path_ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
    foreach path_end $path_ends {
      # the path's cells from the endpoint back, the launching register last and the capturing one never
      set points [lreverse [get_property $path_end points]]
      foreach point [lrange $points 1 end] {
        set pin [$point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [master_name $cell]
        set slower [slower_master $master]
        if {$slower eq "" || [dict exists $slew_cells [get_full_name $cell]]} {
          continue
        }
        replace_cell $cell $slower
        lappend swaps [list [get_full_name $cell] $master [get_property $slower name]]
        incr swapped
        break
      }
    }
    puts "round $round: [llength $path_ends] endpoints within $swap_hold_margin ps, $swapped cells swapped"
    if {$swapped == 0} {
      break
    }
  }
} else {
  # a swap on a missing setup path is taken back
  set margin $swap_setup_margin
  set kept {}
  set taken_back 0
  set path_ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  set on_paths {}
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      dict set on_paths [get_full_name [get_cells -of_objects [$point pin]]] 1
    }
  }
  foreach swap [lreverse $swaps] {
    lassign $swap name original slower
    if {[dict exists $on_paths $name]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$original] 0]
      incr taken_back
    } else {
      lappend kept $swap
    }
  }
  puts "setup paths within $swap_setup_margin ps: [llength $path_ends], swaps taken back: $taken_back"
  set swaps [lreverse $kept]
}

file mkdir [file dirname $swap_list]
foreach {file list} [list $swap_list $swaps $slew_list $slew_swaps] {
  set out [open $file w]
  puts $out [join $list \n]
  close $out
}
puts "cells swapped to a slower flavour: [llength $swaps]"

report_worst_slack -min
report_worst_slack -max
write_stage $output
