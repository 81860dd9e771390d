=============================
Outflow-DEC Integration Notes
=============================

``outflow_dec`` is the hardened digital back end of one I/Q sigma-delta
receive ADC. The transceiver carries four identical copies, one per receive
chain. Each copy sits between the modulator on its west edge and the DFE on
its east edge, and takes its register port, tuning state, clocks, resets and
scan from the north. One layout and one set of views serve two grades of
clk_fs, 1105.92 MHz and 1228.8 MHz. The function and floorplan are given in Outflow-DEC Specification,
and the behaviour at the ports and registers in Outflow-DEC Interface.
Figures measured on the block are collected in `Measured figures`_, each
with the run that made it.


Block outline
=============

The origin is the lower left corner of the die. The outline was fixed at RTL
freeze (Outflow-DEC Specification, section RTL freeze) and is the same in
all runs since. From release 2.0 the floorplan script sets it rather than
deriving it from the netlist (Outflow-DEC Specification, section
Floorplan).

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - die
     - 0, 0
     - 189.378, 119.070
     - 189.378 x 119.070 (22,549 um2)
   * - core
     - 1.080, 1.080
     - 188.298, 117.990
     - 187.218 x 116.910

Standard cells and the 18 macros lie in the core. The 1.08 um margin
between core and die edge holds no cells.


Pins
====

The 296 signal pins lie on the west, east and north edges of the die, and
the south edge has no pins. Pins are placed at floorplan and do not move in
later stages. The figures in this section are read from the floorplan
database of run G3, and the abstract LEF of that run holds the same pins.
Each pin has the minimum width of its layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Edges
     - Width along the edge (um)
     - Depth into the die (um)
   * - M4
     - west, east
     - 0.024
     - 0.084
   * - M5
     - north
     - 0.024
     - 0.084, and 0.5 for ``clk_fs``
   * - M6
     - west, east
     - 0.032
     - 0.069

The floorplan gives each group a region of its edge and two layers, M4 and
M6 on the sides and M5 and M7 on the north. The pin placer put each group
on one of those layers and packed it into a small part of its region, with
side pins 0.192 um apart. The span in the table runs from the outer edge of
the first pin of a group to that of its last, and the abstract LEF gives
the exact position and layer of each pin.

.. list-table::
   :header-rows: 1
   :widths: 8 40 20 20 12

   * - Edge
     - Ports
     - Span occupied (um)
     - Region allowed (um)
     - Layer
   * - west
     - ``mod_i_sample``, ``mod_i_dither``, ``mod_i_loop``
     - y 61.97 to 74.86
     - y 61.92 to 116.69
     - M4
   * - west
     - ``mod_d4_phase``
     - y 59.52 to 59.55
     - y 57.15 to 61.92
     - M6
   * - west
     - ``mod_q_sample``, ``mod_q_dither``, ``mod_q_loop``
     - y 44.16 to 57.06
     - y 2.38 to 57.15
     - M6
   * - east
     - ``dfe_i``
     - y 65.62 to 68.90
     - y 65.49 to 113.12
     - M4
   * - east
     - ``dfe_clk``, ``dfe_valid``
     - y 59.33 to 59.55
     - y 53.58 to 65.49
     - M6
   * - east
     - ``dfe_q``
     - y 50.26 to 53.54
     - y 5.95 to 53.58
     - M4
   * - north
     - ``clk_reg``, ``rst_fs_n``, ``rst_reg_n``, ``reg_*``,
       ``tune_state``, ``test_mode``, ``scan_out``
     - x 93.65 to 113.26
     - x 9.47 to 170.44
     - M5
   * - north
     - ``scan_in``, ``scan_en``
     - x 167.18 to 170.28
     - x 9.47 to 170.44
     - M5
   * - north
     - ``clk_fs``
     - x 187.34 to 187.37
     - about 2 um west of the northeast corner
     - M5

No signal pin is on M7. The supply pins ``VDD`` and ``VSS`` are the M7
straps of the block (see `Power grid`_).


Layers and obstructions
=======================

Signal nets are routed on M2 to M7 inside the block, clock nets on M5 and
M6, and the supply grid reaches up to M7. Nothing in the block uses M8 or
M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Inside the block
     - Top level over the block
   * - M1
     - cell pins, supply rails
     - none
   * - M2
     - supply rails, routing
     - none
   * - M3, M4
     - routing, macro pins, and the pins of ``mod_i_*``, ``dfe_i`` and
       ``dfe_q`` on M4
     - none
   * - M5, M6
     - routing, supply straps, macro grid on M5, all north pins on M5, and
       the pins of ``mod_q_*``, ``mod_d4_phase``, ``dfe_clk`` and
       ``dfe_valid`` on M6
     - none
   * - M7
     - routing, supply straps that are the supply pins
     - vias onto the supply straps
   * - M8, M9
     - unused
     - routing and supply straps

