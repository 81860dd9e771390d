# outflow_dec functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk_fs period in ps, the one figure that sets the grade: 904.225 at 1105.92 MHz, 813.802 at 1228.8 MHz.
# Each sign-off configuration sets FS_PERIOD_PS in its modes' vars, and the flow in its environment; the
# divided clocks, the scan budgets, the crossing bounds and the snapshot multicycle all follow from it.
if {[info exists ::FS_PERIOD_PS]} {
    set fs_period $::FS_PERIOD_PS
} elseif {[info exists ::env(FS_PERIOD_PS)]} {
    set fs_period $::env(FS_PERIOD_PS)
} else {
    error "constraints: FS_PERIOD_PS, the clk_fs period in ps, is not set"
}

# clock sources
set d2_mux_pin [get_pins {u_clock_reset.u_mux_d2.u_cell/Y}]
set d4_mux_pin [get_pins {u_clock_reset.u_mux_d4.u_cell/Y}]
set reg_mux_pin [get_pins {u_clock_reset.u_mux_reg.u_cell/Y}]

# clk_fs
create_clock -name clk_fs -period $fs_period [get_ports clk_fs]
set_clock_uncertainty -setup 27 [get_clocks clk_fs]
set_clock_uncertainty -hold 8 [get_clocks clk_fs]

# clk_d2 and clk_d4 are defined on the bypass mux outputs, not on the divider registers
create_generated_clock -name clk_d2 -source [get_ports clk_fs] -divide_by 2 $d2_mux_pin
set_clock_uncertainty -setup 45 [get_clocks clk_d2]
set_clock_uncertainty -hold 8 [get_clocks clk_d2]

create_generated_clock -name clk_d4 -source [get_ports clk_fs] -divide_by 4 $d4_mux_pin
set_clock_uncertainty -setup 90 [get_clocks clk_d4]
set_clock_uncertainty -hold 8 [get_clocks clk_d4]

# dfe_clk leaves with the dfe data, so the DFE budget counts from this port
create_generated_clock -name dfe_clk -source $d4_mux_pin -divide_by 1 [get_ports dfe_clk]
set_clock_uncertainty -setup 90 [get_clocks dfe_clk]
set_clock_uncertainty -hold 8 [get_clocks dfe_clk]

# clk_reg
create_clock -name clk_reg -period 8138.02 [get_ports clk_reg]
set_clock_uncertainty -setup 200 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# functional mode: bypass muxes select the divider and the clk_reg port
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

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

# west, modulator: samples and dither on clk_fs
set outside [at_mean_arrival clk_fs]
set_input_delay {*}$outside -max 350 [get_ports {mod_i_sample* mod_q_sample*}]
set_input_delay {*}$outside -min 0 [get_ports {mod_i_sample* mod_q_sample*}]
set_output_delay {*}$outside -max 360 [get_ports {mod_i_dither* mod_q_dither* mod_d4_phase}]
set_output_delay {*}$outside -min 0 [get_ports {mod_i_dither* mod_q_dither* mod_d4_phase}]

# west, modulator: loop codes on clk_d4
set outside [at_mean_arrival clk_d4]
set_output_delay {*}$outside -max 1600 [get_ports {mod_i_loop* mod_q_loop*}]
set_output_delay {*}$outside -min 0 [get_ports {mod_i_loop* mod_q_loop*}]

# north, gain controller
set_input_delay {*}$outside -max 1800 [get_ports tune_state*]
set_input_delay {*}$outside -min 0 [get_ports tune_state*]

# east, DFE, against the forwarded clock at its pin
set_output_delay -clock dfe_clk -max 1600 [get_ports {dfe_i* dfe_q* dfe_valid}]
set_output_delay -clock dfe_clk -min 0 [get_ports {dfe_i* dfe_q* dfe_valid}]

# north, register port
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 3600 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 3600 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# scan ports, 40% of the period of their chain's clock: chains 0-9 clk_fs, 10 clk_d2, 11-14 clk_d4, 15 clk_reg
foreach {clock period first last} [list clk_fs $fs_period 0 9 clk_d2 [expr {2 * $fs_period}] 10 10 \
        clk_d4 [expr {4 * $fs_period}] 11 14 clk_reg 8138.02 15 15] {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.4 * $period}]
    for {set bit $first} {$bit <= $last} {incr bit} {
        set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$bit\]"]
        set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$bit\]"]
        set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$bit\]"]
        set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
    }
}

# asynchronous resets, each bounded to its synchronizer's first stage
set d4_period [expr {4 * $fs_period}]
set_max_delay -ignore_clock_latency $d4_period -from [get_ports rst_fs_n] -to [get_pins {u_clock_reset.u_sync_fs_reset.stage1_q*/D}]
set_false_path -hold -from [get_ports rst_fs_n]
set_max_delay -ignore_clock_latency $d4_period -from [get_ports rst_reg_n] -to [get_pins {u_clock_reset.u_sync_reg_reset.stage1_q*/D}]
set_false_path -hold -from [get_ports rst_reg_n]

# clk_reg handshake: request level into its clk_d4 synchronizer, bounded by one clk_d4 period
set_max_delay -ignore_clock_latency $d4_period -from [get_clocks clk_reg] -to [get_pins {u_reg_port.u_sync_req.stage1_q*/D}]
set_false_path -hold -from [get_clocks clk_reg] -to [get_pins {u_reg_port.u_sync_req.stage1_q*/D}]
# clk_reg handshake: acknowledge and busy levels into their clk_reg synchronizers
set_max_delay -ignore_clock_latency $d4_period -from [get_clocks clk_d4] -to [get_pins {u_reg_port.u_sync_ack.stage1_q*/D u_reg_port.u_sync_busy.stage1_q*/D}]
set_false_path -hold -from [get_clocks clk_d4] -to [get_pins {u_reg_port.u_sync_ack.stage1_q*/D u_reg_port.u_sync_busy.stage1_q*/D}]
# request fields are held from before the request level rises until the clk_reg side is idle again
set_max_delay -ignore_clock_latency $d4_period -from [get_cells {u_reg_port.request_*}] -to [get_clocks clk_d4]
set_false_path -hold -from [get_cells {u_reg_port.request_*}] -to [get_clocks clk_d4]
# read data is held while the acknowledge level is high and crosses back through its synchronizer
set_max_delay -ignore_clock_latency $d4_period -from [get_cells {u_reg_port.read_data*}] -to [get_clocks clk_reg]
set_false_path -hold -from [get_cells {u_reg_port.read_data*}] -to [get_clocks clk_reg]

# snapshot bus: loaded only on the clk_fs edge of a clk_d4 rising edge and held 32 cycles, and the banks
# sample it no earlier than the next clk_d4 edge (assertions in lag_array and ntf_accum check both)
set_multicycle_path -setup 4 -start -from [get_cells {u_lag_array_*snap*}] -to [get_clocks clk_d4]
set_multicycle_path -hold 3 -start -from [get_cells {u_lag_array_*snap*}] -to [get_clocks clk_d4]
