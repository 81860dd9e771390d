source flow/setup.tcl
source flow/common.tcl

read_stage 3_1_global_place
set block [ord::get_db_block]

# lag group copies
# global placement left some sample and dither copies beside their source, up to 80 um from the lag
# units that they feed (run F2), which is what the copies are there to avoid, so each copy and the
# inverters or buffers right behind it are moved to the centre of its loads
proc copy_fanout {net} {
  set cells {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [copy_fanout [$output getNet]] more_cells more_loads
      lappend cells $inst {*}$more_cells
      lappend loads {*}$more_loads
    } else {
      lappend loads $inst
    }
  }
  return [list $cells $loads]
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match {u_capture_*g_group*_copy*} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  lassign [copy_fanout [$output getNet]] cells loads
  if {[llength $loads] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  foreach cell [concat $inst $cells] {
    $cell setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  }
  incr moved
}
puts "lag group copies moved to their loads: $moved"
if {$moved == 0} {
  fail "no lag group copy found"
}

# flops of each clock tree
set total 0
foreach {clock kind root} $clock_roots {
  set flops($clock) [lindex [clock_sinks [clock_root_net $kind $root] [dict create]] 0]
  incr total [llength $flops($clock)]
}

# chains per tree as set, which must stay within one of the tree's share of the flops
set assigned 0
foreach {clock kind root} $clock_roots {
  set chains($clock) [dict get $scan_chains $clock]
  incr assigned $chains($clock)
  set share [expr {double($scan_chain_count) * [llength $flops($clock)] / $total}]
  puts [format "%-8s %5d flops, %2d chains, share %.2f" $clock [llength $flops($clock)] $chains($clock) $share]
  if {abs($chains($clock) - $share) > 1.0} {
    fail [format "%s has %d chains for a share of %.2f" $clock $chains($clock) $share]
  }
}
if {$assigned != $scan_chain_count} {
  fail "$assigned chains for $scan_chain_count scan ports"
}

# each tree cut into strips of equal count by x, each strip down its west half and up its east half
set stitched {}
foreach {clock kind root} $clock_roots {
  set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops($clock)]
  set count [llength $by_x]
  for {set chain 0} {$chain < $chains($clock)} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $count / $chains($clock)}] [expr {($chain + 1) * $count / $chains($clock) - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [lrange $strip $half end]]
    lappend stitched [list $clock [concat $down $up]]
  }
}

# a synchroniser's second stage follows its first, so the first stage feeds nothing else
set first_stages {}
foreach inst [$block getInsts] {
  if {[string match $sync_first_stage [$inst getName]]} {
    set second [$block findInst [string map {stage1_q stage2_q} [$inst getName]]]
    if {$second eq "NULL"} {
      fail "no second stage for [$inst getName]"
    }
    dict set first_stages [$inst getName] $second
  }
}
set ordered {}
foreach entry $stitched {
  lassign $entry clock members
  set seconds [dict values $first_stages]
  set chain {}
  foreach inst $members {
    if {[lsearch -exact $seconds $inst] >= 0} {
      continue
    }
    lappend chain $inst
    if {[dict exists $first_stages [$inst getName]]} {
      lappend chain [dict get $first_stages [$inst getName]]
    }
  }
  lappend ordered [list $clock $chain]
}
set placed_count 0
foreach entry $ordered {
  incr placed_count [llength [lindex $entry 1]]
}
if {$placed_count != $total} {
  fail "chains hold $placed_count of $total flops"
}

# chains take the scan ports in order of the clock trees, nearest along the north edge within a tree
proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ports {}
set centres {}
set first 0
foreach {clock kind root} $clock_roots {
  set tree_ports {}
  for {set index $first} {$index < $first + $chains($clock)} {incr index} {
    lappend tree_ports [list $index [expr {([port_x scan_in\[$index\]] + [port_x scan_out\[$index\]]) / 2}]]
  }
  lappend ports {*}[lsort -integer -index 1 $tree_ports]
  incr first $chains($clock)
  set tree_centres {}
  foreach entry $ordered {
    if {[lindex $entry 0] ne $clock} {
      continue
    }
    set sum 0
    foreach inst [lindex $entry 1] {
      incr sum [lindex [$inst getLocation] 0]
    }
    lappend tree_centres [list $entry [expr {$sum / [llength [lindex $entry 1]]}]]
  }
  lappend centres {*}[lsort -integer -index 1 $tree_centres]
}

# connect scan in, flop to flop through QN, and scan out
proc output_net {inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$output getNet]
}
set rows {}
set order [open $build_dir/scan_order.txt w]
foreach port $ports centre $centres {
  set index [lindex $port 0]
  lassign [lindex $centre 0] clock chain
  set scan_in [$block findBTerm scan_in\[$index\]]
  set scan_out [$block findBTerm scan_out\[$index\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$index\]]
    $scan_in connect $net
  }
  foreach inst $chain {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    set net [output_net $inst]
  }
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie ne "NULL" && [$tie getBTermCount] == 0 && [$tie getITermCount] <= 1} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }

  # every SDFH stage inverts, so a chain of odd length inverts
  set length [llength $chain]
  set parity [expr {$length % 2 ? "odd" : "even"}]
  lappend rows [list $index $clock $length $parity [string map {\\ {}} [[lindex $chain 0] getName]] \
    [string map {\\ {}} [[lindex $chain end] getName]]]
  puts [format "chain %2d %-8s %5d flops, %s inversions" $index $clock $length $parity]
  foreach inst $chain {
    puts $order "$index [string map {\\ {}} [$inst getName]]"
  }
  if {[string match $sync_first_stage [[lindex $chain end] getName]]} {
    fail "chain $index ends on synchroniser stage [[lindex $chain end] getName]"
  }
}
close $order
set table [open $build_dir/scan_chains.tsv w]
puts $table "chain\tclock\tlength\tinversions\tfirst\tlast"
foreach row [lsort -integer -index 0 $rows] {
  puts $table [join $row \t]
}
close $table

# no input left open now
read_libraries SS
tee -variable sdc_log -quiet [list read_sdc $func_sdc]
check_constraints $sdc_log

write_stage 3_2_scan_stitch