The abstract LEF is written by ``write_abstract_lef -bloat_occupied_layers``
(``flow/views.tcl``). Every layer that the block uses, M1 to M7 and the
threshold-voltage implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP), is
obstructed by one and the same rectangle, the bounding box of all shapes in
the block. It spans the die from x 0 to 189.378 um, and in y from the lowest
routed wire in the margin below the core up to the die edge at 119.070 um.
Its lower edge moves with the routing of each run, and lies at y 0.091 um in
the views of run G12. The strip of the die below it is not obstructed, so a
top that keeps its own routing off the whole outline must add a blockage
there. The top crosses the block on M8 and M9 and reaches each signal pin
from outside the die on the layer of that pin.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 26 18 18 14 12

   * - Clock
     - Source
     - func, 1105.92 MHz grade
     - func, 1228.8 MHz grade
     - shift, both grades
     - Setup / hold uncertainty (ps)
   * - clk_fs
     - port ``clk_fs``
     - 1105.92 MHz (0.904225 ns)
     - 1228.8 MHz (0.813802 ns)
     - 100 MHz (10 ns), clocks all flops
     - 27 / 8
   * - clk_reg
     - port ``clk_reg``, asynchronous to clk_fs
     - 122.88 MHz (8.13802 ns)
     - 122.88 MHz (8.13802 ns)
     - unused
     - 200 / 8
   * - clk_d2
     - divider, bypass mux output
     - 552.96 MHz (1.80845 ns), clk_fs / 2
     - 614.4 MHz (1.627604 ns), clk_fs / 2
     - bypassed
     - 45 / 8
   * - clk_d4
     - divider, bypass mux output
     - 276.48 MHz (3.61690 ns), clk_fs / 4
     - 307.2 MHz (3.255208 ns), clk_fs / 4
     - bypassed
     - 90 / 8
   * - dfe_clk
     - clk_d4 forwarded to port ``dfe_clk``
     - 276.48 MHz
     - 307.2 MHz
     - the shift clock
     - 90 / 8 (27 / 8 in shift)

One routed layout serves both grades. The clocks keep their names,
sources, relations and uncertainties at both, and only the period of
clk_fs, and with it those of the divided clocks, differs. The block is
implemented at 1228.8 MHz and signed off at each grade with a sign-off
configuration of its own (Outflow-DEC Specification, section Clocks and
modes). A chip that runs clk_fs at 1105.92 MHz uses the constraints of that
grade and the same layout and views.

clk_d2 and clk_d4 are made inside the block by a two-bit divider on clk_fs
at the clock root, and each rising edge of clk_d4 coincides with a rising
edge of clk_d2 and of clk_fs. The top sees clk_d4 only as ``dfe_clk`` and
as the strobe ``mod_d4_phase``. The constraints derate all delays by 5%
(early 0.95, late 1.05) and the two macro types by 10%.

Forwarded clock
---------------

``dfe_clk`` is taken from the clk_d4 tree through one clock buffer, at the
latency of the DFE output registers, so the clock and its data leave the
block together. The SDC defines it as a generated clock on the ``dfe_clk``
port, and the DFE outputs are timed against that pin rather than against
clk_d4 inside. The block guarantees that ``dfe_i``, ``dfe_q`` and
``dfe_valid`` settle at their pins at least 1.6 ns before the next rising
edge of ``dfe_clk`` at its pin, and that they do not change before the
launching edge has reached that pin. At the DFE, the data route less the
``dfe_clk`` route plus the setup time of its registers must fit in 1.6 ns,
and the data route less the ``dfe_clk`` route must cover their hold time.
Routing ``dfe_clk`` and the data to the DFE with matched delay meets both.

At the start of each sample reset the divided clocks are held low for four
clk_fs cycles. A high phase of ``dfe_clk`` can be cut short there, but no two
rising edges come closer than four clk_fs cycles, apart from the first two
after power-up, which can be three apart, and the clock keeps
running for the rest of the reset. In shift mode ``dfe_clk`` carries the
shift clock, so the DFE and the gain controller must ignore the block while
``test_mode`` is 1.

Insertion delay
---------------

The targets at SS are 350 ps for clk_fs and 420 ps for the divided clocks,
counted from the ``clk_fs`` port through the divider. The measured latency of
each clock at SS and FF, of ``dfe_clk`` at its port against the clk_d4
registers that launch the DFE data, and the skew at each crossing are given
in Outflow-DEC Clock Table, which ``make clock_table`` writes for the run it
names, here the release run of 2.0 (run G17). Latency and skew do not
depend on the period, so they serve both grades. The rows against the
bounds of one clk_d4 period are judged at 1228.8 MHz (3,255.2 ps), the
tighter of the two grades.

