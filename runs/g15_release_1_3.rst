Run G15: release run of release 1.2 and its ECO of release 1.3
==============================================================

Run G15 is ``taskset -c 0-7 make signoff SIGNOFF_ARGS=--record
CLOCK_TABLE_RUN=G15 BACKEND_CPUS=0-7`` in a clean clone of commit 2e9960d
with an empty build folder, the checkout not moved while it ran. Commit
2e9960d is the last that changes an input of the run; later commits change
only the README, the documents and runs/. It started at 05:21 and ended
at 07:57 (2 hours 36 minutes), with exit status 0. Run R2 is then
``signoff run signoff/outflow_dec_eco.toml --release`` on the same build.

Release 1.2
-----------

.. code-block:: text

   SIGNOFF PASS outflow_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift PASS: 16 chains, 5837 flops, 611 shift cycles
   vt_share PASS: SLVT 1.43 % of 54544 cells, utilization 56.20 %

Every figure equals those of G12, G13 and G14 (its ``6_final.def`` equals
G14's byte for byte), and every own check and the clock table passed.

ECO of release 1.3
------------------

.. code-block:: text

   netlist_patch: 8 new registers, 4 changed, 78 gates copied, 61 released gates reused, buffers of the cones left out
   placed 86 cells clear of 402239 wire and via shapes on M1 and M2
   held nets whose guides miss a pin: 17, nets of one pin whose guides are taken off: 0
   nets to route: 189, wires taken up: 103
   after detailed route: 0 violations, 0 nets without wires
   SIGNOFF PASS outflow_dec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The routing stage's detailed route ran five passes (1,371, 588, 574, 1
and 0 violations) in 18 minutes at 8 threads, with a peak of 21.3 GB.
The hold repair found no changed endpoint within 8 ps of a miss, so the
second routing stage had nothing to route. The final DEF and netlist of
the ECO equal those of trial E10 byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO
     - Target
   * - cells added, removed, moved
     - -
     - 86, 20, 0
     - 150, 50 at most
   * - nets rerouted
     - -
     - 598
     - 1,200 at most
   * - setup, func, SS / TT / FF
     - +78.6 / +298.6 / +346.4 ps
     - +78.5 / +298.5 / +346.4 ps
     - met
   * - hold, func, SS / TT / FF
     - +26.6 / +16.6 / +9.7 ps
     - +27.0 / +16.7 / +9.5 ps
     - met
   * - hold, shift, SS / TT / FF
     - +25.8 / +16.6 / +10.0 ps
     - +25.9 / +16.7 / +9.8 ps
     - met
   * - clk_d4 sinks, skew at SS
     - 1,714, 67.7 ps
     - 1,722, 67.9 ps
     - 80 ps
   * - clk_fs/clk_d4, clk_d2/clk_d4 skew at SS
     - 61.1, 38.8 ps
     - 62.3, 38.6 ps
     - 80 ps
   * - standard cells, utilization, SLVT
     - 54,544, 56.20%, 1.43%
     - 54,610, 56.24%, 1.43%
     - 53% at floorplan, 25%
   * - wire, power, IR drop
     - 386,222 um, 48.59 mW, 1.13%
     - 388,705 um, 48.60 mW, 1.13%
     - 2.5%
   * - router and deck markers
     - 0, 0
     - 0, 0
     - 0
   * - scan chain 14
     - 424 flops
     - 432 flops
     - even, one tree

On the ECO database the views' Liberty comparison passed at SS and FF
(18,624 figures each, none over 5 ps, optimistic or missing, and its bad
input rejected), and the own checks passed beside their bad inputs: scan
shift through 16 chains and 5,845 flops, the four-state reset check and
the power-up reset check on the patched RTL, the threshold share, the
register clocks in both modes (5,863 clock pins), and the clock table with
every target met. ``doc/clock_table.rst`` is the ECO database's table of
this run, and ``runs/signoff.csv`` holds the recorded figures of both
configurations.

Release run R2
--------------

``signoff run signoff/outflow_dec_eco.toml --release --out
build/signoff/eco_release`` in G15's clone, after its ``make signoff``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS outflow_dec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release only the design's own bench counts for mutants: 28 of 30
caught in the whole design (93.3%, at least 85) and 18 of 20 in control
(90%, at least 70). Besides the three survivors in ``rtl/halfband_d2.sv``
of run M1, mutant 13 survives the own bench: the select of
``u_clock_reset.u_mux_d2`` stuck at 0 at the select inverter of
``u_mux_reg`` (``rtl/clock_mux.sv``, line 11), which sign-off's own stimulus
of its ordinary run catches. No better test for it was written in this
run; it is listed as open in the README.

Picture
-------

``runs/g15_eco.png`` shows release 1.2 (left) beside the ECO database
(right), with the ECO's 86 new cells as green marks. It was written by
``openroad -python eco/layout_image.py`` from the two databases of G15.
