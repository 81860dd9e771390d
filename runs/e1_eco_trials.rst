Runs E1 to E5: trials of the release 1.3 ECO on the database of run G13
========================================================================

The ECO stages were run by hand (E1) and through make (E2, E3) in a clone
whose ``build/outflow_dec`` was the build folder of run G13, so each trial
started from the routed database of release 1.2 with ``make eco_layout``
or its stages. Each trial was judged with
``signoff run signoff/outflow_dec_eco.toml`` and its ``--only frozen``
subset on the stage that it reached.

Netlist patch
-------------

Synthesis of the patched copy gives 8 new registers (4 limit flags and 4
held-back marks) and changes 4, bits 23 to 20 of the register port's
``read_data``. Their fan-in cones, copied back to registers, macros and
ports, hold 186 gates, of which 47 are buffers of abc. Copied as they
stand, they and the 8 flops would have been 194 cells against the target
of 150. ``eco/netlist_patch.py`` leaves the buffers out and reuses a gate
of the released database where one of the same function has the same
inputs, seen through buffers. It reuses 61 gates and copies 78, so 86
cells are added.

.. code-block:: text

   netlist_patch: 8 new registers, 4 changed, 78 gates copied, 61 released gates reused, buffers of the cones left out
   copied gates: 78
   new registers: 8, changed: 4
   gates removed: 20

Routing
-------

E1 routed the 198 changed nets in a session of its own, in which every
other net of the block was held as special wiring. The router left 10
shorts against held nets, each at a new pin below a held net's wire, and
did not remove them in 12 iterations, the last of them about two minutes
each. The stage now takes up the held nets of such shorts and routes
again, up to three rounds, and never a clock net. The second round routed
clean. ``read_def -incremental`` then took the wires of only 7 of the 208
nets, so the stage builds its database from the session's DEF with the
routed nets' entries spliced in. On that database the frozen check gave:

.. code-block:: text

   fail placement: 20 changes: u_reg_port.g_1946 (removed), ... and 15 more
   fail clock_tree: 8 changes: u_reg_port.limit_flags[0]$_SDFF_PP0_ (added), ... and 3 more
   cells_added 86, cells_removed 20, cells_resized 0, cells_moved 0, nets_rerouted 228

These 28 changes are listed under the frozen table's exceptions.

A hold buffer of the repair landed below a clock net's wire on M2, which
the routing session must not take up (E1, one short). New cells are now
placed with the clock nets' M1 and M2 wires as placement blockages.

Sign-off of E1 and E2
---------------------

E1's first sign-off could not read the netlist, since the hold buffers'
names began with a digit, and found 582,268 supply pins on no net, since
the supply rules of the floorplan are not kept in DEF, and ``scan_en``
partly routed, since the new flops' scan enable had been joined to the
port's net, which drives one buffer. The hold buffers now have names that
start with ``eco_``, the stage read from DEF sets the supply rules again,
and a new flop takes the scan enable leaf of its chain neighbour.

E2 (commit 60f3ea7) passed lock, size, structure, parasitics, design,
electrical, placement, slack, grid, corners, equiv, crossings, frozen,
exceptions, clocks, constrained, sdc, coverage, macros, rtl, bench and
power, and failed LVS with 10 shorts between new or rerouted nets and
held ones:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 238 s
           fail shorts: 10 shorts: _07487_ to eco__43067_ to rst_d4, _45431_ to eco__44371_ to eco__44814_, ...
   PASS  frozen       7 of 7 items passed, 171 s

The routing session had built each held net's special wiring from the
paths of its wire, which carry none of the router's patches, 95,769 of
them in the block, so a new wire could run over a patch unseen. The
patches are now read from the DEF (``eco/route_patches.py``) and held as
special boxes too.

E3 (commits 450c47a to 92799c9) routed in
three rounds, taking up 15 held nets, and still failed LVS and the
routing check with the same 10 shorts. The markers lay on new cells
themselves, for example:

.. code-block:: text

   fail rules/Short/M2: 26 ...: _00496_ and inst:u_retune.eld_held[0][1]$_DFF_P_ at 99.621 59.319 um, ...
   fail shorts: 10 shorts: ... eco__43067_ to rst_d4 on M2 at 171.378 65.223 um, ...

Fill sites are free for placement but not for routing: the released nets
run their M2 wires over them, and a new flop placed below such a wire
shorts to it, since that net is not routed again. New cells (and the
repair's buffers) are now placed with every net's M1 and M2 wires and
vias within 20 um as placement blockages, 402,239 shapes in E4, which
moved them by 17.6 um at most and 261 um in all.

E4 (commit b82721a) routed the 204 changed nets in one round with no
violation and took up no held net.

E4's sign-off, on the routing, deck, LVS, frozen, slack, grid and
parasitics checks, passed LVS and everything else but routing and the
deck, which found 70 and 15 corner-to-corner spacing markers between the
routed nets and held neighbours; run G14 found the same. The routing
session's router applies no corner spacing against special wiring.

E5 (commit fece5b9) read each round's stage back with the router's own
checker over the area of the routed nets' cells, and took up the held nets
of the markers that touch a routed net:

.. code-block:: text

   round 1: 0 violations in the routing session, 73 in the stage, 64 held nets in them
   round 2: 0 violations in the routing session, 69 in the stage, 66 held nets in them
   FAIL: 78 routing violations left after round 3

Each round met new held neighbours, so the markers did not fall, and the
routing stage was returned to E4's (commit 7d0c8cf).

Two more probes followed run G14, on the same placed stage, with changes
to the routing session that were not committed, since neither cleared the
markers. Both were judged with ``--only routing,drc,lvs,frozen,slack``,
and LVS, frozen and slack passed in both.

.. list-table::
   :header-rows: 1

   * - Probe
     - Change to the held wiring
     - Router markers
     - Deck markers
   * - G14 (E4's scripts)
     - none
     - 70 (M2 29, M3 41)
     - 15
   * - E6
     - held segments on M2 and M3 20 nm longer at each end
     - 27 (M2 8, M3 19)
     - 8
   * - E7
     - as E6, and held via pads and patches on M2 and M3 20 nm longer
       along their length; supply nets never taken up
     - 43 (M2 11, M3 31, M4 1)
     - 7

E7 routed in two rounds (17 violations and 4 held nets taken up in the
first). Lengthening the held shapes moves the markers rather than removing
them, since a corner of a new wire can still meet the side of a held one.
