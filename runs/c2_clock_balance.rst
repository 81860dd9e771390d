Run C2: balancing the clock trees at the crossings
==================================================

Each variant below is ``flow/cts.tcl`` run on the placed database of run P1,
judged by ``flow/clock_table.tcl`` on the tree stage (placement parasitics,
SS, latency midway between early and late arrival). Run C1 had missed the
clk_d4 insertion limit and the clk_fs/clk_d4 crossing skew. The limits are
350 ps for clk_fs, 420 ps for the divided clocks and 80 ps of skew.

The trace of the C1 tree showed two causes. The divided clocks leave the
mux at 224 ps (120 ps of trunk to the divider, 59 ps of clock to output, an
inverter and the mux), so their trees have about 100 ps less than the
clk_fs tree. The builder also puts clock gates and macro clock buffers on a
tree of their own ("macro sinks", in clusters of 4 over up to 84 um). That
tree's leaves were slow, and the register tree was delayed by three
buffers (61 ps) to match it.

.. list-table::
   :header-rows: 1

   * - Variant
     - clk_fs min / max
     - clk_d4 min / max (skew)
     - clk_fs/clk_d4 skew
     - Kept
   * - C1 tree with gates over 16 registers split (commit c78ee40)
     - 305.5 / 349.9
     - 388.1 / 455.7 (67.5)
     - 148.8
     - yes
   * - gates drive their registers with no tree below them
     - 264.4 / 346.2
     - 366.5 / 457.1 (90.5)
     - 168.7
     - no
   * - clk_d4 gates removed (a measurement, function lost)
     - 305.5 / 349.9
     - 410.9 / 436.3 (25.4)
     - 122.8
     - no
   * - gates and macro buffers hung on the nearest leaf after the tree
     - 293.8 / 405.6
     - 420.1 / 623.4 (203.4)
     - 286.8
     - no
   * - divided tree buffers in SLVT, trunk in three segments
     - 306.5 / 350.8
     - 373.9 / 430.3 (56.4)
     - 122.5
     - SLVT only
   * - as above with one trunk segment, SLVT through the gates, clk_fs crossing
       registers delayed in 20 ps steps
     - 305.5 / 375.6
     - 360.6 / 415.5 (54.9)
     - 81.1
     - yes
   * - macro sinks in clusters of 8 within 40 um
     - 288.1 / 365.5
     - 360.7 / 415.2 (54.5)
     - 77.7
     - divided trees only
   * - clk_fs tree buffers in SLVT as well
     - 265.1 / 356.8
     - 360.7 / 415.2 (54.5)
     - 77.9
     - no (clk_fs skew 91.7)
   * - scattered gates split, clk_fs and divided alike
     - 285.3 / 345.4
     - 342.8 / 420.4 (77.5)
     - 91.1
     - clk_fs only
   * - scattered clk_fs gates split (commit 19c56c5)
     - 285.3 / 345.7
     - 360.7 / 415.2 (54.5)
     - 78.2
     - yes

The kept tree (last row) meets every limit at SS and FF on the tree stage:

.. code-block:: text

   corner item                sinks      min      max     mean     skew  targets        verdict
   SS    clk_fs               3497    285.3    345.7    331.5     60.4  350.0/80.0     ok
   SS    clk_d2                547    336.8    345.4    341.4      8.7  420.0/80.0     ok
   SS    clk_d4               1704    360.7    415.2    391.4     54.5  420.0/80.0     ok, over working target
   SS    clk_fs/clk_d2         138    321.2    344.3    334.7     23.1  80.0 lead 20.4/60.0 ok
   SS    clk_fs/clk_d4         991    329.3    407.5    358.4     78.2  80.0 lead 64.4/60.0 ok, over working target
   FF    clk_fs               3497    197.0    233.5    223.4     36.6  350.0/80.0     ok
   FF    clk_d4               1704    235.6    277.7    263.0     42.1  420.0/80.0     ok
   FF    clk_fs/clk_d4        1001    216.0    270.9    239.0     54.8  80.0 lead 45.5/60.0 ok

The clk_fs registers at the clk_d4 crossings are delayed toward the latest
clk_d4 crossing register less 70 ps, by a BUFx2 (21 to 26 ps at SS) where
they lack 30 ps or more and a BUFx4f in SLVT (16 to 18 ps) where they lack
8 ps or more and stay within the clk_fs limit; 51 buffers were needed. The
buffer delays were measured in place on this placement. A scattered
snapshot gate (12 registers over the full core height) had set the latest
clk_fs branch at 365.5 ps. Splitting the divided gates by spread as well
moved clk_d4 later, so only clk_fs gates are split that way.

Two settings did not help and were dropped. A trunk in three segments left
clk_fs unchanged (350.8 ps). A second tree builder call, to give the
clk_fs and divided trees their own macro clustering, stopped with
CTS-0065 in its characterisation. The divided trees stay above the
390 ps working target of the specification, and the crossing lead above
its 60 ps working rule; both limits are met. The routed values come from
the full run on this tree.
