Run F1: first detailed route and sign-off run
=============================================

The flow of commit c78ee40 on the placed database of run P1, eight threads:
clock gates over 16 registers split, hold repaired at FF alone after the
tree, global route with a setup and hold repair at SS, then detailed route.
The clock tree is the first row of run C2 (clk_d4 455.7 ps, clk_fs/clk_d4
crossing skew 148.8 ps at SS). This run was taken to GDS to find what a
full sign-off run would fail on while the tree was reworked.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - hold repair at FF after the tree
     - 1,360 endpoints, 2,902 buffers (7,417 in run C1 with both corners
       in one session)
   * - global route
     - no overflow; clk_fs -43.8 ps before repair and -1.1 ps after, hold
       +13.2 ps at SS
   * - detailed route
     - 13,068 violations after the first pass (most on M2), none after
       the last, in 1 h 44 min
   * - cells
     - 52,727 standard cells and 5,892 taps, 55.5% of the core

Fill first stopped with DPL-0050 (no filler for the RVT implant), since
only LVT fill was listed; fill of every flavour in use is listed since.
The full sign-off run on the filled database passed lock, size, design,
structure, placement, crossings, grid, LVS, equivalence, coverage, bench,
corners, parasitics, sdc and macros, apart from rows of
``signoff/pending`` that no longer failed. It found three kinds of miss,
which the next flow repairs on the routed database (``flow/eco.tcl``):

.. code-block:: text

   slew/func/SS: 180 pins over; worst u_halfband_d2_q.g_446/A 0.4352 ns (at most 0.32)
   setup/func/SS: -0.011279 ns, u_capture_i.g_group[2].dither_copy[4] to u_lag_array_i...product[5]
   hold/func/FF: -0.0055 ns, u_retune.data_pending[0] to u_retune.running[0]/SI; 4 endpoints
   hold/shift/SS: -0.059183 ns, u_reg_port.request_wdata[24] to u_reg_port.field_wdata[24]/D; 27 endpoints

The slew miss is a placement repair buffer (BUFx5) driving 55 pins, whose
routed load is larger than the estimate. The shift-mode hold misses are
the register-port request fields and request level, which cross from
clk_reg to clk_d4 in func mode (bounded by a maximum delay, with no hold
check) but share clk_fs through the bypass muxes in shift mode, where the
clk_d4 tree is about 100 ps later than the clk_reg tree.

The repair stage first reported clk_fs +162.7 ps at SS, since
``extract_parasitics`` alone did not reach the timer. With the extraction
written as SPEF and read back it reported -11.3 ps, the sign-off figure.
On this database the three repair sessions then gave: 11 slew misses
mended with 16 buffers and setup +8.5 ps (SS, func); 14 hold endpoints
mended with 14 buffers (FF, func, -4.1 to +5.2 ps); and 9 shift-mode hold
endpoints with 23 buffers (FF, shift, from -47.2 ps).
