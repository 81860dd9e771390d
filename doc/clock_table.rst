=======================
Outflow-DEC Clock Table
=======================

This page holds the measured insertion delay and skew of every clock of the block, at each crossing
between clocks and against each set_max_delay bound, as written by ``make clock_table`` in run
``G17``.

Latency is counted from the clock port to a register clock pin, midway between early and late
arrival, and skew is the spread of the latencies in a row. A crossing row holds the registers of
either clock that launch to or capture from the other, and a bounded row holds the data path delay
of each endpoint, setup time included.

SS corner
---------

The SS figures are taken at 0.63 V and 100 C from ``6_final.odb``, with parasitics extracted from its routed wires by the kit's extraction rules, under the functional constraints (``constraints/func.sdc``).

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Min (ps)
     - Max (ps)
     - Mean (ps)
     - Skew (ps)
     - Target (ps)
     - Verdict
   * - clk_fs
     - 3497
     - 267.0
     - 328.9
     - 293.2
     - 61.9
     - latency 350, skew 80
     - ok
   * - clk_d2
     - 547
     - 289.2
     - 294.0
     - 292.4
     - 4.9
     - latency 420, working 390, skew 80
     - ok
   * - clk_d4
     - 1722
     - 308.8
     - 365.9
     - 337.4
     - 57.1
     - latency 420, working 390, skew 80
     - ok
   * - clk_reg
     - 94
     - 185.6
     - 233.4
     - 207.5
     - 47.8
     - skew 80
     - ok
   * - dfe_clk port
     - 1
     - 324.4
     - 324.4
     - 324.4
     - -
     - latency 420, working 390
     - ok
   * - dfe_clk/clk_d4
     - 38
     - 324.4
     - 336.5
     - 332.4
     - 12.0
     - skew 80
     - ok
   * - clk_d4 side
     - 37
     - 328.5
     - 336.5
     - 332.6
     - 8.0
     - -
     - -
   * - clk_fs/clk_d2
     - 138
     - 288.7
     - 310.8
     - 294.9
     - 22.1
     - skew 80, lead 60
     - ok (lead 3.7)
   * - clk_fs side
     - 69
     - 288.7
     - 310.8
     - 297.4
     - 22.1
     - -
     - -
   * - clk_d2 side
     - 69
     - 289.8
     - 294.0
     - 292.4
     - 4.2
     - -
     - -
   * - clk_fs/clk_d4
     - 1160
     - 301.8
     - 365.8
     - 320.1
     - 64.0
     - skew 80, lead 60
     - ok (lead 36.3)
   * - clk_fs side
     - 773
     - 301.8
     - 328.9
     - 311.2
     - 27.1
     - -
     - -
   * - clk_d4 side
     - 387
     - 326.5
     - 365.8
     - 338.1
     - 39.2
     - -
     - -
   * - clk_d2/clk_d4
     - 144
     - 289.5
     - 340.2
     - 312.9
     - 50.8
     - skew 80
     - ok
   * - clk_d2 side
     - 72
     - 289.5
     - 293.8
     - 292.4
     - 4.3
     - -
     - -
   * - clk_d4 side
     - 72
     - 327.9
     - 340.2
     - 333.3
     - 12.3
     - -
     - -
   * - clk_d4 to clk_reg data
     - 32
     - 137.2
     - 175.7
     - 159.7
     - -
     - bound 3255.2
     - ok
   * - clk_d4 to clk_reg synchronizer
     - 2
     - 148.6
     - 170.3
     - 159.5
     - -
     - bound 3255.2
     - ok
   * - clk_reg to clk_d4 data
     - 45
     - 195.3
     - 451.9
     - 268.1
     - -
     - bound 3255.2
     - ok
   * - clk_reg to clk_d4 synchronizer
     - 1
     - 251.0
     - 251.0
     - 251.0
     - -
     - bound 3255.2
     - ok
   * - rst_fs_n to clk_fs synchronizer
     - 1
     - 65.7
     - 65.7
     - 65.7
     - -
     - bound 3255.2
     - ok
   * - rst_reg_n to clk_reg synchronizer
     - 1
     - 64.2
     - 64.2
     - 64.2
     - -
     - bound 3255.2
     - ok

