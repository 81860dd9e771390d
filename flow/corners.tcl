# timing views of several corners in one session
proc read_corners {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::cell_libs($corner) $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# STA pins of one odb net whose instance matches a pattern
proc net_pins {net pattern} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {[string match $pattern [get_full_name [get_cells -of_objects $pin]]]} {
      lappend found $pin
    }
  }
  return $found
}

# extraction reaches the timer only through a SPEF read back
proc extract_for_timing {name} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  file mkdir $::build_dir/objects
  set spef $::build_dir/objects/$name.spef
  write_spef $spef
  read_spef $spef
}

# clock latency of a register clock pin, midway between early and late arrival
proc clock_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    return ""
  }
  set arrival [lindex [dict values [lindex [dict values [::clock_arrival::at_vertex $vertex $edge]] 0]] 0]
  if {$arrival eq ""} {
    return ""
  }
  return [expr {1e12 * $arrival}]
}

# clock pins of the registers of each clock that launch to, or capture from, the other
# the worst paths alone missed whole snapshot groups whose slack ranked low (run F2), so the sets
# are traced through the netlist; the divider flops belong to the tree, and their outputs would lead
# the trace into every divided register
proc clock_registers {clock} {
  if {![info exists ::register_clocks]} {
    set ::register_clocks [dict create]
    foreach pin [sta::all_registers -clock_pins] {
      set name [get_full_name [get_cells -of_objects $pin]]
      set tree 0
      foreach pattern $::divider_cells {
        if {[string match $pattern $name]} {
          set tree 1
        }
      }
      set vertex [lindex [$pin vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      if {$tree || $edge eq ""} {
        continue
      }
      foreach name_clock [dict keys [::clock_arrival::at_vertex $vertex $edge]] {
        dict set ::register_clocks $name_clock $name 1
      }
    }
  }
  if {![dict exists $::register_clocks $clock]} {
    return [dict create]
  }
  return [dict get $::register_clocks $clock]
}

# registers whose outputs reach a net through logic alone; scan inputs and enables are not crossings
proc net_sources {net} {
  if {[dict exists $::net_sources [$net getName]]} {
    return [dict get $::net_sources [$net getName]]
  }
  dict set ::net_sources [$net getName] {}
  set sources {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
      lappend sources [string map {\\ {}} [$inst getName]]
    } elseif {![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend sources {*}[net_sources [$input getNet]]
        }
      }
    }
  }
  set sources [lsort -unique $sources]
  dict set ::net_sources [$net getName] $sources
  return $sources
}

proc register_sources {name} {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set sources {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
      lappend sources {*}[net_sources [$iterm getNet]]
    }
  }
  return [lsort -unique $sources]
}

proc crossing_registers {clock_a clock_b} {
  set ::net_sources [dict create]
  set found [dict create $clock_a {} $clock_b {}]
  foreach {from to} [list $clock_a $clock_b $clock_b $clock_a] {
    set from_names [clock_registers $from]
    set launch {}
    set capture {}
    dict for {name unused} [clock_registers $to] {
      set crossing 0
      foreach source [register_sources $name] {
        if {[dict exists $from_names $source]} {
          lappend launch $source
          set crossing 1
        }
      }
      if {$crossing} {
        lappend capture $name
      }
    }
    foreach {clock cells} [list $from [lsort -unique $launch] $to $capture] {
      foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects [get_cells $cell]] {
          if {[get_property $pin is_register_clock]} {
            dict lappend found $clock [get_full_name $pin]
          }
        }
      }
    }
  }
  dict for {clock pins} $found {
    dict set found $clock [lsort -unique $pins]
  }
  return $found
}

