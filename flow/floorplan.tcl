source flow/setup.tcl
source flow/common.tcl

# netlist, without timing views at this stage
suppress_message ORD 2011
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area as it will be after the scan swap
set std_area 0.0
set macro_area 0.0
set macro_rows 0.0
set twins 0
set row_height [expr {[[[$db findMaster $tap_cell] getSite] getHeight] / double($dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base flavour] && [dict exists $scan_twins $base]} {
    set master [$db findMaster [dict get $scan_twins $base]_$flavour]
    incr twins
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_rows [expr {$macro_rows + ([$master getHeight] / double($dbu) + 2 * $macro_halo) / $row_height}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}

# the outline is fixed by the specification's release 2.0 plan (core 187.218 x 116.910 um, die 22,549.2 um2),
# not derived from the netlist: the flags' cells alone would grow a derived die past the 22,550 um2 goal;
# the estimate below is what the utilization target of 53% would have asked for, and the floorplan check
# measures the utilization against 53% with its tolerance of one point
set site_width [expr {[[[$db findMaster $tap_cell] getSite] getWidth] / double($dbu)}]
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set core_width $fixed_core_width
set core_height $fixed_core_height
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "floorplan: core $core_width x $core_height um is not a whole number of sites and rows"
}
# two end caps a row and two more a row beside each macro, one tap every second tap distance
set taps [expr {int($core_height / $row_height) * (2 + int($core_width / (2 * $tap_distance))) + 2 * $macro_rows}]
set derived_area [expr {($std_area + $macro_area + $taps * $tap_area) / $core_utilization}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.1f um2 (%d flops at their scan twins), taps about %.1f um2, macros %.1f um2" \
  $std_area $twins [expr {$taps * $tap_area}] $macro_area]
puts [format "core %.3f x %.3f um (%.3f), die %.3f x %.3f um (%.1f um2); %.0f%% would ask for a core of %.1f um2, this one is %.1f um2" \
  $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {100 * $core_utilization}] $derived_area [expr {$core_width * $core_height}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_width}]
set y1 [expr {$core_margin + $core_height}]
set xm [expr {($x0 + $x1) / 2}]
set ym [expr {($y0 + $y1) / 2}]

# front-end column width, from the area of one stream's clk_fs front end
set front_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_(capture|lag_array|post_filter)_i\.} [$inst getName]]} {
    set master [$inst getMaster]
    set front_area [expr {$front_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set front_width [expr {round($front_area / $guide_density / ($core_height / 2) / $site_width) * $site_width}]
puts [format "front end %.1f um2 a stream, column %.2f um wide" $front_area $front_width]

# macros by name
foreach stream {I Q} {
  set banks($stream) {}
}
set coefs {}
foreach inst [macros] {
  set name [$inst getName]
  foreach stream {I Q} {
    if {[string match $bank_pattern($stream) $name] && [regexp {\[(\d+)} $name -> index]} {
      lappend banks($stream) [list $index $inst]
    }
  }
  if {[string match $coef_pattern $name]} {
    lappend coefs $inst
  }
}
foreach stream {I Q} {
  if {[llength $banks($stream)] != 8} {
    fail "found [llength $banks($stream)] banks of stream $stream, expected 8"
  }
}
if {[llength $coefs] != 2} {
  fail "found [llength $coefs] coefficient RAMs, expected 2"
}

# place_macro snaps the pins to tracks, which can lift a macro past the edge
proc place_inside {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  for {set step 0} {$step < 4} {incr step} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - 0.048}]
    } elseif {[$box yMin] < [$core yMin]} {
      set y [expr {$y + 0.048}]
    } else {
      return
    }
  }
  fail "[$inst getName] does not fit inside the core"
}

