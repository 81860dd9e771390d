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
set crossing_skew_goal 65
# on the routed database the goal is 10 ps tighter: a register left unbuffered may lack up to the fine
# step's need (8 ps), and the later sessions' routes moved the crossing by 2 ps, so that run G10 read
# 75.0 ps at SS against the goal of 65; aimed at 55, the crossing is left at 55 + 8 + 2 = 65 ps at most
set eco_crossing_skew_goal 55
set skew_limit_margin 1
set skew_coarse_buffer BUFx2_ASAP7_75t_L
set skew_coarse_need 30
set skew_fine_buffer BUFx4f_ASAP7_75t_SL
set skew_fine_need 8
set skew_fine_delay 18
set skew_passes 8
set working_crossing_lead 60
# the earlier divided clock of the half-band hand-off is delayed at its root by a buffer of about
# 22 ps at SS (the coarse buffer above) a pass; the working limit is kept with this much room
set handoff_root_buffer BUFx2_ASAP7_75t_L
set handoff_root_delay 25
set handoff_passes 4
