Runs E8 to E10: corner spacing of the release 1.3 ECO
=====================================================

Run G14 left 70 corner-spacing markers of the router's checker and 15 of
the deck in the ECO database, each between a net that the ECO routed and a
held neighbour. These trials started from G14's placed ECO stage
(``7_2_place``) or, for E10, from G14's database of release 1.2, in clones
whose build folder was a copy of G14's. Each was judged by the router's
checker and by
``signoff run signoff/outflow_dec_eco.toml --only routing,drc,lvs,frozen,slack``
with its own ``--out`` where it reached a final database.

The markers of run G14
----------------------

Read from the checker's reports of G14's sign-off (the ``tile*.rpt`` of
its routing check) and from the wires of G14's ECO database:

.. list-table::
   :header-rows: 1

   * - Layer
     - Markers
     - Gap across the tracks
     - Stagger of the ends
     - Corner to corner
   * - M2
     - 29
     - 18 nm (neighbouring horizontal tracks)
     - 8 nm
     - 19.7 nm
   * - M3
     - 35
     - 18 nm (neighbouring vertical tracks)
     - 8 nm
     - 19.7 nm
   * - M3
     - 6
     - 18 nm
     - 2 nm
     - 18.1 nm

In every marker both shapes are via pads: a pad of the routed net and one
of the held net sit on neighbouring tracks, on neighbouring crossing
tracks 36 nm apart, so that their corners face each other across a gap
of 18 nm by 8 (or 2) nm. The rule is ``CORNERSPACING CONVEXCORNER ...
SPACING 0.02`` of the technology LEF on M2 and M3, which the checker
applies to a box in x and y, and the deck's M2.S.6 and M3.S.6 (20 nm,
corner to corner) flagged 15 of the 70. In each marker one net was routed
by the ECO, in the session in which the other nets were held as special
wiring, to which the router applies no corner spacing, and the other was
held.

E8: the router's incremental route on the placed stage
------------------------------------------------------

The routing stage read G14's ``7_2_place`` database as it stood, every net
keeping its wires and its stored guides. The 203 changed nets were taken
up (117 had wires). An incremental global route gave them guides; the 86
nets that the netlist stage had created were made again in the session
under their own names, since the incremental route takes up only nets
known when it starts (the first try ended with 86 changed nets without
guides). ``pin_access`` computed access points for every pin, and
``detailed_route`` ran to its end.

Two stops came first, both from the stored guides:

- 17 held nets had guides that missed one of their pins; they were marked
  for the incremental route, which gave them new guides, and kept their
  wires.
- ``[ERROR DRT-0222] Pin hold17325/Y is not visited by any guide``, on 7
  nets of one pin: the outputs of released hold buffers on scan chain 14
  whose loads the placement stage had taken (see E10). Their guides were
  taken off.

The detailed route then ran five iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1361.
   [INFO DRT-0199]   Number of violations = 585.
   [INFO DRT-0199]   Number of violations = 567.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

It took 16 min 48 s at 8 threads, with a peak of 20.8 GB. Of the first
pass's violations, 213 were M1 spacing and 368 M2 spacing, which the
fourth pass removed. Against the DEF of release 1.2, 595 nets had other
wiring, 392 of them outside the ECO's list: the first pass works over the
whole block (with nothing to route, a later run's pass found 881
violations, see E10), and most nets come out as they were.

E9: blockages at the markers, held nets never taken up
------------------------------------------------------

The routing session of G14 was kept, and rounds of repair followed it: the
stage was checked with the router's checker over the routed nets' area,
the routed net of each marker was taken up and routed again in the
routing session with a routing blockage on that layer, and every other
net stayed held. Blockages only accumulate.

- With the marker's box grown by 20 nm as the blockage, the first repair
  session left 50 violations, 13 of them shorts, several against the
  blockages. A box grown on all sides also covers the routed net's own
  track beside the marker, and the router keeps its spacing to a
  blockage as well.
- With a 20 nm square from the held corner towards the routed one, the
  first repair session left 19, 5 of them shorts against blockages: each
  at a pin of two or three tracks whose only access point lies beside the
  held corner (for example the B1 pin of ``u_reg_port.g_656``, 94 nm
  high, beside a held corner at 120.481, 63.632 um).
- With that square, and the held net of a marker that came back at a
  blockage already placed taken up with the routed net (its blockage
  removed), the rounds gave:

