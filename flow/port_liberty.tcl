source flow/setup.tcl
source flow/common.tcl
source flow/port_timing.tcl

# one corner a session, since with several loaded the fast view takes the slow clock-to-output
set corner $::env(CORNER)
read_block $corner
lassign [block_clocks] roots forwarded
time_forwarded_outputs $forwarded

# a path from an input straight to an output would need an arc of its own
if {[llength [find_timing_paths -from [get_ports [data_inputs $roots]] -to [all_outputs] -unconstrained]] > 0} {
  fail "an input reaches an output without a register, which the views do not model"
}

# figures and output transitions in half steps of the table index: the even steps are the table points,
# the odd ones lie halfway between them; data slew and load share an index
set clock_count [llength $clock_slew_points]
set point_count [llength $load_points]
if {[llength $data_slew_points] != $point_count} {
  fail "data slew and load points differ in number"
}
set grid {}
set slews {}
for {set i 0} {$i <= 2 * ($clock_count - 1)} {incr i} {
  for {set j 0} {$j <= 2 * ($point_count - 1)} {incr j} {
    set clock_slew [point_value $clock_slew_points [expr {$i / 2.0}]]
    set data_slew [point_value $data_slew_points [expr {$j / 2.0}]]
    set load [point_value $load_points [expr {$j / 2.0}]]
    set_conditions $roots $clock_slew $data_slew $load
    dict set grid $i,$j [port_figures $roots $forwarded 1]
    foreach port [all_outputs] {
      foreach side {max min} {
        foreach transition {rise fall} {
          dict set slews $i,$j [list [get_full_name $port] $side $transition] \
            [get_property $port slew_${side}_$transition]
        }
      }
    }
    puts "clock $clock_slew ps, data $data_slew ps, load $load fF: [dict size [dict get $grid $i,$j]] figures"
  }
}

# arcs by port: {figure related} pairs found at any table point
set arcs {}
dict for {point figures} $grid {
  foreach key [dict keys $figures] {
    lassign $key port figure related
    if {![dict exists $arcs $port] || [list $figure $related] ni [dict get $arcs $port]} {
      dict lappend arcs $port [list $figure $related]
    }
  }
}

proc figure_at {point port figure related} {
  if {![dict exists $::grid $point [list $port $figure $related]]} {
    fail "$port has $figure against $related at some conditions but not at $point"
  }
  return [dict get $::grid $point [list $port $figure $related]]
}

# the four table points that a bilinear reading at x and y weighs, as {row column weight}
proc weights {index_1 index_2 x y} {
  foreach axis {1 2} value [list $x $y] {
    set index [set index_$axis]
    set low($axis) [expr {[llength $index] - 2}]
    for {set n 0} {$n < [llength $index] - 2} {incr n} {
      if {$value < [lindex $index [expr {$n + 1}]]} {
        set low($axis) $n
        break
      }
    }
    set start [lindex $index $low($axis)]
    set fraction($axis) [expr {($value - $start) / double([lindex $index [expr {$low($axis) + 1}]] - $start)}]
  }
  set points {}
  foreach {a weight_a} [list 0 [expr {1 - $fraction(1)}] 1 $fraction(1)] {
    foreach {b weight_b} [list 0 [expr {1 - $fraction(2)}] 1 $fraction(2)] {
      lappend points [list [expr {$low(1) + $a}] [expr {$low(2) + $b}] [expr {$weight_a * $weight_b}]]
    }
  }
  return $points
}

proc interpolate {index_1 index_2 rows x y} {
  set result 0.0
  foreach point [weights $index_1 $index_2 $x $y] {
    lassign $point row column weight
    set result [expr {$result + $weight * [lindex $rows $row $column]}]
  }
  return $result
}

# late figures and constraints may only be too high, early figures only too low
proc sense {figure} {
  return [expr {[regexp {^(c2q|latency|forwarded)_min_} $figure] ? -1 : 1}]
}

