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

# the router sees the other nets' wires only as special shapes, in a session of its own; where it still
# leaves a short against a held net, since a new pin lies below that net's wire, the held net is taken up
# and routed again with the others, in up to three rounds, and a clock net is never taken up
set released {}
for {set round 1} {[llength $names] > 0} {incr round} {
  set clock_nets {}
  foreach name $names {
    if {[is_clock_net [$block findNet $name]]} {
      lappend clock_nets $name
    }
  }
  file mkdir $build_dir/objects
  write_lines $build_dir/objects/route_clock_nets.txt $clock_nets
  write_def $build_dir/objects/route_in.def
  write_lines $build_dir/objects/route_names.txt $names
  exec python3 eco/route_patches.py $build_dir/objects/route_in.def $build_dir/objects/route_names.txt \
    $build_dir/objects/route_patches.txt >@ stdout 2>@ stderr
  file delete -force $report_dir/route_nets_drc.rpt
  exec openroad -no_init -no_splash -exit -log $build_dir/logs/${output}_nets_$round.log eco/route_nets.tcl >@ stdout 2>@ stderr

  set shorted {}
  foreach line [read_lines $report_dir/route_nets_drc.rpt] {
    if {[regexp {srcs: net:(\S+) net:(\S+)} $line -> first second]} {
      foreach name [list $first $second] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [lsearch -exact $names $name] < 0 && ![is_clock_net $net]} {
          lappend shorted $name
        }
      }
    }
  }
  set shorted [lsort -unique $shorted]
  set violations [llength [lsearch -all [read_lines $report_dir/route_nets_drc.rpt] {violation type*}]]
  puts "round $round: $violations violations, [llength $shorted] held nets in them"
  if {$violations == 0} {
    break
  }
  if {[llength $shorted] == 0 || $round == 3} {
    fail "$violations routing violations left after round $round (see $report_dir/route_nets_drc.rpt)"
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
write_lines $build_dir/$output.routed $names
write_lines $report_dir/${output}_released.txt $released

# the routed nets' entries replace theirs in the DEF of this session, which a session of its own reads
if {[llength $names] > 0} {
  exec python3 eco/route_splice.py $build_dir/objects/route_in.def $build_dir/objects/route_out.def \
    $build_dir/$output.routed $build_dir/objects/$output.def >@ stdout 2>@ stderr
} else {
  write_def $build_dir/objects/$output.def
}
file copy -force $build_dir/$input.nets $build_dir/$output.nets
file copy -force $build_dir/$input.cells $build_dir/$output.cells
exec openroad -no_init -no_splash -exit -log $build_dir/logs/${output}_load.log eco/route_load.tcl >@ stdout 2>@ stderr
