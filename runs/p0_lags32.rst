Run P0: placement at the planned LAGS 32
========================================

Commit 7e3b35f with the default of ``LAGS`` in ``rtl/outflow_dec.sv`` set
to 32 in the run's own copy, ``make place`` from a clean checkout, four
threads, 15 minutes. The run exists to size the lag arrays.

.. list-table::
   :header-rows: 1

   * - Figure
     - LAGS 32 (P0)
     - LAGS 24 (P1)
   * - standard cells after synthesis
     - 53,426
     - 49,546
   * - standard cells after placement repair
     - 51,834
     - 48,111
   * - core (um)
     - 191.754 x 119.880
     - 187.218 x 116.910
   * - utilization at floorplan
     - 52.93%
     - 52.99%
   * - clk_fs setup WNS, placed, SS (ps)
     - +41.3
     - +18.9

Each lag of both streams costs about 465 placed cells. Counting the clock
tree and hold buffers still to come at the 4% then assumed, LAGS 32 would
give about 54,000 instances and LAGS 24 about 50,000, so LAGS is 24. The
first tree (run C1) added far more hold buffers than that, which moves both
sizes up and leaves 24 the nearest. The worst clk_fs path at 32 is in the post-filter as
at 24; the lag units are not the limit at either size.