# a reading between table points must never be optimistic, so each point is moved to its pessimistic side
# by the largest error of the readings at every step of the grid that weigh it, and by a further margin,
# since the timer's figures are not smooth at that scale (up to 0.75 ps beyond that error off the halfway
# points on the database of run G8); samples are {x y figure}, and values round away from the block's figure
set table_margin 1.0
proc guarded {index_1 index_2 rows sense samples} {
  set guards [lrepeat [llength $rows] [lrepeat [llength [lindex $rows 0]] 0.0]]
  foreach sample $samples {
    lassign $sample x y figure
    set error [expr {$sense * ($figure - [interpolate $index_1 $index_2 $rows $x $y])}]
    foreach point [weights $index_1 $index_2 $x $y] {
      lassign $point row column weight
      if {$weight > 0 && $error > [lindex $guards $row $column]} {
        lset guards $row $column $error
      }
    }
  }
  set moved {}
  foreach row $rows row_guards $guards {
    lappend moved [lmap value $row guard $row_guards {
      set move [expr {$guard + $::table_margin}]
      expr {$sense > 0 ? ceil(1000 * ($value + $move)) / 1000 : floor(1000 * ($value - $move)) / 1000}
    }]
  }
  return [list $moved [tcl::mathfunc::max {*}[concat {*}$guards]]]
}

set guards {}
proc keep_guard {port figure guard} {
  dict set ::guards [list $port $figure] $guard
}

# checks over clock slew and data slew, delays over clock slew and load
proc figure_table {port figure related} {
  global clock_count point_count clock_slew_points data_slew_points load_points
  set columns [expr {[regexp {^(setup|hold)_} $figure] ? $data_slew_points : $load_points}]
  set rows {}
  for {set c 0} {$c < $clock_count} {incr c} {
    set row {}
    for {set k 0} {$k < $point_count} {incr k} {
      lappend row [figure_at [expr {2 * $c}],[expr {2 * $k}] $port $figure $related]
    }
    lappend rows $row
  }
  set samples {}
  dict for {point figures} $::grid {
    lassign [split $point ,] i j
    lappend samples [list [point_value $clock_slew_points [expr {$i / 2.0}]] [point_value $columns [expr {$j / 2.0}]] \
                       [figure_at $point $port $figure $related]]
  }
  lassign [guarded $clock_slew_points $columns $rows [sense $figure] $samples] rows guard
  keep_guard $port $figure $guard
  return [list $clock_slew_points $columns $rows]
}

proc slew_table {port side transition} {
  global clock_count point_count clock_slew_points load_points
  set rows {}
  for {set c 0} {$c < $clock_count} {incr c} {
    set row {}
    for {set k 0} {$k < $point_count} {incr k} {
      lappend row [dict get $::slews [expr {2 * $c}],[expr {2 * $k}] [list $port $side $transition]]
    }
    lappend rows $row
  }
  return [list $clock_slew_points $load_points $rows]
}

