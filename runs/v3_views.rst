Run V3: the Liberty views on the signed-off database of run G12
================================================================

Run V3 is ``make liberty_compare liberty_compare_bad`` in the clone of
run G12 (commit 4be274a), on the views that G12's ``make signoff`` wrote
from its final database, with four threads on processors 0 to 7. The
views and the comparison are those of run V2; only the database is new.

Both corners passed, every port of every interface at the 16 conditions
between the table points, early and late:

.. code-block:: text

   SS: PASS: 18624 figures, 0 over 5.0 ps, 0 optimistic, 0 missing, 0 ports unexpectedly without a figure, 0 warnings
   FF: PASS: 18624 figures, 0 over 5.0 ps, 0 optimistic, 0 missing, 0 ports unexpectedly without a figure, 0 warnings
   scaled by 1.05: FAIL: 18624 figures, 32 over 5.0 ps, 0 optimistic, 0 missing, 0 ports unexpectedly without a figure, 0 warnings
   scaled by 0.99: FAIL: 18624 figures, 0 over 5.0 ps, 32 optimistic, 0 missing, 0 ports unexpectedly without a figure, 0 warnings
   liberty_compare_bad PASS: the compare rejected reg_rdata[0] scaled by 1.05 as over the bound and by 0.99 as optimistic

The largest difference from the block's own timing is 4.13 ps at SS and
3.99 ps at FF, both on the late clock-to-output of ``mod_i_loop[43]``;
the least pessimism is -0.03 ps (``mod_i_loop[43]``, early, at FF).
Against the views of release 1.0 on G5's database (50 figures over 5 ps
at SS and 36 at FF, 12 missing at each, run V1), no figure is now over the bound, optimistic or missing.

With this run the ``liberty_compare`` row is taken out of
``signoff/pending``. The weaknesses of run V2 stand: pin capacitances and
the TT and shift-mode views are not compared, and the views rest on
typical-only SRAM models, so they are estimates.