The port budgets count from the clock edge at the port registers of the
block, not at the clock pin. The clk_fs registers of the modulator must
therefore be clocked at the top-level latency to the ``clk_fs`` pin plus the
clk_fs insertion delay of the block. An earlier or later modulator clock
moves time between the sample inputs and the dither outputs one for one.
The same holds for the register bus against the clk_reg latency. The
latencies of the Clock Table serve this balancing of the top-level clock
tree. The arcs of the Liberty views start at the clock pins and already
include the insertion delay of the block, so a top that times the block
with them must not add the Clock Table's latency again. The latency of
``dfe_clk`` at its port is the arc of that pin in the views, so the top
takes it from there and not from the Clock Table (see `Hand-off views`_).


Port budgets
============

An input budget is the delay outside the block from the clock edge to the
input pin, and an output budget the delay outside the block from the output
pin to the next clock edge. Minimum delays are 0 ns on all clocked ports.
Inputs are assumed to be driven by BUFx2_ASAP7_75t_R and the clock ports by
BUFx4_ASAP7_75t_R, and each output drives 10 fF. In shift mode the budgets
count from clk_fs at 10 ns, except at the DFE outputs, which keep counting
from ``dfe_clk``.

The budgets of the modulator, DFE, gain controller and register ports stay
in nanoseconds at both grades, because the timing of those neighbours does
not scale with the rate. The scan port budgets of func mode and the reset
bounds follow from the period and are given per grade.

.. list-table::
   :header-rows: 1
   :widths: 16 28 7 13 12 12 12

   * - Interface
     - Ports
     - Dir
     - Clock (func)
     - func, 1105.92 MHz (ns)
     - func, 1228.8 MHz (ns)
     - shift (ns)
   * - modulator samples
     - ``mod_i_sample``, ``mod_q_sample``
     - in
     - clk_fs
     - 0.35
     - 0.35
     - 4.0
   * - dither and strobe
     - ``mod_i_dither``, ``mod_q_dither``, ``mod_d4_phase``
     - out
     - clk_fs
     - 0.36
     - 0.36
     - 4.0
   * - loop codes
     - ``mod_i_loop``, ``mod_q_loop``
     - out
     - clk_d4
     - 1.6
     - 1.6
     - 4.0
   * - DFE outputs
     - ``dfe_i``, ``dfe_q``, ``dfe_valid``
     - out
     - ``dfe_clk`` at its pin
     - 1.6
     - 1.6
     - 4.0
   * - tuning state
     - ``tune_state``
     - in
     - clk_d4
     - 1.8
     - 1.8
     - 4.0
   * - register requests
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - clk_reg
     - 3.6
     - 3.6
     - 4.0
   * - register responses
     - ``reg_ack``, ``reg_rdata``
     - out
     - clk_reg
     - 3.6
     - 3.6
     - 4.0
   * - scan, chains 0 to 9
     - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - clk_fs
     - 0.362
     - 0.326
     - 4.0
   * - scan, chain 10
     - ``scan_in[10]``, ``scan_out[10]``
     - in, out
     - clk_d2
     - 0.723
     - 0.651
     - 4.0
   * - scan, chains 11 to 14
     - ``scan_in[14:11]``, ``scan_out[14:11]``
     - in, out
     - clk_d4
     - 1.447
     - 1.302
     - 4.0
   * - scan, chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - clk_reg
     - 3.255
     - 3.255
     - 4.0
   * - resets
     - ``rst_fs_n``, ``rst_reg_n``
     - in
     - asynchronous
     - 3.617 to the first synchronizer stage
     - 3.255 to the first synchronizer stage
     - 3.617 or 3.255, as in func at the same grade
   * - test controls
     - ``test_mode``, ``scan_en``
     - in
     - static
     - held at 0
     - held at 0
     - held at 1

A scan port budget in func mode is 40% of the period of its chain's clock,
for example 0.4 x 0.904225 ns = 0.362 ns on clk_fs at 1105.92 MHz and
0.4 x 0.813802 ns = 0.326 ns at 1228.8 MHz. clk_reg does not change with
the grade, so chain 15 keeps 0.4 x 8.13802 ns = 3.255 ns at both. The reset
bound is one clk_d4 period from the pin to the first synchronizer stage
(3.617 ns at 1105.92 MHz and 3.255 ns at 1228.8 MHz), with clock latency
ignored and no hold check. The shift mode keeps this bound of its grade's
clk_d4 period, although its own clock runs at 10 ns. The same bound of one
clk_d4 period holds the crossings of the register handshake inside the
block (Outflow-DEC Specification, section Crossings and timing
exceptions).

The loop codes change only on clk_d4 rising edges. The modulator runs on
clk_fs and must capture them in a register enabled by ``mod_d4_phase``,
which is high in the clk_fs cycles that end on a clk_d4 rising edge. The
path from the loop-code pins to that register can then take a multicycle of
4 for setup and 3 for hold on clk_fs. ``mod_d4_phase`` must be used only as
an enable, because it is held low with the divided clocks at the start of a
sample reset.

The gain controller is clocked from ``dfe_clk`` and drives ``tune_state``.
Its 1.8 ns count from the clk_d4 edge at the ``tune_state`` registers of
the block, so the path from the ``dfe_clk`` pin through the gain controller
back to the ``tune_state`` pins has 1.8 ns less any lag of the ``dfe_clk``
pin behind those registers.