# outputs against a forwarded clock, over the clock's transition at its pin (rows) and the load (columns);
# the data and the clock leave on nets of their own, so the launch part is taken at each output load and
# the reference part at each load of the clock pin, both at the middle clock slew point
# OpenSTA reads a generated clock's transition at its source pin from set_clock_transition, 0 unless set,
# so a first row at 0 ps holds the least favourable value of each column and a top that leaves the
# transition unset is not given an optimistic figure
proc forwarded_table {port figure related clock_pin} {
  global clock_count point_count clock_slew_points load_points
  regexp {^forwarded_(max|min)_(rise|fall)$} $figure -> side transition
  set sense [sense $figure]
  set c [expr {2 * ($clock_count / 2)}]
  set index {}
  set rows {}
  for {set m 0} {$m < $point_count} {incr m} {
    lappend index [dict get $::slews $c,[expr {2 * $m}] [list $clock_pin max rise]]
    set row {}
    for {set k 0} {$k < $point_count} {incr k} {
      lappend row [expr {[figure_at $c,[expr {2 * $k}] $port launch_${side}_$transition $related] - \
                         [figure_at $c,[expr {2 * $m}] $port reference_${side}_$transition $related]}]
    }
    lappend rows $row
  }
  for {set m 1} {$m < $point_count} {incr m} {
    if {[lindex $index $m] <= [lindex $index [expr {$m - 1}]]} {
      fail "the transition of $clock_pin does not rise with its load: $index"
    }
  }
  set first {}
  for {set k 0} {$k < $point_count} {incr k} {
    set column [lmap row $rows {lindex $row $k}]
    lappend first [expr {$sense > 0 ? [tcl::mathfunc::max {*}$column] : [tcl::mathfunc::min {*}$column]}]
  }
  set index [linsert $index 0 0.0]
  set rows [linsert $rows 0 $first]

  # the top sets the clock's transition to the late one at the pin, from the latency arc's table
  lassign [slew_table $clock_pin max rise] clock_index load_index clock_slews
  set samples {}
  dict for {point figures} $::grid {
    lassign [split $point ,] i j
    set load [point_value $load_points [expr {$j / 2.0}]]
    set clock_slew [interpolate $clock_index $load_index $clock_slews [point_value $clock_slew_points [expr {$i / 2.0}]] $load]
    lappend samples [list $clock_slew $load [figure_at $point $port $figure $related]]
  }
  lassign [guarded $index $load_points $rows $sense $samples] rows guard
  keep_guard $port $figure $guard
  return [list $index $load_points $rows]
}

proc row {values} {
  return "\"[join [lmap value $values {format %.3f $value}] {, }]\""
}

proc table_text {indent kind template table {indexed 0}} {
  lassign $table index_1 index_2 rows
  set lines [list "$indent$kind ($template) \{"]
  if {$indexed} {
    lappend lines "$indent  index_1 ([row $index_1]);"
    lappend lines "$indent  index_2 ([row $index_2]);"
  }
  lappend lines "$indent  values ([join [lmap values $rows {row $values}] {, }]);"
  lappend lines "$indent\}"
  return [join $lines \n]
}

proc forwarded_pin {name} {
  dict for {clock forward} $::forwarded {
    if {[lindex $forward 0] eq $name} {
      return $clock
    }
  }
  return ""
}

# a forwarded clock is also the related pin of the outputs timed against it; OpenSTA takes no arc
# from an output pin (STA-1212), so the pin is declared inout
proc pin_direction {name} {
  if {[forwarded_pin $name] ne ""} {
    return inout
  }
  return [dict get [block_ports [[ord::get_db_block] getBTerms]] direction $name]
}

