# design
set design outflow_dec
set root_dir [pwd]
set flow_dir $root_dir/flow
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
} else {
  set build_dir $root_dir/build/$design
}
set report_dir $build_dir/reports
set thread_count 4

if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
} else {
  set rtl_files [lsort [glob -nocomplain $root_dir/rtl/*.sv]]
}
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
} else {
  set func_sdc $root_dir/constraints/func.sdc
}

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_64x64 fakeram7_256x32}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# liberty per corner and threshold flavour, base flavour first
set vt_flavours {LVT RVT SLVT}
foreach corner {SS TT FF} {
  set cell_libs($corner) {}
  foreach vt $vt_flavours {
    lappend cell_libs($corner) \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
}

# cells never used: fractional drives, and flops without a scan twin
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  DHLx* DLLx*
}

# synthesis
set synth_corner SS
set synth_vt LVT
# the flow implements the 1228.8 MHz grade: clk_fs at 813.802 ps, which the constraints read as FS_PERIOD_PS;
# the same database is signed off at 1105.92 MHz (904.225 ps) too
set flow_fs_period_ps 813.802
set ::env(FS_PERIOD_PS) $flow_fs_period_ps
set synth_clock_period_ps [expr {round($flow_fs_period_ps)}]
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_flops 4
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# floorplan: the core is fixed (die 189.378 x 119.070 um with the margin, 22,549.2 um2); the utilization
# and aspect targets are those that the floorplan check measures it against
set fixed_core_width 187.218
set fixed_core_height 116.910
set core_utilization 0.53
set core_aspect 1.6
set core_margin 1.08
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.08
set bank_channel 10.0
set coef_channel 16.0
set allowed_orientations {R0 R180 MX MY}
set bank_pattern(I) u_ntf_accum_i.*
set bank_pattern(Q) u_ntf_accum_q.*
set coef_pattern u_retune.*
set guide_density 0.60

# pins
set pin_layers_side {M4 M6}
set pin_layers_north {M5 M7}
set pin_groups {
  west_i  left  0.52 0.98 {mod_i_sample* mod_i_dither* mod_i_loop*}
  west_q  left  0.02 0.48 {mod_q_sample* mod_q_dither* mod_q_loop*}
  west_ph left  0.48 0.52 {mod_d4_phase}
  east_i  right 0.55 0.95 {dfe_i*}
  east_q  right 0.05 0.45 {dfe_q*}
  east_ck right 0.45 0.55 {dfe_clk dfe_valid}
  north   top   0.05 0.90 {reg_* tune_state* clk_reg rst_fs_n rst_reg_n test_mode scan_*}
}
set clock_pin clk_fs
set clock_pin_inset 2.0

# power grid
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.224 10.8 2.0}
# V6 cuts are 32 nm wide and the deck wants 45 nm between them
set m6_m7_cut_pitch 0.078

# placement
set place_density 0.62
set place_pad 1
set wire_rc_clock_layer M5

# scan, with the chains of each clock tree fixed since the constraints budget the scan ports by tree
set scan_chain_count 16
set scan_chains {clk_fs 10 clk_d2 1 clk_d4 4 clk_reg 1}
set clock_roots {
  clk_fs  port clk_fs
  clk_d2  pin  u_clock_reset.u_mux_d2.u_cell/Y
  clk_d4  pin  u_clock_reset.u_mux_d4.u_cell/Y
  clk_reg pin  u_clock_reset.u_mux_reg.u_cell/Y
}
set scan_twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set scan_enable_port scan_en
set sync_first_stage *.stage1_q*

# repair: flops may be upsized to their stronger scan twins
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHLx* DLLx*}
set repair_setup_margin 20
set slvt_share_max 0.25
set max_utilization 70
