Run G8: release 1.1 flow, slew after the repair's last route
==========================================================

Run G8 is ``make signoff SIGNOFF_ARGS=--record CLOCK_TABLE_RUN=G8
BACKEND_CPUS=0-7`` in a new clone of 9b2d4d3 with an empty build folder,
eight threads, on a machine with 15 processors (AMD EPYC, 2.45 GHz) and
47 GB. It is the first full build of the 1.1 flow: clock gates held open
taken out in synthesis, the check of register clocks after placement,
placement seeded by cell name with virtual timing-driven steps, and a
global route in every session of the repair. The flow reached the final
database in about 2 hours. Sign-off was stopped after its electrical
check had failed, so DRC, routing, coverage, mutants, the gate-level
simulation, the own checks and the clock table did not run. The clone
did not lie beside the locked limits, so the lock check reported N/A.

Placement
---------

The check of register clocks passed in both modes on the placed
database (5,855 register clock pins, none without a clock or without its
active edge, no unconstrained endpoint). The placement is compared with
those of two other netlists in the record of run P2.

Repair
------

Each session of the repair on the routed database routed its own nets
globally, and no net was left without guides or wires
(``reports/5_*_nets.txt``):

.. list-table::
   :header-rows: 1

   * - Session
     - Nets created
     - Nets changed
     - Without guides after its global route
   * - ``5_3_eco_setup`` (SS, 44 clk_fs crossing buffers)
     - 44
     - 160
     - 0
   * - ``5_4_eco_hold`` (FF, func, 114 hold buffers)
     - 114
     - 227
     - 0
   * - ``5_5_eco`` (FF, shift, 117 hold buffers, detailed route)
     - 117
     - 357
     - 0

The last session found 1,014 nets without wires from all three sessions
before its global route, and none after its detailed route. The
incremental route of each session's own nets thus cured the open nets of
run G6 on this placement.

Result
------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 155 s
           fail slew/func/SS: 12 pins over; worst output15332/A 0.3862 ns (at most 0.32), u_ntf_accum_i.g_4504/A1 0.3846 ns (at most 0.32)
           fail slew/shift/SS: 12 pins over; worst output15332/A 0.3862 ns (at most 0.32), u_ntf_accum_i.g_4504/A1 0.3846 ns (at most 0.32)

Size, structure, design, placement, crossings, equivalence, grid,
parasitics, corners, slack, LVS, bench, power and RTL passed. The
figures of the slack check:

.. list-table::
   :header-rows: 1

   * - Figure
     - G5
     - G8
   * - setup, func, SS / TT / FF (ps)
     - +63.1 / +263.4 / +323.3
     - +79.3 / +281.4 / +341.3
   * - hold, func, SS / TT / FF (ps)
     - +20.0 / +9.0 / +0.027
     - +20.2 / +15.6 / +10.0
   * - hold, shift, SS / FF (ps)
     - +20.0 / +0.027
     - +20.2 / +4.8

Slew
----

The 12 pins lie on two nets of ``u_ntf_accum``, each driven by the QN
output of a scan flop (SDFHx1, LVT). The worst is ``_20127_``, the output
of ``u_ntf_accum_i.g_bank[3].capture_value[2]``, the last flop of scan
chain 11, which drives the ``scan_out[11]`` port buffer and four gates.
Its length in each database:

.. list-table::
   :header-rows: 1

   * - Database
     - Guides (um)
     - Wire (um)
     - Port buffer ``output15332`` at
   * - ``5_2_route``, ``5_4_eco_hold``
     - 121.4
     - 87.0
     - x 119.070 um
   * - ``5_5_eco``
     - 199.5
     - 151.0
     - x 119.934 um

The shift-mode hold session moved the port buffer by 0.864 um while
placing its hold buffers, so the net changed, and its new global route
took a detour. The repair had judged slew in its first session, before
that route. The flow's own timer on ``5_5_eco`` with its extraction read
the same 12 pins as sign-off.

The slew session of the swap stage (brought back from 8bb9285, commit
1d0406e) was tried first on a copy of G8's build. It gave 10 drivers
their SLVT flavour, which mended the second net but left ``_20127_`` at
0.344 ns, so a swap of the same footprint is not enough for a net of
151 um. Commit d9967d4 moves the detailed route to a new last session
of the repair at SS. That session estimates every net from its guides,
gives the driver of each net that misses the strongest drive of its own
function and flavour (up to four times its own), and routes those nets
globally before the detailed route. The resizer's own repair could not be
used there, because it failed to build a tree from the guides read back
(RSZ-0074). On G8's ``5_5_eco`` the session found the 6 pins of
``_20127_`` over the limit on the guides (0.425 ns), upsized
``capture_value[2]`` from SDFHx1 to SDFHx4, and left no pin over.

Hold in shift mode
------------------

Shift-mode hold at FF ended at +4.8 ps, below the repair's 8 ps margin,
on ``u_reg_port.request_wdata[10]`` to ``u_reg_port.field_wdata[10]/D``.
In func mode these registers sit on clk_reg and clk_d4, and in shift mode
both trees hang on clk_fs, so this path is timed within one clock there.
The shift-mode hold session found 48 endpoints of this kind (worst
-43.4 ps), placed 117 buffers and left +8.05 ps on its own parasitics,
where the new nets had no wire yet. The detailed route of every net from
its guides then gave +5.47 ps, and the swap stage could not help,
because every cell of the path (the flop, two hold buffers and an
inverter) already has the slowest flavour.
