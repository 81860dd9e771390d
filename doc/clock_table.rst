=======================
Outflow-DEC Clock Table
=======================

This page holds the measured insertion delay and skew of every clock of the block, at each crossing
between clocks and against each set_max_delay bound, as written by ``make clock_table`` in run
``G14``.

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
     - 262.5
     - 333.3
     - 294.3
     - 70.8
     - latency 350, skew 80
     - ok
   * - clk_d2
     - 547
     - 298.7
     - 304.8
     - 302.0
     - 6.1
     - latency 420, working 390, skew 80
     - ok
   * - clk_d4
     - 1722
     - 306.6
     - 374.9
     - 338.6
     - 68.3
     - latency 420, working 390, skew 80
     - ok
   * - clk_reg
     - 93
     - 170.5
     - 234.0
     - 197.3
     - 63.5
     - skew 80
     - ok
   * - dfe_clk port
     - 1
     - 335.4
     - 335.4
     - 335.4
     - -
     - latency 420, working 390
     - ok
   * - dfe_clk/clk_d4
     - 38
     - 335.0
     - 337.4
     - 336.2
     - 2.3
     - skew 80
     - ok
   * - clk_d4 side
     - 37
     - 335.0
     - 337.4
     - 336.2
     - 2.3
     - -
     - -
   * - clk_fs/clk_d2
     - 138
     - 277.1
     - 313.7
     - 293.6
     - 36.5
     - skew 80, lead 60
     - ok (lead 25.4)
   * - clk_fs side
     - 69
     - 277.1
     - 313.7
     - 284.7
     - 36.5
     - -
     - -
   * - clk_d2 side
     - 69
     - 300.5
     - 304.8
     - 302.5
     - 4.3
     - -
     - -
   * - clk_fs/clk_d4
     - 1160
     - 313.3
     - 374.9
     - 325.9
     - 61.6
     - skew 80, lead 60
     - ok (lead 25.6)
   * - clk_fs side
     - 773
     - 313.3
     - 333.3
     - 319.4
     - 20.1
     - -
     - -
   * - clk_d4 side
     - 387
     - 320.2
     - 374.9
     - 338.8
     - 54.7
     - -
     - -
   * - clk_d2/clk_d4
     - 144
     - 299.6
     - 338.8
     - 318.7
     - 39.2
     - skew 80
     - ok
   * - clk_d2 side
     - 72
     - 299.6
     - 302.5
     - 301.3
     - 2.9
     - -
     - -
   * - clk_d4 side
     - 72
     - 333.9
     - 338.8
     - 336.2
     - 4.9
     - -
     - -
   * - clk_d4 to clk_reg data
     - 32
     - 139.2
     - 180.4
     - 156.9
     - -
     - bound 3616.9
     - ok
   * - clk_d4 to clk_reg synchronizer
     - 2
     - 152.6
     - 153.9
     - 153.3
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 data
     - 45
     - 186.9
     - 364.5
     - 260.7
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
     - 72.9
     - 72.9
     - 72.9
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
     - 167.9
     - 210.5
     - 188.4
     - 42.5
     - latency 350, skew 80
     - ok
   * - clk_d2
     - 547
     - 187.2
     - 191.2
     - 189.1
     - 4.0
     - latency 420, working 390, skew 80
     - ok
   * - clk_d4
     - 1722
     - 194.5
     - 243.9
     - 220.5
     - 49.3
     - latency 420, working 390, skew 80
     - ok
   * - clk_reg
     - 93
     - 99.5
     - 137.6
     - 115.1
     - 38.1
     - skew 80
     - ok
   * - dfe_clk port
     - 1
     - 204.1
     - 204.1
     - 204.1
     - -
     - latency 420, working 390
     - ok
   * - dfe_clk/clk_d4
     - 38
     - 204.1
     - 222.9
     - 221.4
     - 18.9
     - skew 80
     - ok
   * - clk_d4 side
     - 37
     - 220.7
     - 222.9
     - 221.9
     - 2.2
     - -
     - -
   * - clk_fs/clk_d2
     - 138
     - 179.2
     - 201.2
     - 186.5
     - 21.9
     - skew 80, lead 60
     - ok (lead 10.4)
   * - clk_fs side
     - 69
     - 179.2
     - 201.2
     - 183.5
     - 21.9
     - -
     - -
   * - clk_d2 side
     - 69
     - 188.2
     - 191.2
     - 189.6
     - 3.1
     - -
     - -
   * - clk_fs/clk_d4
     - 1160
     - 197.3
     - 243.9
     - 207.5
     - 46.6
     - skew 80, lead 60
     - ok (lead 21.2)
   * - clk_fs side
     - 773
     - 197.3
     - 210.5
     - 202.1
     - 13.2
     - -
     - -
   * - clk_d4 side
     - 387
     - 203.5
     - 243.9
     - 218.4
     - 40.3
     - -
     - -
   * - clk_d2/clk_d4
     - 144
     - 187.2
     - 224.4
     - 205.2
     - 37.2
     - skew 80
     - ok
   * - clk_d2 side
     - 72
     - 187.2
     - 189.6
     - 188.5
     - 2.4
     - -
     - -
   * - clk_d4 side
     - 72
     - 220.2
     - 224.4
     - 221.9
     - 4.2
     - -
     - -
   * - clk_d4 to clk_reg data
     - 32
     - 72.0
     - 90.5
     - 80.6
     - -
     - bound 3616.9
     - ok
   * - clk_d4 to clk_reg synchronizer
     - 2
     - 73.7
     - 75.0
     - 74.3
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 data
     - 45
     - 92.1
     - 180.9
     - 125.2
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