Resets
======

``rst_fs_n`` resets the sample domains (clk_fs, clk_d2, clk_d4) and
``rst_reg_n`` the register handshake. Both pins are asynchronous and active
low. Each is synchronized by two flops in its own domain and used as a
synchronous reset inside, so ``clk_fs`` must run while ``rst_fs_n`` is low
and ``clk_reg`` while ``rst_reg_n`` is low. Each reset must stay low for at
least two cycles of its clock. At power-up:

1. Start ``clk_fs`` and ``clk_reg`` and pull both resets low.
2. Release both, in either order. The sample domains leave reset at edge R,
   the first clk_d4 rising edge from the fourth clk_fs edge after
   ``rst_fs_n`` rises, and no earlier than the 40th clk_fs edge after it
   fell. The register port takes a request from the eighth clk_reg edge
   after ``rst_reg_n`` rises, and an access to the sample domains waits
   for R.
3. Firmware writes the coefficient sets of the states it will use and then
   sets ``retune_enable``. The coefficient RAMs and the estimator banks are
   not initialized at power-up. Until the first load the loop codes are
   0x80 each and the post-filter passes the samples through.
4. ``dfe_valid`` rises with output 12 after R and then stays high.

Either reset may also be applied alone. The edge-exact behaviour at each
port is given in Outflow-DEC Interface, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Part
     - ``rst_fs_n`` alone
     - ``rst_reg_n`` alone
   * - sample path, dither outputs
     - cleared, dither 0 until R + 1, sample pins ignored until R
     - runs on
   * - divided clocks, ``dfe_clk``, ``mod_d4_phase``
     - keep running, except for the four-cycle low hold at the start
     - no effect
   * - loop codes and taps
     - back to 0x80 each and to the reset taps until the first load
     - no effect
   * - ``dfe_i``, ``dfe_q``, ``dfe_valid``
     - 0 and low until output 12 after R
     - no effect
   * - control and status registers
     - reset values, state in force invalid
     - no effect
   * - coefficient RAMs, estimator banks
     - keep their contents
     - keep their contents
   * - register port
     - No access is performed or acknowledged until R. A request still
       held at R is performed from the start.
     - ``reg_ack`` is low and ``reg_rdata`` 0. A request that the clk_d4
       side has taken completes there without an acknowledge.


Power grid
==========

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - row height
     - rails along the rows
   * - M5
     - vertical
     - 0.120
     - 5.4
     - straps, and the grid over each macro joining its M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps, the supply pins of the block

The supply pins are 18 M7 straps of ``VDD`` and 18 of ``VSS``, paired
0.224 um apart and running from y 1.071 to 117.999 um. The first ``VSS``
strap is centred at x 3.080 um and the first ``VDD`` strap at x 3.848 um.

The IR analysis feeds each M7 strap at points no more than 20 um apart on
each rail (seven points along each strap, written into the sign-off
configuration by ``flow/power_sources.tcl``). The top grid must reach each
M7 strap from M8 at that pitch or closer, or the analysis must be repeated
at the pitch of the top grid. Each grade is analysed at its own rate. The
analysis counts each fakeregfile_64x64 at 0.5 mW and each fakeram7_256x32
at 0.2 mW at 1105.92 MHz, as the specification states, and at 0.56 mW and
0.23 mW at 1228.8 MHz, the same figures scaled by 1228.8 / 1105.92 and
rounded up.

The static drop limit is 2.5% of 0.63 V (15.75 mV) per rail, from the chip
supply to the cells. The drops of the chip grid and of the block add, so
the chip grid up to the feed points may take 2.5% less the measured drop of
the block. Both grades share one layout, and the 1228.8 MHz grade draws
more current, so the chip's share at both grades is 2.5% less the measured
drop of the 1228.8 MHz grade. A chip that runs the block at 1105.92 MHz
keeps the same share.

The release run of 2.0 (run G17) measured 1.25% (7.88 mV) at 1228.8 MHz
and 1.13% (7.13 mV) at 1105.92 MHz, so the chip's share at both grades is
2.5% less 1.25%, or 1.25% (7.87 mV). Release 1.3's share of 1.37% does not
apply to release 2.0.


Scan
====

Each flop lies on one of 16 chains, from ``scan_in[i]`` to ``scan_out[i]``.
No chain crosses from one clock tree to another. In shift mode
``test_mode`` and ``scan_en`` are 1, the bypass muxes clock all flops from
the ``clk_fs`` port, which carries the 10 ns shift clock, and ``clk_reg`` is
unused. ``scan_en`` is also the test enable of the clock gates. The shift
mode constrains the scan ports and the other clocked ports at 4.0 ns in
and out (see `Port budgets`_).

