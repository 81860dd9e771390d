# table points of the Liberty views: clock pin transition, data pin transition and output load (ps, fF)
set clock_slew_points {10 30 60}
set data_slew_points {10 40 100 150 200}
set load_points {2 8 20 35 50}

# a value along table points at a position in their index, linear between neighbours (1.5 lies halfway
# between the second and third point)
proc point_value {points position} {
  set index [expr {min(int(floor($position)), [llength $points] - 2)}]
  set low [lindex $points $index]
  set high [lindex $points [expr {$index + 1}]]
  return [expr {$low + ($position - $index) * ($high - $low)}]
}

proc ps {seconds} {
  return [expr {1e12 * $seconds}]
}

proc keep {figures_name key value side} {
  upvar $figures_name figures
  if {![dict exists $figures $key] || ($side eq "max" ? $value > [dict get $figures $key] : $value < [dict get $figures $key])} {
    dict set figures $key $value
  }
}

# the final database in its functional mode, without port drivers and without clock uncertainty, which
# the top applies itself
proc read_block {corner} {
  read_stage 6_final
  read_libraries $corner
  set ::clock_tree_built 1
  read_sdc $::env(PORT_SDC)
  set ::block_spef $::build_dir/6_final_$corner.spef
  read_spef $::block_spef
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
  sta::worst_slack_cmd max
}

# each clock by the input port it comes from, and the clocks that leave the block on an output port with
# the outputs timed against them
proc block_clocks {} {
  set roots {}
  set forwarded {}
  foreach clock [all_clocks] {
    if {![sta::Clock_is_generated $clock]} {
      dict set roots [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[dict exists $roots $name]} {
      continue
    }
    # the capture clock path of the clock's worst path starts at the port it is divided from
    tee -variable text -quiet [list report_checks -path_group $name -format full_clock_expanded]
    set capture [string first "data arrival time" $text]
    if {$capture < 0 || ![regexp {[v^] (\S+) \(in\)} [string range $text $capture end] -> port]} {
      fail "no clock path from a port to the registers of $name"
    }
    dict set roots $name $port
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    set ports [get_ports -quiet $source]
    if {[llength $ports] == 1 && [get_property $ports direction] eq "output"} {
      set outputs {}
      foreach path_end [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path_end is_output_delay]} {
          lappend outputs [get_full_name [$path_end pin]]
        }
      }
      if {[llength $outputs] == 0} {
        fail "no outputs are timed against the forwarded clock $name"
      }
      dict set forwarded $name [list $source [lsort -unique $outputs] \
        [expr {round([get_property $clock period] / [get_property [get_clocks $port] period])}]]
    }
  }
  return [list $roots $forwarded]
}

# outputs that are timed against a forwarded clock, with a zero budget so that the required time is the
# forwarded edge itself
proc time_forwarded_outputs {forwarded} {
  dict for {name forward} $forwarded {
    set outputs [get_ports [lindex $forward 1]]
    set_output_delay -clock $name -max 0 $outputs
    set_output_delay -clock $name -min 0 $outputs
  }
}

proc clock_ports {roots} {
  return [lsort -unique [dict values $roots]]
}

proc data_inputs {roots} {
  set names {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni [clock_ports $roots]} {
      lappend names $name
    }
  }
  return $names
}

# OpenSTA reduces the parasitics of a net with the port load that it has at the time and keeps them, and
# keeps the latency of generated clocks from before a change of port transition, so the parasitics are read
# again and every delay is computed afresh
proc set_conditions {roots clock_slew data_slew load} {
  set_input_transition $clock_slew [get_ports [clock_ports $roots]]
  set_input_transition $data_slew [get_ports [data_inputs $roots]]
  set_load $load [all_outputs]
  if {[info exists ::block_spef]} {
    read_spef $::block_spef
  }
  sta::delays_invalid
  sta::worst_slack_cmd max
}

proc launch_edge {path} {
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> clock edge]} {
    fail "unparsed path tag: [$path tag]"
  }
  set edge_name [expr {$edge eq "^" ? "rise" : "fall"}]
  return [list $clock $edge_name [ps [[get_clocks $clock] time $edge_name]]]
}

