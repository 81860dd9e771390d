Run S1: release 1.2 timed at 1228.8 MHz
=======================================

Run S1 times run G15's release 1.2 database (commit 2e9960d) at the clk_fs
period of the 1228.8 MHz grade, 813.802 ps, before any change for release
2.0. It reads the routed and signed-off ``6_final.odb`` of that build, the
Liberty files of the corner as the flow reads them, the build's own
``6_final_SS.spef`` or ``6_final_FF.spef`` with ``read_spef``, and the
functional constraints of the sources as they stand, so the 5% OCV derates,
the 10% macro derates, each clock's setup and hold uncertainty and
propagated clocks all apply. The same session at 904.225 ps is the
reference. Each period is timed at SS and at FF, one session each, in about
30 seconds at four threads:

.. code-block:: text

   FLOW_HOME=/opt/orfs/flow BUILD_DIR=<G15 build>/outflow_dec FS_PERIOD_PS=813.802 STA_CORNER=SS \
     STA_OUT=<report folder> taskset -c 8-11 openroad -no_init -no_splash -exit -threads 4 flow/sta_period.tcl

Both SPEF files annotate every driver of the database (0 unannotated, 0
partly annotated), so nothing was extracted again. At 904.225 ps the worst
SS setup slack is +78.6 ps, which is sign-off's figure for this database in
run G15 (+78.628 ps), and every one of the 13,318 setup endpoints agrees
with sign-off's slack for it in that run within 0.05 ps. FF setup (+346.4
ps) and hold (+26.6 ps at SS, +9.7 ps at FF) agree too. The +78.5 ps in the
README's table belongs to the ECO database of release 1.3, not to this one.

Result
------

At 813.802 ps the worst SS setup slack is -11.8 ps, with a TNS of -53.6 ps
over 8 failing endpoints. Of the 13,318 endpoints, 335 (2.5%) lie within
90.4 ps of zero, the 8 failing ones included. Every one of them is a
register-to-register path within clk_fs, and 304 are in the two
post-filters. Each clock pair below counts the endpoints of its paths
alone.

.. list-table:: Setup at SS by launch and capture clock (ps)
   :header-rows: 1

   * - Launch to capture
     - WNS at 904.225
     - WNS at 813.802
     - TNS
     - Failing
     - Within 90.4
   * - clk_fs to clk_fs
     - +78.6
     - -11.8
     - -53.6
     - 8
     - 335
   * - clk_fs to clk_d2
     - +602.9
     - +512.5
     - 0
     - 0
     - 0
   * - clk_fs to clk_d4
     - +592.8
     - +502.4
     - 0
     - 0
     - 0
   * - clk_d2 to clk_d2
     - +817.9
     - +655.7
     - 0
     - 0
     - 0
   * - clk_d2 to clk_d4
     - +1441.7
     - +1260.9
     - 0
     - 0
     - 0
   * - clk_d4 to clk_fs
     - +586.0
     - +495.6
     - 0
     - 0
     - 0
   * - clk_d4 to clk_d4 (the tuning state input included)
     - +1506.3
     - +1144.6
     - 0
     - 0
     - 0
   * - clk_d4 to dfe_clk
     - +1757.8
     - +1396.1
     - 0
     - 0
     - 0
   * - clk_d4 to clk_reg, clk_reg to clk_d4 (bounded)
     - +3436.5, +3253.5
     - +3074.9, +2891.8
     - 0
     - 0
     - 0
   * - clk_reg to clk_reg
     - +3925.9
     - +3925.9
     - 0
     - 0
     - 0

.. list-table:: Setup at SS, 813.802 ps, by path class (ps)
   :header-rows: 1

   * - Class
     - WNS
     - Failing
     - Within 90.4
     - Worst path
   * - register to register within clk_fs
     - -11.8
     - 8
     - 335
     - post-filter Q, tap to partial product register
   * - clk_fs to a divided clock
     - +502.4
     - 0
     - 0
     - reset sequencer to ``rst_d4``; decimator hand-off +602.7, snapshot bus +2844.9
   * - divided clock to clk_fs
     - +495.6
     - 0
     - 0
     - tap transfer, ``u_retune.tap_stage`` to ``tap_q``
   * - within and between divided clocks
     - +655.7
     - 0
     - 0
     - half-band d2 partial sums
   * - input port
     - +189.9
     - 0
     - 0
     - ``mod_q_sample`` into ``u_capture_q.in_q``
   * - output port
     - +123.2
     - 0
     - 0
     - ``mod_d4_phase``; dither +205.7, loop codes +1205.3, DFE +1396.1
   * - macro
     - +2092.0
     - 0
     - 0
     - bank read data through the adder to the write data of ``u_ntf_accum_q`` bank 3

