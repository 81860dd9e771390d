=======================
Outflow-DEC Clock Table
=======================

This page holds the measured insertion delay and skew of every clock of the block, at each crossing
between clocks and against each set_max_delay bound, as written by ``make clock_table`` in run
``G3``.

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
     - 259.1
     - 313.8
     - 286.9
     - 54.7
     - latency 350, skew 80
     - ok
   * - clk_d2
     - 547
     - 253.2
     - 261.7
     - 257.2
     - 8.5
     - latency 420, working 390, skew 80
     - ok
   * - clk_d4
     - 1704
     - 304.8
     - 357.4
     - 336.6
     - 52.6
     - latency 420, working 390, skew 80
     - ok
   * - clk_reg
     - 93
     - 169.2
     - 222.0
     - 194.9
     - 52.7
     - skew 80
     - ok
   * - dfe_clk port
     - 1
     - 315.8
     - 315.8
     - 315.8
     - -
     - latency 420, working 390
     - ok
   * - dfe_clk/clk_d4
     - 38
     - 315.8
     - 339.3
     - 333.0
     - 23.5
     - skew 80
     - ok
   * - clk_d4 side
     - 37
     - 331.3
     - 339.3
     - 333.5
     - 8.0
     - -
     - -
   * - clk_fs/clk_d2
     - 138
     - 254.1
     - 303.2
     - 267.2
     - 49.1
     - skew 80, lead 60
     - ok (lead -13.8)
   * - clk_fs side
     - 69
     - 271.6
     - 303.2
     - 276.5
     - 31.6
     - -
     - -
   * - clk_d2 side
     - 69
     - 254.1
     - 260.6
     - 257.8
     - 6.5
     - -
     - -
   * - clk_fs/clk_d4
     - 1160
     - 289.5
     - 357.4
     - 312.4
     - 67.9
     - skew 80, lead 60
     - ok (lead 46.4)
   * - clk_fs side
     - 773
     - 289.5
     - 313.8
     - 300.6
     - 24.3
     - -
     - -
   * - clk_d4 side
     - 387
     - 304.8
     - 357.4
     - 335.9
     - 52.6
     - -
     - -
   * - clk_d2/clk_d4
     - 144
     - 253.2
     - 340.2
     - 295.5
     - 86.9
     - skew 80
     - MISSED
   * - clk_d2 side
     - 72
     - 253.2
     - 259.6
     - 256.6
     - 6.3
     - -
     - -
   * - clk_d4 side
     - 72
     - 328.7
     - 340.2
     - 334.3
     - 11.4
     - -
     - -
   * - clk_d4 to clk_reg data
     - 32
     - 145.0
     - 167.9
     - 155.1
     - -
     - bound 3616.9
     - ok
   * - clk_d4 to clk_reg synchronizer
     - 2
     - 156.6
     - 158.8
     - 157.7
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 data
     - 45
     - 172.9
     - 254.4
     - 215.4
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 synchronizer
     - 1
     - 271.3
     - 271.3
     - 271.3
     - -
     - bound 3616.9
     - ok
   * - rst_fs_n to clk_fs synchronizer
     - 1
     - 55.9
     - 55.9
     - 55.9
     - -
     - bound 3616.9
     - ok
   * - rst_reg_n to clk_reg synchronizer
     - 1
     - 62.8
     - 62.8
     - 62.8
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
     - 168.8
     - 200.8
     - 183.5
     - 32.1
     - latency 350, skew 80
     - ok
   * - clk_d2
     - 547
     - 162.2
     - 168.9
     - 165.2
     - 6.6
     - latency 420, working 390, skew 80
     - ok
   * - clk_d4
     - 1704
     - 192.1
     - 234.3
     - 218.9
     - 42.3
     - latency 420, working 390, skew 80
     - ok
   * - clk_reg
     - 93
     - 98.4
     - 128.2
     - 113.2
     - 29.8
     - skew 80
     - ok
   * - dfe_clk port
     - 1
     - 190.7
     - 190.7
     - 190.7
     - -
     - latency 420, working 390
     - ok
   * - dfe_clk/clk_d4
     - 38
     - 190.7
     - 224.5
     - 218.5
     - 33.8
     - skew 80
     - ok
   * - clk_d4 side
     - 37
     - 217.6
     - 224.5
     - 219.2
     - 6.8
     - -
     - -
   * - clk_fs/clk_d2
     - 138
     - 163.0
     - 193.1
     - 171.8
     - 30.2
     - skew 80, lead 60
     - ok (lead -8.3)
   * - clk_fs side
     - 69
     - 173.9
     - 193.1
     - 178.0
     - 19.2
     - -
     - -
   * - clk_d2 side
     - 69
     - 163.0
     - 167.5
     - 165.6
     - 4.5
     - -
     - -
   * - clk_fs/clk_d4
     - 1160
     - 183.9
     - 234.3
     - 199.0
     - 50.4
     - skew 80, lead 60
     - ok (lead 31.3)
   * - clk_fs side
     - 773
     - 183.9
     - 200.8
     - 190.8
     - 16.9
     - -
     - -
   * - clk_d4 side
     - 387
     - 200.0
     - 234.3
     - 215.2
     - 34.3
     - -
     - -
   * - clk_d2/clk_d4
     - 144
     - 162.2
     - 225.3
     - 192.6
     - 63.0
     - skew 80
     - ok
   * - clk_d2 side
     - 72
     - 162.2
     - 167.1
     - 164.9
     - 4.9
     - -
     - -
   * - clk_d4 side
     - 72
     - 216.8
     - 225.3
     - 220.3
     - 8.5
     - -
     - -
   * - clk_d4 to clk_reg data
     - 32
     - 74.2
     - 86.2
     - 79.4
     - -
     - bound 3616.9
     - ok
   * - clk_d4 to clk_reg synchronizer
     - 2
     - 77.0
     - 80.3
     - 78.7
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 data
     - 45
     - 83.8
     - 121.7
     - 103.3
     - -
     - bound 3616.9
     - ok
   * - clk_reg to clk_d4 synchronizer
     - 1
     - 129.2
     - 129.2
     - 129.2
     - -
     - bound 3616.9
     - ok
   * - rst_fs_n to clk_fs synchronizer
     - 1
     - 27.6
     - 27.6
     - 27.6
     - -
     - bound 3616.9
     - ok
   * - rst_reg_n to clk_reg synchronizer
     - 1
     - 31.7
     - 31.7
     - 31.7
     - -
     - bound 3616.9
     - ok