# setup and hold constraints at each input against the clock edge at its clock port: the late data delay
# plus the setup time less the early capture latency, and the early data delay against the late latency
# for hold; the paths of all inputs are found at once, several to each endpoint, since an endpoint can be
# reached from more than one input
proc input_figures {figures_name roots} {
  upvar $figures_name figures
  foreach {side check} {max setup min hold} {
    foreach path_end [find_timing_paths -from [get_ports [data_inputs $roots]] -path_delay $side \
                        -group_path_count 1000000 -endpoint_path_count 16] {
      if {![$path_end is_check] && ![$path_end is_path_delay]} {
        continue
      }
      set start [lindex [get_property $path_end points] 0]
      set port [get_full_name [$start pin]]
      set transition [expr {[$start edge] eq "^" ? "rise" : "fall"}]
      set clock [get_property $path_end endpoint_clock]
      set related [dict get $roots [get_name $clock]]
      if {[[$path_end target_clk_edge] time] != [$clock time rise]} {
        append related :fall
      }
      set data [ps [expr {[[$path_end path] arrival] - [$start arrival]}]]
      set latency [ps [$path_end target_clk_delay]]
      set margin [ps [$path_end margin]]
      set value [expr {$side eq "max" ? $data - $latency + $margin : $latency + $margin - $data}]
      keep figures [list $port ${check}_$transition $related] $value max
    }
  }
}

# clock-to-output at each output from the launching edge at the clock port, and the latency of each
# forwarded clock at its port
proc output_figures {figures_name roots forwarded} {
  upvar $figures_name figures
  set clock_outputs {}
  set skipped {}
  dict for {name forward} $forwarded {
    dict set clock_outputs [lindex $forward 0] $name
    lappend skipped {*}[lindex $forward 1]
  }
  foreach port [all_outputs] {
    set port [get_full_name $port]
    if {$port in $skipped} {
      continue
    }
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    foreach side {max min} {
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ \S+ [v^](?:min|max) unclocked } [$path tag]]} {
            continue
          }
          lassign [launch_edge $path] clock edge edge_time
          set value [expr {[ps [$path arrival]] - $edge_time}]
          if {[dict exists $clock_outputs $port]} {
            if {$clock eq [dict get $clock_outputs $port]} {
              keep figures [list $port latency_${side}_$transition [dict get $roots $clock]] $value $side
            }
            continue
          }
          if {[string match "*(clock prop)*" [$path tag]]} {
            fail "a clock reaches the output $port as data"
          }
          set related [dict get $roots $clock]
          if {$edge eq "fall"} {
            append related :fall
          }
          keep figures [list $port c2q_${side}_$transition $related] $value $side
        }
        $paths finish
      }
    }
  }
}

# outputs against the forwarded clock at its own port: the data at the pin less the clock at the pin,
# with the reconvergence of their common clock path taken out as the block's own check takes it out
# with parts set, the launch and reference parts are kept apart as well
proc forwarded_figures {figures_name forwarded {parts 0}} {
  upvar $figures_name figures
  dict for {name forward} $forwarded {
    set related [lindex $forward 0]
    set period [get_property [get_clocks $name] period]
    foreach side {max min} {
      foreach {to transition} {-rise_to rise -fall_to fall} {
        foreach path_end [find_timing_paths -path_group $name $to [get_ports [lindex $forward 1]] -path_delay $side \
                            -group_path_count 100000 -endpoint_path_count 1] {
          if {![$path_end is_output_delay]} {
            continue
          }
          set port [get_full_name [$path_end pin]]
          lassign [launch_edge [$path_end path]] clock edge edge_time
          set launch [expr {[ps [$path_end data_arrival_time]] - $edge_time}]
          set required [ps [$path_end data_required_time]]
          set base [ps [[$path_end target_clk_edge] time]]
          set capture [expr {$base + $period * round(($required - [ps [$path_end target_clk_delay]] - $base) / $period)}]
          set reference [expr {$required - $capture}]
          keep figures [list $port forwarded_${side}_$transition $related] [expr {$launch - $reference}] $side
          if {$parts} {
            dict set figures [list $port launch_${side}_$transition $related] $launch
            dict set figures [list $port reference_${side}_$transition $related] $reference
          }
        }
      }
    }
  }
}

proc port_figures {roots forwarded {parts 0}} {
  set figures {}
  input_figures figures $roots
  output_figures figures $roots $forwarded
  forwarded_figures figures $forwarded $parts
  return $figures
}

# ports of the block or its abstract, buses by name with their bits, and the supply pins apart
proc block_ports {terms} {
  set ports {supplies {} bits {} scalars {} direction {}}
  foreach mterm $terms {
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set ports supplies $name [string tolower [$mterm getSigType]]
      continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set bits [expr {[dict exists $ports bits $bus] ? [dict get $ports bits $bus] : {}}]
      dict set ports bits $bus [linsert $bits end $bit]
      dict set ports direction $bus $direction
    } else {
      dict lappend ports scalars $name
      dict set ports direction $name $direction
    }
  }
  return $ports
}
