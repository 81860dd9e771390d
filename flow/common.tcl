set_thread_count $thread_count
file mkdir $report_dir

proc read_libraries {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib [concat $::cell_libs($corner) $::macro_libs] {
    read_liberty $lib
  }
}

proc read_stage {name} {
  read_db $::build_dir/$name.odb
}

proc write_stage {name} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block stage]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block stage $name
  } else {
    $property setValue $name
  }
  write_db $::build_dir/$name.odb
  puts "wrote $::build_dir/$name.odb"
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc dont_use_cells {patterns} {
  foreach pattern $patterns {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::macro_masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

proc report_clock_slack {file} {
  set out [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set tns 0.0
    foreach path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $out [format "%-8s wns %8.1f ps  tns %10.1f ps" $name $slack $tns]
    puts [format "%-8s wns %8.1f ps  tns %10.1f ps" $name $slack $tns]
  }
  close $out
}

# constraints that match, and no endpoint left unconstrained
# scan inputs are left to the shift mode, since the case analysis on scan_en turns their checks off here
proc check_constraints {sdc_log} {
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_log message]} {
    fail "$::func_sdc: $message"
  }
  tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints}
  set listing 0
  set endpoints {}
  set scan_inputs 0
  foreach line [split $setup_log \n] {
    if {[regexp {^Warning:.*unconstrained endpoint} $line]} {
      set listing 1
    } elseif {![string match "  *" $line]} {
      set listing 0
    } elseif {$listing} {
      set pin [string trim $line]
      if {[string match */SI $pin]} {
        incr scan_inputs
      } else {
        lappend endpoints $pin
      }
    }
  }
  # a forwarded clock's port and an asynchronous input's bounded path are not loose ends
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set loose {}
  foreach endpoint $endpoints {
    if {$endpoint in $sources} {
      continue
    }
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] > 0 && [llength [find_timing_paths -to $pins -path_delay max]] > 0} {
      continue
    }
    lappend loose $endpoint
  }
  if {[llength $loose] > 0} {
    fail "[llength $loose] unconstrained endpoints under $::func_sdc: [lrange $loose 0 19]"
  }
  puts "constraints: every functional endpoint constrained ($scan_inputs scan inputs left to the shift mode)"
}

# flops of a clock, traced through buffers, inverters and clock gates
proc clock_sinks {net visited} {
  set flops {}
  set macros 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      incr macros
    } elseif {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {[regexp {^(ICG|BUF|INV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && ![dict exists $visited [[$output getNet] getName]]} {
          dict set visited [[$output getNet] getName] 1
          lassign [clock_sinks [$output getNet] $visited] more more_macros
          lappend flops {*}$more
          incr macros $more_macros
        }
      }
    }
  }
  return [list $flops $macros]
}

proc clock_root_net {kind root} {
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    return [[$block findBTerm $root] getNet]
  }
  set separator [string last / $root]
  set inst [$block findInst [string range $root 0 [expr {$separator - 1}]]]
  if {$inst eq "NULL"} {
    fail "clock root $root not found"
  }
  return [[$inst findITerm [string range $root [expr {$separator + 1}] end]] getNet]
}
