run,commit,stage,lags,standard_cells,utilisation_pct,core_um,setup_wns_func_ps,setup_tns_func_ps,hold_wns_func_ps,setup_wns_shift_ps,hold_wns_shift_ps,overflow,drc,note
P0,7e3b35f,placement repair,32,51834,52.9,191.754 x 119.880,41.3,0,,,,not routed,not routed,"LAGS 32 set in the run's copy of rtl/outflow_dec.sv; for the LAGS decision"
P1,4b2c3ba,placement repair,24,48111,52.6,187.218 x 116.910,18.9,0,8.6,5651.1,8.6,not routed,not routed,"SS, ideal clocks, 5% OCV and uncertainty; worst clk_fs path in post_filter"
C1,7e3b35f + clock tree and route scripts of the next commit,global route,24,,,187.218 x 116.910,-34.0,-65.9,-48.3,,,95,not routed,"from the P1 placement; clock tree met clk_fs and clk_d2 targets, missed clk_d4 insertion (455.6 ps) and the clk_fs to clk_d4 skew (150.0 ps) at SS"
