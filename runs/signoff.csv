name,figure,value
outflow_dec,bench_cycles,37828
outflow_dec,bench_output_rate_pct,100
outflow_dec,bench_stimulus_end_ns,16728.1
outflow_dec,bench_stimulus_start_ns,12966.5
outflow_dec,cell_area_um2,7694.76
outflow_dec,core_area_um2,21887.7
outflow_dec,die_area_um2,22549.2
outflow_dec,excepted_endpoints,552
outflow_dec,exceptions,22
outflow_dec,hold_slack_ns,0.001806
outflow_dec,max_delays_ns,3.6169
outflow_dec,multicycles,7
outflow_dec,period_ns,0.904225
outflow_dec,power_mw,48.4863
outflow_dec,setup_slack_ns,0.111414
outflow_dec,synth_cells,49590
outflow_dec,timed_endpoints,26672
outflow_dec,wire_length_um,386568
outflow_dec_1229,bench_cycles,42689
outflow_dec_1229,bench_output_rate_pct,100
outflow_dec_1229,bench_stimulus_end_ns,16588.9
outflow_dec_1229,bench_stimulus_start_ns,13203.5
outflow_dec_1229,cell_area_um2,7694.76
outflow_dec_1229,core_area_um2,21887.7
outflow_dec_1229,die_area_um2,22549.2
outflow_dec_1229,excepted_endpoints,552
outflow_dec_1229,exceptions,22
outflow_dec_1229,hold_slack_ns,0.001806
outflow_dec_1229,max_delays_ns,3.25521
outflow_dec_1229,multicycles,7
outflow_dec_1229,period_ns,0.813802
outflow_dec_1229,power_mw,53.4138
outflow_dec_1229,setup_slack_ns,0.020991
outflow_dec_1229,synth_cells,49590
outflow_dec_1229,timed_endpoints,26672
outflow_dec_1229,wire_length_um,386568
outflow_dec_eco,bench_cycles,37828
outflow_dec_eco,bench_output_rate_pct,100
outflow_dec_eco,bench_stimulus_end_ns,16728.1
outflow_dec_eco,bench_stimulus_start_ns,12966.5
outflow_dec_eco,cell_area_um2,7690.13
outflow_dec_eco,core_area_um2,21887.7
outflow_dec_eco,die_area_um2,22549.2
outflow_dec_eco,excepted_endpoints,552
outflow_dec_eco,exceptions,22
outflow_dec_eco,hold_slack_ns,0.009499
outflow_dec_eco,max_delays_ns,3.6169
outflow_dec_eco,multicycles,7
outflow_dec_eco,period_ns,0.904225
outflow_dec_eco,power_mw,48.6004
outflow_dec_eco,setup_slack_ns,0.078459
outflow_dec_eco,synth_cells,49633
outflow_dec_eco,timed_endpoints,26668
outflow_dec_eco,wire_length_um,388705
