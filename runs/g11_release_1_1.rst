Runs G11 and G12: the release 1.1 flow to sign-off
===================================================

Run G11 is ``make signoff SIGNOFF_ARGS=--record CLOCK_TABLE_RUN=G11
BACKEND_CPUS=0-7`` in a new clone of 2851b70 with an empty build folder,
eight threads, on the 15-processor machine of runs G8 to G10. It took
about 2 hours 25 minutes to sign-off's verdict, the Liberty views
included, with a CI run and short debug sessions on other processors.

Run G12 is the same command in a new clone of 4be274a, whose build folder
was a copy of G11's. By their content stamps its stages started again at
the repair on the routed database (``5_3_eco_setup``), the first stage
whose script had changed; every stage before it is G11's. Runs G9 and G10
showed that such a resumed build gives the figures of a build from an
empty folder.

Gate-level simulation: cause and fix
------------------------------------

Runs G8 to G10 failed the gate-level simulation of the final netlist from
one random start (``+verilator+rand+reset+2 +verilator+seed+1``), with the
release edge R 8 edges after the rise of ``rst_fs_n``. The other two
random starts and the all-ones start passed, and so did the synthesized
netlist from all four. A copy of G10's flattened final netlist with a
monitor on ``u_clock_reset`` gave the cause: that start put the reset
sequencer in the clear with its count at 5. The clear ended only at a
count of 3, so it ran through 27 cycles and wrapped, and the 32 cycles of
the hold that follow it ended after the rise. The event order of the
simulation played no part. The synthesized netlist draws other random
values for its registers, so it did not meet that start.

Commit 2851b70 ends the clear at a count of 3 or above. The own check
``reset_start`` (commit da73edd) now runs the sequencer from each of its
6,144 power-up starts (state, count, divider count and both synchronizer
stages, with ``rst_fs_n`` held low for 40, 44 or 57 edges) and judges R as
the interface gives it. It passes on the fixed sequencer and finds 528
misses on the one before (its bad input).

Run G11
-------

Sign-off failed on one item, and gate-level simulation passed from all
starts on both netlists:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 153 s
           fail hold/shift/FF: -0.000375 ns (at least 0), u_reg_port.request_wdata[10]$_DFFE_PP_/QN to
                u_reg_port.field_wdata[10]$_DFFE_PP_/D; 1 of 13125 endpoints miss, by 0.000375 ns in all
   PASS  gatesim      16 of 16 items passed, 341 s
   SIGNOFF FAIL outflow_dec (not signed off): 27 passed; failed: slack

The path is the one of runs G8 and G10. In shift mode, ``clk_reg`` and
``clk_d4`` both come from the ``clk_fs`` port through their muxes, so the
register port's crossings, which func mode bounds only by their
set_max_delay, are timed as paths of one clock between two trees that
are not balanced against each other (launch 155.7 ps, capture 224.3 ps at
FF). The shift session had left the path at +8.16 ps; the last detailed
route of every net took 3.6 ps from it in G10 and 8.5 ps in G11.

The clock table met the clk_fs/clk_d4 crossing that G10 missed, at
63.3 ps at SS (16.7 ps of room), after the routed repair aimed 10 ps under
the tree stage's goal (2851b70; 158 delay buffers in two passes, against
44 in G10). It missed the clk_d2/clk_d4 crossing at SS, 80.7 ps against
80: the tree stage read the clk_d2 side at 314 to 317 ps on its estimate
and delayed nothing, and after routing that side lay at 257 ps against
337 ps on the clk_d4 side. In G10 the estimate had called for one delay
buffer there.

Two changes answer both misses, each at the session that judges on the
routed database:

- the shift-mode hold session gives the 80 capture pins of the register
  port's crossings with the clk_reg tree (found by tracing each register's
  clock back to its mux) a hold uncertainty of 16 ps, the shift SDC's
  8 ps and 8 more, before it repairs to its margin (a69d70a);
- the setup session judges the half-band hand-off again on extraction
  and delays the clk_d2 root there, by the procedure of the tree stage
  (4be274a).

Run G12
-------

G12 resumed at ``5_3_eco_setup`` at 18:20 and ended at 20:11 with
SIGNOFF PASS, its own checks and its clock table passing (``make signoff``
returned 0):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 176 s
   PASS  gatesim      16 of 16 items passed, 340 s
   SIGNOFF PASS outflow_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed with their bad inputs rejected: scan shift through
16 chains (5,837 flops), the four-state reset, the power-up reset
(6,144 starts), the SLVT share (1.43% of 54,544 cells, utilization
56.20%), the register clock check of both modes (5,855 clock pins each)
and the clock table, which also rejected its targets scaled by 0.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - G5
     - G10
     - G11
     - G12
   * - setup, func, SS / TT / FF (ps)
     - +63.1 / +263.4 / +323.3
     - +80.5 / +282.6 / +342.3
     - +78.9 / +299.3 / +346.6
     - +78.6 / +298.6 / +346.4
   * - hold, func, SS / TT / FF (ps)
     - +20.0 / +9.0 / +0.027
     - +20.0 / +15.5 / +10.0
     - +24.0 / +14.9 / +9.1
     - +26.6 / +16.6 / +9.7
   * - hold, shift, SS / FF (ps)
     - +20.0 / +0.027
     - +20.0 / +4.4
     - +15.0 / -0.4
     - +25.8 / +10.0
   * - wire length (um), power at SS (mW)
     - 368,771, 48.54
     - 384,983, 48.45
     - 385,397, 48.59
     - 386,222, 48.59
   * - standard cells
     - 52,104
     - 54,283
     - 54,512
     - 54,544
   * - skew at SS: clk_fs, clk_d4 (ps)
     - 54.8, 53.3
     - 65.1, 76.9
     - 69.4, 68.6
     - 70.9, 67.7
   * - crossings at SS: clk_fs/clk_d4, clk_d2/clk_d4 (ps)
     - 67.2, 50.5
     - 75.0, 60.7
     - 63.3, 80.7
     - 61.1, 38.8

Every clock target is met at SS and FF. The clk_fs/clk_d4 crossing keeps
18.9 ps of room at SS (12.8 ps in G5), and 33.8 ps at FF. The domain skews
keep 9.1 ps (clk_fs) and 12.3 ps (clk_d4) at SS. The worst hold of each
mode at FF sits at the 10 ps of the swap stage, above the repair's 8 ps
margin.

.. list-table::
   :header-rows: 1

   * - Session of G12
     - Nets created
     - Nets changed
   * - ``5_3_eco_setup`` (2 clk_d2 root buffers, 158 clk_fs crossing buffers)
     - 160
     - 506
   * - ``5_4_eco_hold``
     - 295
     - 509
   * - ``5_4_eco_shift`` (80 pins at 16 ps)
     - 213
     - 515
   * - ``5_5_eco`` (slew, detailed route)
     - 0
     - 0

No session left a net without guides. The last session found 4 pins over
the slew limit on the global route and upsized 1 driver, and sign-off's
electrical check passed.

The layout picture of G12 is ``runs/g12_final.png``.

Open
----

- the shift session's hold uncertainty covers only the crossings with the
  clk_reg tree; the other crossings between trees are timed in func mode
  as well and were not seen to lose margin in the last route;
- the slew session estimates nets from guides that miss some pins
  (EST-0026), so a detour on such a net is judged on a partial route.
