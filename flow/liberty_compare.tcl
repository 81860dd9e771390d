source flow/setup.tcl
source flow/common.tcl
source flow/port_timing.tcl

set corner $::env(CORNER)
set side $::env(COMPARE_SIDE)
set block_figures $build_dir/objects/liberty_compare_block_$corner.txt

# conditions inside every cell of the tables, twice, and off their halfway lines, where the writer checks
# its own reading: positions in the table index of clock slew, data slew and load
set conditions {}
foreach position {{0.3 0.35 0.65} {1.7 0.65 0.35} {0.7 1.35 1.65} {1.3 1.65 1.35}
                  {0.3 2.65 2.35} {1.7 2.35 2.65} {0.7 3.35 3.65} {1.3 3.65 3.35}
                  {0.85 0.15 0.8} {1.15 0.85 0.2} {0.15 1.8 1.15} {1.85 1.2 1.85}
                  {0.85 2.15 2.8} {1.15 2.85 2.15} {0.15 3.8 3.15} {1.85 3.2 3.85}} {
  lassign $position clock data load
  lappend conditions [list [format %.3f [point_value $clock_slew_points $clock]] \
                           [format %.3f [point_value $data_slew_points $data]] [format %.3f [point_value $load_points $load]]]
}

if {$side eq "block"} {
  read_block $corner
  lassign [block_clocks] roots forwarded
  time_forwarded_outputs $forwarded
  set out [open $block_figures w]
  dict for {name port} $roots {
    if {![sta::Clock_is_generated [get_clocks $name]]} {
      puts $out "clock $name [get_property [get_clocks $name] period] $port"
    }
  }
  dict for {name forward} $forwarded {
    lassign $forward port outputs divide
    puts $out "forwarded $name [dict get $roots $name] $port $divide [join $outputs]"
  }
  set index 0
  foreach condition $conditions {
    set_conditions $roots {*}$condition
    puts $out "condition $index [join $condition]"
    dict for {key value} [port_figures $roots $forwarded] {
      puts $out [format "figure %d %s %.4f" $index [join $key] $value]
    }
    incr index
  }
  close $out
  puts "wrote $block_figures"
  exit 0
}

# block figures
set block {}
set clocks {}
set forwarded {}
if {[catch {open $block_figures} in]} {
  fail "no block figures: $block_figures"
}
foreach line [split [string trim [read $in]] \n] {
  if {[regexp {^clock (\S+) (\S+) (\S+)$} $line -> name period port]} {
    dict set clocks $name [list $period $port]
  } elseif {[regexp {^forwarded (\S+) (\S+) (\S+) (\d+) (.+)$} $line -> name root port divide outputs]} {
    dict set forwarded $name [list $port $outputs $divide $root]
  } elseif {[regexp {^condition (\d+) (\S+) (\S+) (\S+)$} $line -> index clock_slew data_slew load]} {
    if {[list $clock_slew $data_slew $load] != [lindex $conditions $index]} {
      fail "$block_figures was taken at other conditions than [lindex $conditions $index]"
    }
  } elseif {[regexp {^figure (\d+) (\S+) (\S+) (\S+) (-?[0-9]+\.[0-9]+)$} $line -> index port figure related value]} {
    dict set block [list $index $port $figure $related] $value
  } else {
    fail "unparsed line in $block_figures: $line"
  }
}
close $in
if {[dict size $clocks] == 0 || [dict size $block] == 0} {
  fail "$block_figures holds no clocks or no figures"
}

# libraries as the top reads them, one for late and one for early figures
set libraries {}
foreach library_side {max min} {
  dict set libraries $library_side $build_dir/6_final_${corner}_$library_side.lib
}

# bad case: a copy of the late library with one pin's tables scaled
if {[info exists ::env(SCALE_PIN)]} {
  set liberty [dict get $libraries max]
  set in [open $liberty]
  set text [read $in]
  close $in
  set pattern [string map [list NAME [string map {[ \\[ ] \\]} $::env(SCALE_PIN)]] {^( *)pin \(NAME\) \{$}]
  if {![regexp -indices -line $pattern $text range]} {
    fail "$::env(SCALE_PIN) not found in $liberty"
  }
  set start [lindex $range 0]
  regexp -line "^( *)pin" [string range $text $start end] -> indent
  set end [string first "\n$indent\}\n" $text $start]
  set scaled {}
  foreach line [split [string range $text $start $end] \n] {
    if {[regexp {^(\s*values \()(.*)(\);)$} $line -> head values tail]} {
      set line $head[regsub -all {\-?[0-9]+\.[0-9]+} $values {[format %.3f [expr {$::env(SCALE_FACTOR) * &}]]}]$tail
      set line [subst -nobackslashes -novariables $line]
    }
    lappend scaled $line
  }
  set liberty $build_dir/objects/6_final_${corner}_max_scaled.lib
  set out [open $liberty w]
  puts -nonewline $out "[string range $text 0 [expr {$start - 1}]][join $scaled \n][string range $text [expr {$end + 1}] end]"
  close $out
  dict set libraries max $liberty
}

# every message of reading and timing the views is kept for the report
set warnings {}
proc logged {script} {
  tee -variable log -quiet [list uplevel #0 $script]
  lappend ::warnings {*}[regexp -all -inline -line {^.*(?:Warning|WARNING|Error|ERROR).*$} $log]
}

read_lef $tech_lef
read_lef $build_dir/6_final.lef
foreach library_side {max min} {
  logged [list read_liberty -$library_side [dict get $libraries $library_side]]
}

# the top: the block as one cell, its ports taken from the abstract
set master [[ord::get_db] findMaster $design]
set ports [block_ports [$master getMTerms]]
set names {}
set declarations {}
foreach name [concat [dict get $ports scalars] [dict keys [dict get $ports bits]]] {
  set range ""
  if {[dict exists $ports bits $name]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $ports bits $name]]:[tcl::mathfunc::min {*}[dict get $ports bits $name]]\] "
  }
  lappend names $name
  lappend declarations "  [dict get $ports direction $name] $range$name;"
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

