Run G17: release run of release 2.0 at both grades
==================================================

Run G17 is ``taskset -c 0-7 make signoff SIGNOFF_ARGS=--record
CLOCK_TABLE_RUN=G17 BACKEND_CPUS=0-7`` in a clean clone of commit 0f9b1f3
with an empty build folder, the checkout not moved while it ran. Commit
6a18ca4 is the last that changes an input of the run; the two commits after
it change only the README and runs/. The run started at 22:43 and ended at
01:33 (2 hours 50 minutes), with exit status 0. For its first 24 minutes a
CI run (``bash .ci/run`` in another clean clone of 0f9b1f3, on cores 8 to
14, with an empty HOME) shared the machine; it passed in 24 minutes.

G17 builds the one database of release 2.0 at 1228.8 MHz and signs it off
at both grades, with the main bench of run L1 (the mended limits run and the
runs ``clocks``, ``reg_reset`` and ``fs_reset``). Runs R5 and R6 are then
``signoff run signoff/outflow_dec.toml --release`` and ``signoff run
signoff/outflow_dec_1229.toml --release`` on the same build, each under
``taskset`` on seven cores of their own, side by side. The clone has no
locked reference beside it, so the lock check reports N/A there;
``signoff lock`` passes at the commit.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS outflow_dec_1229: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS outflow_dec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both configurations passed every check. The bench passed 16 of 16 items at
each grade, the twelve runs of the main bench among them; the gate-level
simulation passed 24 of 24 items at each grade (each run on the synthesized
and the final netlist, from three random starts and from all ones).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``outflow_dec`` (1105.92 MHz)
     - ``outflow_dec_1229`` (1228.8 MHz)
   * - setup, func, SS / TT / FF, the worse of register and output paths (ps)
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
   * - static IR drop, worst rail
     - 1.13% (7.13 mV)
     - 1.25% (7.88 mV)
   * - power (bench workload, SS)
     - 48.5 mW, 36.0 mW of it the macros
     - 53.4 mW, 39.9 mW of it the macros
   * - lines, branches (all benches)
     - 99.3%, 99.0%
     - 99.3%, 99.0%
   * - lines, branches (main bench alone)
     - 99.3%, 98.7%
     - 99.3%, 98.7%
   * - mutants caught by the main bench alone, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - utilization, cells
     - 56.26%, 54,723 placed (49,590 synthesized)
     - the same database
   * - die area
     - 22,549.2 um2
     - the same database

The mutants check at a release counts the main bench alone, and it now
catches mutants 13 (``clock_mux``, by the ``clocks`` run) and 91
(``reg_port``, by ``fs_reset`` at 1105.92 MHz and ``reg_reset`` at
1228.8 MHz), as in run L1. The three survivors are those of
``halfband_d2`` that run M2 argues cannot change an output. Sign-off
names one failing run per mutant, and for mutant 6 (``rtl/retune.sv``,
``rst_d4`` inverted in the logic of ``state_valid``) this run names
``tracking`` at both grades where run L1 named ``retune``. The mutated
bench of this run was then run by hand with mutant 6 on ``retune`` and
``tracking`` at both grades, and all four runs failed (25 errors in
``retune`` and 7 in ``tracking`` at each grade); without a mutant the same
bench passed ``retune`` at 1105.92 MHz. The other mutants of
``rtl/retune.sv`` (20, 28, 94, 106, 107, 110) are named under the same
runs as in L1.

Against run G16
---------------

The RTL, the constraints and the flow did not change between commit ec749f0
(run G16) and this commit; the main bench, the design descriptions' list of
bench runs, ``tb/pending`` and the own checks did. Run G16's build folder is
not on this machine, so its final DEF was not compared with this run's. The
figures say that the database is the same: ``--record`` wrote all 18
figures of each configuration to ``runs/signoff.csv`` and left the file
unchanged against G16's rows (wire length 386,568 um, cell area
7,694.76 um2, setup slack 0.111414 and 0.020991 ns, hold slack 0.001806 ns
among them); every slack, IR drop and power figure in the table equals
G16's; the clock table equals G16's in every row, its run name apart; and
the layout picture that ``flow/layout_image.py`` draws from the final
database, ``runs/g17_final.png``, is byte for byte the picture of G16.

Shift-mode hold at FF is +1.8 ps on ``u_reg_port.request_wdata[16]`` to
``u_reg_port.field_wdata[16]``, as in G16: met, but under the repair's
8 ps margin.

Release runs
------------

.. code-block:: text

   R5: SIGNOFF PASS outflow_dec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   R6: SIGNOFF PASS outflow_dec_1229: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

At a release nothing may be open, the mutants and coverage checks count the
main bench alone, and the record check compares the figures with
``runs/signoff.csv``.

Views and own checks
--------------------

The views of the final database were written to the build folder: the
abstract (``6_final.lef``), netlist, GDS, parasitics at SS and FF, late
and early Liberty views at SS and FF, and the constraints of each mode at
each grade (``6_final_func_1106.sdc``, ``6_final_func_1229.sdc``,
``6_final_shift_1106.sdc``, ``6_final_shift_1229.sdc``), each the mode's
file with clk_fs's period in ps set ahead of it.

.. code-block:: text

   SS: PASS: 18624 figures, 0 over 5.0 ps, 0 optimistic, 0 missing, 0 ports unexpectedly without a figure, 0 warnings
   FF: PASS: 18624 figures, 0 over 5.0 ps, 0 optimistic, 0 missing, 0 ports unexpectedly without a figure, 0 warnings
   scan_shift PASS: 16 chains, 5846 flops, 611 shift cycles
   reset_x PASS: no output unknown over 702 clk_fs cycles from the 12th edge of the power-up reset, through one more reset of each kind
   reset_start PASS
   vt_share PASS: SLVT 1.45 % of 54723 cells, utilization 56.26 %
   check_clocked PASS: func mode, 5864 register clock pins clocked, every endpoint constrained
   check_clocked PASS: shift mode, 5864 register clock pins clocked, every endpoint constrained
   limits_late_step PASS: outflow_dec fails the limits run on the late first step
   limits_late_step PASS: outflow_dec_1229 fails the limits run on the late first step
   SS    clk_fs                             3497    267.0    328.9    293.2     61.9  latency 350, skew 80                     ok
   SS    clk_fs/clk_d4                      1160    301.8    365.8    320.1     64.0  skew 80, lead 60                         ok (lead 36.3)

Each bad input was rejected (``scan_shift_bad``, ``reset_x_bad``,
``reset_start_bad``, ``vt_share_bad``, ``registers_clocked_bad`` and the
clock table's targets scaled by 0.1). In ``limits_late_step`` the planted
fault, a first step one settled dump late, failed the limits run of both
configurations with the first step of state 9 at 368 clk_fs edges after its
codes loaded, against 336. The clock table (``doc/clock_table.rst``)
judges the bounded rows at one clk_d4 period of the flow's grade,
3,255.2 ps, the tighter of the two.
