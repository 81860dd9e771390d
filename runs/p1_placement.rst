Run P1: first placement at LAGS 24
==================================

Commit 4b2c3ba, ``make place report_modes check_floorplan check_floorplan_bad early``
from a clean checkout, four threads, 16 minutes 48 seconds in all (global
placement 9 minutes). Figures are at the SS corner with ideal clocks, the
SDC's 5% derates and the clock uncertainties, before the clock tree.

Synthesis gave 49,546 standard cells and 18 macros. After the scan swap the
cells take 6,978 um2, the taps 172 um2 and the macros 4,448 um2, so the core
at 53% and 1.6:1 is 187.218 x 116.910 um (die 189.378 x 119.070 um).
Placement repair left 48,111 standard cells (taps apart): 47,820 LVT, 267
RVT and 24 SLVT. Utilization after repair is 52.6%.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - clk_fs
     - +18.9
     - +31.4
   * - func
     - clk_d2
     - +618.0
     - +18.9
   * - func
     - clk_d4
     - +568.7
     - +8.6
   * - func
     - dfe_clk
     - +1711.3
     - +93.4
   * - func
     - clk_reg
     - +4100.3
     - +12.0
   * - shift
     - clk_fs
     - +5651.1
     - +8.6
   * - shift
     - dfe_clk
     - +5757.4
     - +93.4

Before repair clk_fs was at -259 ps (TNS -1,504 ps). Repair resized 40
instances, 29 of them to another threshold, and inserted 42 buffers. The
worst clk_fs path is the last carry chain of the post-filter, from
``u_post_filter_q.partial_q[175]`` to ``pf_out[38]``: 116 ps of clock to
output at a fanout of three, then 19 gates of a ripple-like adder, 827 ps of
arrival against 846 ps required::

    u_post_filter_q.partial_q[175]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)   116.1  116.1 ^
    u_post_filter_q.g_941/Y (MAJx2_ASAP7_75t_L)                            85.6  201.7 ^
    ...
    u_post_filter_q.g_1001/Y (AND3x1_ASAP7_75t_L)                          32.1  827.1 ^
    u_post_filter_q.pf_out[38]$_SDFF_PP0_/D                                       827.3
    slack (MET)                                                                    18.9

Synthesis maps the prefix adder of this stage to a ripple form because abc
runs at the clk_fs period. A tighter abc target for the clk_fs logic, or a
split of the last addition, is the first remedy if the clock tree takes the
margin away.

The 16 chains are 10 of 350 or 351 flops on clk_fs, 547 on clk_d2, four of
424 on clk_d4 and 93 on clk_reg; the floorplan check passed on the stitched
database and rejected a copy with one bank turned to R90. The early sign-off
run found zero scan-port budgets on the divided-clock chains, which commit
7e3b35f fixed. With that SDC the early run on the same database passed
placement, constrained, exceptions and sdc (lock is not applicable in a
checkout without the locked limits beside it).

Not run here: clock tree, routing, extraction, hold at the fast corner and
IR drop. The layout picture is ``p1_place.png``, written by
``openroad -python flow/layout_image.py build/outflow_dec/3_3_place.odb``.