# banks: four pairs a stream, pin edges facing a channel, I flush north, Q flush south
set bank_master [[lindex $banks(I) 0 1] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set bank_start [expr {$x0 + $front_width}]
set pair_gap [expr {($x1 - $bank_start - 4 * $pair_width) / 4}]
if {$pair_gap < 2 * $macro_halo} {
  fail [format "bank pairs do not fit east of the front end (gap %.2f um)" $pair_gap]
}
foreach stream {I Q} {
  foreach entry [lsort -integer -index 0 $banks($stream)] {
    lassign $entry index inst
    set pair [expr {$index / 2}]
    set x [expr {$bank_start + $pair_gap / 2 + $pair * ($pair_width + $pair_gap)}]
    if {$index % 2 == 1} {
      set x [expr {$x + $bank_width + $bank_channel}]
    }
    set x [expr {round($x / $site_width) * $site_width}]
    if {$stream eq "I"} {
      set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
      place_inside $inst $x [expr {$y1 - $bank_height}] $orient
    } else {
      set orient [expr {$index % 2 == 0 ? "R180" : "MX"}]
      place_inside $inst $x $y0 $orient
    }
    puts [format "%-40s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
  }
}

# coefficient RAMs upright at the centre, pins facing the retune logic between them
set coef_master [[lindex $coefs 0] getMaster]
set coef_width [expr {[$coef_master getWidth] / double($dbu)}]
set coef_height [expr {[$coef_master getHeight] / double($dbu)}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $coefs] \
  x [list [expr {$xm - $coef_channel / 2 - $coef_width}] [expr {$xm + $coef_channel / 2}]] \
  orient {MY R0} {
  place_inside $inst [expr {round($x / $site_width) * $site_width}] [expr {$ym - $coef_height / 2}] $orient
  puts [format "%-40s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}
foreach inst [macros] {
  $inst setPlacementStatus FIRM
}

# rows cut around the macros, taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by interface and side
foreach {group side low high patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  if {$side eq "top"} {
    set span $die_width
  } else {
    set span $die_height
  }
  set_io_pin_constraint -pin_names $names \
    -region [format "%s:%.2f-%.2f" $side [expr {$low * $span}] [expr {$high * $span}]]
}
set clock_layer [lindex $pin_layers_north 0]
place_pin -pin_name $clock_pin -layer $clock_layer -force_to_die_boundary \
  -location [list [expr {$die_width - $clock_pin_inset}] $die_height] -pin_size {0.024 0.5}
place_pins -hor_layers $pin_layers_side -ver_layers $pin_layers_north -exclude bottom:* -min_distance 0.192

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7} settings [list $m5_strap $m6_strap $m7_strap] {
  lassign $settings width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
define_pdn_grid -name macros -macro -cells $macro_masters -orient $allowed_orientations \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# unit guides for the global placement, kept in the database
set guides [dict create]
set upper [expr {$y1 - $bank_height - $macro_halo}]
set lower [expr {$y0 + $bank_height + $macro_halo}]
set band_start [expr {$bank_start + $pair_gap / 2}]
set band_width [expr {$x1 - $band_start}]
foreach stream {i q} sign {1 -1} edge [list $y1 $y0] bank_edge [list $upper $lower] {
  # front end on the west edge, the lag arrays on the side of their banks
  set half [expr {$ym + $sign * $core_height / 4}]
  dict set guides u_capture_$stream. [list $x0 [expr {$ym + $sign * $core_height * 0.10}] \
    [expr {$x0 + 0.35 * $front_width}] [expr {$ym + $sign * $core_height * 0.40}]]
  dict set guides u_post_filter_$stream. [list $x0 $ym [expr {$x0 + $front_width}] $half]
  dict set guides u_lag_array_$stream. [list $x0 $half [expr {$x0 + $front_width}] $edge]
  for {set bank 0} {$bank < 8} {incr bank} {
    set slice [expr {$front_width / 8}]
    dict set guides u_lag_array_$stream.bank$bank [list [expr {$x0 + $bank * $slice}] $half \
      [expr {$x0 + ($bank + 1) * $slice}] $edge]
  }

  # read-modify-write logic in the bank row and just off it
  dict set guides u_ntf_accum_$stream. [list $bank_start [expr {$bank_edge - $sign * 6}] $x1 $edge]

  # decimator chain in the centre band, west to east
  set chain_y [list [expr {$ym + $sign * 2}] [expr {$bank_edge - $sign * 2}]]
  dict set guides u_decim_poly_$stream. [list $band_start {*}[lindex $chain_y 0] \
    [expr {$band_start + 0.45 * $band_width}] {*}[lindex $chain_y 1]]
  dict set guides u_halfband_d2_$stream. [list [expr {$band_start + 0.45 * $band_width}] [lindex $chain_y 0] \
    [expr {$band_start + 0.72 * $band_width}] [lindex $chain_y 1]]
  dict set guides u_halfband_d4_$stream. [list [expr {$band_start + 0.72 * $band_width}] [lindex $chain_y 0] \
    $x1 [lindex $chain_y 1]]
}

# retune and the clock root between the coefficient RAMs, the register port east of them
set coef_half [expr {$coef_channel / 2 + $coef_width}]
dict set guides u_retune. [list [expr {$xm - $coef_half}] [expr {$ym - $coef_height / 2}] \
  [expr {$xm + $coef_half}] [expr {$ym + $coef_height / 2}]]
dict set guides u_clock_reset. [list [expr {$xm - $coef_channel / 2}] [expr {$ym - 4}] \
  [expr {$xm + $coef_channel / 2}] [expr {$ym + 4}]]
dict set guides u_reg_port. [list [expr {$xm + $coef_half + 2}] [expr {$ym - 12}] \
  [expr {$xm + $coef_half + 32}] [expr {$ym + 12}]]

set guide_file [open $report_dir/2_1_guides.txt w]
dict for {unit box} $guides {
  lassign $box gx0 gy0 gx1 gy1
  set box [list [expr {min($gx0, $gx1)}] [expr {min($gy0, $gy1)}] [expr {max($gx0, $gx1)}] [expr {max($gy0, $gy1)}]]
  odb::dbStringProperty_create $block "guide $unit" $box
  puts $guide_file [format "%-26s %8.2f %8.2f %8.2f %8.2f" $unit {*}$box]
}
close $guide_file

# utilization with the taps in
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
}
set utilization [expr {100.0 * ($std_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
set summary [open $report_dir/2_1_floorplan.txt w]
foreach line [list \
  [format "standard cells after scan swap %.1f um2" $std_area] \
  [format "taps %.1f um2" $tap_area] \
  [format "macros %.1f um2" $macro_area] \
  [format "core %.3f x %.3f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]] \
  [format "die %.3f x %.3f um" $die_width $die_height] \
  [format "utilization %.2f %%" $utilization]] {
  puts $line
  puts $summary $line
}
close $summary

write_stage 2_1_floorplan
