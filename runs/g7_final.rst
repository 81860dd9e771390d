Run G7: full reroute in the repair and slew swaps
================================================

Run G7 is ``make signoff SIGNOFF_ARGS=--record CLOCK_TABLE_RUN=G7
BACKEND_CPUS=0-7`` in a new clone of e191b43 with an empty build folder,
eight threads. Commit e191b43 routes the whole block globally again in the
repair's last session (run G6). The make was stopped twice and started
again with the same command, so that each later stage came from the
stages that the first invocation had built, through their content stamps:

- 20 minutes in, during the FF hold session of global route, by a stray
  stop of the process group. Stages through ``5_1_grt`` were kept.
- When the swap stage began, on purpose, to take in commit 8bb9285 (slew
  swaps, below). Stages through the repair (``5_5_eco``) were kept, and
  the clone was brought to 8bb9285, whose flow differs from e191b43 only in
  the swap stage.

The placement equalled run G6's, whose netlist is the same. The repair
again placed 53 clk_fs crossing buffers and 79 FF hold buffers.

Run G7b
-------

To learn sooner whether the full reroute cured the open nets, e191b43 was
also run from the repair onward on G6's build folder (run G7b, seven
processors). After its detailed route every net had guides and wires, and
sign-off passed parasitics, routing and LVS, but failed slew:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 6 pins over; worst u_ntf_accum_i.g_4119/A1 0.3549 ns (at most 0.32),
                      u_ntf_accum_i.g_4464/B2 0.3549 ns (at most 0.32)
   SIGNOFF FAIL outflow_dec (not signed off): 27 passed; failed: electrical

All six pins are on one net, the QN output of the scan flop
``u_ntf_accum_i.g_bank[1].capture_value[9]`` (SDFHx1, LVT), which runs
60 um with 22.1 fF of wire. The repair mends slew in its setup session,
before the last session routes the block again, so a net that the new
route made longer is not judged again. Commit 8bb9285 adds a session at
SS to the start of the swap stage, which gives the driver of every pin
within 10% of the limit its SLVT flavour of the same footprint, and the
hold sessions leave those drivers alone. On G7b's database it swapped 6
drivers, and sign-off's parasitics, electrical and slack checks then
passed (worst slew 0.313 ns).

Result
------

Sign-off ended in SIGNOFF PASS, 27 passed, and the scan shift, reset and
threshold checks passed with their bad inputs rejected. The clock table
missed one target:

.. code-block:: text

   corner item                              count      min      max     mean     skew  targets                                  verdict
   SS    clk_fs/clk_d4                      1160    290.8    372.1    316.1     81.3  skew 80, lead 60                         MISSED (lead 45.9)
   SS    clk_fs side                         773    290.8    316.4    305.7     25.6  -                                        -
   SS    clk_d4 side                         387    317.1    372.1    336.7     55.1  -                                        -
   SS    clk_d2/clk_d4                       144    279.5    340.5    309.7     61.1  skew 80                                  ok
   FF    clk_fs/clk_d4                      1160    184.7    243.1    201.0     58.5  skew 80, lead 60                         ok (lead 31.2)
   FAIL: clock targets missed at SS

.. list-table::
   :header-rows: 1

   * - Figure
     - G5
     - G7
   * - setup, func, SS / TT / FF (ps)
     - +63.1 / +263.4 / +323.3
     - +9.5 / +265.1 / +356.4
   * - hold, func, SS / TT / FF (ps)
     - +20.0 / +9.0 / +0.027
     - +23.4 / +14.8 / +10.0
   * - hold, shift, FF (ps)
     - +0.027
     - +9.7
   * - worst slew at SS, clock slew at TT
     - 0.296 ns, 42.5 ps
     - 0.313 ns, 26.3 ps
   * - standard cells, utilization, wire length (um)
     - 52,104, 55.29%, 368,771
     - 52,561, 55.66%, 467,587
   * - power at SS (mW), IR drop on VSS
     - 48.54, 1.13%
     - 49.38, 1.13%
   * - clk_fs/clk_d4 crossing skew at SS (ps)
     - 67.2
     - 81.3 (missed)

The worst SS setup path is the capture dither copy to a lag-array product
that the specification names as a risk (``dither_copy[4]`` to
``u_lag_array_i.g_group[1].g_lag[3].u_lag.product[5]``).

Placement
---------

The placement of G6 and G7 is much longer than G5's. Global placement
followed G5's course until about iteration 310 and then diverged, although
the netlists differ only by the two clock gates:

.. code-block:: text

   G5  350 |   0.1007 |  2.672796e+05 |   +0.04% |  6.64e-06
   G7  320 |   0.2021 |  3.053931e+05 |  +10.79% |  2.07e-05
   G7  330 |   0.1744 |  3.426328e+05 |  +12.19% |  3.04e-05
   G7  365 |   0.0990 |  3.584731e+05 |          |  1.23e-04

The legalized wire length after placement repair was 385,349 um against
297,280 um in G5. The clk_d4 tree came out later (372.1 ps at SS against
358.9 ps), and the repair's 53 clk_fs crossing buffers, judged before the
full reroute, did not bring the earliest clk_fs crossing register
(290.8 ps) within 80 ps of it.

Decision
--------

G7 shows that each of its three fixes works on its own terms: the clock
gates' registers are timed (FF hold +10.0 ps where the flow aims), every
net of the repair is routed, and the slew remnants are mended. It does
not sign off, because of the clk_fs/clk_d4 crossing, and its placement is
worse than G5's in wire length, setup and power. There was no time for a
further run, so commits 19dd2cc, e191b43 and 8bb9285 are taken back
together, and the flow is again that of run G5 (dc2e0a3), whose sign-off
and own checks passed from an empty build folder. What the three commits
found stays open for the next change of the flow:

- registers behind the two always-on clock gates of ``u_retune`` are not
  timed by the flow (G5's FF hold of +0.027 ps is on one of them);
- the repair's incremental global route leaves open the nets that an
  earlier session created, which G5's placement did not trigger, since
  its repair placed no crossing buffer and routed its 43 new FF hold nets;
- a full global route in the repair changes the clock routes after the
  crossing balance was judged, so the balance needs to be judged after
  that route, or the earlier sessions need a global route of their own
  changes;
- global placement can diverge on a small change of the netlist.
