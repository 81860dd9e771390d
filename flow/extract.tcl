source flow/setup.tcl
source flow/common.tcl

# parasitics of a stage, written without touching its database
set stage $::env(EXTRACT_STAGE)
read_stage $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $build_dir/objects
write_spef $build_dir/objects/$stage.spef