.. list-table:: Setup at SS, 813.802 ps, by unit; each endpoint counts under its worst path (ps)
   :header-rows: 1

   * - Unit
     - WNS
     - TNS
     - Failing
     - Within 90.4
     - Endpoints
   * - ``u_post_filter_q``
     - -11.8
     - -31.4
     - 5
     - 164
     - 946
   * - ``u_post_filter_i``
     - -11.3
     - -18.7
     - 2
     - 140
     - 946
   * - ``u_lag_array_q``
     - -3.5
     - -3.5
     - 1
     - 7
     - 1,620
   * - ``u_decim_poly_q``
     - +34.2
     - 0
     - 0
     - 10
     - 610
   * - ``u_decim_poly_i``
     - +48.0
     - 0
     - 0
     - 11
     - 610
   * - ``u_lag_array_i``
     - +72.3
     - 0
     - 0
     - 3
     - 1,620
   * - every other unit and port
     - +123.2
     - 0
     - 0
     - 0
     - 6,966

The register that starts each endpoint's worst path shows where the time
goes. In the post-filter (``rtl/post_filter.sv``) the first stage selects
the radix-4 Booth products of the eight taps and reduces 16 rows and the
count row through four 3:2 layers into ``partial_q``. The second stage
adds two more layers and the 19-bit prefix adder into ``pf_out``, the
carry chain that runs G3 and G5 found worst.

.. list-table:: Endpoints within 90.4 ps at 813.802 ps by stage and start
   :header-rows: 1

   * - Endpoint registers
     - Worst path starts at
     - Within 90.4
     - Failing
     - WNS (ps)
   * - post-filter ``partial_q``
     - Booth digits of the last cycle, ``digit_last_q``
     - 144
     - 3
     - -11.3
   * - post-filter ``partial_q``
     - Booth digits of this cycle, ``digit_q``
     - 49
     - 1
     - -6.3
   * - post-filter ``partial_q``
     - tap registers, ``tap_q``
     - 68
     - 2
     - -11.8
   * - post-filter ``partial_q``
     - clk_fs reset, ``u_clock_reset.rst_fs``
     - 9
     - 0
     - +28.7
   * - post-filter ``pf_out``
     - ``partial_q`` (carry chain)
     - 19
     - 0
     - +4.4
   * - post-filter ``pf_out``
     - ``u_clock_reset.rst_fs``
     - 15
     - 1
     - -2.1
   * - lag unit ``product``
     - capture's sample and dither copies
     - 10
     - 1
     - -3.5
   * - decimator ``pair_sum_q``, ``result_q``
     - ``pf_out`` and the decimator's own registers
     - 21
     - 0
     - +34.2

.. list-table:: Setup slack of all 13,318 endpoints at SS, 813.802 ps
   :header-rows: 1

   * - Slack (ps)
     - Endpoints
   * - -20 to -10
     - 3
   * - -10 to 0
     - 5
   * - 0 to 10
     - 7
   * - 10 to 20
     - 11
   * - 20 to 30
     - 30
   * - 30 to 40
     - 35
   * - 40 to 50
     - 47
   * - 50 to 60
     - 47
   * - 60 to 70
     - 51
   * - 70 to 80
     - 52
   * - 80 to 90
     - 46
   * - 90 to 100
     - 61
   * - 100 and above
     - 12,923

Ten worst paths
---------------

Launch is the late clock arrival at the launching register and capture the
early arrival at the capturing one, after the period. Every path also takes
27 ps of uncertainty and gets back its clock reconvergence pessimism
(21.1 ps, 25.3 ps on path 7). Data is clock to output plus logic.

