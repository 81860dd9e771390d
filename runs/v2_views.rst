Run V2: Liberty views from the block's own port timing
======================================================

Run V2 is ``make liberty_compare liberty_compare_bad`` on the final
database of run G10, in a clone of d267d23 (the views of a86464b), whose
other flow files equal those of G10, so that only the views and the comparison ran. The views
come from ``flow/port_liberty.tcl``, which times every port path of the
database with its SPEF, the functional constraints without port drivers
and clock uncertainty, and the 5% derate, over three clock transitions
and five data transitions or loads, one corner a session. It writes a
late library (``_max``) and an early one (``_min``) per corner, relates
the DFE outputs to ``dfe_clk``, which leaves the block as a clock divided
from ``clk_fs``, and moves each table point to its pessimistic side by
the largest error of the readings between points plus 1 ps.

The comparison reads both libraries in a one-cell top as the integration
notes give, with a top derate from which the block is exempt, and times
every port at 16 conditions that lie between the table points.

.. list-table::
   :header-rows: 1

   * - Figure
     - write_timing_model, G5 (run V1 alike)
     - port views, G10
   * - figures over 5 ps, SS / FF
     - 50 / 36
     - 0 / 0 of 18,624
   * - figures missing, SS / FF
     - 12 / 12
     - 0 / 0
   * - optimistic figures, SS / FF
     - not counted
     - 0 / 0
   * - worst difference, SS / FF (ps)
     - 26 (input setup and hold), 30 (earliest clock-to-output)
     - 3.45 / 3.29 (``mod_q_loop[27]`` late clock-to-output)

.. code-block:: text

   SS: PASS: 18624 figures, 0 over 5.0 ps, 0 optimistic, 0 missing, 0 ports unexpectedly without a figure, 0 warnings
   FF: PASS: 18624 figures, 0 over 5.0 ps, 0 optimistic, 0 missing, 0 ports unexpectedly without a figure, 0 warnings
   scaled by 1.05: FAIL: 18624 figures, 32 over 5.0 ps, 0 optimistic, 0 missing, 0 ports unexpectedly without a figure, 0 warnings
   scaled by 0.99: FAIL: 18624 figures, 0 over 5.0 ps, 32 optimistic, 0 missing, 0 ports unexpectedly without a figure, 0 warnings
   liberty_compare_bad PASS: the compare rejected reg_rdata[0] scaled by 1.05 as over the bound and by 0.99 as optimistic

The least pessimism at the 16 conditions is 0.22 ps (``dfe_i[13]``
early, SS), so a condition between them could still come out slightly
optimistic. The same run on G8's database gave the same verdicts. Not
checked: pin capacitances, output transitions, a TT view and a
shift-mode view. Every figure is an estimate, since the SRAM macros have
typical timing only.
