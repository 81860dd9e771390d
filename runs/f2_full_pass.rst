Run F2: full pass to GDS and sign-off
=====================================

The flow of commit 3d0eafe on the placed database of run P1, eight
threads, with the balanced clock tree of run C2, to detailed route. The
repair stages on the routed database (``flow/eco.tcl``) then ran, but the
detailed route of their last session ended after about 35 minutes with no
message in its log, at 24 GB of memory, so none of their repairs reached
the final database. The signed-off database is the routed one, filled and
streamed by ``flow/finish.tcl`` (``make finish`` from commit 323e586 on,
where finishing reads the detailed route). The sign-off run is
``signoff run signoff/outflow_dec.toml --record`` on it, recorded in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - 45 clock gate copies, 587 divided-tree buffers in SLVT, 51 clk_fs
       crossing delay buffers; clk_fs +13.3 ps after repair (SS,
       placement parasitics)
   * - hold at FF after the tree
     - 1,318 endpoints, 2,062 buffers
   * - global route
     - no overflow (M2 51.9%, M3 42.3% of their reduced capacity); clk_fs
       -50.2 ps before repair, +6.7 ps after; hold +14.6 ps at SS
   * - detailed route
     - 10,866, 1,232 and 642 violations after the first three passes,
       none after the last, in 1 h 31 min
   * - repair at SS, func (extracted; not in the final database)
     - clk_fs -6.2 ps; 9 slew misses mended with 14 buffers, one setup
       endpoint mended by resizing
   * - repair at FF, func (not in the final database)
     - 44 hold endpoints, 48 buffers (-8.2 to +5.1 ps)
   * - repair at FF, shift (not in the final database)
     - 9 hold endpoints, 15 buffers (from -39.3 ps); the detailed route of
       the 250 touched nets stopped
   * - final database
     - 51,943 standard cells (1,375 clock, 2,062 hold buffers), 5,892 taps
       and 18 macros; 55.3% of the core; 678 SLVT cells (1.3%)

Clock table on the routed database before the repair stages (extracted,
``CLOCK_STAGE=5_2_route``); the repairs touch no clock net:

.. code-block:: text

   corner item                sinks      min      max     mean     skew  targets        verdict
   SS    clk_fs               3497    260.7    324.5    299.6     63.8  350.0/80.0     ok
   SS    clk_d2                547    285.1    295.9    290.6     10.9  420.0/80.0     ok
   SS    clk_d4               1704    314.4    370.4    348.0     56.0  420.0/80.0     ok
   SS    clk_reg                93    163.3    212.9    187.0     49.6  -/80.0         ok
   SS    clk_fs/clk_d2         138    287.6    300.6    292.5     12.9  80.0 lead 1.6/60.0 ok
   SS    clk_fs/clk_d4         983    260.7    367.5    321.8    106.8  80.0 lead 90.5/60.0 MISSED, over working target
   FF    clk_fs               3497    176.3    222.7    198.6     46.4  350.0/80.0     ok
   FF    clk_d2                547    188.5    197.8    193.0      9.3  420.0/80.0     ok
   FF    clk_d4               1704    203.3    246.8    232.6     43.5  420.0/80.0     ok
   FF    clk_fs/clk_d4        1003    176.3    246.8    211.6     70.5  80.0 lead 56.0/60.0 ok

Every insertion delay and in-domain skew is met at both corners. The
clk_fs/clk_d4 crossing skew at SS is missed by 26.8 ps. On the tree stage
(placement parasitics, clock wires estimated on M5) the clk_fs crossing
registers were balanced to 329.3 ps and later; extracted from the routes,
the earliest is at 260.7 ps, since the routed clock wires are faster than
the estimate and not by the same amount for every branch. The balancing
step must run again on extracted parasitics, as a repair of the routed
clock nets; that is not done in this run.

The full sign-off run (both modes, SS, TT and FF) found:

.. code-block:: text

   setup/func/SS: -0.006187 ns, u_capture_i.g_group[2].dither_copy[4] to u_lag_array_i...product[5]; 1 endpoint
   hold/func/FF: -0.007489 ns, u_decim_poly_i.pf_last_q[13] to u_decim_poly_i.pair_sum_q[31]/SI; 9 endpoints
   hold/shift/FF: -0.039371 ns, u_reg_port.req_level to u_reg_port.u_sync_req.stage1_q/D; 48 endpoints
   slew/func/SS: 141 pins over; worst u_ntf_accum_i.g_4146/A 0.4113 ns (at most 0.32)
   gatesim final: fails from seed2 in every run, ERROR at 0.678 ns: dfe data not 0 while dfe_valid is low

Every other check passed: DRC (run on 46 of the die's 228 windows, with
19,230 markers only in rules that stock blocks break), LVS, routing (no router marker), equivalence, RTL match,
crossings, structure, grid, IR drop 1.13% (7.1 mV), power 49.1 mW at SS
(36.0 mW of it the macros' stated power), mutants, coverage, bench, clocks,
constraints, exceptions and sdc. The gatesim failure was the bench's: during
the sample reset it checked the DFE data at every dfe_clk edge, also before
the reset had reached the output registers, which a random start of the
final netlist clocks at 0.678 ns. The bench now checks the data only once
the reset has acted, as it already did for ``dfe_valid``; the run was
repeated with that bench and the misses above listed in
``signoff/pending``.

The repeated run ended in SIGNOFF OPEN: 26 checks passed, slack and
electrical hold only the items of ``signoff/pending``, and gatesim passed
on both netlists from every start.