The shift constraints hold ``scan_en`` at 1. The kit's ICGx1 Liberty puts
the condition (ENA) + (!ENA * SE) on its clock arc, so with ``scan_en`` held
at 1 a timer passes no clock through a clock gate. A chip-level shift timing
run must therefore leave ``scan_en`` free or drop that condition, as this
block's sign-off does.

The scan flops have only an inverted output, so a chain inverts its data
once per flop. The flow stitches every flop after global placement, so the
chains are rebuilt in each build, and their lengths and order are those of
the run named. The scan stitch writes them to
``build/outflow_dec/scan_chains.tsv`` and
``build/outflow_dec/scan_order.txt``.

The table gives the lengths of release 2.0 in its release run (run G17),
5,846 flops in all. The flops of the tracking limit flags are stitched with
all the others. In release 1.2 chains 11 to 14 held 424 flops each and
chain 15 held 93, and in release 1.3 the ECO added its 8 flops to chain 14
(432 flops, run G15).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock tree (func)
     - Length (flops)
     - Inversions
   * - 0 to 8
     - clk_fs
     - 350 each
     - even
   * - 9
     - clk_fs
     - 351
     - odd
   * - 10
     - clk_d2
     - 547
     - odd
   * - 11 and 14
     - clk_d4
     - 426 each
     - even
   * - 12
     - clk_d4
     - 427
     - odd
   * - 13
     - clk_d4
     - 425
     - odd
   * - 15
     - clk_reg
     - 94
     - even


Releases
========

Release 2.0 carries the tracking limit flags of release 1.3 in its sources,
as bits 23:20 of STATUS (see Outflow-DEC Interface, section Register map),
and adds the 1228.8 MHz grade. Against releases 1.2 and 1.3 it changes no
port, pin, pin order, outline, macro or clock. The ports of the RTL and
their widths are those of both releases, the pins and macros are placed by
the same commands of the floorplan script, and the clocks keep their names, sources,
relations and uncertainties. At 1105.92 MHz their periods are those of
releases 1.2 and 1.3, and the 1228.8 MHz grade shortens the periods only.
A top built for release 1.2 or 1.3 therefore takes release 2.0 in the same
slot.

Release 1.3 added the flags as a functional ECO on the routed database of
release 1.2 and was signed off in run G15 (commit 2e9960d). It stays
buildable from that commit. Release 2.0 builds the whole block again from
its sources, so its cells, placement, clock trees and routing are new, and
its views replace those of release 1.3.


Hand-off views
==============

``make views`` builds the views below from the finished database and
writes them to ``build/outflow_dec/``. It runs the flow up to the finished
database where that is not built yet. One set of Liberty views, abstract,
GDS, netlist and SPEF serves both grades, since the layout is the same and
port timing carries no period. Only the constraints are written per mode
and grade.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Content
   * - database
     - ``6_final.odb``, ``6_final.def``
     - routed and filled block
   * - GDS
     - ``6_final.gds``
     - layout with the kit's cell layouts merged. The two macro types
       have no layout and stand as empty cells of their names.
   * - abstract
     - ``6_final.lef``
     - pins, supply pins on M7, obstructions as in `Layers and
       obstructions`_
   * - Liberty
     - ``6_final_SS_max.lib``, ``6_final_SS_min.lib``,
       ``6_final_FF_max.lib``, ``6_final_FF_min.lib``
     - late and early views of the functional mode at SS and at FF
   * - netlist
     - ``6_final.v``
     - final Verilog netlist with scan chains, clock trees and repair
       buffers
   * - SPEF
     - ``6_final_SS.spef``, ``6_final_FF.spef``
     - parasitics of the routed block from the kit's one set of
       extraction rules, so both files are the same
   * - SDC, 1105.92 MHz
     - ``6_final_func_1106.sdc``, ``6_final_shift_1106.sdc``
     - constraints of the functional and the shift mode, clk_fs at
       904.225 ps
   * - SDC, 1228.8 MHz
     - ``6_final_func_1229.sdc``, ``6_final_shift_1229.sdc``
     - constraints of the functional and the shift mode, clk_fs at
       813.802 ps

Each SDC file is ``constraints/func.sdc`` or ``constraints/shift.sdc``
unchanged, with the line ``set ::FS_PERIOD_PS 904.225`` or
``set ::FS_PERIOD_PS 813.802`` ahead of it. That variable is the period of
clk_fs in ps. In the functional file the divided clocks, the scan port budgets, the
bounds of one clk_d4 period and the snapshot multicycle follow from it, and
in the shift file only the reset bounds do. A tool that reads
``constraints/func.sdc`` or ``constraints/shift.sdc`` directly must set
``::FS_PERIOD_PS`` (or the environment variable ``FS_PERIOD_PS``) first,
because the file stops with an error when neither is set.

