lassign $argv source_sdc target_sdc
set in [open $source_sdc]
set text [read $in]
close $in

# write_timing_model counts a port's driving cell into every arc, and the top adds its own driver again,
# so the model is written without them
# write_timing_model relates each arc to the ports where its clock is defined and drops arcs of a clock
# defined only inside, so clk_d2 and clk_d4 are also defined at the clk_fs port. Their copies there add
# no new figure, but the tool then writes no clock tree path for clk_fs.
set lines {}
set dropped 0
set widened 0
foreach line [split $text \n] {
  if {[regexp {^set_driving_cell } $line]} {
    incr dropped
    continue
  }
  if {[regexp {^create_generated_clock -name (clk_d[24]) -source \[get_ports clk_fs\] (-divide_by [0-9]+) (\$\w+)$} \
         $line -> name divide pin]} {
    set line "create_generated_clock -name $name -add -master_clock clk_fs -source \[get_ports clk_fs\] $divide \[list $pin \[get_ports clk_fs\]\]"
    incr widened
  }
  lappend lines $line
}

if {$dropped != 2 || $widened != 2} {
  puts stderr "FAIL: $source_sdc gave $dropped driving cell lines and $widened divided clocks, expected 2 and 2"
  exit 1
}
set out [open $target_sdc w]
puts -nonewline $out [join $lines \n]
close $out
