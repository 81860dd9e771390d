=======================
Outflow-DEC Clock Table
=======================

This page holds the measured insertion delay and skew of every clock of the block, at each crossing
between clocks and against each set_max_delay bound, as written by ``make clock_table`` in run
``G1``.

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
     - 273.8
     - 319.6
     - 294.8
     - 45.8
     - latency 350, skew 80
     - ok
   * - clk_d2
     - 547
     - 281.8
     - 288.9
     - 285.6
     - 7.1
     - latency 420, working 390, skew 80
     - ok
   * - clk_d4
     - 1704
     - 311.8
     - 363.5
     - 340.9
     - 51.7
     - latency 420, working 390, skew 80
     - ok
   * - clk_reg
     - 93
     - 164.4
     - 221.1
     - 189.3
     - 56.7
     - skew 80
     - ok
   * - dfe_clk port
     - 1
     - 322.0
     - 322.0
     - 322.0
     - -
     - latency 420, working 390
     - ok
   * - dfe_clk/clk_d4
     - 38
     - 322.0
     - 345.3
     - 335.7
     - 23.3
     - skew 80
     - ok
   * - clk_d4 side
     - 37
     - 333.4
     - 345.3
     - 336.1
     - 11.9
     - -
     - -
   * - clk_fs/clk_d2
     - 138
     - 281.8
     - 300.2
     - 288.1
     - 18.4
     - skew 80, lead 60
     - ok (lead 3.8)
   * - clk_fs side
     - 69
     - 281.8
     - 300.2
     - 290.5
     - 18.4
     - -
     - -
   * - clk_d2 side
     - 69
     - 283.1
     - 288.6
     - 285.7
     - 5.6
     - -
     - -
   * - clk_fs/clk_d4
     - 1160
     - 290.8
     - 361.6
     - 318.3
     - 70.9
     - skew 80, lead 60
     - ok (lead 54.9)
   * - clk_fs side
     - 773
     - 290.8
     - 319.6
     - 304.5
     - 28.8
     - -
     - -
   * - clk_d4 side
     - 387
     - 332.9
     - 361.6
     - 345.7
     - 28.8
     - -
     - -
   * - clk_d2/clk_d4
     - 144
     - 284.1
     - 346.2
     - 312.9
     - 62.0
     - skew 80
     - ok
   * - clk_d2 side
     - 72
     - 284.1
     - 286.7
     - 285.6
     - 2.6
     - -
     - -
   * - clk_d4 side
     - 72
     - 333.5
     - 346.2
     - 340.2
     - 12.7
     - -
     - -
   * - clk_d4 to clk_reg data
     - 32
     - 138.6
     - 198.7
     - 156.6
     - -
     - bound 3616.9
     - ok
   * - clk_d4 to clk_reg synchronizer
     - 2
     - 144.1
     - 157.7
     - 150.9
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 data
     - 45
     - 102.1
     - 218.5
     - 160.4
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 synchronizer
     - 1
     - 232.6
     - 232.6
     - 232.6
     - -
     - bound 3616.9
     - ok
   * - rst_fs_n to clk_fs synchronizer
     - 1
     - 69.3
     - 69.3
     - 69.3
     - -
     - bound 3616.9
     - ok
   * - rst_reg_n to clk_reg synchronizer
     - 1
     - 57.5
     - 57.5
     - 57.5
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
     - 174.7
     - 206.8
     - 188.7
     - 32.1
     - latency 350, skew 80
     - ok
   * - clk_d2
     - 547
     - 181.3
     - 187.3
     - 184.2
     - 6.0
     - latency 420, working 390, skew 80
     - ok
   * - clk_d4
     - 1704
     - 196.3
     - 236.6
     - 221.9
     - 40.3
     - latency 420, working 390, skew 80
     - ok
   * - clk_reg
     - 93
     - 95.7
     - 128.6
     - 110.0
     - 32.9
     - skew 80
     - ok
   * - dfe_clk port
     - 1
     - 195.3
     - 195.3
     - 195.3
     - -
     - latency 420, working 390
     - ok
   * - dfe_clk/clk_d4
     - 38
     - 195.3
     - 228.2
     - 220.9
     - 32.9
     - skew 80
     - ok
   * - clk_d4 side
     - 37
     - 219.7
     - 228.2
     - 221.6
     - 8.5
     - -
     - -
   * - clk_fs/clk_d2
     - 138
     - 180.1
     - 192.6
     - 185.1
     - 12.4
     - skew 80, lead 60
     - ok (lead 4.2)
   * - clk_fs side
     - 69
     - 180.1
     - 192.6
     - 185.9
     - 12.4
     - -
     - -
   * - clk_d2 side
     - 69
     - 182.4
     - 186.4
     - 184.3
     - 4.0
     - -
     - -
   * - clk_fs/clk_d4
     - 1160
     - 186.1
     - 234.0
     - 203.1
     - 47.9
     - skew 80, lead 60
     - ok (lead 36.8)
   * - clk_fs side
     - 773
     - 186.1
     - 206.8
     - 193.3
     - 20.7
     - -
     - -
   * - clk_d4 side
     - 387
     - 216.2
     - 234.0
     - 222.8
     - 17.8
     - -
     - -
   * - clk_d2/clk_d4
     - 144
     - 182.8
     - 228.7
     - 204.2
     - 45.9
     - skew 80
     - ok
   * - clk_d2 side
     - 72
     - 182.8
     - 185.1
     - 184.0
     - 2.3
     - -
     - -
   * - clk_d4 side
     - 72
     - 219.9
     - 228.7
     - 224.4
     - 8.8
     - -
     - -
   * - clk_d4 to clk_reg data
     - 32
     - 71.2
     - 100.1
     - 80.4
     - -
     - bound 3616.9
     - ok
   * - clk_d4 to clk_reg synchronizer
     - 2
     - 73.8
     - 76.7
     - 75.3
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 data
     - 45
     - 52.4
     - 105.9
     - 78.6
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 synchronizer
     - 1
     - 114.5
     - 114.5
     - 114.5
     - -
     - bound 3616.9
     - ok
   * - rst_fs_n to clk_fs synchronizer
     - 1
     - 34.5
     - 34.5
     - 34.5
     - -
     - bound 3616.9
     - ok
   * - rst_reg_n to clk_reg synchronizer
     - 1
     - 30.0
     - 30.0
     - 30.0
     - -
     - bound 3616.9
     - ok