proc pin_text {indent name side} {
  global roots forwarded arcs
  set lines {}
  set term [[ord::get_db_block] findBTerm $name]
  set direction [string tolower [$term getIoType]]
  lappend lines "${indent}pin ($name) \{"
  if {[forwarded_pin $name] ne ""} {
    lappend lines "$indent  direction : inout;"
    lappend lines "$indent  capacitance : 0;"
  } else {
    lappend lines "$indent  direction : $direction;"
  }

  # input capacitance from the port's own net: the pins it drives and its wire
  if {$direction eq "input"} {
    set net [get_nets [[$term getNet] getName]]
    set capacitance [expr {1e15 * ([sta::Net_pin_capacitance $net [sta::cmd_scene] max] + \
                                   [sta::Net_wire_capacitance $net [sta::cmd_scene] max])}]
    lappend lines "$indent  capacitance : [format %.4f $capacitance];"
    if {$name in [clock_ports $roots]} {
      lappend lines "$indent  clock : true;"
      lappend lines "$indent  max_transition : [lindex $::clock_slew_points end];"
    } else {
      lappend lines "$indent  max_transition : [lindex $::data_slew_points end];"
    }
  } else {
    lappend lines "$indent  max_capacitance : [lindex $::load_points end];"
  }
  if {![dict exists $arcs $name]} {
    lappend lines "$indent\}"
    return $lines
  }

  # checks, one group per related pin and edge
  set related_pins [lsort -unique [lmap arc [dict get $arcs $name] {lindex $arc 1}]]
  foreach related $related_pins {
    lassign [split $related :] pin edge
    set edge_name [expr {$edge eq "fall" ? "falling" : "rising"}]
    foreach check {setup hold} {
      set transitions {}
      foreach transition {rise fall} {
        if {[list ${check}_$transition $related] in [dict get $arcs $name]} {
          lappend transitions $transition
        }
      }
      if {[llength $transitions] == 0} {
        continue
      }
      lappend lines "$indent  timing () \{"
      lappend lines "$indent    related_pin : \"$pin\";"
      lappend lines "$indent    timing_type : ${check}_$edge_name;"
      foreach transition $transitions {
        lappend lines [table_text "$indent    " ${transition}_constraint constraint_template \
                         [figure_table $name ${check}_$transition $related]]
      }
      lappend lines "$indent  \}"
    }

    # clock-to-output and forwarded clock latency
    foreach kind {c2q latency} {
      set transitions {}
      foreach transition {rise fall} {
        if {[list ${kind}_${side}_$transition $related] in [dict get $arcs $name]} {
          lappend transitions $transition
        }
      }
      if {[llength $transitions] == 0} {
        continue
      }
      lappend lines "$indent  timing () \{"
      lappend lines "$indent    related_pin : \"$pin\";"
      lappend lines "$indent    timing_type : ${edge_name}_edge;"
      foreach transition $transitions {
        lappend lines [table_text "$indent    " cell_$transition delay_template \
                         [figure_table $name ${kind}_${side}_$transition $related]]
        lappend lines [table_text "$indent    " ${transition}_transition delay_template \
                         [slew_table $name $side $transition]]
      }
      lappend lines "$indent  \}"
    }

    # outputs against a forwarded clock at its pin
    set transitions {}
    foreach transition {rise fall} {
      if {[list forwarded_${side}_$transition $related] in [dict get $arcs $name]} {
        lappend transitions $transition
      }
    }
    if {[llength $transitions] > 0} {
      lappend lines "$indent  timing () \{"
      lappend lines "$indent    related_pin : \"$pin\";"
      lappend lines "$indent    timing_type : rising_edge;"
      foreach transition $transitions {
        set table [forwarded_table $name forwarded_${side}_$transition $related $pin]
        lappend lines [table_text "$indent    " cell_$transition delay_template $table 1]
        lassign $table index_1 index_2
        set output_slews [lindex [slew_table $name $side $transition] 2 [expr {$::clock_count / 2}]]
        lappend lines [table_text "$indent    " ${transition}_transition delay_template \
                         [list $index_1 $index_2 [lrepeat [llength $index_1] $output_slews]] 1]
      }
      lappend lines "$indent  \}"
    }
  }
  lappend lines "$indent\}"
  return $lines
}

