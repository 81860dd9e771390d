source flow/setup.tcl

# a bank turned by 90 degrees, which FinFET rows do not allow
read_db $build_dir/3_2_scan_stitch.odb
set block [ord::get_db_block]
set bank [$block findInst {u_ntf_accum_i.g_bank\[0\].u_bank.u_macro}]
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setPlacementStatus FIRM
write_db $build_dir/bad_r90_macro.odb
