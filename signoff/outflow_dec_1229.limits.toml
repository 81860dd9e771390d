# Outflow-DEC limits at the 1228.8 MHz grade, from the specification's targets with clk_fs at 1228.8 MHz

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
# the macros' power of the specification scaled by the rate (1228.8 / 1105.92) and rounded up
macro_mw = { fakeregfile_64x64 = 0.56, fakeram7_256x32 = 0.23 }

# functional clocks
[[timing.clock]]
name = ["clk_fs"]
modes = ["func"]
period_ns = 0.813802
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_d2"]
modes = ["func"]
period_ns = 1.627604
uncertainty_ns = [0.008, 0.045]

[[timing.clock]]
name = ["clk_d4", "dfe_clk"]
modes = ["func"]
period_ns = 3.255208
uncertainty_ns = [0.008, 0.090]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 8.13802
uncertainty_ns = [0.008, 0.200]

# scan shift on the clk_fs port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan ports, 40% of the period of their clock in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# west, modulator
[[timing.port]]
name = ["mod_i_sample*", "mod_q_sample*"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["mod_i_dither*", "mod_q_dither*", "mod_d4_phase"]
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["mod_i_loop*", "mod_q_loop*"]
modes = ["func"]
output_ns = [0.0, 1.6]

# east, DFE, against the forwarded clock
[[timing.port]]
name = ["dfe_i*", "dfe_q*", "dfe_valid"]
modes = ["func"]
output_ns = [0.0, 1.6]
against = "pin"

# north
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["tune_state*"]
modes = ["func"]
input_ns = [0.0, 1.8]

# any other port timed in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads
[[timing.port]]
name = ["clk_fs", "clk_reg"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# sustained workload, output samples per clk_d4 cycle
[[goal]]
figure = "bench_output_rate_pct"
min = 100

# outline at RTL freeze: 53% utilization at 1.6:1 (core 187.218 x 116.910 um, die 189.378 x 119.070 um)
[[goal]]
figure = "die_area_um2"
max = 22550
