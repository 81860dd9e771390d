source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source flow/route_setup.tcl
source eco/common.tcl

read_stage 7_1_netlist
set block [ord::get_db_block]
set released_dir $::env(RELEASED_DIR)

set new_cells {}
foreach name [read_lines $build_dir/7_1_netlist.cells] {
  lappend new_cells [$block findInst $name]
}
puts "cells to place: [llength $new_cells]"

# start each new cell at the centre of the placed cells on its nets, nearest first
proc neighbour_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getName] eq $::scan_enable_port} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
        lassign [$cell getLocation] cell_x cell_y
        incr x $cell_x
        incr y $cell_y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set waiting $new_cells
for {set pass 0} {$pass < 10 && [llength $waiting] > 0} {incr pass} {
  set centres {}
  foreach inst $waiting {
    lappend centres [neighbour_centre $inst]
  }
  set still {}
  foreach inst $waiting centre $centres {
    if {$centre eq ""} {
      lappend still $inst
    } else {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  fail "[llength $waiting] new cells without a placed neighbour"
}

# every released cell stays where it is
set fill [take_out_fill]
place_alone $new_cells
set displaced [put_back_fill $fill ECO_FILLER_]
check_placement -verbose
puts "fill displaced by new cells: [llength $displaced]"
write_lines $report_dir/7_2_place_fill.txt $displaced

# clock: the nearest clk_d4 leaf buffer with no clock gate between it and the root
proc ungated_leaves {net} {
  set leaves {}
  set has_flop 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set has_flop 1
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend leaves {*}[ungated_leaves [$output getNet]]
      }
    }
  }
  if {$has_flop} {
    lappend leaves $net
  }
  return $leaves
}
foreach {clock kind root} $clock_roots {
  if {$clock eq "clk_d4"} {
    set leaves [ungated_leaves [clock_root_net $kind $root]]
  }
}
puts "ungated clk_d4 leaf nets: [llength $leaves]"
if {[llength $leaves] == 0} {
  fail "no ungated clk_d4 leaf"
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getLocation]
    }
  }
  fail "no driver on [$net getName]"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set new_flops {}
foreach inst $new_cells {
  if {[[$inst getMaster] isSequential]} {
    lappend new_flops $inst
  }
}
set changed_nets {}
set clock_report [open $report_dir/7_2_clock.txt w]
foreach inst $new_flops {
  set best ""
  foreach net $leaves {
    set gap [distance [$inst getLocation] [driver_location $net]]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  [$inst findITerm CLK] connect $best
  lappend changed_nets [$best getName]
  puts $clock_report "[$inst getName]\t[$best getName]\t[format %.1f [expr {$best_gap / 1000.0}]] um"
}
close $clock_report

# scan: every new flop into the clk_d4 chain that passes nearest, each beside its nearest link
set order {}
foreach line [read_lines $released_dir/scan_order.txt] {
  lassign [split $line] index name
  dict lappend order $index $name
}
set table [read_lines $released_dir/scan_chains.tsv]
set best_chain ""
foreach row [lrange $table 1 end] {
  lassign [split $row \t] index clock
  if {$clock ne "clk_d4"} {
    continue
  }
  set members {}
  foreach name [dict get $order $index] {
    lappend members [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set cost 0
  set links {}
  foreach inst $new_flops {
    set best_link ""
    for {set link 0} {$link < [llength $members] - 1} {incr link} {
      set here [[lindex $members $link] getLocation]
      set next [[lindex $members [expr {$link + 1}]] getLocation]
      set detour [expr {[distance $here [$inst getLocation]] + [distance [$inst getLocation] $next] - [distance $here $next]}]
      if {$best_link eq "" || $detour < $best_detour} {
        set best_link $link
        set best_detour $detour
      }
    }
    incr cost $best_detour
    lappend links $best_link
  }
  if {$best_chain eq "" || $cost < $best_cost} {
    set best_chain $index
    set best_cost $cost
    set best_members $members
    set best_links $links
  }
}
puts "new flops join chain $best_chain"

# flops that share a link go in along the link's direction
proc from_link_start {a b} {
  return [expr {[distance $::link_start [$a getLocation]] - [distance $::link_start [$b getLocation]]}]
}
set inserted {}
foreach inst $new_flops link $best_links {
  dict lappend inserted $link $inst
}
set chain {}
for {set link 0} {$link < [llength $best_members]} {incr link} {
  set member [lindex $best_members $link]
  lappend chain $member
  if {[dict exists $inserted $link]} {
    set ::link_start [$member getLocation]
    lappend chain {*}[lsort -command from_link_start [dict get $inserted $link]]
  }
}
# each new flop takes the scan enable of the chain member before it, a leaf of the enable's buffer tree
set enable ""
foreach inst $chain {
  if {[lsearch -exact $new_flops $inst] >= 0} {
    [$inst findITerm SE] connect $enable
    lappend changed_nets [$enable getName]
  } else {
    set enable [[$inst findITerm SE] getNet]
  }
}
# the first new flop of a link takes the net that reached the next released member's scan input, so that
# a released hold buffer on the link stays in it, each further one takes the output of the one before,
# and the next released member takes the last one's; released links without new flops keep their nets
set sources {}
for {set position 1} {$position < [llength $chain]} {incr position} {
  set inst [lindex $chain $position]
  set previous [lindex $chain [expr {$position - 1}]]
  if {[lsearch -exact $new_flops $inst] >= 0} {
    if {[lsearch -exact $new_flops $previous] >= 0} {
      dict set sources $inst [[$previous findITerm QN] getNet]
    } else {
      set next $position
      while {[lsearch -exact $new_flops [lindex $chain $next]] >= 0} {
        incr next
      }
      dict set sources $inst [[[lindex $chain $next] findITerm SI] getNet]
    }
  } elseif {[lsearch -exact $new_flops $previous] >= 0} {
    dict set sources $inst [[$previous findITerm QN] getNet]
  }
}
dict for {inst net} $sources {
  set input [$inst findITerm SI]
  if {[$input getNet] ne "NULL"} {
    lappend changed_nets [[$input getNet] getName]
  }
  $input disconnect
  $input connect $net
  lappend changed_nets [$net getName]
}

# the chain table and order, released rows kept
set handle [open $build_dir/scan_order.txt w]
foreach line [read_lines $released_dir/scan_order.txt] {
  lassign [split $line] index name
  if {$index != $best_chain} {
    puts $handle $line
  }
}
foreach inst $chain {
  puts $handle "$best_chain [string map {\\ {}} [$inst getName]]"
}
close $handle
set handle [open $build_dir/scan_chains.tsv w]
puts $handle [lindex $table 0]
foreach row [lrange $table 1 end] {
  set fields [split $row \t]
  if {[lindex $fields 0] == $best_chain} {
    set length [llength $chain]
    set fields [list $best_chain clk_d4 $length [expr {$length % 2 ? "odd" : "even"}] \
      [string map {\\ {}} [[lindex $chain 0] getName]] [string map {\\ {}} [[lindex $chain end] getName]]]
  }
  puts $handle [join $fields \t]
}
close $handle

write_lines $build_dir/7_2_place.nets [lsort -unique [concat [read_lines $build_dir/7_1_netlist.nets] $changed_nets]]
file copy -force $build_dir/7_1_netlist.cells $build_dir/7_2_place.cells
write_stage 7_2_place
