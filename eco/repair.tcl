source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source flow/route_setup.tcl
source flow/corners.tcl
source eco/common.tcl

# repair of the paths that the ECO changed, one corner and mode a session, with every released cell and
# every unchanged net left as it is
set corner $::env(REPAIR_CORNER)
set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
read_stage $input
read_corners [list $corner]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
set ::env(EXTRACT_STAGE) $input
exec openroad -no_init -no_splash -exit -log $build_dir/logs/${output}_extract.log flow/extract.tcl >@ stdout 2>@ stderr
read_spef $build_dir/objects/$input.spef

set changed [read_lines $build_dir/$input.nets]
set new_cells [read_lines $build_dir/$input.cells]

# endpoints of the changed paths: pins of new cells, and pins on a changed net
set changed_names [dict create]
foreach name $changed {
  dict set changed_names [string map {\\ {}} $name] 1
}
set new_names [dict create]
foreach name $new_cells {
  dict set new_names [string map {\\ {}} $name] 1
}
proc changed_endpoint {pin} {
  set inst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  if {[dict exists $::new_names $inst]} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net ne "" && [dict exists $::changed_names [string map {\\ {}} [get_full_name $net]]]}]
}

proc failing_endpoints {kind margin} {
  set found {}
  set other 0
  foreach path [find_timing_paths -path_delay $kind -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[changed_endpoint $pin]} {
      lappend found [list $pin [get_property $path slack]]
    } else {
      incr other
    }
  }
  return [list $found $other]
}

set report [open $report_dir/${output}.txt w]
set inserted {}
set count 0
if {$::env(REPAIR_KIND) eq "setup"} {
  # a changed path that misses setup has no repair here and fails the stage
  lassign [failing_endpoints max $eco_setup_margin] found other
  puts $report "setup within $eco_setup_margin ps of failing at $corner: [llength $found] changed endpoints, $other others"
  foreach entry $found {
    puts $report "  [get_full_name [lindex $entry 0]] [format %.1f [lindex $entry 1]] ps"
  }
  close $report
  if {[llength $found] > 0} {
    fail "[llength $found] changed paths within $eco_setup_margin ps of failing setup at $corner"
  }
} else {
  # a delay buffer in front of each changed endpoint that misses hold, the way the sign-off traps advise
  # where repair_timing leaves endpoints, since repair_timing stopped on a held driver (RSZ-3009)
  for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [failing_endpoints min $eco_hold_margin] found other
    puts $report "pass $pass: hold within $eco_hold_margin ps of failing at $corner: [llength $found] changed endpoints, $other others"
    if {[llength $found] == 0} {
      break
    }
    foreach entry $found {
      lassign $entry pin slack
      set net [get_nets -of_objects $pin]
      set name eco_${output}_hold_[incr count]_
      puts $report "  [get_full_name $pin] [format %.1f $slack] ps: $hold_buffer"
      insert_buffer -buffer_cell $hold_buffer -net $net -load_pins $pin -buffer_name $name -net_name ${name}net
    }
  }
  close $report
}

# insert_buffer appends a number to the names that it is given
foreach inst [$block getInsts] {
  if {[string match eco_${output}_hold_* [$inst getName]]} {
    lappend inserted $inst
  }
}
puts "cells inserted by the repair: [llength $inserted]"

# inserted buffers take the place of fill, as the new cells did
set names $changed
set repaired {}
if {[llength $inserted] > 0} {
  set fill [take_out_fill]
  place_alone $inserted
  set displaced [put_back_fill $fill ECO_FILLER_${output}_]
  check_placement -verbose
  write_lines $report_dir/${output}_fill.txt $displaced
  foreach inst $inserted {
    lappend new_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend names [[$iterm getNet] getName]
        lappend repaired [[$iterm getNet] getName]
      }
    }
  }
}
write_lines $build_dir/$output.nets [lsort -unique $names]
write_lines $build_dir/$output.repaired [lsort -unique $repaired]
write_lines $build_dir/$output.cells $new_cells
write_stage $output
