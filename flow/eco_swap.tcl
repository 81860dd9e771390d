source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source flow/corners.tcl

# hold remnants on the routed database, mended by swapping path cells to a slower threshold flavour of
# the same footprint, which needs no new wire; sessions: hold at FF in func mode, hold at FF in shift
# mode, then setup at SS in func mode, which takes back any swap on a path that it finds missing
set corner $::env(SWAP_CORNER)
set sdc $::env(SWAP_SDC)
set check $::env(SWAP_CHECK)
set output $::env(SWAP_OUTPUT)
set swap_list $build_dir/objects/5_6_swaps.txt

# sign-off read shift-mode hold at FF 4.3 ps below this flow's figure on the rerouted block (run G2:
# -4.0 ps against +0.3 ps), so the swaps aim 10 ps above zero; setup keeps the repair's own margin
set swap_hold_margin 10
set swap_setup_margin 3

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

set swaps {}
if {[file exists $swap_list] && $::env(SWAP_INPUT) ne "5_5_eco"} {
  set in [open $swap_list]
  set swaps [string trim [read $in]]
  close $in
}

if {$check eq "hold"} {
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
        if {$slower eq ""} {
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
set out [open $swap_list w]
puts $out [join $swaps \n]
close $out
puts "cells swapped to a slower flavour: [llength $swaps]"

report_worst_slack -min
report_worst_slack -max
write_stage $output