.. code-block:: text

   repair round 1: 73 violations of routed nets, 47 routed nets in them
   repair round 1: 47 nets taken up, 0 of them held, 69 blockages
   repair round 2: 46 violations of routed nets, 38 routed nets in them
   repair round 2: 38 nets taken up, 3 of them held, 97 blockages
   repair round 3: 23 violations of routed nets, 25 routed nets in them
   repair round 3: 25 nets taken up, 5 of them held, 105 blockages
   repair round 4: 35 violations of routed nets, 16 routed nets in them
   repair round 4: 16 nets taken up, 0 of them held, 124 blockages
   repair round 5: 23 violations of routed nets, 20 routed nets in them
   repair round 5: 20 nets taken up, 3 of them held, 129 blockages
   repair round 6: 25 violations of routed nets, 14 routed nets in them
   repair round 6: 14 nets taken up, 0 of them held, 143 blockages
   repair round 7: 16 violations of routed nets, 14 routed nets in them
   repair round 7: 14 nets taken up, 0 of them held, 146 blockages
   repair round 8: 10 violations of routed nets, 11 routed nets in them
   repair round 8: 11 nets taken up, 1 of them held, 146 blockages
   repair round 9: 16 violations of routed nets, 16 routed nets in them
   WARNING: routing violations of 16 routed nets left after 8 repair rounds

After the eighth round 16 violations of routed nets were left (the
checker's report over the area held 14 corner-spacing markers), and 12
held nets had been taken up after all. The rounds did not converge. A blockage keeps the net that it was placed
for off the held corner, but the routing session still applies no corner
spacing to held wiring, so each rerouted net meets other held corners;
and a blockage also bars a routed wire from passing along the
neighbouring track, which is legal, so that pins beside held corners are
left with no access. Each round took about 10 minutes. The scripts of E9
were not committed.

A non-default rule of 20 nm spacing or more for the changed nets (the
third approach) was not tried, since E8 cleared every marker.

E10: the chosen stage through the ECO, with the scan links mended
-----------------------------------------------------------------

The routing stage of E8 became ``eco/route.tcl`` (commit 8f443df).

E8's one-pin nets showed a fault of the placement stage: it stitched
chain 14 again from its first member, connecting each scan input to the
output of the member before, and so bypassed the 7 hold buffers that the
released flow had put on links of that chain, leaving their outputs
without a load. The stage now changes only the links that take new flops:
the first new flop of a link takes the net that reached the next released
member, through its hold buffer where there is one, and the next released
member takes the last new flop's output (commit 7d8fc12). The ECO then
changes 189 nets instead of 203, and the hold repair at FF finds no
changed endpoint within 8 ps (G14 added 3 buffers there), so 86 cells are
added.

``make eco_layout`` ran the stages from the netlist in a clone of commit
7d8fc12, moved to b50c66b (a comment of the routing stage) while its
placement stage ran.
Since no repair session changed a net, the second routing stage was then
run by hand from commit 85d2a28, which takes its input as it stands when
there is nothing to route (b50c66b's stage had started a detailed route
of the whole block, 881 violations in its first pass, for no change), and
``7_final`` was streamed by hand.

.. code-block:: text

   held nets whose guides miss a pin: 17, nets of one pin whose guides are taken off: 0
   nets to route: 189, wires taken up: 103
   [INFO DRT-0199]   Number of violations = 1371.
   [INFO DRT-0199]   Number of violations = 588.
   [INFO DRT-0199]   Number of violations = 574.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   after detailed route: 0 violations, 0 nets without wires

The detailed route took 19 min 20 s at 8 threads, with a peak of 21.8 GB.
Sign-off's ``--only routing,drc,lvs,frozen,slack``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 66 s
   PASS  frozen       7 of 7 items passed, 69 s
   PASS  lvs          7 of 7 items passed, 104 s
   FAIL  routing      6 of 7 items passed, 206 s
           fail pending/*: nothing fails under the pending row outflow_dec_eco:routing: remove the row
   FAIL  drc          3 of 4 items passed, 273 s
           fail pending/*: nothing fails under the pending row outflow_dec_eco:drc: remove the row

No router or deck marker was left; the two checks failed only on their
pending rows, which were then taken out (commit 2e9960d).

The router's first pass also gives held nets other wiring. Against the
DEF of release 1.2, the routing stage's database had 583 nets with other
wiring, 394 of them outside the ECO's list, and 280 of the block's 1,408
clock nets among them (the clk_fs trunk and tree nets with their
non-default rules too). The two of them read (``clk_fs_trunk_015479`` and
``clknet_0__10528_``) had other via positions and stub segments; the
cells and pins of the tree are unchanged, as the frozen check's
clock tree item shows. The clock table of the release run judges the clocks on the
ECO database. The figures of
that run: 86 cells added, 20 removed, none moved or resized, 598 nets
rerouted (G14: 226); setup +78.5, +298.5 and +346.4 ps in func mode at SS,
TT and FF; hold +27.0, +16.7 and +9.5 ps in func mode and +25.9, +16.7 and
+9.8 ps in shift mode (G14: +7.6 ps at FF in both).

Summary
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Router markers
     - Deck markers
     - Nets rerouted
   * - G14
     - routing session with held special wiring
     - 70
     - 15
     - 226
   * - E8
     - router's incremental route, routing stage only
     - 0 (router's own count)
     - not run
     - 595 nets with other wiring than 1.2's DEF
   * - E9
     - blockages at the markers, eight rounds
     - 16 violations of routed nets left, not converging
     - not run
     - not counted
   * - E10
     - E8's stage through the ECO, scan links mended
     - 0
     - 0
     - 598
