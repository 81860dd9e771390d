Runs G9 and G10: the release 1.1 flow, not signed off
=====================================================

Run G10 is ``make signoff SIGNOFF_ARGS=--record CLOCK_TABLE_RUN=G10
BACKEND_CPUS=0-7`` in a new clone of d9967d4 with an empty build folder,
eight threads, on the machine of run G8. Run G9 is the same command in a
clone of the same commit whose build folder held a copy of G8's stages;
by their content stamps it started again at the repair (``5_3_eco_setup``)
and gave the same figures as G10. G10 took about 3 hours 40 minutes to
its clock table, with G9, a helper session and two detailed routes at a
time on the same machine.

Result
------

Sign-off failed on the gate-level simulation of the final netlist and
passed every other check, lock included:

.. code-block:: text

   FAIL  gatesim      8 of 16 items passed, 391 s
           fail final/test=resets: fails from seed1: BENCH FAIL, after: ERROR at 59.438 ns (test resets):
                release edge R is 8 edges after the rise of rst_fs_n and 65 after its fall
   SIGNOFF FAIL outflow_dec (not signed off): 27 passed; failed: gatesim

Every test fails in the same way on the final netlist and passes on the
synthesized one. The final netlist of G8 (9b2d4d3) fails in the same way
(a run of the gatesim check alone on its build), so the cause lies in the
1.1 flow before the repair, not in the slew session of d9967d4.
Equivalence of the final and the synthesized netlists, and of the
synthesized netlist and the RTL, passed. The simulation has no cell
delays, so the miss is one of event order in the final netlist's clock
and reset network, which has not been found yet.

The scan shift, reset, threshold and register clock checks passed with
their bad inputs rejected. The clock table met every target, but the
clk_fs/clk_d4 crossing at SS came out at 75.0 ps against 67.2 ps in
G5.

.. list-table::
   :header-rows: 1

   * - Figure
     - G5
     - G10
   * - setup, func, SS / TT / FF (ps)
     - +63.1 / +263.4 / +323.3
     - +80.5 / +282.6 / +342.3
   * - hold, func, SS / TT / FF (ps)
     - +20.0 / +9.0 / +0.027
     - +20.0 / +15.5 / +10.0
   * - hold, shift, FF (ps)
     - +0.027
     - +4.4
   * - wire length (um), power at SS (mW)
     - 368,771, 48.54
     - 384,983, 48.45
   * - skew at SS: clk_fs, clk_d4, clk_fs/clk_d4 (ps)
     - 54.8, 53.3, 67.2
     - 65.1, 76.9, 75.0

The worst func-mode hold at FF now sits at the 10 ps of the swap stage.
Shift-mode hold at FF is +4.4 ps on ``u_reg_port.request_wdata[10]`` to
``field_wdata[10]/D``, the path of run G8, for the reason given there.

Repair
------

.. list-table::
   :header-rows: 1

   * - Session
     - Nets created
     - Nets changed
   * - ``5_3_eco_setup``
     - 44
     - 160
   * - ``5_4_eco_hold``
     - 114
     - 227
   * - ``5_4_eco_shift``
     - 117
     - 357
   * - ``5_5_eco`` (slew, detailed route)
     - 0
     - 2

Each session left no net without guides. The last session found 6 pins
over the slew limit on the global route, upsized one driver (SDFHx1 to
SDFHx4), left none, routed 1,016 nets that had no wire and left none
without wires. Sign-off's electrical check passed.

Open
----

- the gate-level simulation of the final netlist (``gatesim`` in
  ``signoff/pending``);
- the clk_fs/clk_d4 crossing at SS, 7.8 ps over G5's figure, and the
  shift-mode hold at FF below the repair's margin.