# clk_fs crossing registers are delayed to within the goal of the latest divided register at the
# same crossing, by a coarse buffer where they lack much, else by a fine one within the clk_fs limit;
# refresh brings the parasitics up to date after each pass
proc balance_crossings {prefix refresh} {
  global crossing_skew_goal target_latency skew_limit_margin skew_coarse_need skew_coarse_buffer
  global skew_fine_need skew_fine_buffer skew_fine_delay skew_passes
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set fs_goal [dict create]
  foreach divided {clk_d2 clk_d4} {
    set registers [crossing_registers clk_fs $divided]
    set fs_pins [dict get $registers clk_fs]
    set divided_pins [dict get $registers $divided]
    set latest 0
    foreach pin $divided_pins {
      set latency [clock_latency [get_pins $pin]]
      if {$latency ne "" && $latency > $latest} {
        set latest $latency
      }
    }
    set goal [expr {min($latest - $crossing_skew_goal, $target_latency(clk_fs) - $skew_limit_margin)}]
    puts [format "%s crossings: %d clk_fs and %d %s registers, latest %s at %.1f ps, clk_fs goal %.1f ps" \
      $divided [llength $fs_pins] [llength $divided_pins] $divided $divided $latest $goal]
    foreach pin $fs_pins {
      if {![dict exists $fs_goal $pin] || [dict get $fs_goal $pin] < $goal} {
        dict set fs_goal $pin $goal
      }
    }
  }

  set fs_limit [expr {$target_latency(clk_fs) - $skew_limit_margin}]
  set buffers 0
  for {set pass 0} {$pass < $skew_passes} {incr pass} {
    set short [dict create]
    dict for {pin goal} $fs_goal {
      set latency [clock_latency [get_pins $pin]]
      if {$latency eq ""} {
        continue
      }
      set need [expr {$goal - $latency}]
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      if {$need >= $skew_coarse_need} {
        dict lappend short [list $net $skew_coarse_buffer] $pin
      } elseif {$need >= $skew_fine_need && $latency + $skew_fine_delay <= $fs_limit} {
        dict lappend short [list $net $skew_fine_buffer] $pin
      }
    }
    if {[dict size $short] == 0} {
      break
    }
    dict for {key pins} $short {
      lassign $key net cell
      set x 0.0
      set y 0.0
      foreach pin $pins {
        set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getBBox]
        set x [expr {$x + [$box xMin] / double($dbu)}]
        set y [expr {$y + [$box yMin] / double($dbu)}]
      }
      insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $pins] \
        -location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]] \
        -buffer_name ${prefix}_$buffers -net_name ${prefix}_$buffers
      incr buffers
    }
    eval $refresh
    sta::worst_slack_cmd max
    puts "crossing skew pass $pass: [dict size $short] buffers"
  }
  return $buffers
}

# the earlier divided clock of a crossing between two divided clocks is delayed at its root, one buffer
# a pass, while the spread over the crossing registers of both exceeds the goal by a fine step and the
# earlier clock's latest crossing register stays within the working limit; refresh brings the
# parasitics up to date after each pass
proc delay_divided_root {early late root_cell prefix refresh} {
  global crossing_skew_goal working_latency skew_fine_need handoff_root_buffer handoff_root_delay handoff_passes
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set registers [crossing_registers $early $late]
  set buffers 0
  for {set pass 0} {$pass < $handoff_passes} {incr pass} {
    sta::worst_slack_cmd max
    set early_min 1e9
    set early_max 0
    set late_max 0
    foreach {clock pins} $registers {
      foreach pin $pins {
        set latency [clock_latency [get_pins $pin]]
        if {$latency eq ""} {
          continue
        }
        if {$clock eq $early} {
          set early_min [expr {min($early_min, $latency)}]
          set early_max [expr {max($early_max, $latency)}]
        } else {
          set late_max [expr {max($late_max, $latency)}]
        }
      }
    }
    set need [expr {$late_max - $early_min - $crossing_skew_goal}]
    puts [format "%s/%s crossing pass %d: %s side %.1f to %.1f ps, %s side latest %.1f ps, %.1f ps short of the goal" \
      $early $late $pass $early $early_min $early_max $late $late_max $need]
    if {$need < $skew_fine_need || $early_max + $handoff_root_delay > $working_latency(divided)} {
      break
    }
    set root_pin [get_pins $root_cell/Y]
    set net [get_full_name [get_nets -of_objects $root_pin]]
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    set box [[sta::sta_to_db_inst [get_cells $root_cell]] getBBox]
    set x [expr {[$box xMax] / double($dbu) + 1.0}]
    set y [expr {[$box yMin] / double($dbu)}]
    insert_buffer -buffer_cell $handoff_root_buffer -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name ${prefix}_$buffers -net_name ${prefix}_$buffers
    incr buffers
    eval $refresh
  }
  return $buffers
}