Each file holds the clocks of its mode, the case analysis of ``test_mode``
and ``scan_en``, the derates, the drivers and loads, the port budgets and
the reset bounds, and the functional file also holds the exceptions of the
clk_reg handshake and of the snapshot bus. They name pins inside the block,
so they serve timing of the block with its netlist and SPEF. After the
period line every file sources ``/opt/signoff/sdc.tcl``, which is installed
with the ``signoff`` command and is part of neither the repository nor the
views. Its procedure ``at_mean_arrival`` gives each port budget on a clock
its reference, the clock and the register clock pin nearest the mean latency
of that clock (``-clock`` and ``-reference_pin``), and it measures that
latency through the Tcl interface of OpenSTA. The files therefore load only
in OpenROAD or OpenSTA where that file is installed. For any other tool,
each call of ``at_mean_arrival`` must be replaced by the clock and reference
pin that it returns on the final database.

The Liberty views are written by ``flow/port_liberty.tcl`` from the
block's own timing. For each corner one OpenROAD session reads the final
database, the SPEF of that corner and the functional SDC without its
driving cells, and sets the clock uncertainty to 0, since the top drives
the pins with its own cells and applies its own uncertainty. The derates
of the SDC stay in (0.95 and 1.05 on all cells and nets, 0.90 and 1.10 on
the macros), so the arcs already carry the on-chip variation of the block.
With several corners loaded in one session the fast view would take the
slow delays, so each corner has a session of its own. No TT view and no
view of the shift mode is written. The session reads the functional SDC at
the flow's period of 813.802 ps. The arcs hold delays and setup and hold
times at the pins, none of which depends on the period, so the views serve
both grades, and the top applies the period of its own grade through its
own clocks.

The session times the port paths at three transitions of the clock pins
(10, 30 and 60 ps), five transitions of the other inputs (10, 40, 100, 150
and 200 ps) and five output loads (2, 8, 20, 35 and 50 fF), which are the
table points of the views, and also halfway between neighbouring points.
The late figures go into ``6_final_<corner>_max.lib`` and the early ones
into ``6_final_<corner>_min.lib``. Both files carry the same setup and
hold constraints. A table read between its points must never give the top
an optimistic figure, so each table point is moved to its pessimistic side
by the largest error of that reading at the halfway points next to it, and
by a further 1 ps, because the timer's figures are not smooth at that
scale. The
session prints the largest move of each kind of arc at the end of its log.

Every arc starts at a clock pin and so includes the insertion delay of the
block. The arcs of clk_d2 and clk_d4 are related to ``clk_fs``, at the
rising edge of ``clk_fs`` that coincides with the edge of the divided
clock. An input constraint is the late data delay from the pin plus the
setup time less the early latency of the capturing register, and the late
latency plus the hold time less the early data delay for hold.

.. list-table::
   :header-rows: 1
   :widths: 36 12 30 22

   * - Ports
     - Related pin
     - Arcs
     - Table axes
   * - ``mod_*_sample``, ``tune_state``, ``scan_in[14:0]``
     - ``clk_fs``
     - setup_rising, hold_rising
     - ``clk_fs`` and data transition
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``scan_in[15]``
     - ``clk_reg``
     - setup_rising, hold_rising
     - ``clk_reg`` and data transition
   * - ``rst_fs_n``, ``rst_reg_n``
     - ``clk_fs``, ``clk_reg``
     - setup_rising of the first synchronizer stage
     - clock and data transition
   * - ``mod_*_dither``, ``mod_d4_phase``, ``mod_*_loop``,
       ``scan_out[14:0]``
     - ``clk_fs``
     - rising_edge, late in ``_max``, early in ``_min``
     - ``clk_fs`` transition, load
   * - ``reg_ack``, ``reg_rdata``, ``scan_out[15]``
     - ``clk_reg``
     - rising_edge
     - ``clk_reg`` transition, load
   * - ``dfe_clk``
     - ``clk_fs``
     - rising_edge, the latency of ``dfe_clk`` at its pin, rise and fall
     - ``clk_fs`` transition, load on ``dfe_clk``
   * - ``dfe_i``, ``dfe_q``, ``dfe_valid``
     - ``dfe_clk``
     - rising_edge, the data at the pin against ``dfe_clk`` at its pin
     - ``dfe_clk`` transition, load
   * - ``clk_fs``, ``clk_reg``, ``test_mode``, ``scan_en``
     - none
     - none
     -

``dfe_clk`` is an inout pin in the views, because OpenSTA takes no arc from
an output pin (STA-1212), and the DFE outputs are related to it. Their arcs
hold the data at the pin less ``dfe_clk`` at its pin, as the block's own
check counts them, with the credit for the clock path that the launching
registers share with ``dfe_clk`` taken in. The data and the clock leave
on nets of their own, so the arcs are tabled over the transition of
``dfe_clk``, which follows its load, and the load of the output. In a top
the launch and the capture of a DFE output both pass the latency arc of
``dfe_clk``, and the top's reconvergence credit takes its early and late
spread out again.

The resets carry the setup time of their first synchronizer stage. Inside
the block each is bounded by one clk_d4 period from the pin to that stage
with clock latency ignored (3.617 ns at 1105.92 MHz and 3.255 ns at
1228.8 MHz), and the top bounds its reset paths in the same way at the
period of its grade, with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``.

