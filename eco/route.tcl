source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source flow/route_setup.tcl
source eco/common.tcl

# the nets that the ECO created or changed lose their wires, and every other net is written as it stands
set input $::env(ROUTE_INPUT)
set output $::env(ROUTE_OUTPUT)
read_stage $input
set block [ord::get_db_block]
set names {}
foreach list $::env(ROUTE_NETS) {
  lappend names {*}[read_lines $build_dir/$list]
}
set names [lsort -unique [lsearch -all -inline -not -exact $names {}]]
set taken_up 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "changed net $name not found"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken_up
  }
}
puts "nets to route: [llength $names], wires taken up: $taken_up"

# the router sees the other nets' wires only as special shapes, in a session of its own, and the stage
# is read from that session's DEF with the routed nets' entries spliced in, in a session that checks
# the routed nets' area with the router's checker; where either finds a violation against a held net,
# since a new pin lies below its wire or the router does not apply corner spacing to special wiring,
# the held net is taken up and routed again with the others, in up to three rounds, and a clock net
# is never taken up
# violations that touch a routed net, and the held nets in them; the checker also reports shapes of
# released nets alone, which sign-off's run on the released database passed, and those are left out
proc violation_nets {report names} {
  set found {}
  set count 0
  if {![file exists $report]} {
    fail "no violation report $report"
  }
  foreach line [read_lines $report] {
    if {![regexp {srcs: (.*)$} $line -> sources]} {
      continue
    }
    set held {}
    set touches 0
    foreach source [split $sources " "] {
      if {![regexp {^net:(\S+)$} $source -> name]} {
        continue
      }
      if {[lsearch -exact $names $name] >= 0} {
        set touches 1
      } else {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && ![is_clock_net $net]} {
          lappend held $name
        }
      }
    }
    if {$touches} {
      incr count
      lappend found {*}$held
    }
  }
  return [list $count [lsort -unique $found]]
}

set released {}
file mkdir $build_dir/objects
for {set round 1} {1} {incr round} {
  set clock_nets {}
  foreach name $names {
    if {[is_clock_net [$block findNet $name]]} {
      lappend clock_nets $name
    }
  }
  write_lines $build_dir/objects/route_clock_nets.txt $clock_nets
  write_def $build_dir/objects/route_in.def
  write_lines $build_dir/objects/route_names.txt $names
  write_lines $build_dir/$output.routed $names
  if {[llength $names] > 0} {
    exec python3 eco/route_patches.py $build_dir/objects/route_in.def $build_dir/objects/route_names.txt \
      $build_dir/objects/route_patches.txt >@ stdout 2>@ stderr
    file delete -force $report_dir/route_nets_drc.rpt
    exec openroad -no_init -no_splash -exit -log $build_dir/logs/${output}_nets_$round.log eco/route_nets.tcl >@ stdout 2>@ stderr
    lassign [violation_nets $report_dir/route_nets_drc.rpt $names] session_count session_nets
    exec python3 eco/route_splice.py $build_dir/objects/route_in.def $build_dir/objects/route_out.def \
      $build_dir/$output.routed $build_dir/objects/$output.def >@ stdout 2>@ stderr
  } else {
    set session_count 0
    set session_nets {}
    file copy -force $build_dir/objects/route_in.def $build_dir/objects/$output.def
  }
  file copy -force $build_dir/$input.nets $build_dir/$output.nets
  file copy -force $build_dir/$input.cells $build_dir/$output.cells
  file delete -force $report_dir/${output}_check.rpt
  exec openroad -no_init -no_splash -exit -log $build_dir/logs/${output}_load_$round.log eco/route_load.tcl >@ stdout 2>@ stderr
  lassign [violation_nets $report_dir/${output}_check.rpt $names] check_count check_nets
  set shorted [lsort -unique [concat $session_nets $check_nets]]
  puts "round $round: $session_count violations in the routing session, $check_count in the stage, [llength $shorted] held nets in them"
  if {$session_count + $check_count == 0} {
    break
  }
  if {[llength $shorted] == 0 || $round == 3} {
    fail "[expr {$session_count + $check_count}] routing violations left after round $round (see $report_dir/route_nets_drc.rpt and $report_dir/${output}_check.rpt)"
  }
  foreach name $shorted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend released {*}$shorted
  lappend names {*}$shorted
}
write_lines $report_dir/${output}_released.txt $released
