source flow/setup.tcl
source flow/common.tcl

read_stage 6_final

# abstract
write_abstract_lef -bloat_occupied_layers $build_dir/6_final.lef

# parasitics: the kit ships one set of extraction rules, so both corners get the same file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final_SS.spef
file copy -force $build_dir/6_final_SS.spef $build_dir/6_final_FF.spef
