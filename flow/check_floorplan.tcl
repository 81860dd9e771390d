source flow/setup.tcl
source flow/common.tcl

if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_stage 3_2_scan_stitch
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}
set stage [[odb::dbStringProperty_find $block stage] getValue]
set legalized [expr {$stage eq "3_3_place"}]
puts "database of stage $stage"

proc miss {message} {
  lappend ::misses $message
  puts "MISS: $message"
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# settings
if {abs($core_utilization - 0.53) > 1e-6} {
  miss "utilization setting $core_utilization, target 0.53"
}
if {abs($core_aspect - 1.6) > 1e-6} {
  miss "aspect setting $core_aspect, target 1.6"
}
foreach orient $allowed_orientations {
  if {[lsearch -exact {R0 R180 MX MY} $orient] < 0} {
    miss "orientation setting $orient is not one of R0 R180 MX MY"
  }
}
if {$scan_chain_count != 16} {
  miss "scan chain setting $scan_chain_count, target 16"
}
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
foreach layer [concat $pin_layers_side $pin_layers_north] {
  if {[lsearch -exact $routing_layers $layer] < 0} {
    miss "pin layer setting $layer is above M7"
  }
}

# utilization and aspect
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $used / ($core_width * $core_height)}]
puts [format "utilization %.2f %% [expr {$legalized ? {after repair} : {before repair}}], core %.3f x %.3f um, aspect %.3f" \
  $utilization $core_width $core_height [expr {$core_width / $core_height}]]
if {!$legalized && abs($utilization - 100 * $core_utilization) > 1.0} {
  miss [format "utilization %.2f %% is not within 1 point of %.0f %%" $utilization [expr {100 * $core_utilization}]]
}
if {abs($core_width / $core_height - $core_aspect) > 0.01} {
  miss [format "aspect %.3f, target %.2f" [expr {$core_width / $core_height}] $core_aspect]
}

# macros: fixed, inside the core, allowed orientation, clear halo
set halos {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [macros] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    miss "macro $name is not fixed"
  }
  if {[lsearch -exact $allowed_orientations [$inst getOrient]] < 0} {
    miss "macro $name is at [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  lappend halos $name [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
puts "macros: [expr {[llength $halos] / 2}]"
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {name keepout} $halos {
    lassign $keepout kx0 ky0 kx1 ky1
    if {[$box xMin] < $kx1 && $kx0 < [$box xMax] && [$box yMin] < $ky1 && $ky0 < [$box yMax]} {
      miss "row [$row getName] enters the keep-out of $name"
    }
  }
}

# cells clear of the keep-outs, once legalized
foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach {name keepout} $halos {
    lassign $keepout kx0 ky0 kx1 ky1
    if {[$box xMin] < $kx1 && $kx0 < [$box xMax] && [$box yMin] < $ky1 && $ky0 < [$box yMax]} {
      if {[incr intruders] <= 5} {
        miss "[$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  miss "[expr {$intruders - 5}] more cells in macro keep-outs"
}

# pins: side and layer by interface, clk_fs at the northeast corner, none south
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    miss "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set side left
  } elseif {[$box xMax] >= [$die xMax]} {
    set side right
  } elseif {[$box yMax] >= [$die yMax]} {
    set side top
  } else {
    set side bottom
  }
  set layers [expr {$side eq "top" || $side eq "bottom" ? $pin_layers_north : $pin_layers_side}]
  if {[lsearch -exact $layers $layer] < 0} {
    miss "pin $name on $layer, expected one of $layers"
  }
  if {$name eq $clock_pin} {
    if {$side ne "top" || [microns [expr {[$die xMax] - [$box xMax]}]] > 2 * $clock_pin_inset} {
      miss "pin $name is not at the northeast corner"
    }
    continue
  }
  set expected {}
  foreach {group group_side low high patterns} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $group_side
      }
    }
  }
  if {$expected eq {}} {
    miss "pin $name belongs to no interface"
  } elseif {$side ne $expected} {
    miss "pin $name on the $side side, expected $expected"
  }
}

# layers: nothing above M7
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
      } elseif {[$shape getTechVia] ne "NULL"} {
        set layer [[$shape getTechVia] getTopLayer]
      } else {
        set layer [[$shape getBlockVia] getTopLayer]
      }
      if {$layer ne "NULL" && [lsearch -exact $routing_layers [$layer getName]] < 0} {
        miss "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# scan chains: sixteen, each from scan_in to scan_out through one clock tree
# repair may have put buffers or inverters between two stages
proc next_stage {net end depth} {
  if {$net eq [$end getNet]} {
    return [list end 0]
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list [$iterm getInst] 0]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        set found [next_stage [$output getNet] $end [expr {$depth - 1}]]
        if {$found ne {}} {
          return [list [lindex $found 0] [expr {[lindex $found 1] + ($kind eq "INV")}]]
        }
      }
    }
  }
  return {}
}

set recorded [dict create]
set table [open $build_dir/scan_chains.tsv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] index clock length parity
  dict set recorded $index [list $clock $length $parity]
}
close $table

set domain_of [dict create]
foreach {clock kind root} $clock_roots {
  foreach inst [lindex [clock_sinks [clock_root_net $kind $root] [dict create]] 0] {
    dict set domain_of [$inst getName] $clock
  }
}
set on_chain [dict create]
set chains 0
set per_clock [dict create]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set end [$block findBTerm scan_out\[$index\]]
  set clocks {}
  set length 0
  set inversions 0
  while 1 {
    lassign [next_stage $net $end 4] inst inverters
    incr inversions $inverters
    if {$inst eq {}} {
      miss "scan chain $index breaks after $length flops"
      break
    }
    if {$inst eq "end"} {
      incr chains
      break
    }
    if {[dict exists $on_chain [$inst getName]]} {
      miss "[$inst getName] is on two chains"
      break
    }
    dict set on_chain [$inst getName] $index
    if {[dict exists $domain_of [$inst getName]]} {
      set clock [dict get $domain_of [$inst getName]]
      if {[lsearch -exact $clocks $clock] < 0} {
        lappend clocks $clock
      }
    }
    incr length
    incr inversions
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $clocks] != 1} {
    miss "scan chain $index crosses clock trees: $clocks"
  }
  dict incr per_clock [join $clocks ,]
  set parity [expr {$inversions % 2 ? "odd" : "even"}]
  if {![dict exists $recorded $index] || [dict get $recorded $index] ne [list [join $clocks ,] $length $parity]} {
    miss "scan chain $index ([join $clocks ,], $length flops, $parity inversions) differs from scan_chains.tsv"
  }
  puts [format "chain %2d %-8s %5d flops, %s inversions" $index [join $clocks ,] $length $parity]
}
foreach {clock count} $scan_chains {
  if {![dict exists $per_clock $clock] || [dict get $per_clock $clock] != $count} {
    miss "clock tree $clock has [expr {[dict exists $per_clock $clock] ? [dict get $per_clock $clock] : 0}] chains, set to $count"
  }
}
if {$chains != $scan_chain_count} {
  miss "$chains complete scan chains, target $scan_chain_count"
}
if {[dict size $on_chain] != [dict size $domain_of]} {
  miss "[dict size $on_chain] of [dict size $domain_of] flops on scan chains"
}

if {[llength $misses] > 0} {
  fail "[llength $misses] floorplan or scan targets missed"
}
puts "floorplan and scan targets met"
