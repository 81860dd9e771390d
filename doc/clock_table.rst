=======================
Outflow-DEC Clock Table
=======================

This page holds the measured insertion delay and skew of every clock of the block, at each crossing
between clocks and against each set_max_delay bound, as written by ``make clock_table`` in run
``G15``.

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
     - 261.6
     - 332.1
     - 294.0
     - 70.5
     - latency 350, skew 80
     - ok
   * - clk_d2
     - 547
     - 298.3
     - 304.4
     - 301.7
     - 6.1
     - latency 420, working 390, skew 80
     - ok
   * - clk_d4
     - 1722
     - 306.6
     - 374.4
     - 338.2
     - 67.9
     - latency 420, working 390, skew 80
     - ok
   * - clk_reg
     - 93
     - 169.4
     - 233.5
     - 196.5
     - 64.1
     - skew 80
     - ok
   * - dfe_clk port
     - 1
     - 334.6
     - 334.6
     - 334.6
     - -
     - latency 420, working 390
     - ok
   * - dfe_clk/clk_d4
     - 38
     - 334.3
     - 336.6
     - 335.4
     - 2.3
     - skew 80
     - ok
   * - clk_d4 side
     - 37
     - 334.3
     - 336.6
     - 335.5
     - 2.3
     - -
     - -
   * - clk_fs/clk_d2
     - 138
     - 276.8
     - 313.5
     - 293.3
     - 36.7
     - skew 80, lead 60
     - ok (lead 25.4)
   * - clk_fs side
     - 69
     - 276.8
     - 313.5
     - 284.5
     - 36.7
     - -
     - -
   * - clk_d2 side
     - 69
     - 300.1
     - 304.4
     - 302.2
     - 4.3
     - -
     - -
   * - clk_fs/clk_d4
     - 1160
     - 312.2
     - 374.4
     - 325.4
     - 62.3
     - skew 80, lead 60
     - ok (lead 26.7)
   * - clk_fs side
     - 773
     - 312.2
     - 332.1
     - 318.6
     - 19.9
     - -
     - -
   * - clk_d4 side
     - 387
     - 321.3
     - 374.4
     - 338.8
     - 53.1
     - -
     - -
   * - clk_d2/clk_d4
     - 144
     - 299.5
     - 338.1
     - 318.3
     - 38.6
     - skew 80
     - ok
   * - clk_d2 side
     - 72
     - 299.5
     - 302.4
     - 301.1
     - 2.9
     - -
     - -
   * - clk_d4 side
     - 72
     - 333.1
     - 338.1
     - 335.4
     - 5.0
     - -
     - -
   * - clk_d4 to clk_reg data
     - 32
     - 139.2
     - 180.4
     - 157.0
     - -
     - bound 3616.9
     - ok
   * - clk_d4 to clk_reg synchronizer
     - 2
     - 152.6
     - 154.0
     - 153.3
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 data
     - 45
     - 187.3
     - 364.4
     - 260.9
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 synchronizer
     - 1
     - 267.7
     - 267.7
     - 267.7
     - -
     - bound 3616.9
     - ok
   * - rst_fs_n to clk_fs synchronizer
     - 1
     - 72.8
     - 72.8
     - 72.8
     - -
     - bound 3616.9
     - ok
   * - rst_reg_n to clk_reg synchronizer
     - 1
     - 66.5
     - 66.5
     - 66.5
     - -
     - bound 3616.9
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
     - 167.2
     - 210.2
     - 188.0
     - 42.9
     - latency 350, skew 80
     - ok
   * - clk_d2
     - 547
     - 186.9
     - 191.0
     - 188.9
     - 4.1
     - latency 420, working 390, skew 80
     - ok
   * - clk_d4
     - 1722
     - 194.5
     - 243.4
     - 220.2
     - 49.0
     - latency 420, working 390, skew 80
     - ok
   * - clk_reg
     - 93
     - 98.7
     - 137.5
     - 114.7
     - 38.7
     - skew 80
     - ok
   * - dfe_clk port
     - 1
     - 203.3
     - 203.3
     - 203.3
     - -
     - latency 420, working 390
     - ok
   * - dfe_clk/clk_d4
     - 38
     - 203.3
     - 222.4
     - 220.8
     - 19.1
     - skew 80
     - ok
   * - clk_d4 side
     - 37
     - 220.1
     - 222.4
     - 221.3
     - 2.2
     - -
     - -
   * - clk_fs/clk_d2
     - 138
     - 178.9
     - 200.9
     - 186.3
     - 22.0
     - skew 80, lead 60
     - ok (lead 10.4)
   * - clk_fs side
     - 69
     - 178.9
     - 200.9
     - 183.3
     - 22.0
     - -
     - -
   * - clk_d2 side
     - 69
     - 187.9
     - 191.0
     - 189.3
     - 3.1
     - -
     - -
   * - clk_fs/clk_d4
     - 1160
     - 196.4
     - 243.4
     - 207.1
     - 47.0
     - skew 80, lead 60
     - ok (lead 22.0)
   * - clk_fs side
     - 773
     - 196.4
     - 210.2
     - 201.5
     - 13.7
     - -
     - -
   * - clk_d4 side
     - 387
     - 204.1
     - 243.4
     - 218.4
     - 39.3
     - -
     - -
   * - clk_d2/clk_d4
     - 144
     - 187.1
     - 223.8
     - 204.9
     - 36.7
     - skew 80
     - ok
   * - clk_d2 side
     - 72
     - 187.1
     - 189.6
     - 188.5
     - 2.5
     - -
     - -
   * - clk_d4 side
     - 72
     - 219.6
     - 223.8
     - 221.3
     - 4.2
     - -
     - -
   * - clk_d4 to clk_reg data
     - 32
     - 72.0
     - 90.7
     - 80.6
     - -
     - bound 3616.9
     - ok
   * - clk_d4 to clk_reg synchronizer
     - 2
     - 73.6
     - 75.0
     - 74.3
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 data
     - 45
     - 92.3
     - 180.9
     - 125.3
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 synchronizer
     - 1
     - 131.2
     - 131.2
     - 131.2
     - -
     - bound 3616.9
     - ok
   * - rst_fs_n to clk_fs synchronizer
     - 1
     - 36.8
     - 36.8
     - 36.8
     - -
     - bound 3616.9
     - ok
   * - rst_reg_n to clk_reg synchronizer
     - 1
     - 32.8
     - 32.8
     - 32.8
     - -
     - bound 3616.9
     - ok
