# outflow_dec scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk_fs period of the functional mode in ps, which sets the grade (904.225 at 1105.92 MHz, 813.802 at
# 1228.8 MHz); shift runs at its own 10 ns, and only the reset bounds of one functional clk_d4 period follow
# from this figure. Each sign-off configuration sets FS_PERIOD_PS in its modes' vars, the flow in its environment.
if {[info exists ::FS_PERIOD_PS]} {
    set fs_period $::FS_PERIOD_PS
} elseif {[info exists ::env(FS_PERIOD_PS)]} {
    set fs_period $::env(FS_PERIOD_PS)
} else {
    error "constraints: FS_PERIOD_PS, the clk_fs period in ps, is not set"
}
set d4_period [expr {4 * $fs_period}]

# every flop is clocked from the clk_fs port through the bypass muxes
create_clock -name clk_fs -period 10000 [get_ports clk_fs]
set_clock_uncertainty -setup 27 [get_clocks clk_fs]
set_clock_uncertainty -hold 8 [get_clocks clk_fs]

# dfe_clk still leaves through its port; its master is named at the port, since a mux pin that
# carries clk_fs in this mode stalled the timer
create_generated_clock -name dfe_clk -source [get_ports clk_fs] -divide_by 1 [get_ports dfe_clk]
set_clock_uncertainty -setup 27 [get_clocks dfe_clk]
set_clock_uncertainty -hold 8 [get_clocks dfe_clk]

# shift mode: divider and clk_reg bypassed
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan flops and clock gates in shift
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]

# drivers and loads
set data_inputs [get_ports {mod_i_sample* mod_q_sample* reg_req reg_write reg_addr* reg_wdata* tune_state* rst_fs_n rst_reg_n test_mode scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_fs clk_reg}]
set_load 10 [all_outputs]

# scan ports, 40% of the shift period
set outside [at_mean_arrival clk_fs]
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# other ports
set_input_delay {*}$outside -max 4000 [get_ports {mod_i_sample* mod_q_sample* reg_req reg_write reg_addr* reg_wdata* tune_state*}]
set_input_delay {*}$outside -min 0 [get_ports {mod_i_sample* mod_q_sample* reg_req reg_write reg_addr* reg_wdata* tune_state*}]
set_output_delay {*}$outside -max 4000 [get_ports {mod_i_dither* mod_q_dither* mod_d4_phase mod_i_loop* mod_q_loop* reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {mod_i_dither* mod_q_dither* mod_d4_phase mod_i_loop* mod_q_loop* reg_ack reg_rdata*}]
set_output_delay -clock dfe_clk -max 4000 [get_ports {dfe_i* dfe_q* dfe_valid}]
set_output_delay -clock dfe_clk -min 0 [get_ports {dfe_i* dfe_q* dfe_valid}]

# asynchronous resets, each bounded to its synchronizer's first stage
set_max_delay -ignore_clock_latency $d4_period -from [get_ports rst_fs_n] -to [get_pins {u_clock_reset.u_sync_fs_reset.stage1_q*/D}]
set_false_path -hold -from [get_ports rst_fs_n]
set_max_delay -ignore_clock_latency $d4_period -from [get_ports rst_reg_n] -to [get_pins {u_clock_reset.u_sync_reg_reset.stage1_q*/D}]
set_false_path -hold -from [get_ports rst_reg_n]
