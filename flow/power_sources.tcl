source flow/setup.tcl

# feed points for the IR analysis: every M7 strap of each rail, at most 20 um apart along it,
# as the chip's grid is assumed to reach them; prints the [power] lines of signoff/outflow_dec.toml
set feed_pitch 20.0
read_db [expr {[info exists ::env(SOURCES_DB)] ? $::env(SOURCES_DB) : "$build_dir/2_1_floorplan.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach rail {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set bottom [expr {[$box yMin] / double($dbu)}]
      set top [expr {[$box yMax] / double($dbu)}]
      set strap {}
      set intervals [expr {int(ceil(($top - $bottom - 1.0) / $feed_pitch))}]
      for {set index 0} {$index <= $intervals} {incr index} {
        set y [expr {$bottom + 0.5 + $index * ($top - $bottom - 1.0) / $intervals}]
        lappend strap [format {["M7", %.3f, %.3f]} $x $y]
      }
      lappend points "  [join $strap {, }],"
    }
  }
  if {[llength $points] == 0} {
    puts "FAIL: no M7 straps on $rail"
    exit 1
  }
  puts "sources.$rail = \["
  puts [join [lsort -dictionary $points] \n]
  puts "\]"
}
