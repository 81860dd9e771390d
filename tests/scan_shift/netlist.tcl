read_db $::env(CHECK_DB)

# fill and taps carry no logic and have no simulation model
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
    dict set masters $name 1
  }
}
write_verilog -remove_cells [dict keys $masters] $::env(NETLIST)
