source flow/setup.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set property [odb::dbStringProperty_find $block stage]
set stage [expr {$property eq "NULL" ? "unknown" : [$property getValue]}]

# standard cells by threshold flavour, and the area of cells, taps and macros (fill and decaps apart)
set flavours [dict create L 0 R 0 SL 0]
set cells 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock] || $name eq $tap_cell} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
}
if {$cells == 0} {
  puts "vt_share FAIL: no standard cells in $::env(CHECK_DB)"
  exit 1
}
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]
set core [$block getCoreArea]
set utilization [expr {100.0 * $used * $dbu * $dbu / ([$core dx] * double([$core dy]))}]
puts [format "database of stage %s: %d standard cells, LVT %d, RVT %d, SLVT %d (%.2f %%)" \
  $stage $cells [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $slvt_share]

# the 53 % target holds after scan insertion and before repair, and repair may fill up to its own cap
set misses {}
if {$stage in {2_2_scan_swap 3_1_global_place 3_2_scan_stitch}} {
  set bound [format "within 1 point of %.0f %%" [expr {100 * $core_utilization}]]
  set met [expr {abs($utilization - 100 * $core_utilization) <= 1.0}]
} else {
  set bound [format "at most %.0f %% after repair" $max_utilization]
  set met [expr {$utilization <= $max_utilization}]
}
puts [format "utilization %.2f %% (cells, taps and macros over the core), %s" $utilization $bound]
if {!$met} {
  lappend misses [format "utilization %.2f %% is not %s" $utilization $bound]
}
if {$slvt_share > 100 * $slvt_share_max} {
  lappend misses [format "SLVT share %.2f %% is over %.0f %%" $slvt_share [expr {100 * $slvt_share_max}]]
}

if {[llength $misses] > 0} {
  puts "vt_share FAIL: [join $misses {, }]"
  exit 1
}
puts [format "vt_share PASS: SLVT %.2f %% of %d cells, utilization %.2f %%" $slvt_share $cells $utilization]
