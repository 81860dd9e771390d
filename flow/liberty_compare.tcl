source flow/setup.tcl
source flow/common.tcl

set corner $::env(CORNER)
set side $::env(COMPARE_SIDE)
set block_figures $build_dir/objects/liberty_compare_block_$corner.txt

set interfaces {
  samples  {mod_i_sample[0] mod_i_sample[15] mod_q_sample[0] mod_q_sample[15]}
  dither   {mod_i_dither[0] mod_i_dither[3] mod_q_dither[0] mod_q_dither[3]}
  loop     {mod_i_loop[0] mod_i_loop[47] mod_q_loop[0] mod_q_loop[47]}
  dfe      {dfe_clk dfe_i[0] dfe_i[17] dfe_q[0] dfe_q[17] dfe_valid}
  register {reg_req reg_write reg_addr[0] reg_addr[11] reg_wdata[0] reg_wdata[31] reg_ack reg_rdata[0] reg_rdata[31]}
}
set sample_inputs {mod_i_sample* mod_q_sample*}
set register_inputs {reg_req reg_write reg_addr* reg_wdata*}

# clocks by the port that a model relates them to
array set clock_port {clk_fs clk_fs clk_d2 clk_fs clk_d4 clk_fs dfe_clk clk_fs clk_reg clk_reg}

proc ps {seconds} {
  return [expr {1e12 * $seconds}]
}

proc keep {figures_name key value side} {
  upvar $figures_name figures
  if {![dict exists $figures $key] || ($side eq "max" ? $value > [dict get $figures $key] : $value < [dict get $figures $key])} {
    dict set figures $key $value
  }
}

# setup and hold constraint at an input, against the clock edge at the clock port: the data delay from the
# port less the capture clock latency plus the register's own setup, and the reverse for hold
proc input_figures {figures_name port} {
  upvar $figures_name figures
  foreach {side figure} {max setup min hold} {
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
      if {![$path_end is_check]} {
        continue
      }
      set clock [get_name [get_property $path_end endpoint_clock]]
      set start [lindex [get_property $path_end points] 0]
      set data [ps [expr {[[$path_end path] arrival] - [$start arrival]}]]
      set latency [ps [$path_end target_clk_delay]]
      set margin [ps [$path_end margin]]
      set value [expr {$side eq "max" ? $data - $latency + $margin : $latency + $margin - $data}]
      keep figures [list $port $figure $::clock_port($clock)] $value max
    }
  }
}

# clock-to-output at a pin, from the launching clock edge at the clock port; a pin that carries a
# forwarded clock gives the latency of its rising edge
proc output_figures {figures_name port pin} {
  upvar $figures_name figures
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    foreach transition {rise fall} {
      if {$port eq "dfe_clk" && $transition eq "fall"} {
        continue
      }
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ [v^](?:min|max) unclocked } [$path tag]]} {
          continue
        }
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> clock edge]} {
          fail "unparsed path tag at $port: [$path tag]"
        }
        set edge_name [expr {$edge eq "^" ? "rise" : "fall"}]
        set figure [expr {$port eq "dfe_clk" ? "latency" : "c2q"}]_$side
        if {$edge eq "v"} {
          append figure _from_fall
        }
        set value [ps [expr {[$path arrival] - [[sta::find_clock $clock] time $edge_name]}]]
        keep figures [list $port $figure $::clock_port($clock)] $value $side
      }
      $paths finish
    }
  }
}

# DFE outputs against the forwarded clock at its port
proc dfe_skews {figures_name} {
  upvar $figures_name figures
  foreach side {max min} {
    if {![dict exists $figures [list dfe_clk latency_$side clk_fs]]} {
      continue
    }
    set latency [dict get $figures [list dfe_clk latency_$side clk_fs]]
    foreach port [dict get $::interfaces dfe] {
      if {[dict exists $figures [list $port c2q_$side clk_fs]]} {
        dict set figures [list $port to_dfe_clk_$side clk_fs] [expr {[dict get $figures [list $port c2q_$side clk_fs]] - $latency}]
      }
    }
  }
}

proc port_figures {pin_of_port} {
  set figures {}
  foreach {interface ports} $::interfaces {
    foreach port $ports {
      set pin [{*}$pin_of_port $port]
      if {[get_property [get_ports $port] direction] eq "input"} {
        input_figures figures $port
      } else {
        output_figures figures $port $pin
      }
    }
  }
  dfe_skews figures
  return $figures
}

if {$side eq "block"} {
  read_stage 6_final
  read_libraries $corner
  set ::clock_tree_built 1
  read_sdc $func_sdc
  read_spef $build_dir/6_final_$corner.spef
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  set figures [port_figures {apply {{port} {sta::get_port_pin [get_ports $port]}}}]
  set out [open $block_figures w]
  dict for {key value} $figures {
    puts $out [format "%s %.2f" [join $key] $value]
  }
  close $out
  puts "wrote [dict size $figures] figures to $block_figures"
  exit 0
}