.. list-table:: Ten worst setup paths at SS, 813.802 ps (ps)
   :header-rows: 1

   * - #
     - Slack
     - From, to
     - Launch
     - Capture
     - Setup
     - Data
     - What the path does
   * - 1
     - -11.8
     - ``u_post_filter_q.tap_q[57]`` to ``partial_q[30]``
     - 347.2
     - 260.6
     - 33.9
     - 699.2
     - bit 9 of tap 4 through its Booth product select and four 3:2 layers of output 0
   * - 2
     - -11.3
     - ``u_post_filter_i.digit_last_q[21]`` to ``partial_q[105]``
     - 317.6
     - 256.6
     - 24.2
     - 734.0
     - the high-digit select of sample 3 of the last cycle, broadcast to every tap that uses it, into output 1
   * - 3
     - -10.4
     - ``u_post_filter_q.digit_last_q[11]`` to ``partial_q[13]``
     - 299.7
     - 261.3
     - 24.0
     - 756.0
     - the high-digit sign of sample 1, which inverts 13 bits of a product row for each tap, into output 0
   * - 4
     - -7.4
     - ``u_post_filter_i.digit_last_q[21]`` to ``partial_q[85]``
     - 317.6
     - 263.3
     - 24.5
     - 736.6
     - as path 2, another row of output 1
   * - 5
     - -6.3
     - ``u_post_filter_q.digit_q[2]`` to ``partial_q[6]``
     - 317.0
     - 267.7
     - 36.8
     - 728.2
     - the low-digit sign of sample 0 of this cycle into output 0
   * - 6
     - -3.5
     - ``u_capture_q.g_group[1].sample_copy[14]`` to ``u_lag_array_q.g_group[1].g_lag[6].u_lag.product[5]``
     - 303.8
     - 272.0
     - 25.1
     - 754.5
     - the group copy of sample 3 into the signed four-sample sum of lag 14
   * - 7
     - -2.1
     - ``u_clock_reset.rst_fs`` to ``u_post_filter_q.pf_out[49]``
     - 304.8
     - 270.5
     - 41.4
     - 738.5
     - the clk_fs synchronous reset, from the reset sequencer (x = 153.5 um) to the Q post-filter's output register near the west edge (x = 11 um)
   * - 8
     - -0.8
     - ``u_post_filter_q.tap_q[57]`` to ``partial_q[10]``
     - 347.2
     - 268.0
     - 28.4
     - 701.2
     - as path 1, another bit
   * - 9
     - +3.5
     - ``u_post_filter_q.tap_q[57]`` to ``partial_q[161]``
     - 347.2
     - 268.1
     - 37.4
     - 688.0
     - as path 1, output 2
   * - 10
     - +4.4
     - ``u_post_filter_q.partial_q[157]`` to ``pf_out[38]``
     - 300.4
     - 271.9
     - 25.0
     - 750.0
     - the carry chain of output 2, last two 3:2 layers and the prefix adder to the top bit

The stages of paths 1, 3, 6, 7 and 10, output pins only (fanout, slew,
delay, arrival in ps). Paths 2, 4 and 5 have the shape of path 3, with
three or four buffers, and paths 8 and 9 share the first ten stages of
path 1.

