Run G16: release run of release 2.0
===================================

Run G16 is ``taskset -c 0-7 make signoff SIGNOFF_ARGS=--record
CLOCK_TABLE_RUN=G16 BACKEND_CPUS=0-7`` in a clean clone of commit ec749f0
with an empty build folder, the checkout not moved while it ran. Commit
ec749f0 is the last that changes an input of the run; later commits change
only the README, the documents and runs/. It started at 16:17 and ended at 18:40 (2 hours 23 minutes), with exit
status 0. It builds
the one database of release 2.0 at 1228.8 MHz and signs it off at both
grades. Runs R3 and R4 are then ``signoff run signoff/outflow_dec.toml
--release`` and ``signoff run signoff/outflow_dec_1229.toml --release`` on
the same build. The clone has no locked reference beside it, so the lock
check reports N/A there; ``signoff lock`` passes at the commit.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN outflow_dec_1229 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS outflow_dec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The 1105.92 MHz configuration passed every check. The 1228.8 MHz
configuration passed every check but the four that run the locked bench's
limits run at that period, which fails on the RTL, on the synthesized
netlist and on the final netlist alike, and which ``tb/pending`` lists
(see the README, Status). Every other run of the locked bench, the bypass
bench and the register-port bench passed at both periods on the RTL and
both netlists, the resets run among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``outflow_dec`` (1105.92 MHz)
     - ``outflow_dec_1229`` (1228.8 MHz)
   * - setup, func, SS / TT / FF (ps)
     - +111.4 / +288.7 / +341.9
     - +21.0 / +198.3 / +251.5
   * - hold, func, SS / TT / FF (ps)
     - +22.4 / +14.9 / +10.0
     - +22.4 / +14.9 / +10.0
   * - hold, shift, SS / TT / FF (ps)
     - +19.8 / +14.9 / +1.8
     - +19.8 / +14.9 / +1.8
   * - setup, shift, SS (ps)
     - +3551.2
     - +3189.6
   * - static IR drop
     - 1.13% (7.13 mV)
     - 1.25% (7.88 mV)
   * - power (bench workload, SS)
     - 48.5 mW, 36.0 mW of it the macros
     - 53.4 mW, 39.9 mW of it the macros
   * - utilization, cells
     - 56.26%, 54,723 placed (49,590 synthesized)
     - the same database
   * - die area
     - 22,549.2 um2
     - the same database

Shift-mode hold at FF is +1.8 ps on ``u_reg_port.request_wdata[16]`` to
``u_reg_port.field_wdata[16]``, a path from the clk_reg tree to the clk_d4
tree that shift mode times as one clock. The shift session on the routed
database gave it 16 ps of hold uncertainty, as every path between trees,
and the last route of the block took the rest of its margin. It is met,
but under the 8 ps to which the repair aims, as in run G8 (+4.4 ps on a
register-port path).

The flow's own slack of clk_fs at SS was +19.2 ps at placement, +10.6 ps
after the tree, +17.3 ps at global route with no overflow, and +21.0 ps
after the last routing session, which sign-off read to the tenth of a ps.
The floorplan check read 53.02% at floorplan. The shift-mode repair gave
610 capture pins between trees the extra uncertainty and added 296 hold
buffers, and the slew session judged every net on complete guides (no
EST-0026) and found no pin over its limit.

The mutants check at a release counts the design's own bench alone: 28 of
30 over all modules and 17 of 20 in control logic. The survivors are the
three of ``halfband_d2`` (run M2), mutant 13 of ``clock_mux`` and mutant
91 of ``reg_port``, which the bypass and register-port benches catch.

Release runs
------------

.. code-block:: text

   R3: SIGNOFF PASS outflow_dec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   R4: SIGNOFF FAIL outflow_dec_1229 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults

At a release nothing may be open, so the four listed checks fail R4. The
record check passed in both (20 of 20 figures in R4).

Views and own checks
--------------------

.. code-block:: text

   SS: PASS: 18624 figures, 0 over 5.0 ps, 0 optimistic, 0 missing, 0 ports unexpectedly without a figure, 0 warnings
   FF: PASS: 18624 figures, 0 over 5.0 ps, 0 optimistic, 0 missing, 0 ports unexpectedly without a figure, 0 warnings
   scan_shift PASS: 16 chains, 5846 flops, 611 shift cycles
   reset_x PASS: no output unknown over 702 clk_fs cycles from the 12th edge of the power-up reset, through one more reset of each kind
   reset_start PASS
   vt_share PASS: SLVT 1.45 % of 54723 cells, utilization 56.26 %
   check_clocked PASS: func mode, 5864 register clock pins clocked, every endpoint constrained
   check_clocked PASS: shift mode, 5864 register clock pins clocked, every endpoint constrained
   SS    clk_fs                             3497    267.0    328.9    293.2     61.9  latency 350, skew 80                     ok
   SS    clk_fs/clk_d4                      1160    301.8    365.8    320.1     64.0  skew 80, lead 60                         ok (lead 36.3)

Each bad input was rejected. The Liberty views were written at the flow's
period and serve both grades, and the comparison judges port timing, which
carries no period; it was not repeated at 904.225 ps. The clock table
(``doc/clock_table.rst``) judges the bounded rows at one clk_d4 period of
the flow's grade, 3,255.2 ps, the tighter of the two. The clk_fs to clk_d4
crossing skew of 64.0 ps at SS is 7.9% of 813.802 ps.

The layout picture ``runs/g16_final.png`` is drawn from this run's final
database by ``flow/layout_image.py``.
