# two neighbouring stages of chain 3 trade places and chain 12 is cut
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set order [open $::env(SCAN_ORDER)]
while {[gets $order line] >= 0} {
  lassign $line chain name
  lappend stages($chain) $name
}
close $order

proc stage {chain position} {
  set name [lindex $::stages($chain) $position]
  set inst [[ord::get_db_block] findInst [string map {[ {\[} ] {\]}} $name]]
  if {$inst eq "NULL"} {
    puts "FAIL: no flop $name"
    exit 1
  }
  return [$inst findITerm SI]
}

set first [stage 3 100]
set second [stage 3 101]
set after [stage 3 102]
set into_first [$first getNet]
set into_second [$second getNet]
set into_after [$after getNet]
foreach iterm [list $first $second $after] {
  $iterm disconnect
}
$second connect $into_first
$first connect $into_after
$after connect $into_second

[stage 12 200] disconnect

set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
    dict set masters $name 1
  }
}
write_verilog -remove_cells [dict keys $masters] $::env(NETLIST)