# clocks as the integration notes give them: the block's clocks at its clock pins, and each forwarded
# clock as a clock divided at the block's pin, whose latency comes from the view's arc
set roots {}
dict for {name clock} $clocks {
  lassign $clock period port
  logged [list create_clock -name $name -period $period [get_ports $port]]
  dict set roots $name $port
}
dict for {name forward} $forwarded {
  lassign $forward port outputs divide root
  logged [list create_generated_clock -name $name -source [get_pins u_block/$root] -divide_by $divide [get_pins u_block/$port]]
  dict set roots $name $root
}
logged {set_propagated_clock [all_clocks]}

# the top's own derate, from which the block's arcs are exempt since the views carry the block's derates
logged {set_timing_derate -early 0.95}
logged {set_timing_derate -late 1.05}
foreach kind {-cell_delay -cell_check} {
  logged [list set_timing_derate $kind -early 1.0 [get_cells u_block]]
  logged [list set_timing_derate $kind -late 1.0 [get_cells u_block]]
}
dict for {name clock} $clocks {
  logged [list set_input_delay 0 -clock $name -add_delay [get_ports [data_inputs $roots]]]
}
set timed_forwarded [dict map {name forward} $forwarded {lrange $forward 0 1}]
logged [list time_forwarded_outputs $timed_forwarded]

set model {}
set index 0
foreach condition $conditions {
  logged [list set_conditions $roots {*}$condition]

  # OpenSTA starts a generated clock at its source pin with the transition of set_clock_transition, so
  # the top sets it to the transition at the pin; that pin reads as the larger of the driven transition
  # and the clock's, so the clock's is cleared first
  dict for {name forward} $timed_forwarded {
    set pin [get_pins u_block/[lindex $forward 0]]
    logged [list set_clock_transition 0 [get_clocks $name]]
    foreach transition {rise fall} {
      logged [list set_clock_transition -$transition [get_property $pin slew_max_$transition] [get_clocks $name]]
    }
  }
  sta::worst_slack_cmd max
  dict for {key value} [port_figures $roots $timed_forwarded] {
    dict set model [list $index {*}$key] $value
  }
  incr index
}

# interfaces by port name
set interfaces {
  samples    {mod_i_sample* mod_q_sample*}
  dither     {mod_i_dither* mod_q_dither* mod_d4_phase}
  loop       {mod_i_loop* mod_q_loop*}
  dfe        {dfe_*}
  tune       {tune_state*}
  register   {reg_*}
  scan       {scan_*}
  resets     {rst_*}
  controls   {test_mode}
  clocks     {clk_*}
}
proc matches {port patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $port]} {
      return 1
    }
  }
  return 0
}

proc interface_of {port} {
  foreach {interface patterns} $::interfaces {
    if {[matches $port $patterns]} {
      return $interface
    }
  }
  return other
}

# late figures lose slack at the top when they are lower in the model, early ones when they are higher
proc figure_kind {figure} {
  switch -glob $figure {
    setup_* - c2q_max_* - latency_max_* - forwarded_max_* {return {late -1}}
    hold_* {return {early -1}}
    c2q_min_* - latency_min_* - forwarded_min_* {return {early 1}}
  }
  fail "unknown figure $figure"
}

