Run G5: half-band hand-off balanced in the tree stage
=====================================================

Run G5 is ``make signoff SIGNOFF_ARGS=--record CLOCK_TABLE_RUN=G5
BACKEND_CPUS=0-7`` in a new clone of dc2e0a3 with an empty build folder,
eight threads. It took 108 minutes of wall time, while a second build of
the same commit ran on the other seven processors. Detailed route took 35
minutes and the repair on the routed database 35.

Cause and fix
-------------

In run G3 the clk_d2/clk_d4 crossing read 86.9 ps at SS against 80 ps.
The clk_d2 tree has 547 registers and few levels, while the clk_d4 hand-off
registers sit under the bank clock gates, so the clk_d2 side came out
about 80 ps earlier. Run G4 delayed the 72 clk_d2 hand-off registers on
the routed database, and its new leaf nets stayed open.

Commit dc2e0a3 moves the balancing into the tree stage. After the tree is
built, the whole clk_d2 tree is delayed at its root, one BUFx2 (LVT) a
pass after the clk_d2 mux, while the spread of the crossing registers
exceeds the 65 ps goal by 8 ps or more. The clk_d2 skew stays as built,
and the two buffers are placed and routed with the tree. The repair's hold
margin on the routed database rose from 5 to 8 ps in the same commit.

.. code-block:: text

   clk_d2/clk_d4 crossing pass 0: clk_d2 side 296.0 to 303.0 ps, clk_d4 side latest 394.5 ps, 33.5 ps short of the goal
   clk_d2/clk_d4 crossing pass 1: clk_d2 side 319.5 to 326.5 ps, clk_d4 side latest 394.5 ps, 10.0 ps short of the goal
   clk_d2/clk_d4 crossing pass 2: clk_d2 side 337.0 to 344.0 ps, clk_d4 side latest 394.5 ps, -7.5 ps short of the goal
   clk_d2 root delay buffers: 2

The tree stage judges placement parasitics, which read both sides about
45 ps later than extraction. After routing the clock table read:

.. code-block:: text

   corner item                              count      min      max     mean     skew  targets                                  verdict
   SS    clk_d2                              547    290.4    298.5    294.2      8.1  latency 420, working 390, skew 80        ok
   SS    clk_fs/clk_d2                       138    272.6    304.1    286.1     31.5  skew 80, lead 60                         ok (lead 22.3)
   SS    clk_d2/clk_d4                       144    290.4    340.9    314.3     50.5  skew 80                                  ok
   FF    clk_d2/clk_d4                       144    181.5    225.9    202.4     44.4  skew 80                                  ok

Result
------

Sign-off ended in SIGNOFF PASS, with 27 checks passed and lock, frozen,
antenna, rebuilt, levels, faults and record N/A. The own checks passed,
each with its bad input rejected, and the clock table met every target.

.. list-table::
   :header-rows: 1

   * - Figure
     - G3
     - G5
   * - setup, func, SS / TT / FF (ps)
     - +61.4 / +303.3 / +359.6
     - +63.1 / +263.4 / +323.3
   * - hold, func and shift, SS / TT / FF (ps)
     - +19.5 / +9.0 / +0.006
     - +20.0 / +9.0 / +0.027
   * - setup, shift, SS (ps)
     - +3554.1
     - +3554.3
   * - worst slew at SS, clock slew at TT
     - 0.298 ns, 39.5 ps
     - 0.296 ns, 42.5 ps
   * - static IR drop, VDD / VSS
     - 1.09% / 1.13%
     - 1.09% / 1.13% (7.11 mV)
   * - routing, deck, LVS
     - clean
     - clean
   * - standard cells, SLVT share, utilization
     - 52,109, 1.44%, 55.30%
     - 52,104, 1.43%, 55.29%
   * - wire length (um), power at SS (mW)
     - 367,804, 48.54
     - 368,771, 48.54
   * - clk_d2/clk_d4 crossing skew, SS / FF (ps)
     - 86.9 (missed) / 63.0
     - 50.5 / 44.4
   * - clk_fs/clk_d2, clk_fs/clk_d4 crossing skew at SS (ps)
     - 49.1, 67.9
     - 31.5, 67.2

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Path
   * - setup, func, SS
     - +63.1
     - ``u_post_filter_q.partial_q[158]`` to ``pf_out[38]`` (clk_fs)
   * - output setup, func, SS
     - +230.1
     - ``u_clock_reset.mod_d4_phase`` to ``mod_d4_phase``
   * - hold, func, SS
     - +20.0
     - ``u_retune.running[0]`` to ``data_word[0][1]/SI`` (clk_d4)
   * - hold, func and shift, FF
     - +0.027
     - ``u_retune.data_word[0][2]`` to ``state_valid[0]/SI`` (clk_d4)
   * - output hold, func, FF
     - +42.7
     - ``u_retune.loop_code[1][42]`` to ``mod_q_loop[42]``
   * - setup, shift, SS
     - +3554.3
     - ``rst_reg_n`` to the clk_reg reset synchronizer
   * - output hold, shift, FF
     - +29.4
     - ``u_reg_port.request_wdata[4]`` to ``scan_out[15]``

Hold at FF without margin
-------------------------

The worst FF hold path has been the same in three runs: +0.006 ps in G3,
-1.3 ps in G4 and +0.027 ps in G5, while the flow's own worst hold after
its swaps read +10.0 ps. The raised margin of 8 ps did not move it. In a
session on G5's final database with the FF corner, its SPEF and the func
constraints, with ``scan_en`` free, OpenSTA found no path at all from
``u_retune.data_word[0][2]``, even unconstrained:

.. code-block:: text

   report_checks -path_delay max -from [get_cells {u_retune.data_word[0][2]$_SDFFCE_PN0P_}] -unconstrained
   No paths found.
   paths from data_word regs: 0

Its clock comes through ``u_retune.g_1465``, one of two clock gates whose
ENA synthesis tied high (the other is ``g_1473``). OpenSTA passes no
clock edge through a gate with its enable held at 1, so no repair of the
flow ever saw these registers, while sign-off times them. The SS hold
path above ends at a register behind the same gates. Commit 19dd2cc
takes both gates out before placement and hangs their registers on the
gate's clock net, which is functionally the same clock (run G6). It was
taken back after run G7 with the placement that came with it, so the flow
remains G5's and these registers stay untimed in the flow.

Liberty comparison
------------------

``make liberty_compare`` on G5's final database, with the views written by
``make signoff``, failed as in run V1, for the causes given there (no
derate in the model, one clock-to-output table, no ``dfe_clk`` latency):

.. code-block:: text

   samples   mod_i_sample[0]  setup              clk_fs     -87.46    -110.3    -22.84  over
   dither    mod_i_dither[0]  c2q_min            clk_fs     448.11    463.96     15.85  over
   loop      mod_q_loop[0]    c2q_min            clk_fs     561.21    590.44     29.23  over
   dfe       dfe_clk          latency_max        clk_fs     339.36         -         -  missing
   SS: FAIL: 50 figures over 5.0 ps, 12 missing
   FF: FAIL: 36 figures over 5.0 ps, 12 missing
