=======================
Outflow-DEC Clock Table
=======================

This page holds the measured insertion delay and skew of every clock of the block, at each crossing
between clocks and against each set_max_delay bound, as written by ``make clock_table`` in run
``G12``.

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
     - 261.8
     - 332.6
     - 294.1
     - 70.9
     - latency 350, skew 80
     - ok
   * - clk_d2
     - 547
     - 297.7
     - 303.8
     - 301.0
     - 6.1
     - latency 420, working 390, skew 80
     - ok
   * - clk_d4
     - 1714
     - 306.3
     - 374.0
     - 337.6
     - 67.7
     - latency 420, working 390, skew 80
     - ok
   * - clk_reg
     - 93
     - 169.6
     - 233.1
     - 196.3
     - 63.5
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
     - 333.7
     - 336.1
     - 334.9
     - 2.4
     - skew 80
     - ok
   * - clk_d4 side
     - 37
     - 333.7
     - 336.1
     - 334.9
     - 2.4
     - -
     - -
   * - clk_fs/clk_d2
     - 138
     - 276.6
     - 313.1
     - 292.9
     - 36.5
     - skew 80, lead 60
     - ok (lead 24.9)
   * - clk_fs side
     - 69
     - 276.6
     - 313.1
     - 284.3
     - 36.5
     - -
     - -
   * - clk_d2 side
     - 69
     - 299.5
     - 303.8
     - 301.5
     - 4.3
     - -
     - -
   * - clk_fs/clk_d4
     - 1160
     - 312.9
     - 374.0
     - 325.4
     - 61.1
     - skew 80, lead 60
     - ok (lead 25.5)
   * - clk_fs side
     - 773
     - 312.9
     - 332.6
     - 319.0
     - 19.8
     - -
     - -
   * - clk_d4 side
     - 387
     - 319.8
     - 374.0
     - 338.3
     - 54.2
     - -
     - -
   * - clk_d2/clk_d4
     - 144
     - 298.7
     - 337.5
     - 317.6
     - 38.8
     - skew 80
     - ok
   * - clk_d2 side
     - 72
     - 298.7
     - 301.5
     - 300.3
     - 2.8
     - -
     - -
   * - clk_d4 side
     - 72
     - 332.5
     - 337.5
     - 334.8
     - 4.9
     - -
     - -
   * - clk_d4 to clk_reg data
     - 32
     - 139.2
     - 180.4
     - 156.8
     - -
     - bound 3616.9
     - ok
   * - clk_d4 to clk_reg synchronizer
     - 2
     - 152.6
     - 153.8
     - 153.2
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 data
     - 45
     - 186.9
     - 363.4
     - 260.5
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
     - 167.4
     - 210.4
     - 188.3
     - 43.0
     - latency 350, skew 80
     - ok
   * - clk_d2
     - 547
     - 186.7
     - 190.8
     - 188.6
     - 4.1
     - latency 420, working 390, skew 80
     - ok
   * - clk_d4
     - 1714
     - 194.4
     - 243.2
     - 219.9
     - 48.9
     - latency 420, working 390, skew 80
     - ok
   * - clk_reg
     - 93
     - 99.0
     - 137.2
     - 114.7
     - 38.2
     - skew 80
     - ok
   * - dfe_clk port
     - 1
     - 203.5
     - 203.5
     - 203.5
     - -
     - latency 420, working 390
     - ok
   * - dfe_clk/clk_d4
     - 38
     - 203.5
     - 222.0
     - 220.5
     - 18.5
     - skew 80
     - ok
   * - clk_d4 side
     - 37
     - 219.8
     - 222.0
     - 221.0
     - 2.3
     - -
     - -
   * - clk_fs/clk_d2
     - 138
     - 178.9
     - 200.8
     - 186.2
     - 22.0
     - skew 80, lead 60
     - ok (lead 10.2)
   * - clk_fs side
     - 69
     - 178.9
     - 200.8
     - 183.2
     - 22.0
     - -
     - -
   * - clk_d2 side
     - 69
     - 187.7
     - 190.8
     - 189.1
     - 3.1
     - -
     - -
   * - clk_fs/clk_d4
     - 1160
     - 197.1
     - 243.2
     - 207.3
     - 46.2
     - skew 80, lead 60
     - ok (lead 21.1)
   * - clk_fs side
     - 773
     - 197.1
     - 210.4
     - 201.9
     - 13.3
     - -
     - -
   * - clk_d4 side
     - 387
     - 203.3
     - 243.2
     - 218.2
     - 39.9
     - -
     - -
   * - clk_d2/clk_d4
     - 144
     - 186.7
     - 223.5
     - 204.5
     - 36.7
     - skew 80
     - ok
   * - clk_d2 side
     - 72
     - 186.7
     - 189.2
     - 188.1
     - 2.4
     - -
     - -
   * - clk_d4 side
     - 72
     - 219.3
     - 223.5
     - 221.0
     - 4.2
     - -
     - -
   * - clk_d4 to clk_reg data
     - 32
     - 72.0
     - 90.4
     - 80.5
     - -
     - bound 3616.9
     - ok
   * - clk_d4 to clk_reg synchronizer
     - 2
     - 73.6
     - 74.9
     - 74.3
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 data
     - 45
     - 92.1
     - 180.3
     - 125.1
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