# a figure may differ from the block's by the bound, and only to the pessimistic side, less the rounding
# of the block's figures to 0.1 fs
set bound 5.0
set rounding 0.0001
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$report_dir/liberty_compare_$corner.txt"}]
set rows {}
set format "%-2s %-9s %-16s %-20s %-8s %9s %9s %8s %8s  %s"
set over 0
set missing 0
set optimistic 0
set judged 0
set worst {}
set timed {}
foreach key [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
  lassign $key index port figure related
  dict set timed $port 1
  set interface [interface_of $port]
  lassign [figure_kind $figure] kind sign
  set block_value [expr {[dict exists $block $key] ? [dict get $block $key] : ""}]
  set model_value [expr {[dict exists $model $key] ? [format %.4f [dict get $model $key]] : ""}]
  incr judged
  if {$block_value eq "" || $model_value eq ""} {
    lappend rows [format $format $index $interface $port $figure $related \
      [expr {$block_value eq "" ? "-" : $block_value}] [expr {$model_value eq "" ? "-" : $model_value}] - - missing]
    incr missing
    continue
  }
  set difference [expr {$model_value - $block_value}]
  set optimism [expr {$sign * $difference}]
  set verdicts {}
  if {abs($difference) > $bound} {
    lappend verdicts over
    incr over
  }
  if {$optimism > $rounding} {
    lappend verdicts optimistic
    incr optimistic
  }
  set verdict [expr {[llength $verdicts] > 0 ? [join $verdicts] : "ok"}]
  lappend rows [format $format $index $interface $port $figure $related $block_value $model_value \
    [format %.2f $difference] [format %.2f $optimism] $verdict]
  dict incr count [list $interface $kind]
  if {![dict exists $worst [list $interface $kind]] || abs($difference) > abs([lindex [dict get $worst [list $interface $kind]] 0])} {
    dict set worst [list $interface $kind] [list $difference $port $figure $index]
  }
  if {![dict exists $worst [list $interface $kind optimism]] || $optimism > [lindex [dict get $worst [list $interface $kind optimism]] 0]} {
    dict set worst [list $interface $kind optimism] [list $optimism $port $figure $index]
  }
}

# every port of the abstract, whether or not either side times it; only the clock pins and the mode
# controls held by case analysis have no arc in the functional mode
set untimed {}
set unexpected {}
set untimed_patterns [concat [lmap clock [dict values $clocks] {lindex $clock 1}] {test_mode scan_en}]
foreach name [concat [dict get $ports scalars] [dict keys [dict get $ports bits]]] {
  if {[dict exists $ports bits $name]} {
    set bits [lmap bit [dict get $ports bits $name] {string cat $name \[ $bit \]}]
  } else {
    set bits [list $name]
  }
  foreach port $bits {
    if {![dict exists $timed $port]} {
      lappend untimed $port
      if {![matches $port $untimed_patterns]} {
        lappend unexpected $port
      }
    }
  }
}

set lines {}
lappend lines "Liberty views [file tail [dict get $libraries max]] (-max) and [file tail [dict get $libraries min]] (-min) against the block at $corner"
lappend lines "block: 6_final.odb flat with 6_final_$corner.spef and the functional constraints without port drivers and clock uncertainty"
lappend lines "model: the Liberty cell in a wrapper, read and clocked as the integration notes give, with a top derate of 0.95 and 1.05 from which the block is exempt"
lappend lines "figures in ps against the clock edge at the clock pin, and for outputs timed against a forwarded clock against that clock at its pin"
lappend lines "diff is the model less the block, optimism the slack that the model would give the top over the block's own; a diff over $bound ps or any optimism fails"
lappend lines "the SRAM macros have typical timing only, so every figure is an estimate"
lappend lines ""
set index 0
foreach condition $conditions {
  lassign $condition clock_slew data_slew load
  lappend lines "condition $index: clock pin transition $clock_slew ps, data pin transition $data_slew ps, output load $load fF"
  incr index
}
lappend lines ""
lappend lines [format "%-9s %-6s %7s %9s %-34s %9s %-34s" interface kind figures "worst" "at" "optimism" "at"]
foreach {interface patterns} [concat $interfaces {other {}}] {
  foreach kind {late early} {
    if {![dict exists $count [list $interface $kind]]} {
      continue
    }
    lassign [dict get $worst [list $interface $kind]] difference port figure index
    lassign [dict get $worst [list $interface $kind optimism]] optimism optimistic_port optimistic_figure optimistic_index
    lappend lines [format "%-9s %-6s %7d %9.2f %-34s %9.2f %-34s" $interface $kind [dict get $count [list $interface $kind]] \
      $difference "$port $figure ($index)" $optimism "$optimistic_port $optimistic_figure ($optimistic_index)"]
  }
}
lappend lines ""
lappend lines "ports without a figure on either side: [expr {[llength $untimed] ? [join $untimed] : "none"}]"
lappend lines "of them not a clock pin or mode control: [expr {[llength $unexpected] ? [join $unexpected] : "none"}]"
foreach warning $warnings {
  lappend lines "warning: $warning"
}
set status [expr {$over == 0 && $optimistic == 0 && $missing == 0 && [llength $unexpected] == 0 && [llength $warnings] == 0 ? "PASS" : "FAIL"}]
set summary "$status: $judged figures, $over over $bound ps, $optimistic optimistic, $missing missing, [llength $unexpected] ports unexpectedly without a figure, [llength $warnings] warnings"
lappend lines $summary
lappend lines ""
lappend lines [format $format "" interface port figure related block model diff optimism verdict]
lappend lines {*}$rows

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join [lrange $lines 0 [expr {[lsearch -exact $lines $summary]}]] \n]
set failing [lsearch -all -inline -regexp $rows {(over|missing|optimistic)$}]
if {[llength $failing] > 0} {
  puts "first of [llength $failing] failing figures (all in $report):"
  puts [join [lrange $failing 0 19] \n]
}
exit [expr {$status eq "PASS" ? 0 : 1}]
