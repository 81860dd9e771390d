Run V1: hand-off views and the Liberty comparison
=================================================

``make views``, which ``make signoff`` ran in run G1's first sign-off
(commit a7d22c8), writes the abstract LEF, Liberty for SS and for FF, SPEF
for each corner and the SDC of each mode from the database that this
sign-off judged. ``make liberty_compare`` then times port paths of each
interface in each Liberty model and in the block itself. The SRAM macros
have typical timing only, so every figure here is an estimate.

Models
------

Each model is written by ``write_timing_model`` in a session with its
corner alone, from the func constraints without driving cells
(``flow/views_sdc.tcl``). The tool relates an arc to the ports where its
clock is defined and drops a clock that is defined only inside, so a first
model had no arc for the loop codes, the DFE outputs, ``tune_state`` or the
scan ports of the divided chains. The generator therefore also defines
clk_d2 and clk_d4 at the ``clk_fs`` port. Each clk_fs arc then appears
three times with equal values, and the model has no clock tree path for
``clk_fs``. ``dfe_clk`` stays a generated clock at its output port, so the
tool relates that port's arcs to the port itself (STA-1212 when read back),
and the model has no latency for the forwarded clock. A trial without
``dfe_clk`` in the model constraints gave the DFE data against ``dfe_clk``
within 0.1 ps of the block, but also a falling-edge clk_fs arc of -1,805 ps
that would corrupt a top, so the required form is kept. The tool leaves out
``set_timing_derate`` and writes one clock-to-output table for early and
late alike, so the models are nominal.

Comparison
----------

``flow/liberty_compare.tcl`` times the block flat (final database, SPEF of
the corner, func constraints) in one session, and a one-cell wrapper of
the model with the same clocks, drivers, 10 fF loads and derates in
another. The bound is 5 ps. Worst port of each group, in ps (block, model,
difference), on that same database. The later repair of commit 643eec7 did
not reach finishing, so the final database was still the one that the
sign-off judged:

.. list-table::
   :header-rows: 1

   * - Corner
     - Interface
     - Figure
     - Port
     - Block
     - Model
     - Difference
     - Over 5 ps
   * - SS
     - samples
     - hold
     - mod_q_sample[0]
     - 195.54
     - 172.21
     - -23.33
     - 4 of 4
   * - SS
     - samples
     - setup
     - mod_q_sample[0]
     - -108.91
     - -131.56
     - -22.65
     - 4 of 4
   * - SS
     - dither
     - c2q_max
     - mod_i_dither[3]
     - 523.96
     - 518.23
     - -5.73
     - 4 of 4
   * - SS
     - dither
     - c2q_min
     - mod_q_dither[3]
     - 474.41
     - 490.66
     - 16.25
     - 4 of 4
   * - SS
     - loop
     - c2q_max
     - mod_i_loop[0]
     - 650.51
     - 644.18
     - -6.33
     - 4 of 4
   * - SS
     - loop
     - c2q_min
     - mod_i_loop[0]
     - 547.61
     - 578.02
     - 30.41
     - 4 of 4
   * - SS
     - dfe
     - latency_max
     - -
     - measured
     - missing
     - -
     - 1 missing
   * - SS
     - dfe
     - latency_min
     - -
     - measured
     - missing
     - -
     - 1 missing
   * - SS
     - dfe
     - c2q_max
     - dfe_i[0]
     - 536.73
     - 530.66
     - -6.07
     - 5 of 5
   * - SS
     - dfe
     - c2q_min
     - dfe_valid
     - 452.05
     - 466.66
     - 14.61
     - 5 of 5
   * - SS
     - dfe
     - to_dfe_clk_max
     - -
     - measured
     - missing
     - -
     - 5 missing
   * - SS
     - dfe
     - to_dfe_clk_min
     - -
     - measured
     - missing
     - -
     - 5 missing
   * - SS
     - register
     - hold
     - reg_wdata[31]
     - 35.36
     - 18.24
     - -17.12
     - 6 of 6
   * - SS
     - register
     - setup
     - reg_wdata[31]
     - 51.11
     - 25.27
     - -25.84
     - 6 of 6
   * - SS
     - register
     - c2q_max
     - reg_ack
     - 389.14
     - 384.18
     - -4.96
     - 0 of 3
   * - SS
     - register
     - c2q_min
     - reg_rdata[31]
     - 334.33
     - 344.45
     - 10.12
     - 3 of 3
   * - FF
     - samples
     - hold
     - mod_q_sample[0]
     - 150.91
     - 137.44
     - -13.47
     - 4 of 4
   * - FF
     - samples
     - setup
     - mod_q_sample[0]
     - -96.75
     - -110.28
     - -13.53
     - 4 of 4
   * - FF
     - dither
     - c2q_max
     - mod_i_dither[3]
     - 306.35
     - 303.55
     - -2.80
     - 0 of 4
   * - FF
     - dither
     - c2q_min
     - mod_q_dither[3]
     - 283.79
     - 293.23
     - 9.44
     - 4 of 4
   * - FF
     - loop
     - c2q_max
     - mod_i_loop[0]
     - 380.43
     - 377.68
     - -2.75
     - 0 of 4
   * - FF
     - loop
     - c2q_min
     - mod_i_loop[0]
     - 323.51
     - 339.08
     - 15.57
     - 4 of 4
   * - FF
     - dfe
     - latency_max
     - -
     - measured
     - missing
     - -
     - 1 missing
   * - FF
     - dfe
     - latency_min
     - -
     - measured
     - missing
     - -
     - 1 missing
   * - FF
     - dfe
     - c2q_max
     - dfe_i[0]
     - 325.04
     - 322.51
     - -2.53
     - 0 of 5
   * - FF
     - dfe
     - c2q_min
     - dfe_valid
     - 279.43
     - 287.95
     - 8.52
     - 5 of 5
   * - FF
     - dfe
     - to_dfe_clk_max
     - -
     - measured
     - missing
     - -
     - 5 missing
   * - FF
     - dfe
     - to_dfe_clk_min
     - -
     - measured
     - missing
     - -
     - 5 missing
   * - FF
     - register
     - hold
     - reg_wdata[31]
     - 43.09
     - 35.12
     - -7.97
     - 6 of 6
   * - FF
     - register
     - setup
     - reg_wdata[31]
     - 6.1
     - -8.41
     - -14.51
     - 6 of 6
   * - FF
     - register
     - c2q_max
     - reg_ack
     - 208.76
     - 207.53
     - -1.23
     - 0 of 3
   * - FF
     - register
     - c2q_min
     - reg_rdata[31]
     - 182.5
     - 189.38
     - 6.88
     - 3 of 3

The input setup and hold constraints of the models are smaller than the
block's, because the models carry no on-chip variation. The earliest
clock-to-output is later in the models, because one table serves early and
late. The latest clock-to-output is within a few ps, the difference being
the clock port's driver. The DFE outputs against ``dfe_clk`` and the
latency of ``dfe_clk`` are missing. ``make liberty_compare`` therefore
fails, and the row ``liberty_compare`` in ``signoff/pending`` lists it. A
top that reads these models must add the block's on-chip variation to the
input constraints, take early clock-to-output from the Clock Table's
latencies, and take the latency of ``dfe_clk`` and clk_fs from the Clock
Table. ``make liberty_compare_bad`` passed: the compare flagged
``reg_rdata[0]`` with its arcs scaled by 1.05 (a difference of +13.2 ps
against -4.2 ps as built, SS).

Not checked: ``tune_state``, the resets and the scan ports, pin
capacitances and transition tables, models for shift mode or TT, and the
use of the LEF in a top-level placement and route.
