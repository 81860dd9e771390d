source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source flow/route_setup.tcl

read_stage $::env(FINISH_INPUT)
check_placement -verbose
write_stage 7_final
write_def $build_dir/7_final.def
write_verilog $build_dir/7_final.v

# stream out as the released flow does, with the kit's cell layouts; the fake macros have none
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
exec klayout -b -r $flow_dir/stream_gds.py \
  -rd def_file=$build_dir/7_final.def -rd gds_out=$build_dir/7_final.gds -rd top=$design \
  -rd layer_map=$layer_map -rd lefs=$lefs -rd gds_in=$gds_files -rd allow_empty=fake.* \
  >@ stdout 2>@ stderr
