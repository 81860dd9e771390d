lassign $argv source_sdc target_sdc
set in [open $source_sdc]
set text [read $in]
close $in

# the views are timed from a transition at each port rather than through a driving cell, since the top
# counts its own driver into each arc
set lines {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^set_driving_cell } $line]} {
    incr dropped
    continue
  }
  lappend lines $line
}

if {$dropped == 0} {
  puts stderr "FAIL: $source_sdc has no driving cell line to take out"
  exit 1
}
set out [open $target_sdc w]
puts -nonewline $out [join $lines \n]
close $out
