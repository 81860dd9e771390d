==============================
Outflow-DEC Integration Notes
==============================

Outflow-DEC is delivered as one hardened block, ``outflow_dec``, for each of
the four receive chains of the transceiver. It sits between the modulator
(west) and the DFE (east), and takes its register port, tuning state, clocks,
resets and scan from the north. Its function, floorplan and clocking are
given in Outflow-DEC Specification, and its ports and registers in
Outflow-DEC Interface.


Hand-off views
==============

The views are built by ``make signoff_views views`` from the routed
database of the block and written to ``build/outflow_dec/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - database
     - ``6_final.odb``, ``6_final.def``
     - routed, filled block
   * - GDS
     - ``6_final.gds``
     - routed layout with the kit's cell layouts merged; the two macro
       types have no layout and stand as empty cells of their names
   * - LEF
     - ``6_final.lef``
     - abstract written by ``write_abstract_lef``, with the occupied
       layers as blockages
   * - netlist
     - ``6_final.v``
     - final Verilog netlist with scan chains and clock tree
   * - SPEF
     - ``6_final.spef``
     - parasitics extracted from the routed block; one set of extraction
       rules serves both corners
   * - SDC
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - constraints of the functional mode and of the scan shift mode

Liberty timing models of the block are not built yet. The table of
measured insertion delay and skew is written by ``make clock_table``.

The two macro types (fakeregfile_64x64 and fakeram7_256x32) have only a
typical timing view. Their delays carry a derate of 10% early and late, and
every figure that depends on them is an estimate.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - func
     - shift
   * - ``clk_fs``
     - in
     - 1105.92 MHz, master of clk_d2 and clk_d4
     - 100 MHz shift clock for every flop
   * - ``clk_reg``
     - in
     - 122.88 MHz, asynchronous to clk_fs
     - unused (bypassed)
   * - ``dfe_clk``
     - out
     - clk_d4 forwarded, 276.48 MHz
     - the shift clock
   * - ``test_mode``
     - in
     - 0
     - 1
   * - ``scan_en``
     - in
     - 0
     - 1

``test_mode`` and ``scan_en`` are static within a mode. ``dfe_clk`` carries
the shift clock during scan, so the DFE and the gain controller must ignore
the block while ``test_mode`` is 1. The divided clocks are made inside the
block, and the chip sees clk_d4 only as ``dfe_clk`` and through
``mod_d4_phase``.


Port budgets
============

Every budget is the delay outside the block, counted from the mean clock
arrival at the block's port registers. Inputs are assumed to be driven by
BUFx2_ASAP7_75t_R (the clock ports by BUFx4_ASAP7_75t_R), and every output
drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``mod_i_sample``, ``mod_q_sample``
     - west
     - clk_fs
     - 0.35
     -
   * - ``mod_i_dither``, ``mod_q_dither``, ``mod_d4_phase``
     - west
     - clk_fs
     -
     - 0.36
   * - ``mod_i_loop``, ``mod_q_loop``
     - west
     - clk_d4
     -
     - 1.6
   * - ``dfe_i``, ``dfe_q``, ``dfe_valid``
     - east
     - dfe_clk at its pin
     -
     - 1.6
   * - ``tune_state``
     - north
     - clk_d4
     - 1.8
     -
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - north
     - clk_reg
     - 3.6
     -
   * - ``reg_ack``, ``reg_rdata``
     - north
     - clk_reg
     -
     - 3.6
   * - ``scan_in``, ``scan_out``
     - north
     - shift clock
     - 4.0
     - 4.0
   * - ``rst_fs_n``, ``rst_reg_n``
     - north
     - asynchronous
     - bounded to the synchronizer
     -

Hold budgets are 0 ns on every clocked port. In shift mode every other
clocked port has 4.0 ns in and out against the shift clock.


Pin sides and layers
====================

West and east pins are on M4 and M6, and north pins on M5 and M7. ``clk_fs``
enters at the northeast corner.


Power
=====

The block's supply pins are its M7 straps, VDD and VSS. The block is
analysed with the chip's grid feeding each M7 strap at points no more than
20 um apart on each rail. The chip must meet this feed-point pitch or repeat
the analysis at its own.

The block's share of the static IR-drop budget is 2.5% of 0.63 V
(15.75 mV) per rail, counted from its feed points to its cells. The drop of
the chip's grid up to the feed points adds to it, so the chip's own budget
must leave room for the block's share. The block's power is estimated at 30 to 40 mW at
SS, or 48 to 63 mA per rail.


DFE interface and dfe_clk
=========================

``dfe_clk`` is clk_d4 forwarded from the clk_d4 tree at the latency of the
DFE output registers, so the clock and its data leave on the same edge. The
DFE captures ``dfe_i``, ``dfe_q`` and ``dfe_valid`` on the next rising edge
of ``dfe_clk``. The data is valid at the pins 1.6 ns before that edge and
does not change before the launching edge reaches the ``dfe_clk`` pin. The
chip must route ``dfe_clk`` and the data to the DFE with matched delay.

The gain controller is clocked from ``dfe_clk`` and drives ``tune_state``,
which the block registers on clk_d4 with a 1.8 ns input budget. The route
from the ``dfe_clk`` pin through the gain controller back to ``tune_state``
must fit in that budget.


Modulator interface and mod_d4_phase
====================================

The samples and dither bits cross at clk_fs. The loop codes change only on
clk_d4 rising edges, and the modulator, which runs on clk_fs, must capture
them in a register enabled by ``mod_d4_phase``. The strobe is high exactly
in the clk_fs cycles that end on a clk_d4 rising edge, so the modulator
samples the codes on the clk_d4 edge after the one that launched them, and
the codes are stable across it. On the modulator side the path from the
loop-code pins to that register can therefore have a multicycle of 4 for
setup and 3 for hold on clk_fs. The strobe is timed like the dither.

The strobe keeps running through a sample reset except while the divided
clocks are held low at its start, so it must be used as an enable only and
never counted to find a phase.


Reset sequencing
================

``rst_fs_n`` and ``rst_reg_n`` are active low and asynchronous, and each is
synchronized inside the block by two flops. The resets are synchronous
inside, so ``clk_fs`` must run while ``rst_fs_n`` is low and ``clk_reg``
while ``rst_reg_n`` is low. Each reset must stay low for at least two cycles
of its clock to be seen. Either may be applied alone, and at power-up both
are applied.

After ``rst_fs_n`` rises, the sample domains leave reset together on a
clk_d4 edge 4 to 8 clk_fs cycles later, and no earlier than 40 clk_fs
cycles after it fell. The coefficient RAMs hold random data after power-up,
so firmware must write the states it will use before it sets the retune
enable. Until the first load the loop
codes are 0x80 each and the post-filter passes the samples through. A
register access issued while the sample domains are in reset is
acknowledged only after they leave it. ``dfe_valid`` rises with output 12,
counted from 0 after release.


Scan
====

The block has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, on which
every flop lies. In shift mode ``test_mode`` and ``scan_en`` are 1 and
``clk_fs`` carries the shift clock. Each chain stays within one clock tree
and is balanced in length with the others of its tree. The scan flops
(SDFHx1) have only an inverted output, so a chain inverts its data once per
flop. The order, length and polarity of each chain are those of the final
netlist.
