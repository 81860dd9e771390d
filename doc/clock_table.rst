=======================
Outflow-DEC Clock Table
=======================

This page holds the measured insertion delay and skew of every clock of the block, at each crossing
between clocks and against each set_max_delay bound, as written by ``make clock_table`` in run
``G5``.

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
     - 259.6
     - 314.4
     - 287.5
     - 54.8
     - latency 350, skew 80
     - ok
   * - clk_d2
     - 547
     - 290.4
     - 298.5
     - 294.2
     - 8.1
     - latency 420, working 390, skew 80
     - ok
   * - clk_d4
     - 1704
     - 305.7
     - 358.9
     - 337.2
     - 53.3
     - latency 420, working 390, skew 80
     - ok
   * - clk_reg
     - 93
     - 168.6
     - 220.3
     - 194.1
     - 51.6
     - skew 80
     - ok
   * - dfe_clk port
     - 1
     - 316.7
     - 316.7
     - 316.7
     - -
     - latency 420, working 390
     - ok
   * - dfe_clk/clk_d4
     - 38
     - 316.7
     - 340.1
     - 333.9
     - 23.4
     - skew 80
     - ok
   * - clk_d4 side
     - 37
     - 332.1
     - 340.1
     - 334.3
     - 8.0
     - -
     - -
   * - clk_fs/clk_d2
     - 138
     - 272.6
     - 304.1
     - 286.1
     - 31.5
     - skew 80, lead 60
     - ok (lead 22.3)
   * - clk_fs side
     - 69
     - 272.6
     - 304.1
     - 277.3
     - 31.5
     - -
     - -
   * - clk_d2 side
     - 69
     - 291.2
     - 297.7
     - 294.9
     - 6.5
     - -
     - -
   * - clk_fs/clk_d4
     - 1160
     - 290.6
     - 357.9
     - 313.6
     - 67.2
     - skew 80, lead 60
     - ok (lead 46.2)
   * - clk_fs side
     - 773
     - 290.6
     - 314.4
     - 302.0
     - 23.7
     - -
     - -
   * - clk_d4 side
     - 387
     - 305.7
     - 357.9
     - 336.8
     - 52.2
     - -
     - -
   * - clk_d2/clk_d4
     - 144
     - 290.4
     - 340.9
     - 314.3
     - 50.5
     - skew 80
     - ok
   * - clk_d2 side
     - 72
     - 290.4
     - 296.6
     - 293.7
     - 6.2
     - -
     - -
   * - clk_d4 side
     - 72
     - 329.2
     - 340.9
     - 335.0
     - 11.7
     - -
     - -
   * - clk_d4 to clk_reg data
     - 32
     - 144.9
     - 184.3
     - 158.8
     - -
     - bound 3616.9
     - ok
   * - clk_d4 to clk_reg synchronizer
     - 2
     - 157.1
     - 161.0
     - 159.1
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 data
     - 45
     - 178.6
     - 288.6
     - 221.7
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 synchronizer
     - 1
     - 264.8
     - 264.8
     - 264.8
     - -
     - bound 3616.9
     - ok
   * - rst_fs_n to clk_fs synchronizer
     - 1
     - 58.4
     - 58.4
     - 58.4
     - -
     - bound 3616.9
     - ok
   * - rst_reg_n to clk_reg synchronizer
     - 1
     - 62.6
     - 62.6
     - 62.6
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
     - 169.1
     - 200.8
     - 183.9
     - 31.7
     - latency 350, skew 80
     - ok
   * - clk_d2
     - 547
     - 181.5
     - 187.8
     - 184.4
     - 6.3
     - latency 420, working 390, skew 80
     - ok
   * - clk_d4
     - 1704
     - 193.4
     - 234.4
     - 219.3
     - 41.0
     - latency 420, working 390, skew 80
     - ok
   * - clk_reg
     - 93
     - 98.1
     - 127.2
     - 112.7
     - 29.1
     - skew 80
     - ok
   * - dfe_clk port
     - 1
     - 191.5
     - 191.5
     - 191.5
     - -
     - latency 420, working 390
     - ok
   * - dfe_clk/clk_d4
     - 38
     - 191.5
     - 225.2
     - 219.2
     - 33.6
     - skew 80
     - ok
   * - clk_d4 side
     - 37
     - 218.3
     - 225.2
     - 219.9
     - 6.8
     - -
     - -
   * - clk_fs/clk_d2
     - 138
     - 174.5
     - 193.6
     - 181.5
     - 19.1
     - skew 80, lead 60
     - ok (lead 10.3)
   * - clk_fs side
     - 69
     - 174.5
     - 193.6
     - 178.3
     - 19.1
     - -
     - -
   * - clk_d2 side
     - 69
     - 182.1
     - 186.7
     - 184.8
     - 4.6
     - -
     - -
   * - clk_fs/clk_d4
     - 1160
     - 184.4
     - 234.4
     - 199.8
     - 50.0
     - skew 80, lead 60
     - ok (lead 31.5)
   * - clk_fs side
     - 773
     - 184.4
     - 200.8
     - 191.7
     - 16.4
     - -
     - -
   * - clk_d4 side
     - 387
     - 200.6
     - 234.4
     - 215.9
     - 33.8
     - -
     - -
   * - clk_d2/clk_d4
     - 144
     - 181.5
     - 225.9
     - 202.4
     - 44.4
     - skew 80
     - ok
   * - clk_d2 side
     - 72
     - 181.5
     - 186.0
     - 184.0
     - 4.5
     - -
     - -
   * - clk_d4 side
     - 72
     - 217.2
     - 225.9
     - 220.8
     - 8.6
     - -
     - -
   * - clk_d4 to clk_reg data
     - 32
     - 74.1
     - 89.3
     - 80.9
     - -
     - bound 3616.9
     - ok
   * - clk_d4 to clk_reg synchronizer
     - 2
     - 78.2
     - 80.6
     - 79.4
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 data
     - 45
     - 87.1
     - 136.9
     - 107.3
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 synchronizer
     - 1
     - 130.0
     - 130.0
     - 130.0
     - -
     - bound 3616.9
     - ok
   * - rst_fs_n to clk_fs synchronizer
     - 1
     - 28.3
     - 28.3
     - 28.3
     - -
     - bound 3616.9
     - ok
   * - rst_reg_n to clk_reg synchronizer
     - 1
     - 31.5
     - 31.5
     - 31.5
     - -
     - bound 3616.9
     - ok