FF corner
---------

The FF figures are taken at 0.77 V and 0 C from ``6_final.odb``, with parasitics extracted from its routed wires by the kit's extraction rules, under the functional constraints (``constraints/func.sdc``).

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Min (ps)
     - Max (ps)
     - Mean (ps)
     - Skew (ps)
     - Target (ps)
     - Verdict
   * - clk_fs
     - 3497
     - 172.2
     - 213.1
     - 187.9
     - 40.8
     - latency 350, skew 80
     - ok
   * - clk_d2
     - 547
     - 182.0
     - 185.6
     - 184.2
     - 3.6
     - latency 420, working 390, skew 80
     - ok
   * - clk_d4
     - 1722
     - 195.1
     - 238.0
     - 219.7
     - 42.9
     - latency 420, working 390, skew 80
     - ok
   * - clk_reg
     - 94
     - 106.2
     - 132.1
     - 118.4
     - 25.9
     - skew 80
     - ok
   * - dfe_clk port
     - 1
     - 196.0
     - 196.0
     - 196.0
     - -
     - latency 420, working 390
     - ok
   * - dfe_clk/clk_d4
     - 38
     - 196.0
     - 222.8
     - 219.1
     - 26.8
     - skew 80
     - ok
   * - clk_d4 side
     - 37
     - 216.6
     - 222.8
     - 219.7
     - 6.2
     - -
     - -
   * - clk_fs/clk_d2
     - 138
     - 182.4
     - 204.7
     - 188.7
     - 22.3
     - skew 80, lead 60
     - ok (lead -0.3)
   * - clk_fs side
     - 69
     - 184.5
     - 204.7
     - 193.1
     - 20.2
     - -
     - -
   * - clk_d2 side
     - 69
     - 182.4
     - 185.4
     - 184.3
     - 3.0
     - -
     - -
   * - clk_fs/clk_d4
     - 1160
     - 189.8
     - 237.3
     - 203.8
     - 47.4
     - skew 80, lead 60
     - ok (lead 27.6)
   * - clk_fs side
     - 773
     - 189.8
     - 213.1
     - 197.0
     - 23.2
     - -
     - -
   * - clk_d4 side
     - 387
     - 209.5
     - 237.3
     - 217.4
     - 27.7
     - -
     - -
   * - clk_d2/clk_d4
     - 144
     - 182.1
     - 226.2
     - 202.3
     - 44.1
     - skew 80
     - ok
   * - clk_d2 side
     - 72
     - 182.1
     - 185.6
     - 184.3
     - 3.5
     - -
     - -
   * - clk_d4 side
     - 72
     - 216.0
     - 226.2
     - 220.2
     - 10.3
     - -
     - -
   * - clk_d4 to clk_reg data
     - 32
     - 70.5
     - 89.8
     - 82.1
     - -
     - bound 3255.2
     - ok
   * - clk_d4 to clk_reg synchronizer
     - 2
     - 71.7
     - 83.3
     - 77.5
     - -
     - bound 3255.2
     - ok
   * - clk_reg to clk_d4 data
     - 45
     - 90.8
     - 221.0
     - 129.7
     - -
     - bound 3255.2
     - ok
   * - clk_reg to clk_d4 synchronizer
     - 1
     - 123.7
     - 123.7
     - 123.7
     - -
     - bound 3255.2
     - ok
   * - rst_fs_n to clk_fs synchronizer
     - 1
     - 33.5
     - 33.5
     - 33.5
     - -
     - bound 3255.2
     - ok
   * - rst_reg_n to clk_reg synchronizer
     - 1
     - 32.9
     - 32.9
     - 32.9
     - -
     - bound 3255.2
     - ok
