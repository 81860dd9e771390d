Run C1: first clock tree and global route
=========================================

The clock tree, repair and global route scripts (``flow/cts.tcl``,
``flow/route.tcl``, ``flow/clock_table.tcl``) on the placed database of run
P1, six threads. Detailed routing had not finished when this record was
written, so nothing here is extracted or signed off.

The tree is built from a root at the core centre, between the coefficient
RAMs, with the divider and bypass muxes moved there and swapped to the fast
flavour, and a buffer beside each macro clock pin before the tree. The clock
table script measures each clock's insertion delay from the ``clk_fs`` port
and the skew between clk_fs and each divided clock at the registers that
cross between them, one session per corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Item
     - Insertion min / max (ps)
     - Skew (ps)
     - Target
     - Verdict
   * - SS
     - clk_fs
     - 305.6 / 349.4
     - 43.9
     - 350 / 80
     - met
   * - SS
     - clk_d2
     - 343.5 / 353.2
     - 9.7
     - 420 / 80
     - met
   * - SS
     - clk_d4
     - 375.3 / 455.6
     - 80.3
     - 420 / 80
     - missed
   * - SS
     - clk_fs to clk_d2 crossings
     - 321.7 / 352.2
     - 30.5
     - 80
     - met
   * - SS
     - clk_fs to clk_d4 crossings
     - 305.6 / 455.6
     - 150.0
     - 80
     - missed
   * - FF
     - clk_d4
     - 239.9 / 297.6
     - 57.8
     - 420 / 80
     - met
   * - FF
     - clk_fs to clk_d4 crossings
     - 204.0 / 297.6
     - 93.7
     - 80
     - missed

The clk_d4 tree is the one that misses. Its slowest sinks are the bank
registers and macro clock buffers along the north and south rows, the far
ends of a tree that starts at the centre, while the clk_fs registers that
cross to clk_d4 sit nearer the root. The working target of the
specification (clk_fs crossing registers no earlier than the divided latency
less 60 ps) is missed by 63.7 ps at SS.

After the tree and its repair, setup at SS was +11.4 ps on clk_fs, +374.6 ps
on clk_d2 and +325.8 ps on clk_d4, and hold +7.4 ps. Global route on M1 to
M7 left 95 overflows (8 horizontal, 6 vertical at the worst edge) with 575
mm of wire, and the estimate from the routes moved clk_fs setup to -34.0 ps
(TNS -65.9 ps) and the worst hold over the loaded corners to -48.3 ps. check_antennas found no violation.

Not done in this run: detailed routing, fill, GDS, extraction, the sign-off
timing and the clock table on a routed database. The next steps are a clk_d4
tree whose bank branches are balanced against the crossing registers, hold
repair after global route, and setup margin on the post-filter carry chain.
