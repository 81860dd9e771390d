Run G3: clean build and sign-off
================================

Run G3 is ``make signoff SIGNOFF_ARGS=--record CLOCK_TABLE_RUN=G3
BACKEND_CPUS=0-7`` in a new clone of 394625b with an empty build folder,
eight threads. The flow of 394625b equals that of 07b104f (run G2). The
whole chain, from synthesis to the clock table, took 92 minutes of wall
time. Synthesis to global placement took 5 minutes, placement repair, the
tree and its hold stage 4, global route with its hold sessions 5, and the
first detailed route 28. The repair on the routed database with its full
detailed route, the swaps, finishing, the views, sign-off and the own
checks took the remaining 50 minutes.

Result
------

Sign-off ended in SIGNOFF PASS with 27 checks passed and lock, frozen,
antenna, rebuilt, levels, faults and record N/A. The project's own checks
passed, each with its bad input rejected: scan shift through 16 chains of
5,837 flops in 611 shift cycles, the four-state reset simulation over
702 clk_fs cycles, and the SLVT share (748 of 52,109 cells, 1.44%) with
utilization at 55.30%. The clock table missed one target:

.. code-block:: text

   corner item                              count      min      max     mean     skew  targets                                  verdict
   SS    clk_d2/clk_d4                       144    253.2    340.2    295.5     86.9  skew 80                                  MISSED
   SS    clk_d2 side                          72    253.2    259.6    256.6      6.3  -                                        -
   SS    clk_d4 side                          72    328.7    340.2    334.3     11.4  -                                        -
   FF    clk_d2/clk_d4                       144    162.2    225.3    192.6     63.0  skew 80                                  ok
   FAIL: clock targets missed at SS

so ``make signoff`` returned an error. Run G1 had 62.0 ps at SS on this
crossing. The half-band hand-off has no balancing step of its own: the
tree stage and the repair delay only the clk_fs registers of the clk_fs
crossings. The clk_d2 tree (253 to 262 ps at SS) is 80 ps shorter than
the clk_d4 tree (305 to 357 ps), and a new placement moves the clk_d4
side by some ps, so the crossing fell either side of its target.

Run G4 (commit 63f5c3d) tried a fix in the setup session of the repair
on the routed database (``flow/eco.tcl``). It delayed the 72 clk_d2
registers of the crossing toward the latest clk_d4 register less the
crossing goal of 65 ps, with the buffers of the clk_fs crossings. On G3's
routed database it found the latest clk_d4 register at 338.7 ps (goal
273.7 ps) and placed 24 buffers in two passes. The clock table then
read 70.2 ps at SS and 52.9 ps at FF on this crossing, but sign-off
failed:

.. code-block:: text

   FAIL  routing      fail opens: 32 of 53329 signal nets open: clk_d2_eco_skew_016275
         (u_halfband_d2_i.pair_out[18]$_SDFFE_PP0N_/CLK on M1 at 174.231 85.718 um does not
         reach u_halfband_d2_i.pair_out[0]$_SDFFE_PP0N_/CLK) ... and 27 more
   FAIL  slack        fail hold/func/FF: -0.001304 ns, u_retune.data_word[0][2]$_SDFFCE_PN0P_/QN
         to u_retune.state_valid[0]$_DFFE_PP_/SI; 1 of 13077 endpoints miss
   SIGNOFF FAIL outflow_dec (not signed off): 23 passed; failed: routing, lvs, parasitics, slack

The repair's last session counted these nets among the 612 to route and
took up every wire before its detailed route, yet the new clock leaf nets
came out with pin patches only. The cause was not found, so commit ae31998 takes the step back, and the flow is
again that of run G3. The clk_fs crossing buffers of the same stage have
never been placed in a run (0 in G3 and G4), so they may share the fault.
The clock table figures of G4 were measured with those nets partly open.