A top that reads the views must do the following:

1. Read the two files of one corner, ``read_liberty -max
   6_final_SS_max.lib`` and ``read_liberty -min 6_final_SS_min.lib`` (or
   the FF pair).
2. Define ``dfe_clk`` at the pin of the block, ``create_generated_clock
   -name dfe_clk -source [get_pins u_block/clk_fs] -divide_by 4 [get_pins
   u_block/dfe_clk]``, propagate it, and time the DFE outputs against it.
   The latency comes from the arc of ``dfe_clk``, so no latency of the
   Clock Table is added.
3. In OpenSTA, set the transition of ``dfe_clk`` to that at the pin once
   the top's load on it is known. OpenSTA starts a generated clock at its
   source pin with the transition of ``set_clock_transition``, 0 ps unless
   set, and reads an inout pin as the larger of that and the transition
   that drives it, so the clock's transition is cleared first::

      set_clock_transition 0 [get_clocks dfe_clk]
      set pin [get_pins u_block/dfe_clk]
      set_clock_transition -rise [get_property $pin slew_max_rise] [get_clocks dfe_clk]
      set_clock_transition -fall [get_property $pin slew_max_fall] [get_clocks dfe_clk]

   The first row of the DFE tables, at 0 ps, holds the least favourable
   value of each column, so a top that leaves the transition unset gets a
   pessimistic figure.
4. Derate its own cells and nets but not the arcs of the block, which
   carry the block's derates, for example ``set_timing_derate -cell_delay
   -early 1.0 [get_cells u_block]`` and the same with ``-late`` and with
   ``-cell_check``.
5. Time the other ports of the divided clocks over their own periods.
   Their arcs are related to ``clk_fs``, so the top would otherwise check
   them over one clk_fs cycle. It sets a multicycle path of 4 for setup
   and 3 for hold, in clk_fs cycles, on the loop codes, ``tune_state`` and
   scan chains 11 to 14, and of 2 and 1 on scan chain 10, or it times these
   ports against divided clocks of its own.
6. Add no latency of the Clock Table to the arcs, since they already
   include the insertion delay (see `Insertion delay`_).

The area of the cell in each Liberty file is that of the standard cells
and macros of the netlist, not of the outline, and is about half of the
22,549 um2 of the die. A top must take the outline for floorplanning from
the abstract LEF.

``make liberty_compare`` checks the views against the block. For each
corner it times the finished database flat with its SPEF and the
functional SDC without driving cells and clock uncertainty, and the two
views in a one-cell wrapper read as above. It does so at sixteen
conditions, two inside each cell of the tables and off their halfway
points, and compares every figure of every port early and late: setup and
hold at each input, clock-to-output at each output, the latency of
``dfe_clk`` and each DFE output against it. A figure fails when it differs
from the block's by more than 5 ps, since an error of that size would take
most of the 8 ps hold margin that the routed-database repair leaves, or
when it is optimistic at all, which means a late figure below the block's
or an early one above it. A port other than the clock pins, ``test_mode``
and ``scan_en`` without a figure also fails. The reports are
``build/outflow_dec/reports/liberty_compare_SS.txt`` and
``liberty_compare_FF.txt``. ``make liberty_compare_bad`` confirms that the
comparison rejects the SS late view with the tables of ``reg_rdata[0]``
scaled by 1.05, as over the bound, and by 0.99, as optimistic. Sign-off at
the top level does not hold the Liberty of a block against its layout, so
this comparison is the only check of the views.

The two macro types have a typical timing view only, so the Liberty views,
the comparison and all timing figures through a macro are estimates, and
the views say so in their comment. The constraints of the block derate the
macros by 10% at every corner (see `Clocks`_).


Analyses at hand-off
====================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Analysis
     - Scope
   * - static timing
     - Both modes at SS, TT and FF with 5% OCV, on parasitics extracted
       from the routed layout, at each grade under its own sign-off
       configuration.
   * - signal integrity
     - Not run. No timing figure includes crosstalk delay or noise.
   * - DRC
     - The flow's KLayout deck, since the kit has no sign-off deck, run on
       a subset of the 10 um windows of the die. Markers in rules that the
       kit's stock blocks also break are counted and not judged.
   * - LVS
     - The layout of each cell is held to that of its library, and the
       metal is traced to each signal and supply pin (opens, shorts,
       ports, wells). The kit has no device deck, so no device is extracted or
       compared.
   * - antenna
     - Not analysed, because the kit has no antenna rules. The abstract
       carries no antenna data.
   * - IR drop
     - Static, at the power of the bench workload at each grade's rate,
       with the feed points of `Power grid`_. Dynamic drop and current
       density were not analysed.
   * - macros
     - Black boxes for DRC and LVS, with typical timing only.
   * - scan
     - The shift mode only. No capture mode is constrained.

