Run G14: release 1.2 and its ECO of release 1.3 from an empty build folder
==========================================================================

Run G14 is ``taskset -c 7-14 make signoff SIGNOFF_ARGS=--record
CLOCK_TABLE_RUN=G14 BACKEND_CPUS=7-14`` in a clean clone of commit 60f3ea7
with an empty build folder. It took 2 hours 16 minutes. While release
1.2's stages ran, and before any ECO stage had started, the clone was
moved to commit b82721a, whose ECO scripts are those of the trials E3 and
E4 (see Runs E1 to E5). Those commits change nothing that release 1.2's
stages read. Make kept the ECO rules of 60f3ea7, which differ from
b82721a's only in listing two more inputs of the route stage, so the ECO
stages ran the scripts of b82721a, and the ECO scripts of the final
commit are the same.

Release 1.2
-----------

.. code-block:: text

   SIGNOFF PASS outflow_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift PASS: 16 chains, 5837 flops, 611 shift cycles
   vt_share PASS: SLVT 1.43 % of 54544 cells, utilization 56.20 %

Every figure equals those of G12 and G13, and every own check and the
clock table passed.

ECO of release 1.3
------------------

.. code-block:: text

   netlist_patch: 8 new registers, 4 changed, 78 gates copied, 61 released gates reused, buffers of the cones left out
   placed 86 cells clear of 402239 wire and via shapes on M1 and M2
   round 1: 0 violations, 0 held nets in them
   PASS  frozen       7 of 7 items passed, 94 s
   PASS  lvs          7 of 7 items passed, 132 s
   FAIL  routing      5 of 7 items passed, 275 s
           fail rules/Corner_Spacing/M2: 29 ...: _01227_ and eco__42714_ at 106.551 83.907 um, ...
           fail rules/Corner_Spacing/M3: 41 ...: _00504_ and eco__45837_ at 95.535 59.463 um, ...
   FAIL  drc          3 of 5 items passed, 326 s
           fail rule/M2.S.6: 6 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 9 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL outflow_dec_eco (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

The three repair sessions added a hold buffer in front of three scan
inputs of chain 14, each within 8 ps of a hold miss at FF in func mode,
where a new flop now drives the next stage's SI pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO
     - Target
   * - cells added, removed, moved
     - -
     - 89, 20, 0
     - 150, 50 at most
   * - nets rerouted
     - -
     - 226
     - 1,200 at most
   * - setup, func, SS / TT / FF
     - +78.6 / +298.6 / +346.4 ps
     - +78.8 / +299.0 / +346.8 ps
     - met
   * - hold, func, SS / TT / FF
     - +26.6 / +16.6 / +9.7 ps
     - +26.8 / +16.4 / +7.6 ps
     - met
   * - hold, shift, SS / TT / FF
     - +25.8 / +16.6 / +10.0 ps
     - +25.8 / +16.4 / +7.6 ps
     - met
   * - clk_d4 sinks, skew at SS
     - 1,714, 67.7 ps
     - 1,722, 68.3 ps
     - 80 ps
   * - clk_fs/clk_d4, clk_d2/clk_d4 skew at SS
     - 61.1, 38.8 ps
     - 61.6, 39.2 ps
     - 80 ps
   * - standard cells, utilization, SLVT
     - 54,544, 56.20%, 1.43%
     - 54,613, 56.24%, 1.43%
     - 53% at floorplan, 25%
   * - wire, power, IR drop
     - 386,222 um, 48.59 mW, 1.13%
     - 388,675 um, 48.60 mW, 1.13%
     - 2.5%
   * - router and deck markers
     - 0, 0
     - 70, 15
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
register clocks in both modes, and the clock table with every target met.

Every marker of the routing and deck checks is a corner-to-corner spacing
between a net that the ECO routed and a held neighbour. The routing
session holds the other nets as special wiring, and the router applies no
corner spacing against special wiring, so it reported none. Run E5 took up
the held nets of the stage's markers and routed them with the changed
nets, as for shorts, and the markers did not fall (73, 69 and 78 in three
rounds), since each round met new held neighbours. A probe that kept the
held nets as ordinary wires without guides began the detailed route with
1,991 violations after its first pass and was stopped. The two checks stay
open in ``signoff/pending``, so release 1.3 is not signed off and no
release run of its configuration was made. Release 1.2 stays the
signed-off release.

``runs/g14_eco.png`` shows release 1.2 (left) beside the ECO database
(right), with the ECO's 89 new cells as green marks. It was written by
``eco/layout_image.py`` from the two databases of G14.
