Run G1: closure of the routed block
===================================

The flow of commits 9c90be5 to a7d22c8, eight threads, from a new
placement (P2) through detailed route, the repair on the routed database,
finishing, the views and ``make signoff SIGNOFF_ARGS=--record
CLOCK_TABLE_RUN=G1``. The stages were rebuilt by make from their content
stamps as each change landed, not from an empty build folder. A build of
the same inputs in a clean clone gave another global placement (48,081
cells after placement repair against 48,120 here), so global placement at
four threads does not repeat exactly, and a clean ``make signoff`` will not
reproduce these figures to the last ps.

Causes and fixes
----------------

Setup at SS (run F2: -6.2 ps). The path ran from
``u_capture_i.g_group[2].dither_copy[4]`` through two BUFx16f load buffers
to the lag units of group 2. The copy stood at y 29 to 64 um beside the
dither generator, while its 24 loads lay at the north edge (y 103 to
116 um), so the net after the first load buffer spanned 77 um and the second
buffer took 108.7 ps. Global placement pulls the copies toward their
source, although they exist to split the fanout per group. The stitch
stage now moves each sample and dither copy, with the inverters and buffers
right behind it, to the centre of its loads (162 copies).

Slew (F2: 141 pins over 0.32 ns). A sample of 2,575 nets of F2 (every
20th signal net) was timed three ways on the same netlist:

.. list-table::
   :header-rows: 1

   * - Estimate against extraction
     - Wire capacitance, all nets (median)
     - Wire capacitance, nets over 5 fF (median)
     - Load slew, nets over 5 fF (mean, 90th percentile)
   * - placement
     - 1.01
     - 1.09
     - 1.09, 1.27
   * - global route
     - 0.79
     - 0.95
     - 1.00, 1.15

The placement estimate was low on the large nets that placement repair
buffers, and global route ran no design-rule repair. Signal wires are now
scaled by 1.1 before routing, and global route repairs slew and capacitance
with margins of 20% and 10% (36 violations before, none after, at SS).