# library text for one side: max carries the late figures, min the early ones, and both carry the same
# setup and hold constraints
proc library_text {side} {
  global corner design clock_slew_points data_slew_points load_points
  set lines {}

  # operating conditions from the kit's own library of the corner
  set kit [open [lindex $::cell_libs($corner) 0]]
  set kit_text [read $kit]
  close $kit
  foreach name {nom_process nom_temperature nom_voltage} {
    if {![regexp "$name\\s*:\\s*(\[0-9.eE+-\]+)" $kit_text -> value($name)]} {
      fail "no $name in [lindex $::cell_libs($corner) 0]"
    }
  }
  set other [expr {$side eq "max" ? "min" : "max"}]
  lappend lines "library (${design}_${corner}_$side) \{"
  lappend lines "  comment : \"$design at $corner, functional mode, [expr {$side eq "max" ? "late" : "early"}] figures\
for read_liberty -$side with ${design}_${corner}_$other as -$other. Timed on the final database with its extracted\
parasitics and the derates of its functional constraints, without clock uncertainty. Each table point is moved to its\
pessimistic side by the largest error of the readings halfway between points next to it and by $::table_margin ps. test_mode and scan_en are held at 0,\
and the shift mode is not modelled. The outputs timed against the forwarded clock are related to its pin, and a top\
in OpenSTA sets that clock's transition to the one at the pin. The SRAM macros have a typical view only, so every figure is an estimate.\";"
  lappend lines "  delay_model : table_lookup;"
  lappend lines "  time_unit : \"1ps\";"
  lappend lines "  capacitive_load_unit (1, fF);"
  lappend lines "  voltage_unit : \"1V\";"
  lappend lines "  current_unit : \"1mA\";"
  lappend lines "  pulling_resistance_unit : \"1kohm\";"
  lappend lines "  leakage_power_unit : \"1pW\";"
  foreach name {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
    lappend lines "  $name : 50;"
  }
  foreach name {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} {
    lappend lines "  $name : 10;"
  }
  foreach name {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} {
    lappend lines "  $name : 90;"
  }
  lappend lines "  slew_derate_from_library : 1;"
  foreach name {nom_process nom_temperature nom_voltage} {
    lappend lines "  $name : $value($name);"
  }
  lappend lines "  voltage_map (VDD, $value(nom_voltage));"
  lappend lines "  voltage_map (VSS, 0);"
  lappend lines ""
  lappend lines "  lu_table_template (delay_template) \{"
  lappend lines "    variable_1 : input_net_transition;"
  lappend lines "    variable_2 : total_output_net_capacitance;"
  lappend lines "    index_1 (\"[join $clock_slew_points {, }]\");"
  lappend lines "    index_2 (\"[join $load_points {, }]\");"
  lappend lines "  \}"
  lappend lines "  lu_table_template (constraint_template) \{"
  lappend lines "    variable_1 : related_pin_transition;"
  lappend lines "    variable_2 : constrained_pin_transition;"
  lappend lines "    index_1 (\"[join $clock_slew_points {, }]\");"
  lappend lines "    index_2 (\"[join $data_slew_points {, }]\");"
  lappend lines "  \}"

  set ports [block_ports [[ord::get_db_block] getBTerms]]
  dict for {bus bits} [dict get $ports bits] {
    set msb [tcl::mathfunc::max {*}$bits]
    set lsb [tcl::mathfunc::min {*}$bits]
    lappend lines "  type ($bus) \{"
    lappend lines "    base_type : array;"
    lappend lines "    data_type : bit;"
    lappend lines "    bit_width : [expr {$msb - $lsb + 1}];"
    lappend lines "    bit_from : $msb;"
    lappend lines "    bit_to : $lsb;"
    lappend lines "  \}"
  }
  lappend lines ""

  lappend lines "  cell ($design) \{"
  lappend lines "    area : [format %.3f $::cell_area];"
  lappend lines "    is_macro_cell : true;"
  dict for {name type} [dict get $ports supplies] {
    lappend lines "    pg_pin ($name) \{"
    lappend lines "      voltage_name : $name;"
    lappend lines "      pg_type : primary_$type;"
    lappend lines "    \}"
  }
  foreach name [dict get $ports scalars] {
    lappend lines {*}[pin_text "    " $name $side]
  }
  dict for {bus bits} [dict get $ports bits] {
    lappend lines "    bus ($bus) \{"
    lappend lines "      bus_type : $bus;"
    lappend lines "      direction : [pin_direction $bus];"
    foreach bit [lsort -integer -decreasing $bits] {
      lappend lines {*}[pin_text "      " "$bus\[$bit\]" $side]
    }
    lappend lines "    \}"
  }
  lappend lines "  \}"
  lappend lines "\}"
  return [join $lines \n]
}

# standard cells and macros, without fill and taps
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

foreach side {max min} {
  set liberty $build_dir/6_final_${corner}_$side.lib
  set out [open $liberty w]
  puts $out [library_text $side]
  close $out
  puts "wrote $liberty"
}

# largest guard of each kind of figure
set largest {}
dict for {key guard} $guards {
  lassign $key port figure
  regsub {_(rise|fall)$} $figure {} kind
  if {![dict exists $largest $kind] || $guard > [lindex [dict get $largest $kind] 0]} {
    dict set largest $kind [list $guard $port]
  }
}
dict for {kind worst} $largest {
  puts [format "guard %-14s %7.3f ps at %s" $kind {*}$worst]
}
