Run P2: one placement for three netlists
========================================

The flow of release 1.0 placed the 1.0 netlist well (run G5), but the same
flow on a netlist two clock gates smaller (runs G6 and G7) gave 29.6% more
legalized wire. Run P2 places three netlists with the flow of release 1.1
and compares them at the same points of global placement and after global
route.

Cause
-----

The placer logs of G5 and G7, read in an earlier session on the machine
that ran them (their build folders are not kept), agree to iteration 280.
The runs part at the placer's second timing-driven step, at an overflow of
0.19. The 1.0 flow left the placer's keep setting of that step at its
default, and the step's trial repair stayed in the netlist. In G7 it took
out 10,317 buffers and put in 1,206, which cut the placer's
instance count by 15.9% and moved the target density from 0.678 to 0.610, and from
there the two runs followed different courses:

.. list-table::
   :header-rows: 1

   * - Figure
     - G5 (1.0 flow, 1.0 netlist)
     - G7 (1.0 flow, gates taken out)
   * - HPWL at iteration 320 (um)
     - 268,839
     - 305,393
   * - HPWL at the last iteration (um)
     - 266,950
     - 358,473
   * - legalized HPWL (um)
     - 297,280
     - 385,349
   * - wire after detailed route (um)
     - 368,771
     - 467,587

The trial repair works on the timing of the moment, so a netlist that
starts differently gets a different repair. The start did differ. The
seeding in ``flow/global_place.tcl`` drew one random sequence in instance
order, so a netlist that loses two cells started every later cell
elsewhere, and the runs agreed to iteration 280 only because the placer
soon forgets its start.

Fix
---

Commit 37aa1f7 seeds each cell inside its unit's guide at a point taken
from a CRC-32 of its own name (``zlib crc32``), so a cell starts at the
same point whatever cells the netlist gains or loses. It also sets
``-keep_resize_below_overflow 0``, so both timing-driven steps only weight
nets and keep none of their trial buffers. Buffering and sizing stay with
the placement repair (``3_3_place``), which runs after legalization on the
whole netlist. The placer now reports each step as virtual:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: true.
   [INFO GPL-0101]    Iter: 245, overflow: 0.194, keep resizer changes at: 0, HPWL: 273593389
   [INFO GPL-1001] Global placement finished at iteration 294
   [INFO GPL-1013] Total timing-driven delta area: 0.00 (+0.00%)

Runs
----

Each netlist went through global route with the same flow (commit
9b2d4d3), four or eight threads:

- G8, the 1.1 netlist (synthesis takes out clock gates held open), is the
  release run (its own record).
- ``make placement_1_0``: the 1.0 netlist, rebuilt by synthesis with
  ``KEEP_OPEN_CLOCK_GATES=1``, so that it keeps the two gates of
  ``u_retune``. The flow's check of register clocks is left out, since it
  rejects this netlist.
- ``make placement_resized``: the same 1.0 netlist with every 75th logic
  cell, in name order, one drive strength up at the floorplan
  (``tests/cases/resize_cells.tcl``), which resized 316 of 43,626 cells.

``make placement_compare`` prints the table (``flow/placement_record.py``,
which fails on a figure that it cannot read):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 netlist (G8)
     - 1.0 netlist
     - 1.0 netlist, 316 cells resized
   * - movable cells
     - 49,490
     - 49,493
     - 49,493
   * - iteration 100: overflow, HPWL (um)
     - 0.7432, 223,465
     - 0.7433, 223,479
     - 0.7432, 223,482
   * - iteration 200
     - 0.3264, 271,297
     - 0.3262, 271,449
     - 0.3259, 271,553
   * - iteration 250
     - 0.1793, 274,158
     - 0.1798, 274,234
     - 0.1798, 274,343
   * - iteration 294 (the last of each)
     - 0.0997, 277,894
     - 0.0996, 277,933
     - 0.0992, 277,934
   * - legalized HPWL (um)
     - 311,724
     - 312,249 (+0.2%)
     - 312,083 (+0.1%)
   * - clk_fs setup at SS after placement repair (ps)
     - +84.1
     - +90.2
     - +85.4
   * - after the clock tree
     - +61.0
     - +67.5
     - +70.8
   * - at global route, before its repair
     - +6.7
     - +27.4
     - +32.5
   * - at global route, after its repair
     - +72.3
     - +26.9
     - +73.9
   * - global route wire (um)
     - 467,605
     - 467,470 (0.0%)
     - 469,288 (+0.4%)
   * - global route usage, overflow
     - 21.26%, 0
     - 21.26%, 0
     - 21.30%, 0
   * - busiest layer
     - M2, 47.25%
     - M2, 47.29%
     - M2, 47.59%

Overflow and wire agree within 0.4% at every point. The picture shows the
placements of G8 (left) and of the resized netlist (right) after placement
repair:

.. image:: p2_place.png

The worst setup at SS agrees within 9 ps through the clock tree. At
global route it spreads from +26.9 to +73.9 ps (5% of the clk_fs period).
The worst path of the 1.0 netlist there runs from
``u_capture_i.g_group[2].dither_copy[5]`` to a product register of
``u_lag_array_i.g_group[2].g_lag[3]``, the fan-out of the dither copies
that the specification names as a timing risk, and the next path has
+51.0 ps. How far the repair at global route mends one such path depends
on the buffers that it chooses for that net, not on the placement. The
final setup figures come from sign-off of the routed database (run G8).

Not checked
-----------

A netlist from another synthesis setting was not placed. The placements
of the 1.0 netlists were not routed in detail.
