Run H1: first build of release 2.0 at 1228.8 MHz
=================================================

Run H1 is ``taskset -c 0-7 make finish BACKEND_CPUS=0-7`` from an empty
build folder on commit 0da22c8, the first commit with the flags in the
sources, clk_fs's period as ``FS_PERIOD_PS`` and the flow at 813.802 ps on
the fixed core. The routed-database stages ran the ``flow/eco.tcl`` of
commit 94a640a, which gives every shift-mode path between trees the extra
hold uncertainty and routes the block globally before the slew session.
Both configurations were then run in full on its database. It was a
trial: the register port's withdrawn-request state (commit a856c3c) came
after it, so its netlist still has the fault that the locked bench's
resets run finds at 1228.8 MHz.

The flow's own slack of clk_fs at SS, against G15's build of release 1.2
at 904.225 ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - G15 at 904.225 ps
     - H1 at 813.802 ps
   * - placement (``3_3_place``)
     - +66.4
     - +18.4
   * - clock tree (``4_1_cts``)
     - +46.2
     - +10.3
   * - global route, repaired (``5_1_grt``)
     - +43.0
     - +16.2
   * - routed, extracted (``5_3_eco_setup``)
     - +74.3
     - +28.6
   * - last routing session (``5_5_eco``)
     - +78.6
     - +25.2

Global route had no overflow on any layer (M2 at 47% of its resources).
Synthesis at 814 ps gave 49,633 cells, and the clock tree's hold repair
took 2,014 buffers (1,679 in G15), the shift-mode sessions at global route
709 and 104 (356 and 29). The shift-mode repair on the routed database
found 610 capture pins on paths between two trees and gave them 16 ps of
hold uncertainty, where G15 gave it to the 80 pins of the register port's
clk_reg crossings, and added 333 buffers (213). The slew session's first
global route left no net on guides that miss a pin (EST-0026 was printed
769 times for G15's ``5_4_eco_shift`` database before that route, and not
once after it), found 7 pins over their limits, upsized one driver, and
left none after its incremental route.

Sign-off of the database, each configuration in full:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``outflow_dec`` (1105.92 MHz)
     - ``outflow_dec_1229`` (1228.8 MHz)
   * - setup, func, SS / TT / FF (ps)
     - +115.6 / +283.0 / +344.0
     - +25.2 / +192.6 / +253.6
   * - hold, func, SS / TT / FF (ps)
     - +28.0 / +16.7 / +8.2
     - +28.0 / +16.7 / +8.2
   * - hold, shift, SS / TT / FF (ps)
     - +28.0 / +16.7 / +7.6
     - +28.0 / +16.7 / +7.6
   * - static IR drop
     - 1.13% (7.12 mV)
     - 1.25% (7.88 mV)
   * - power (bench workload, SS)
     - 48.5 mW
     - 53.5 mW
   * - utilization, placed cells
     - 56.51%, 55,415
     - 56.51%, 55,415

.. code-block:: text

   FAIL  rtl          5 of 6 items passed
           fail registers: 69 of 5944 registers' next states differ from the RTL: u_reg_port.reg_ack, u_reg_port.reg_rdata[0], ...
   FAIL  record       19 of 20 items passed
           fail setup_slack_ns: 0.1156, recorded as 0.078628 (within 0.0181)
   SIGNOFF FAIL outflow_dec (not signed off): 27 passed; failed: rtl, record

   FAIL  gatesim      14 of 18 items passed
           fail synth/test=resets: fails from seed1, seed2, seed3, ones: ... register-port reset trial 15 ...
   SIGNOFF FAIL outflow_dec_1229 (not signed off): 23 passed; failed: gatesim, rtl, record; open: bench, coverage, mutants

Every other check passed in both. The rtl and gate-level failures are the
register-port fix that came after the netlist, and the record holds
release 1.2's figures, so none of them needs a change of the flow. The
1228.8 MHz grade closed setup at SS with 25.2 ps on the first build, so
SLVT on the paths (still 8 cells at placement), useful skew and RTL
changes in the post-filter, the levers of run S1, were not needed. Shift-
mode hold at FF came out at +7.6 ps, under the repair's 8 ps margin but
met.

The views, the Liberty comparison, the own checks and the clock table ran
on H1's database afterwards (``make views liberty_compare`` and ``make
own_checks clock_table clock_table_bad`` on the final database, four
processors), and all passed beside their bad inputs:

.. code-block:: text

   SS: PASS: 18624 figures, 0 over 5.0 ps, 0 optimistic, 0 missing, 0 ports unexpectedly without a figure, 0 warnings
   FF: PASS: 18624 figures, 0 over 5.0 ps, 0 optimistic, 0 missing, 0 ports unexpectedly without a figure, 0 warnings
   scan_shift PASS: 16 chains, 5845 flops, 611 shift cycles
   vt_share PASS: SLVT 1.52 % of 55415 cells, utilization 56.51 %
   SS    clk_fs                             3497    255.7    328.5    292.9     72.8  latency 350, skew 80      ok
   SS    clk_fs/clk_d4                      1160    305.3    370.7    322.0     65.4  skew 80, lead 60          ok (lead 33.4)

The clk_fs to clk_d4 crossing skew of 65.4 ps at SS is 8.0% of the
813.802 ps period (61.1 ps and 6.8% of 904.225 ps in G12). The bounded rows
of the table are judged at the flow's period, one clk_d4 period of
3,255.2 ps.
