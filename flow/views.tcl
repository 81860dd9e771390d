source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source flow/corners.tcl

# hand-off views of the final database: abstract and extracted parasitics
read_stage 6_final
write_abstract_lef -bloat_occupied_layers $build_dir/6_final.lef

# one set of extraction rules serves both corners
read_corners {SS}
set ::clock_tree_built 1
read_sdc $func_sdc
extract_for_timing 6_final
file copy -force $build_dir/objects/6_final.spef $build_dir/6_final.spef
