Run R1: the release run of sign-off on run G12
===============================================

Run R1 is ``signoff run signoff/outflow_dec.toml --release`` in the clone
of run G12, checked out at commit 3d766a0 (G12's flow with
``signoff/pending`` empty and G12's figures in ``runs/signoff.csv``), on
G12's final database, with processors 0 to 13. It took about 11 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 155 s
   PASS  gatesim      16 of 16 items passed, 295 s
   PASS  mutants      2 of 2 items passed, 472 s
   PASS  ir           2 of 2 items passed, 644 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS outflow_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that applies passed, the record among them (its 20 figures
within 2% of G12's in ``runs/signoff.csv``). Not applicable, as sign-off
states: frozen (the configuration freezes nothing), antenna (the kit has
no antenna rules), rebuilt (no committed view is listed), levels (no
hardened block) and faults (none listed). Release 1.2 rests on this run.