Crossing skew (F2: 106.8 ps clk_fs/clk_d4 at SS). The 12 earliest clk_fs
crossing registers (``u_lag_array_i.g_group[2].g_lag[5].u_lag.snap[*]``,
260.7 ps) were missing from the set that the balancing step used. Both the
step and the clock table took crossing registers from up to four worst
paths per endpoint, and the snapshot registers of that lag ranked lower.
Tracing each register's data inputs back through logic finds 773 clk_fs
and 387 clk_d4 crossing registers (596 clk_fs by the paths). Clock nets
are now routed on M5 and M6 only and estimated with the mean of those two
layers, and the trunk, root and divider nets get double spacing (11 nets;
the tree builder's own rule covers 276 upper-level nets). From the tree to
the route of F2, with clock wires on M4 to M7, clock latency had fallen by
32 ps at the clk_fs crossing registers and by 43 ps at the clk_d4 ones.

Hold (F2: -7.5 ps func FF, -39.4 ps shift FF). Global route now repairs
hold at SS, then at FF in func mode, then at FF and SS in shift mode, each
in a session of its own with scan_en free in func mode.

Routed-database repair (F2: its detailed route stopped after 35 minutes
with no message). The kernel log holds no out-of-memory kill for that
day, and the wrapper kept no exit status, so the cause of the stop is not
known. Two causes of the long route were found here. Extraction drops the
router's patches from the block in memory, and the repair sessions wrote
the block after extracting it: run G1's first sign-off found 4,400
corner-spacing markers in the routing check and 11,980 V1 enclosure
markers in the deck, where the detailed route had ended with none.
Extraction now runs in a session of its own. Even so, an incremental
detailed route makes a whole first pass over the die (10% in 2 min 50 s,
11 GB, as the block's first route), so the repair mends slew and setup by
same-footprint swaps and adds cells only for hold.

Failed attempts in this run
---------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Next
   * - clock nets on M5 and M6, layer adjustments 0.1 there
     - first global route: 99 overflows (90 on M6, in 7 gcells over the
       bank rows where M4 is blocked); GRT-0116 at the end of the repair
     - adjustments 0.05 on M5 and M6
   * - hold margin 15 ps at FF on global route
     - 1,205 hold buffers; the SS shift session's global route overflowed
       on M5 and M6 (GRT-0704, GRT-0116)
     - hold margin 10 ps, no reserve on M5 and M6
   * - hold sessions that take the routes from the stage's guides
       (``global_route -start_incremental`` in a new session)
     - 273 hold buffers at FF; 596 overflows (M4 55, M6 17) where a fresh
       route of the same block had none
     - each hold session routes the block afresh
   * - repair on the routed database with a 5 ps hold margin
     - 99 nets to route; the detailed route took the whole first pass,
       stopped by hand after 5 minutes
     - swaps without new cells, hold margin 0
   * - that repair, buffering the one remaining slew pin
     - repair_design crashed (signal 11 in makeBufferedNet) after an odb
       swapMaster
     - replace_cell, and repair_design only if a pin still misses
   * - sign-off of the result (``make signoff``, first)
     - SIGNOFF FAIL: routing and DRC markers from the dropped patches;
       shift-mode hold -27.7 ps at FF on 28 data inputs of the register
       port, which OpenROAD does not time under ``scan_en`` = 1 and
       sign-off does; 5 M2 wire ends missing from the GDS
     - extraction in a session of its own, hold repaired with scan_en
       free in both modes and a 3 ps margin

Results
-------

The first sign-off of the finished block (commit a7d22c8, recorded in
``runs/signoff.csv``) ended in SIGNOFF FAIL: 23 checks passed, and
routing, DRC, LVS, slack and electrical failed. Electrical and two slack
rows failed only because the rows of run F2 in ``signoff/pending`` had
nothing left under them: setup, func hold and slew were met. The repair of
commit 643eec7 (extraction in a session of its own, shift hold with
scan_en free) was running when this was recorded. Its first pass of the
detailed route over the whole die (663 touched nets) left 1,552
violations, and its second pass was still under way after 22 minutes, so
it reached neither finishing nor sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - F2
     - G1 (first sign-off)
   * - setup, func, SS / TT / FF (ps)
     - -6.2 / +239.2 / +350.6
     - +13.7 / +270.7 / +359.3
   * - hold, func, SS / TT / FF (ps)
     - +13.7 / +0.5 / -7.5
     - +17.6 / +11.6 / +1.1
   * - hold, shift, SS / TT / FF (ps)
     - -27.3 / -31.6 / -39.4
     - -12.7 / -18.7 / -27.7 (7, 15 and 28 endpoints)
   * - slew over 0.32 ns at SS
     - 141 pins
     - none (worst 0.317 ns)
   * - clk_fs/clk_d4 crossing skew, SS / FF (ps)
     - 106.8 / 70.5
     - 70.9 / 47.9
   * - clk_fs insertion, SS (ps)
     - 324.5
     - 319.6
   * - clk_d4 insertion, SS (ps)
     - 370.4
     - 363.5
   * - standard cells (clock, hold)
     - 51,943 (1,375, 2,062)
     - 52,060 (1,498, 1,943)
   * - SLVT share
     - 1.3%
     - 1.53%
   * - routing check, deck
     - none, none judged
     - 20,791 and 12,832 markers (dropped patches)
   * - IR drop, power at SS
     - 1.13%, 49.1 mW
     - 1.13% (7.1 mV), 49.2 mW

Worst path per clock, func mode, extracted (G1 first sign-off):

.. code-block:: text

   SS setup clk_fs   +13.7  u_capture_q.g_group[2].dither_copy[0] -> u_lag_array_q.g_group[2].g_lag[0].u_lag.product[5]
   SS setup clk_d2  +573.7  u_clock_reset.domain_reset_request -> u_clock_reset.rst_d2
   SS setup clk_d4  +568.7  u_clock_reset.domain_reset_request -> u_clock_reset.rst_d4
   SS setup dfe_clk +1691.5 u_halfband_d4_i.sample_out[8] -> dfe_i[8]
   SS setup clk_reg +4061.3 reg_wdata[31] -> u_reg_port.request_wdata[31]
   FF hold  clk_fs    +5.0  u_lag_array_q.g_group[2].g_lag[0].u_lag.snap[2] -> u_capture_i.lfsr[18]
   FF hold  clk_d2   +10.9  scan_in[10] -> u_halfband_d2_q.even_q[21]
   FF hold  clk_d4    +1.1  u_retune.loop_code[1][7] -> u_retune.u_coef_ram_q.u_macro
   FF hold  clk_reg  +10.8  u_reg_port.request_wdata[6] -> u_reg_port.request_wdata[25]
   FF hold  dfe_clk  +60.1  u_halfband_d4_i.sample_out[12] -> dfe_i[12]
   FF hold  shift   -27.7  u_reg_port.request_wdata[24] -> u_reg_port.field_wdata[24] (clk_fs in shift mode)

The project's own checks on the same database passed, each with its bad
input rejected: scan shift through 16 chains of 5,837 flops, the
four-state reset simulation, the SLVT share (1.53% of 52,060 cells) and
utilization (55.41%), and the clock table. The clock table of the same
database is doc/clock_table.rst. Every
insertion, in-domain skew and crossing skew target is met at SS and FF,
with the clk_fs/clk_d4 crossing at 70.9 ps (SS) against 80 ps, and the
clk_d2/clk_d4 crossing at 62.0 ps.

Not done in this run: a sign-off of the database that the last repair
was building, a clean ``make signoff`` from an empty build folder, and
release checks.