The measured outcome of each is in `Measured figures`_.


Measured figures
================

Release 2.0's figures come from its release run, run G17, a ``make
signoff`` from an empty build folder on commit 0f9b1f3, recorded in Run
G17: release run of release 2.0 at both grades. Every figure equals that of
run G16 on commit ec749f0, whose RTL, constraints and flow are the same. At
SS with 5% OCV unless a row says otherwise:

.. list-table::
   :header-rows: 1
   :widths: 24 28 28 20

   * - Figure
     - 1105.92 MHz
     - 1228.8 MHz
     - Run
   * - sign-off verdict
     - SIGNOFF PASS, and its release run passed
     - SIGNOFF PASS, and its release run passed
     - G17, R5, R6
   * - setup, func, SS / TT / FF
     - +111.4 / +288.7 / +341.9 ps
     - +21.0 / +198.3 / +251.5 ps
     - G17 sign-off
   * - hold, func, SS / TT / FF
     - +22.4 / +14.9 / +10.0 ps
     - the same
     - G17 sign-off
   * - hold, shift, SS / TT / FF
     - +19.8 / +14.9 / +1.8 ps
     - the same
     - G17 sign-off
   * - power, bench workload
     - 48.5 mW, 36.0 mW of it the macros' stated power (estimate)
     - 53.4 mW, 39.9 mW of it the macros (estimate)
     - G17 sign-off
   * - static IR drop, worst rail
     - 1.13% (7.13 mV)
     - 1.25% (7.88 mV)
     - G17 sign-off
   * - share of the drop left to the chip
     - 1.25% (7.87 mV), from the faster grade
     - 1.25% (7.87 mV)
     - G17
   * - insertion delay and skew
     - every target met; clk_fs skew 61.9 ps, clk_fs/clk_d4 crossing
       64.0 ps at SS (Outflow-DEC Clock Table)
     - the same
     - G17 clock table
   * - instances, utilization
     - 54,723 placed cells, 56.26%, SLVT 1.45% of cells
     - the same
     - G17
   * - DRC, LVS, routing
     - clean
     - the same
     - G17 sign-off
   * - Liberty against the block
     - 18,624 figures per corner at SS and FF, none over 5 ps, optimistic
       or missing
     - the same views
     - G17

The figures below are those of earlier releases, with clk_fs at 1105.92
MHz, and are kept for comparison.

Run G12 is a ``make signoff`` on commit 4be274a (release 1.1) whose build
resumed from the stages of run G11, a ``make signoff`` from an empty build
folder on commit 2851b70, at the repair on the routed database; both are
recorded in Runs G11 and G12: the release 1.1 flow to sign-off. Sign-off
ended in SIGNOFF PASS, and the project's own checks and clock table met
every target. Runs G13 to G15 rebuilt release 1.2 with every figure equal.
Run G15 also built and signed off the ECO of release 1.3, as recorded in
Run G15: release run of release 1.2 and its ECO of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Figure
     - Value
     - Run
   * - setup, func
     - +78.6 ps at SS, +298.6 ps at TT, +346.4 ps at FF
     - G12 sign-off
   * - hold, func
     - +26.6 ps at SS, +16.6 ps at TT, +9.7 ps at FF
     - G12 sign-off
   * - setup, shift
     - +3544.1 ps
     - G12 sign-off
   * - hold, shift
     - +25.8, +16.6 and +10.0 ps at SS, TT and FF
     - G12 sign-off
   * - slew
     - met at SS, TT and FF
     - G12 sign-off
   * - insertion delay and skew
     - every target met, with the clk_fs/clk_d4 crossing at 61.1 ps at SS
       in G12 and 62.3 ps in G15 (Outflow-DEC Clock Table, run G15)
     - G12, G15
   * - power, bench workload
     - 48.6 mW at SS (about 77 mA per rail), an estimate since it includes
       the macros' stated power (36.0 mW)
     - G12 sign-off
   * - static IR drop, worst rail, release 1.2
     - 1.13% (7.12 mV)
     - G12 sign-off
   * - static IR drop, release 1.3
     - 1.13%
     - G15 sign-off
   * - share of the drop left to the chip, release 1.3
     - 2.5% less 1.13%, or 1.37% (8.6 mV)
     - from G12 and G15
   * - DRC
     - no marker in judged rules; 19,855 markers in rules that stock
       blocks break, not judged
     - G12 sign-off
   * - LVS
     - clean (metal and vias traced to the cells' pins, no devices)
     - G12 sign-off
   * - routing
     - no router violation, no open or short
     - G12 sign-off
   * - instances
     - 54,544 standard cells, 5,892 taps, 18 macros
     - G12
   * - scan chain lengths
     - table in `Scan`_ (chain 14 432 flops in release 1.3)
     - G3, G12 alike; G15
   * - Liberty against the block
     - 18,624 figures per corner at SS and FF, none over 5 ps, optimistic
       or missing; worst 4.13 ps
     - V3 (views of G12)
