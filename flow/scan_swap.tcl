source flow/setup.tcl
source flow/common.tcl

read_stage 2_1_floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# plain flops to their scan twins under the same name, functional pins kept
set swaps {}
set unmatched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base flavour]} {
    continue
  }
  if {[dict exists $scan_twins $base]} {
    set twin [$db findMaster [dict get $scan_twins $base]_$flavour]
    lappend swaps $inst $twin
  } elseif {[$master isSequential] && ![string match ICG* $base] && ![string match SDF* $base]} {
    lappend unmatched [$inst getName]
  }
}
if {[llength $unmatched] > 0} {
  fail "flops without a scan twin: [lrange $unmatched 0 9]"
}
foreach {inst twin} $swaps {
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
}
global_connect
puts "swapped [expr {[llength $swaps] / 2}] flops to their scan twins"

# clock gates pass the clock while shifting
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $enable_net
    incr gates
  }
}
puts "clock gates on $scan_enable_port: $gates"

# tie cells left with no load
set idle {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] <= 1} {
          lappend idle $inst $net
        }
      }
    }
  }
}
foreach {inst net} $idle {
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
puts "removed [expr {[llength $idle] / 2}] idle tie cells"

# flops per clock domain
set domains [open $report_dir/2_2_clock_domains.txt w]
set total 0
foreach {clock kind root} $clock_roots {
  lassign [clock_sinks [clock_root_net $kind $root] [dict create]] flops macros
  set count($clock) [llength $flops]
  incr total $count($clock)
  puts $domains [format "%-8s %6d flops %3d macro clock pins" $clock $count($clock) $macros]
  puts [format "%-8s %6d flops %3d macro clock pins" $clock $count($clock) $macros]
}
set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr all_flops
  }
}
puts $domains "total    $total of $all_flops flops"
close $domains
if {$total != $all_flops} {
  fail "clock tracing found $total of $all_flops flops"
}

write_stage 2_2_scan_swap