# model side: a copy of the Liberty with one pin's arcs scaled makes the bad case
set liberty $::env(LIBERTY)
if {[info exists ::env(SCALE_PIN)]} {
  set in [open $liberty]
  set text [read $in]
  close $in
  set start [string first "pin(\"$::env(SCALE_PIN)\")" $text]
  set end [string first "\n    \}\n" $text $start]
  if {$start < 0 || $end < 0} {
    fail "$::env(SCALE_PIN) not found in $liberty"
  }
  set scaled {}
  foreach line [split [string range $text $start $end] \n] {
    if {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
      set numbers {}
      foreach number [split $values ,] {
        lappend numbers [format %.5f [expr {$::env(SCALE_FACTOR) * [string trim $number]}]]
      }
      set line "$head[join $numbers ,]$tail"
    }
    lappend scaled $line
  }
  set liberty $build_dir/objects/[file rootname [file tail $liberty]]_scaled.lib
  set out [open $liberty w]
  puts -nonewline $out "[string range $text 0 [expr {$start - 1}]][join $scaled \n][string range $text [expr {$end + 1}] end]"
  close $out
}

foreach lef [concat $tech_lef $cell_lefs $macro_lefs $build_dir/6_final.lef] {
  read_lef $lef
}
# ahead of the kit's libraries, whose suppressions would hide STA-1212
tee -variable liberty_log -quiet [list read_liberty $liberty]
read_libraries $corner

# wrapper with the block as one cell, its ports taken from the abstract
set master [[ord::get_db] findMaster $design]
set bits {}
set scalars {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend bits $bus $bit
    set name $bus
  } else {
    lappend scalars $name
  }
  dict set directions $name [string tolower [$mterm getIoType]]
}
set names {}
set declarations {}
foreach name [concat $scalars [dict keys $bits]] {
  set range ""
  if {[dict exists $bits $name]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
  }
  lappend names $name
  lappend declarations "  [dict get $directions $name] $range$name;"
}
set wrapper $build_dir/objects/liberty_wrapper_$corner.v
set out [open $wrapper w]
puts $out "module liberty_wrapper ([join $names {, }]);"
puts $out [join $declarations \n]
puts $out "  $design u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design liberty_wrapper

# clocks and surroundings of the functional mode
create_clock -name clk_fs -period 904.225 [get_ports clk_fs]
create_clock -name clk_reg -period 8138.02 [get_ports clk_reg]
tee -variable clock_log -quiet [list create_generated_clock -name dfe_clk -source [get_ports clk_fs] -divide_by 4 [get_ports dfe_clk]]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports "$sample_inputs $register_inputs"]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_fs clk_reg}]
set_load 10 [all_outputs]
# the model carries no derate, so the functional mode's own is applied to it as a top would
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock clk_fs 0 [get_ports $sample_inputs]
set_input_delay -clock clk_reg 0 [get_ports $register_inputs]
tee -variable timing_log -quiet {sta::worst_slack_cmd max}

set figures [port_figures {apply {{port} {get_pins "u_block/$port"}}}]

# both sets side by side; an error over the 5 ps of hold margin that the ECO leaves can turn a verdict at the top
set bound 5.0
set block {}
if {[catch {open $block_figures} in]} {
  fail "no block figures: $block_figures"
}
foreach line [split [string trim [read $in]] \n] {
  if {![regexp {^(\S+) (\S+) (\S+) (-?[0-9]+\.[0-9]+)$} $line -> port figure clock value]} {
    fail "unparsed line in $block_figures: $line"
  }
  dict set block [list $port $figure $clock] $value
}
close $in

set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$report_dir/liberty_compare_$corner.txt"}]
set lines {}
lappend lines "Liberty model [file tail $liberty] against the block at $corner"
lappend lines "block: 6_final.odb flat with 6_final_$corner.spef and [file tail $func_sdc]"
lappend lines "model: the Liberty cell in a wrapper with the same clocks, drivers, loads and derates"
lappend lines "figures in ps without clock uncertainty, against the clock edge at the clock port; a difference over $bound ps fails"
lappend lines "the SRAM macros have typical timing only, so every figure is an estimate"
lappend lines ""
set format "%-9s %-16s %-18s %-7s %9s %9s %9s  %s"
lappend lines [format $format interface port figure clock block liberty diff verdict]
set over 0
set missing 0
foreach {interface ports} $interfaces {
  foreach port $ports {
    set keys {}
    foreach key [concat [dict keys $block] [dict keys $figures]] {
      if {[lindex $key 0] eq $port && $key ni $keys} {
        lappend keys $key
      }
    }
    if {[llength $keys] == 0} {
      lappend lines [format $format $interface $port - - - - - missing]
      incr missing
    }
    foreach key [lsort -index 1 $keys] {
      lassign $key port figure clock
      set block_value [expr {[dict exists $block $key] ? [dict get $block $key] : ""}]
      set model_value [expr {[dict exists $figures $key] ? [format %.2f [dict get $figures $key]] : ""}]
      if {$block_value eq "" || $model_value eq ""} {
        set difference -
        set verdict missing
        incr missing
      } else {
        set difference [format %.2f [expr {$model_value - $block_value}]]
        set verdict [expr {abs($difference) > $bound ? "over" : "ok"}]
        if {$verdict eq "over"} {
          incr over
        }
      }
      lappend lines [format $format $interface $port $figure $clock \
        [expr {$block_value eq "" ? "-" : $block_value}] [expr {$model_value eq "" ? "-" : $model_value}] $difference $verdict]
    }
  }
}

lappend lines ""
foreach message [regexp -all -inline {\[WARNING STA-1212\][^\n]*} $liberty_log] {
  lappend lines "reading the model: $message"
}
foreach message [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} "$clock_log\n$timing_log"] {
  lappend lines "timing the wrapper: $message"
}
set status [expr {$over == 0 && $missing == 0 ? "PASS" : "FAIL"}]
lappend lines "$status: $over figures over $bound ps, $missing missing"
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {$status eq "PASS" ? 0 : 1}]
