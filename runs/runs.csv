run,commit,stage,lags,standard_cells,utilisation_pct,core_um,setup_wns_func_ps,setup_tns_func_ps,hold_wns_func_ps,setup_wns_shift_ps,hold_wns_shift_ps,overflow,drc,note
P0,7e3b35f,placement repair,32,51834,52.9,191.754 x 119.880,41.3,0,,,,not routed,not routed,"LAGS 32 set in the run's copy of rtl/outflow_dec.sv; for the LAGS decision"
P1,4b2c3ba,placement repair,24,48111,52.6,187.218 x 116.910,18.9,0,8.6,5651.1,8.6,not routed,not routed,"SS, ideal clocks, 5% OCV and uncertainty; worst clk_fs path in post_filter"
C1,7e3b35f + clock tree and route scripts of the next commit,global route,24,,,187.218 x 116.910,-34.0,-65.9,-48.3,,,95,not routed,"from the P1 placement; clock tree met clk_fs and clk_d2 targets, missed clk_d4 insertion (455.6 ps) and the clk_fs to clk_d4 skew (150.0 ps) at SS"
F1,c78ee40,"detailed route, full sign-off",24,52727,55.5,187.218 x 116.910,-11.3,-11.3,-5.5,3541.4,-59.2,0,"router 0; deck clean but for stock-block rules","from the P1 placement with the first tree; sign-off before the routed-database repair; slew 180 pins over 0.32 ns; hold at FF (func) and SS (shift)"
F2,3d0eafe,"detailed route, full sign-off",24,51943,55.3,187.218 x 116.910,-6.2,-6.2,-7.5,3543.2,-39.4,0,"router 0; deck clean but for stock-block rules","balanced tree of run C2; routed-database repair not in the database (its detailed route stopped); slew 141 pins over 0.32 ns; clk_fs/clk_d4 crossing skew 106.8 ps at SS"
P2,9c90be5,placement repair,24,48120,53,187.218 x 116.910,17.4,0,,,,not routed,not routed,"lag group copies placed at their loads, placement wire estimate x1.1; SS, ideal clocks"
G1a,a7d22c8,"detailed route, full sign-off",24,52060,55.4,187.218 x 116.910,13.7,0,1.1,3547.6,-27.7,0,"routing check 20,791 markers, deck 12,832; 5 M2 wire ends missing from the GDS","first sign-off of run G1: the repair sessions wrote the block after extracting it in memory, which dropped the router's patches; shift hold missed on register-port data inputs that OpenROAD leaves untimed under scan_en = 1"
G2a,a7fdf5f,"detailed route, full sign-off",24,,,187.218 x 116.910,,,,,-4.0,0,"routing, deck and LVS clean; no GDS wire missing","first sign-off of run G2: repair margins restored, the repair's detailed route from every net's guides, short wire ends streamed as segment boxes; shift hold -4.0 and -1.4 ps at FF on 2 register-port endpoints; stale pending rows failed"
G2,07b104f,"detailed route, threshold swaps, full sign-off",24,52142,55.44,187.218 x 116.910,15.8,0,3.1,,3.1,0,"routing, deck and LVS clean","SIGNOFF PASS; 449 hold swaps to a slower Vt at FF in both modes; build reused by content stamps in a new clone; database and report lost before the record was committed (Run G2: repair of the routed block and its sign-off)"
G3,394625b,"clean build, full sign-off",24,52109,55.30,187.218 x 116.910,61.4,0,0.006,3554.1,0.006,0,"routing, deck and LVS clean","SIGNOFF PASS from an empty build folder in 92 min; own clock table missed the clk_d2/clk_d4 crossing skew at SS (86.9 ps against 80)"
G4,63f5c3d,"routed-database repair, full sign-off",24,,,187.218 x 116.910,,,-1.3,,-1.3,0,"32 new clock leaf nets open","G3 rebuilt from its routed database with the clk_d2 hand-off registers delayed (24 buffers): clk_d2/clk_d4 skew 70.2 ps at SS, but SIGNOFF FAIL on the open nets and hold at FF; taken back in ae31998"
G5,dc2e0a3,"clean build, full sign-off",24,52104,55.29,187.218 x 116.910,63.1,0,0.027,3554.3,0.027,0,"routing, deck and LVS clean","SIGNOFF PASS from an empty build folder in 108 min; clk_d2 tree delayed at its root in the tree stage (2 buffers), clk_d2/clk_d4 crossing 50.5 ps at SS; FF hold on a register behind a clock gate with its enable tied high, which the flow does not time"
G6,19dd2cc,"clean build, full sign-off",24,52561,,187.218 x 116.910,11.7,0,10.0,,10.0,0,"128 nets open after the repair (53 clk_fs crossing buffers, 75 hold buffers)","clock gates with a tied-high enable taken out: hold at FF +10.0 ps, agreeing with the flow; SIGNOFF FAIL on nets created by the repair's earlier sessions, which the incremental global route left without guides; figures read with those nets unextracted"
G7b,e191b43,"repair to sign-off on the build of G6",24,52561,,187.218 x 116.910,9.5,0,10.0,,9.7,0,"routing, deck and LVS clean; slew 6 pins of one net over 0.32 ns","full global route in the repair's last session: no net open; SIGNOFF FAIL on slew (0.355 ns); with the slew swaps of 8bb9285 on the same database, parasitics, electrical and slack passed"
G7,8bb9285,"clean build (resumed twice), full sign-off",24,52561,55.66,187.218 x 116.910,9.5,0,10.0,3557.1,9.7,0,"routing, deck and LVS clean","SIGNOFF PASS; own clock table missed clk_fs/clk_d4 at SS (81.3 ps against 80) on a placement that diverged from G5's (wire length 467,587 um against 368,771); 19dd2cc, e191b43 and 8bb9285 taken back"
P2,9b2d4d3,global route,24,,,187.218 x 116.910,72.3,0,,,,0,not routed,"placement of the 1.1 netlist (G8), the 1.0 netlist and the 1.0 netlist with 316 cells resized: legalized wire within 0.2%, global route wire within 0.4%; setup at global route +26.9 to +73.9 ps"
G8,9b2d4d3,"clean build, sign-off stopped after electrical",24,,,187.218 x 116.910,79.3,0,10.0,3572.1,4.8,0,not run,"SIGNOFF FAIL on slew: a scan output net lengthened from 87 to 151 um by the repair's last route, 0.386 ns; no net open after any repair session"
G9,d9967d4,"repair to sign-off on a copy of G8's build",24,,,187.218 x 116.910,80.5,0,10.0,3572.4,4.4,0,"routing, deck and LVS clean","slew judged on the global route before the last detailed route: electrical passed; SIGNOFF FAIL on gatesim of the final netlist (release edge one clk_d4 period late)"
G10,d9967d4,"clean build, full sign-off",24,54283,56.10,187.218 x 116.910,80.5,0,10.0,3572.4,4.4,0,"routing, deck and LVS clean","SIGNOFF FAIL on gatesim of the final netlist, as G9 and G8; clock table met, clk_fs/clk_d4 at SS 75.0 ps"
V2,a86464b,"Liberty views and comparison on G10",24,,,187.218 x 116.910,,,,,,,,"port views: 18,624 figures per corner, 0 over 5 ps, 0 optimistic, 0 missing at SS and FF; bad input rejected at 1.05 and 0.99"
G11,2851b70,"clean build, full sign-off",24,54512,56.19,187.218 x 116.910,78.9,0,9.1,3546.2,-0.4,0,"routing, deck and LVS clean","SIGNOFF FAIL on shift hold at FF (-0.375 ps, u_reg_port field_wdata[10]); gatesim passed after the sequencer fix; clock table missed clk_d2/clk_d4 at SS (80.7 ps), clk_fs/clk_d4 63.3 ps"
G12,4be274a,"repair to sign-off on a copy of G11's build",24,54544,56.20,187.218 x 116.910,78.6,0,9.7,3544.1,10.0,0,"routing, deck and LVS clean","SIGNOFF PASS, 28 passed; own checks and clock table met (clk_fs/clk_d4 61.1 ps, clk_d2/clk_d4 38.8 ps at SS); release 1.1"
V3,4be274a,"Liberty views and comparison on G12",24,,,187.218 x 116.910,,,,,,,,"port views: 18,624 figures per corner, 0 over 5 ps, 0 optimistic, 0 missing at SS and FF, worst 4.13 ps; bad input rejected at 1.05 and 0.99"
R1,3d766a0,"signoff --release on G12",24,54544,56.20,187.218 x 116.910,78.6,0,9.7,3544.1,10.0,0,"routing, deck and LVS clean","SIGNOFF PASS, 29 passed with record; release 1.2"
G13,4fe7709,"release 1.2 from an empty build folder, full sign-off",24,54544,56.20,187.218 x 116.910,78.6,0,9.7,3544.1,10.0,0,"routing, deck and LVS clean","SIGNOFF PASS, 28 passed; own checks and clock table met; every figure equal to G12's"
E1,2d13ed3 to fd2501b,"ECO stages by hand on G13's database",24,,,187.218 x 116.910,,,,,,,,"86 cells added, 20 removed, 228 nets rerouted at the routed stage; read_def -incremental took wires of 7 of 208 nets; first sign-off could not read the netlist (names with a leading digit), grid and scan_en failed"
E2,60f3ea7,"make eco_layout on G13's database, sign-off of the ECO configuration",24,54613,,187.218 x 116.910,78.7,0,7.1,,,0,"LVS 10 shorts, router and deck corner-spacing markers","SIGNOFF FAIL: lvs, routing, drc, record; held nets' patches unseen by the routing session"
E3,92799c9,"E2 with the held nets' patches",24,,,187.218 x 116.910,,,,,,0,"LVS 10 shorts","new cells placed below held nets' M2 wires"
E4,b82721a,"E3 with new cells placed clear of M1 and M2 shapes",24,54613,,187.218 x 116.910,78.8,0,7.6,,,0,"LVS clean; 70 router and 15 deck corner-spacing markers","routed in one round with no held net taken up"
E5,fece5b9,"E4 with the stage checked and held nets of its markers taken up",24,,,187.218 x 116.910,,,,,,,"73, 69, 78 markers in three rounds","did not converge; the stage returned to E4's rounds"
G14,60f3ea7 to b82721a,"make signoff of release 1.2 and its ECO from an empty build folder",24,54613,56.24,187.218 x 116.910,78.8,0,7.6,3544.0,7.6,0,"ECO: LVS clean; 70 router and 15 deck corner-spacing markers","1.2: SIGNOFF PASS, 28 passed, own checks met; ECO: SIGNOFF FAIL, 27 passed, routing and drc failed; 89 cells added, 20 removed, 226 nets rerouted; ECO views' Liberty comparison passed; own checks and clock table met on the ECO database"
E6,5613189 with an uncommitted change,"probe: held M2 and M3 segments 20 nm longer",24,,,187.218 x 116.910,78.8,0,7.6,,,0,"LVS clean; 27 router and 8 deck corner-spacing markers","not committed"
E7,5613189 with an uncommitted change,"probe: as E6 with held via pads and patches longer",24,,,187.218 x 116.910,78.8,0,7.6,,,0,"LVS clean; 43 router and 7 deck markers","not committed"
E8,1a1b565 with an uncommitted routing stage (committed as 8f443df),"probe: the router's incremental route on G14's placed ECO stage",24,,,187.218 x 116.910,,,,,,,"router: 0 violations after five passes (1361 in the first)","595 nets with other wiring than 1.2's DEF, 392 of them outside the ECO's list; 7 one-pin nets of bypassed hold buffers"
E9,1a1b565 with an uncommitted change,"probe: G14's routing session and rounds of blockages at the markers, held nets kept",24,,,187.218 x 116.910,,,,,,,"73, 46, 23, 35, 23, 25, 16, 10 violations of routed nets in eight rounds, 16 left","did not converge; pins beside held corners left without access"
E10,7d8fc12 to b50c66b; 7_7_route and 7_final from 85d2a28,"make eco_layout on G14's database of 1.2, judged with --only routing,drc,lvs,frozen,slack",24,54610,,187.218 x 116.910,78.5,0,9.5,3544.1,9.8,,"router and deck clean; LVS clean","86 cells added, 20 removed, 598 nets rerouted; routing and drc failed only on their pending rows"
G15,2e9960d,"make signoff of release 1.2 and its ECO from an empty build folder, one commit",24,54610,56.24,187.218 x 116.910,78.5,0,9.5,3544.1,9.8,0,"routing, deck and LVS clean in both","1.2: SIGNOFF PASS, 28 passed; ECO: SIGNOFF PASS, 29 passed; 86 cells added, 20 removed, 598 nets rerouted; own checks, clock tables and Liberty comparison met; 156 min"
R2,2e9960d,"signoff --release of the ECO configuration on G15",24,54610,56.24,187.218 x 116.910,78.5,0,9.5,3544.1,9.8,0,"routing, deck and LVS clean","SIGNOFF PASS, 30 passed with record; release 1.3"
S1,2e9960d,"STA of G15's release 1.2 database at 813.802 ps, SS and FF",24,54544,56.20,187.218 x 116.910,-11.8,-53.6,9.7,,,,,"8 failing endpoints, 335 within 90.4 ps, all clk_fs to clk_fs, 304 in the post-filters; reference +78.6 ps at 904.225 ps equals sign-off; hold unchanged by the period"
H1,0da22c8,"first 2.0 build at 813.802 ps, both configurations in full",24,55415,56.51,187.218 x 116.910,25.2,0,8.2,3189.5,7.6,0,"routing, deck and LVS clean","trial: netlist before the register-port fix, so rtl and the 1228.8 MHz gatesim failed; 1105.92 MHz setup +115.6 ps; IR 1.25% at 1228.8 MHz, 1.13% at 1105.92 MHz"
G16,ec749f0,"release run of 2.0: make signoff from an empty build folder, both configurations",24,54723,56.26,187.218 x 116.910,21.0,0,10.0,3189.6,1.8,0,"routing, deck and LVS clean","1105.92 MHz: SIGNOFF PASS, 27 passed (setup +111.4 ps); 1228.8 MHz: SIGNOFF OPEN, 23 passed, open bench, coverage, mutants, gatesim (the locked bench's limits run); own checks, clock table and Liberty comparison met; IR 1.25% at 1228.8 MHz; 143 min"
R3,ec749f0,"signoff --release of outflow_dec (1105.92 MHz) on G16",24,54723,56.26,187.218 x 116.910,111.4,0,10.0,3551.2,1.8,0,"routing, deck and LVS clean","SIGNOFF PASS, 28 passed with record; release 2.0 at 1105.92 MHz"
R4,ec749f0,"signoff --release of outflow_dec_1229 (1228.8 MHz) on G16",24,54723,56.26,187.218 x 116.910,21.0,0,10.0,3189.6,1.8,0,"routing, deck and LVS clean","SIGNOFF FAIL, 24 passed; bench, coverage, mutants and gatesim fail on the locked bench's limits run"
L1,cf56bbd to 6a18ca4,"function checks of both grades with the mended main bench: bash .ci/run in clean clones, and the planted fault of limits_late_step",24,,,,,,,,,,,"limits run passes at both grades, 24 first steps judged 320 to 348 clk_fs edges after their codes load; the planted late step fails it at both grades; mutants by the main bench alone 29 of 30 and 18 of 20; 13 caught by clocks, 91 by fs_reset (1105.92 MHz) and reg_reset (1228.8 MHz); CI 13 min at 6a18ca4"
G17,0f9b1f3,"release run of 2.0: make signoff from an empty build folder, both configurations",24,54723,56.26,187.218 x 116.910,21.0,0,10.0,3189.6,1.8,0,"routing, deck and LVS clean","1105.92 MHz: SIGNOFF PASS, 27 passed (setup +111.4 ps); 1228.8 MHz: SIGNOFF PASS, 27 passed; own checks with limits_late_step, clock table and Liberty comparison met; every figure equal to G16's; 170 min"
R5,0f9b1f3,signoff --release of outflow_dec (1105.92 MHz) on G17,24,54723,56.26,187.218 x 116.910,111.4,0,10.0,3551.2,1.8,0,"routing, deck and LVS clean","SIGNOFF PASS, 28 passed with record; release 2.0 at 1105.92 MHz"
R6,0f9b1f3,signoff --release of outflow_dec_1229 (1228.8 MHz) on G17,24,54723,56.26,187.218 x 116.910,21.0,0,10.0,3189.6,1.8,0,"routing, deck and LVS clean","SIGNOFF PASS, 28 passed with record; release 2.0 at 1228.8 MHz"