Figures of G3
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - G2 (final sign-off)
     - G3
   * - setup, func, SS / TT / FF (ps)
     - +15.8 / +275.9 / +360.5
     - +61.4 / +303.3 / +359.6
   * - hold, func, SS / TT / FF (ps)
     - +17.3 / +11.3 / +3.1
     - +19.5 / +9.0 / +0.006
   * - setup, shift, SS (ps), register paths / max-delay paths
     - +5615.1 / not read
     - +5612.9 / +3554.1
   * - hold, shift, SS / TT / FF (ps)
     - +17.3 / +11.3 / +3.1
     - +19.5 / +9.0 / +0.006
   * - worst slew, capacitance at SS
     - not read
     - 0.2976 ns of 0.32, 12.03 fF of 23.04
   * - clock slew at TT
     - not read
     - 39.5 ps of 60
   * - static IR drop, VDD / VSS
     - not read
     - 1.09% / 1.13% (7.11 mV)
   * - routing, deck, LVS
     - clean
     - clean (router 0, 46 of 228 deck windows, 19,149 markers in rules
       that stock blocks break, not judged)
   * - standard cells, SLVT share, utilization
     - 52,142, 1.53%, 55.44%
     - 52,109, 1.44%, 55.30%
   * - cell area (um2), wire length (um)
     - 7,515, 446,460
     - 7,484, 367,804
   * - power at SS, bench workload (mW)
     - 49.17
     - 48.54 (36.04 of it the macros' stated power)
   * - coverage, lines and branches
     - not read
     - 99.2%, 98.6%
   * - mutants, all and control
     - 93.3%, 90.0%
     - 96.7%, 90.0% (93.3% of all by the design's own bench alone)
   * - clk_d2/clk_d4 crossing skew, SS / FF (ps)
     - not read
     - 86.9 (missed) / 63.0

The hold figure at FF, +0.006 ps, is met but has no margin. Its path is a
scan input, ``u_retune.data_word[0][2]`` to the SI pin of
``u_retune.state_valid[0]``, which the flow repairs with ``scan_en`` free
at a 5 ps margin on its own extraction. The flow's figure for this path
was not compared with sign-off's.

Worst path per clock, extracted (G3 sign-off):

.. code-block:: text

   func SS setup clk_fs    +61.4  u_post_filter_q.partial_q[158] -> u_post_filter_q.pf_out[38]
   func SS setup clk_d2   +592.1  u_clock_reset.domain_reset_request -> u_clock_reset.rst_d2
   func SS setup clk_d4   +591.0  u_clock_reset.domain_reset_request -> u_clock_reset.rst_d4
   func SS setup dfe_clk +1719.5  u_halfband_d4_i.sample_out[0] -> dfe_i[0]
   func SS setup clk_reg +4028.3  u_reg_port.reg_rdata[0] -> reg_rdata[0]
   func SS hold  clk_fs    +26.1  u_lag_array_q.g_group[1].g_lag[4].u_lag.accumulator[9] -> ...g_lag[6].u_lag.snap[7]
   func SS hold  clk_d4    +19.5  u_retune.running[0] -> u_retune.data_word[0][1] (SI)
   func FF hold  clk_fs    +10.0  u_decim_poly_i.pf_last_q[13] -> u_decim_poly_i.center_q[0]
   func FF hold  clk_d2    +10.8  u_halfband_d2_i.even_q[14] -> u_halfband_d2_i.even_q[46]
   func FF hold  clk_d4     +0.0  u_retune.data_word[0][2] -> u_retune.state_valid[0] (SI)
   func FF hold  clk_reg   +10.6  u_reg_port.reg_rdata[15] -> u_reg_port.request_wdata[3]
   func FF hold  dfe_clk   +61.9  u_halfband_d4_i.sample_out[5] -> dfe_i[5]
   shift SS setup         +3554.1  rst_reg_n -> u_clock_reset.u_sync_reg_reset.stage1_q (max delay)
   shift FF hold  clk_fs    +0.0  u_retune.data_word[0][2] -> u_retune.state_valid[0] (SI)

The clk_fs setup path at SS is the post-filter's last carry chain again,
as in run P1, and no longer the lag-array dither fanout of runs F2 to G2.

The Liberty comparison ran on G4's database (which differs from G3's only
by the repair): 49 figures over 5 ps at SS and 36 at FF, 12 missing at
each, as in run V1. Not done: the Liberty comparison on G3's own
database, and the release checks.
