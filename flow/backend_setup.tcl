# eight threads; runs repeat exactly only at a fixed count
set backend_threads 8
set_thread_count $backend_threads

# clock tree
set clock_root_offset {0.0 0.0}
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_segments 1
# the tree builder skips a net that already holds one of its own masters, so the buffers placed
# ahead of it (tree root, macro pins) use masters that it is not given
set tree_root_buffer BUFx12f_ASAP7_75t_L
set macro_clock_buffer BUFx4f_ASAP7_75t_L
set cts_root_buffer BUFx16f_ASAP7_75t_L
# clock gates and macro clock buffers are the builder's macro sinks; its default clusters of 4 over
# 84 um gave their tree long, slow leaves
set macro_cluster_size 8
set macro_cluster_diameter 40
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_buffer_gap 1.5
set divider_cells {
  u_clock_reset.div_count* u_clock_reset.d2_q* u_clock_reset.d4_q*
  u_clock_reset.u_mux_d2.* u_clock_reset.u_mux_d4.* u_clock_reset.u_mux_reg.*
}
# the divider sits on every divided clock's path, so it gets the fastest flavour
set divider_inverter INVx3_ASAP7_75t_SL
set divider_swaps {
  SDFHx1_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
  AO22x2_ASAP7_75t_R AO22x2_ASAP7_75t_SL
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
}

# corners for repair after the tree, one session each
set setup_corners {SS}
set hold_corners {FF}
set hold_margin 10
set cts_setup_margin 10
set grt_setup_margin 5
set eco_setup_margin 3
set eco_hold_margin 5
# clock gates with more registers, and clk_fs gates with registers spread wider (um, half perimeter),
# are split by location
set clock_gate_max_sinks 16
set clock_gate_max_span 40

# clock targets (ps), at every corner
set target_latency(clk_fs) 350
set target_latency(divided) 420
set working_latency(divided) 390
set target_skew 80
# clk_fs registers at crossings are delayed to within 70 ps of the latest divided register there, by a
# coarse buffer (21 to 26 ps at SS) where they lack 30 ps or more, else by a fine one (16 to 18 ps) where
# they lack 8 ps or more and stay within the clk_fs limit
set crossing_skew_goal 70
set skew_limit_margin 1
set skew_coarse_buffer BUFx2_ASAP7_75t_L
set skew_coarse_need 30
set skew_fine_buffer BUFx4f_ASAP7_75t_SL
set skew_fine_need 8
set skew_fine_delay 18
set skew_passes 8
set working_crossing_lead 60

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
# run C1 overflowed on M4 and M6 at the bank channel mouths while M5 to M7 were a quarter used at most,
# so the upper layers keep less in reserve; M2 and M3 keep more, since the first detailed route of run F1
# left 13,068 violations, most of them end-of-line and short markers on M2
set layer_adjustments {M2 0.45 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
set route_threads $backend_threads
set congestion_iterations 10
# a gap takes fill of its neighbours' threshold implant, so every flavour in use has its own
set fill_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# stream out
set gds_files [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
set layer_map $platform_dir/KLayout/asap7.lyt
