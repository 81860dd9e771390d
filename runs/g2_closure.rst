Run G2: repair of the routed block and its sign-off
===================================================

Run G2 continues run G1 on its routed database with commits 72e563f to
07b104f, eight threads pinned to CPUs 0 to 7. Its final sign-off was
``make signoff SIGNOFF_ARGS=--record CLOCK_TABLE_RUN=G2`` in a new clone of
07b104f. The build folder was reused through its content stamps, so only
finishing, the views and the sign-off ran again in that clone. The
database, the sign-off's report folder and the log were lost with the
machine before the record (``runs/signoff.csv``) and the clock table of
this run were committed. The figures below were read from the sign-off
log and its timing reports while the run's folder still existed.
``runs/signoff.csv`` and ``doc/clock_table.rst`` therefore still hold run
G1, and run G3 (below) rebuilds the block from an empty build folder.

Causes and fixes
----------------

Repair margins. Commit d35cc41 had dropped the repair margins from the
routing settings, so the repair on the routed database ran at zero
margin. They are back in ``flow/route_setup.tcl`` (3 ps setup, 5 ps
hold), and ``flow/eco.tcl`` reads them from there.

Detailed route of the repair. With only the touched nets unrouted, the
repair's detailed route stopped in its second pass on a pin that the
repair had not touched:

.. code-block:: text

   [ERROR DRT-1231] ... pin SE of a lag_array flop has no access point

A 0.5 um halo of freed neighbour nets did not help, and the halo code was
removed again. The repair now takes up the wires of every net after
``global_route -end_incremental``, and the detailed route starts again
from the guides. It then ended with no violation.

Missing wire ends in the GDS. In run G1, 5 M2 wire ends were 6 nm short
in the GDS. The DEF reader of ``flow/stream_gds.py`` applied the
extension of a path's last point to the whole path, so a path whose
first end has no extension lost its end. The script now adds the box of
each segment for such short paths. Streaming G1's DEF again patched
exactly 5 paths, and the first sign-off of G2 found no wire missing.

Shift hold at FF. The first sign-off of G2 (commit a7fdf5f) passed
routing, DRC and LVS and missed only shift-mode hold at FF, on 2 of
13,130 endpoints, where the flow had read +0.26 ps after the full
reroute:

.. code-block:: text

   shift FF hold  -4.0  request_wdata[30] -> u_reg_port.field_wdata[30]
   shift FF hold  -1.4  request_addr[8]   -> u_reg_port.field_addr[8]

A new stage on the routed database (``flow/eco_swap.tcl``, between the
repair and finishing) takes each cell of a hold path within 10 ps to a
slower threshold voltage (SLVT to LVT to RVT) at FF, first in func mode,
then in shift mode with ``scan_en`` free. A setup check at SS in func mode
then takes a swap back wherever its path is within 3 ps. The swaps keep
the footprint, so the routing stays as it is. The stage made 138 swaps in
func mode and 449 in all, took none back, and left 4 ``scan_in`` input
endpoints at +4.49 ps in the flow's own timing.

Results
-------

The final sign-off (commit 07b104f) ended in SIGNOFF PASS with 27 checks
passed and lock, frozen, antenna, rebuilt, levels, faults and record
N/A. The project's own checks on the final database passed, each with its
bad input rejected: scan shift through 16 chains of 5,837 flops in 611
shift cycles, the four-state reset simulation, and the SLVT share (1.53%
of 52,142 cells) with utilization at 55.44%. The clock table results at
the end of that log were not read before the folder was lost, so the
clock figures of G2 are not recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - G1 (first sign-off)
     - G2 (final sign-off)
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS
   * - setup, func, SS / TT / FF (ps)
     - +13.7 / +270.7 / +359.3
     - +15.8 / +275.9 / +360.5
   * - hold, func, SS / TT / FF (ps)
     - +17.6 / +11.6 / +1.1
     - +17.3 / +11.3 / +3.1
   * - hold, shift, SS / TT / FF (ps)
     - -12.7 / -18.7 / -27.7
     - +17.3 / +11.3 / +3.1
   * - setup, shift, SS (ps)
     - +3547.6 (max-delay paths)
     - +5615.1 on clk_fs paths, max-delay paths not read
   * - routing check, deck, LVS
     - 20,791 and 12,832 markers
     - clean
   * - standard cells
     - 52,060
     - 52,142
   * - cell area (um2), wire length (um)
     - 7,509
     - 7,515 and 446,460
   * - power at SS (mW)
     - 49.2
     - 49.17

Worst path per clock, extracted (G2 final sign-off):

.. code-block:: text

   SS setup clk_fs    +15.8  u_capture_*.dither_copy[0] -> u_lag_array_*.g_lag[*].u_lag.product[5]
   SS setup clk_d2   +576.2
   SS setup clk_d4   +570.2
   SS setup clk_reg +4058.7
   SS setup dfe_clk +1694.9
   SS hold  clk_fs    +27.0   clk_d2 +35.9   clk_d4 +17.3   clk_reg +35.1   dfe_clk +87.5
   TT setup clk_fs   +275.9   hold (all) +11.3
   FF setup clk_fs   +360.5
   FF hold  clk_d4     +3.1  u_retune.data_pending[0] -> u_retune.running[0]
   FF hold  clk_fs     +7.7  from scan_in[1]
   FF hold  clk_d2 +11.1   clk_reg +10.8   dfe_clk +59.4
   shift    setup SS +5615.1  TT +5724.8  FF +5785.8   hold SS +17.3  TT +11.3  FF +3.1

Sign-off's summary figures: setup slack 15.761 ps, hold slack 3.081 ps,
26,646 timed endpoints, die 22,549 um2, mutants 93.3% of all and 90.0% of
control (survivors 6, 91 and 94, as in run M1).

Not done in this run: the worst-pin slew, the IR drop and the coverage
figures of the G2 report were not read before it was lost. The build was
not from an empty folder, and global placement at four threads does not
repeat exactly, so a clean build gives slightly different figures.

Run G3
------

Run G3 rebuilds the block from an empty build folder on the same flow
(Run G3: clean build and sign-off).
