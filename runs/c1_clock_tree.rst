Run C1: first clock tree and global route
=========================================

The clock tree, repair and global route scripts (``flow/cts.tcl``,
``flow/route.tcl``, ``flow/clock_table.tcl``) on the placed database of run
P1, six threads. Detailed routing was stopped after 18 minutes, at about 60% of
its first pass with 6,115 violations open, so nothing here is extracted or
signed off.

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

The tree and its repair brought the block to 57,183 cells: 1,028 clock
buffers, 590 buffers on ``scan_en`` (which reached its 5,921 pins unbuffered
from placement) and 7,417 hold buffers. Hold was repaired at SS and FF in
one session with a 10 ps margin, which gives a divided clock the slow
corner's latency up to its divider at the fast corner too, so part of that
repair is for misses that a one-corner analysis would not show.

The clk_d4 branches behind clock gates are three buffer levels deep, and the
busiest gates drive 64 to 96 bank capture registers. The tree builder pads
every other clk_d4 register to match, which sets the 455.6 ps. Level
balancing, no insertion delay, larger clusters, gates driving their
registers directly and clocking the divider ahead of the root buffer did
not bring clk_d4 below 455 ps. The double-width rule for the trunk is not
applied yet.

After the tree and its repair, setup at SS was +11.4 ps on clk_fs, +374.6 ps
on clk_d2 and +325.8 ps on clk_d4, and hold +7.4 ps. Global route on M1 to
M7 left 95 overflows (8 horizontal, 6 vertical at the worst edge) with 575
mm of wire, and the estimate from the routes moved clk_fs setup to -34.0 ps
(TNS -65.9 ps) and the worst hold over the loaded corners to -48.3 ps. check_antennas found no violation.

Not done in this run: detailed routing, fill, GDS, extraction, the sign-off
timing and the clock table on a routed database. The next steps are a clk_d4
tree whose bank branches are balanced against the crossing registers, hold
repair after global route, and setup margin on the post-filter carry chain.