.. code-block:: text

   path 1                    cell        fanout   slew  delay  arrival
   tap_q[57]/QN              SDFHx1_L        9   193.9  142.2    489.4
   g_255/Y                   BUFx2_L        10   114.1   83.6    574.3
   g_1736/Y                  OA22x2_L        1    16.2   41.8    619.6
   g_1737/Y                  XNOR2x2_L       2    22.4   46.5    666.2
   g_1798/Y                  XNOR2x2_L       1    13.8   36.5    703.3
   g_1799/Y                  XNOR2x2_L       2    16.7   43.0    746.4
   g_1855/Y                  XNOR2x2_L       1    13.6   35.1    781.7
   g_1856/Y                  XNOR2x2_L       2    18.6   44.4    826.1
   g_1905/Y                  XOR2x2_L        1    13.8   40.9    867.2
   g_1906/Y                  XOR2x2_L        2    23.1   36.4    903.7
   g_1907/Y                  AO21x1_L        2    76.4   58.6    963.2
   g_2497/Y                  NAND2x1_L       1    32.9   29.0    995.6
   g_2498/Y                  AND3x1_L        1    58.1   49.4   1045.0
   partial_q[30]/D                                   1.4   1046.4

   path 3                    cell        fanout   slew  delay  arrival
   digit_last_q[11]/QN       SDFHx1_L        4    78.5   90.0    389.7
   g_1463/Y                  BUFx2_L        10    77.2   61.4    453.1
   g_1464/Y                  BUFx2_L        10    93.7   69.2    526.9
   g_1465/Y                  BUFx2_L        10    88.7   66.4    598.4
   g_1466/Y                  BUFx2_L        10   105.6   74.8    681.7
   g_1576/Y                  XNOR2x2_L       2    34.1   65.5    754.3
   g_1577/Y                  XNOR2x2_L       1    14.2   38.9    794.8
   g_1592/Y                  XNOR2x2_L       2    14.6   41.7    836.6
   g_1596/Y                  AND3x1_L        2    39.5   34.9    871.6
   g_1620/Y                  INVx1_L         1    18.7   14.7    887.7
   g_1621/Y                  AND2x2_L        1    13.9   24.6    912.3
   g_1622/Y                  XNOR2x2_L       2    42.9   55.8    968.2
   g_1675/Y                  XOR2x2_L        2    18.3   42.6   1016.4
   g_1715/Y                  AOI21x1_L       1    26.8   13.2   1029.6
   g_1716/Y                  OA21x2_L        1    12.7   26.0   1055.6
   partial_q[13]/D                                   0.0   1055.7

   path 6                    cell        fanout   slew  delay  arrival
   sample_copy[14]/QN        SDFHx1_L        2    35.1   66.9    370.7
   u_capture_q.g_79/Y        INVx1_L         8   204.1  100.7    471.5
   g_80/Y                    XNOR2x2_L       2    20.3   64.6    539.0
   g_82/Y                    XNOR2x2_L       1    13.8   35.9    574.9
   g_84/Y                    XNOR2x2_L       2    18.5   44.2    619.3
   g_113/Y                   XNOR2x2_L       1    13.6   35.6    655.0
   g_114/Y                   XNOR2x2_L       2    19.7   45.0    700.1
   g_136/Y                   XOR2x2_L        2    19.9   44.9    745.4
   g_137/Y                   XNOR2x2_L       3    21.4   47.9    793.5
   g_139/Y                   OAI21x1_L       3    45.7   27.6    821.2
   g_140/Y                   MAJx2_L         4    28.3   39.8    861.2
   g_143/Y                   AND4x1_L        1   254.6  130.5    992.1
   g_144/Y                   OR2x2_L         1    19.0   48.7   1058.3
   product[5]/D                                      0.0   1058.3

   path 7                    cell        fanout   slew  delay  arrival
   rst_fs/QN                 SDFHx1_L        5    83.6   93.8    398.6
   u_clock_reset.g_2/Y       INVx4_R         5   101.3   54.6    454.8
   wire15682/Y               BUFx16f_R       5    32.2   68.8    558.8
   load_slew15681/Y          BUFx16f_R       4    24.9   45.3    615.0
   load_slew15680/Y          BUFx16f_R       6    22.6   43.8    669.9
   g_52/Y                    BUFx2_L         3    14.6   30.8    707.4
   g_53/Y                    INVx1_L         6    61.3   32.9    740.3
   g_54/Y                    BUFx2_L        10   124.4   68.8    810.3
   g_55/Y                    BUFx2_L        10   157.9   84.4    917.7
   g_800/Y                   NAND2x1_L       1    37.9   13.8    963.8
   g_801/Y                   NOR2x1_L        1   140.3   66.8   1030.8
   pf_out[49]/D                                     12.5   1043.3

   path 10                   cells                                     arrival
   partial_q[157]/QN         SDFHx1_L, fanout 3, 87.3 ps                 387.7
   two 3:2 layers            g_943 XOR2, g_944 XNOR2, g_945 MAJ, g_974   557.2
   carry chain               g_976 OA211, g_978 OAI21, g_981 AOI21,
                             g_983 to g_989 four OA21x2 (34 to 37 each)  797.9
                             g_990 OA33, g_991 MAJ, g_992 NAND2,
                             three AO21x1, g_1001 AND3x1                1050.4

Cell names drop the ``_ASAP7_75t`` part, and the instances of each path
lie in the endpoint's unit unless named otherwise (``wire15682`` and the
two ``load_slew`` buffers are at the top level). The AND4x1 of path 6
drives 19.6 fF, and its wire alone takes 17.4 ps.

Hold
----

Hold does not move with the period here. Every one of the 13,268 hold
endpoints has the same slack at 813.802 ps as at 904.225 ps, at SS and at
FF, the snapshot bus and the forwarded clock included: the snapshot's hold
multicycle lands on the clk_d4 edge of the load at either period, and the
DFE outputs are held against the same dfe_clk edge.

.. list-table:: Hold by launch and capture clock, equal at 904.225 and 813.802 ps (ps)
   :header-rows: 1

   * - Launch to capture
     - SS
     - FF
   * - clk_fs to clk_fs
     - +28.6
     - +10.0
   * - clk_fs to clk_d2
     - +29.7
     - +10.2
   * - clk_fs to clk_d4 (snapshot bus, multicycle hold)
     - +45.3
     - +10.3
   * - clk_d2 to clk_d2
     - +34.4
     - +9.7
   * - clk_d2 to clk_d4
     - +102.6
     - +26.7
   * - clk_d4 to clk_fs
     - +79.4
     - +37.2
   * - clk_d4 to clk_d4
     - +26.6
     - +10.0
   * - clk_d4 to dfe_clk (forwarded clock)
     - +72.0
     - +49.7
   * - clk_reg to clk_reg
     - +34.6
     - +10.9
   * - worst
     - +26.6
     - +9.7

