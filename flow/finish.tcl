source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source flow/route_setup.tcl

read_stage 5_6_swap
set block [ord::get_db_block]

# every row filled, supplies of the fill joined to the grid
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# stream out with the kit's cell layouts; the fake macros have none
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
exec klayout -b -r $flow_dir/stream_gds.py \
  -rd def_file=$build_dir/6_final.def -rd gds_out=$build_dir/6_final.gds -rd top=$design \
  -rd layer_map=$layer_map -rd lefs=$lefs -rd gds_in=$gds_files -rd allow_empty=fake.* \
  >@ stdout 2>@ stderr