Reading
-------

The miss is small and narrow. Eight endpoints fail by at most 11.8 ps, as
the plan's budget expected from the +78.6 ps at 904.2 ps, and the 335
endpoints within 90.4 ps are all clk_fs logic of the post-filters, lag
arrays and polyphase decimators. No
crossing, port or macro path comes within 120 ps. In this database the
post-filter's first stage (Booth products and compressors) is the worst,
and its carry chain, worst in runs G3 and G5, is the tenth path at +4.4 ps.
Both stages of the post-filter therefore need the build-to-build allowance
of the release 2.0 review (finding SG-R1), not only the carry chain.

Most of the data time of the failing paths is drive, not logic. The Booth
digit registers (SDFHx1) drive 54 to 58 loads each through chains of three
or four BUFx2 in series, each with fanout 10, which take about 170 to
290 ps of the 728 to 756 ps of data time (path 3: 292 ps from the
register's output to the fourth buffer's). The tap register of path 1
drives 18 loads and 15.2 fF itself, so its clock to output is 142.2 ps at
193.9 ps of slew. Path 6 loses 100.7 ps in one INVx1 that drives the lag
units of a group and 130.5 ps in one AND4x1 on a long wire. Path 7 is the
synchronous reset crossing most of the block's width, through 8 buffers
and inverters in 519 ps before the last two gates at the post-filter
output register. Release 1.2 was synthesized at 904 ps and repaired with a
20 ps margin against 904.2 ps, where every one of these paths had over
78 ps, so no repair ever looked at them. ``mod_d4_phase`` has +123.2 ps,
less than the +140 ps that the release 2.0 review estimated, but clear.

For the levers of the plan:

- The new period from synthesis and the repair at 813.8 ps will see all
  335 endpoints. Buffer trees in place of the serial BUFx2 chains and
  stronger digit, tap and sample-copy registers (their scan twins SDFHx2
  and up) are within reach of synthesis and repair, and the miss is 1.7%
  of the worst path's data time.
- SLVT is at 1.43% of cells. The failing cones lie in the two post-filters
  and one lag group, so a swap on their 11 to 19 stages costs little of
  the 25% limit.
- Timing-driven placement and repair address path 6, a weak gate on a
  long wire, and path 7, the reset that reaches 24 endpoints within
  90.4 ps. A copy of the reset register at the same stage beside the
  post-filters, as the lag array keeps a reset register per lag unit,
  would shorten path 7 without moving any cycle.
- Useful skew has more room in the post-filter than the 9.1 ps of clk_fs
  skew room suggests, because its registers sit mid-tree: ``partial_q`` at
  275.3 to 295.0 ps and ``pf_out`` at 275.3 to 294.8 ps (midway latency at
  SS), against 261.8 to 332.6 ps for clk_fs in G15's clock table.
  Delaying ``partial_q`` by 12 ps and ``pf_out`` by 8 ps would leave the
  first stage at +0.2 ps, the carry chain at +0.4 ps, the reset path at
  +5.9 ps and the decimator's paths from ``pf_out`` at +44.7 ps, without
  widening the clk_fs spread, and hold at FF has 67.8 ps (``partial_q``)
  and 39.4 ps (``pf_out``) of room on the data pins. That closes this database with
  nothing to spare, so skew can only add to the other levers. The tap
  registers (313.7 to 328.3 ps) can't move earlier, because they are
  clk_d4 crossing registers held late toward ``u_retune.tap_stage``
  (319.8 to 332.9 ps) for the crossing skew target. That costs path 1
  43.5 ps (``tap_q[57]`` at 324.3 ps, ``partial_q[30]`` at 280.8 ps), and
  the tap registers lie 36 ps later than ``partial_q`` on average.

Not run: TT, the shift mode, and the ECO database of release 1.3, whose
new cells are all on clk_d4 in retune and the register port. The hold room
quoted for useful skew is the functional data pins' at FF. The scan inputs
of those registers (shift mode) were not timed. The endpoint tables count
each endpoint under its worst path, so a clk_d4 register that also
captures the snapshot bus counts as clk_d4 to clk_d4. The clock pair
tables query each pair on its own.
