Run G13: release 1.2 from an empty build folder
================================================

Run G13 is ``make signoff SIGNOFF_ARGS=--record CLOCK_TABLE_RUN=G13
BACKEND_CPUS=0-7`` in a clean clone of commit 4fe7709, whose flow, RTL,
constraints and design description are those of release 1.2 (commit
4be274a), with an empty build folder. Release 1.2 had been signed off on
run G12, which had resumed from the stages of run G11. G13 took 1 hour
52 minutes, the Liberty views and sign-off's run included.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 124 s
   PASS  gatesim      16 of 16 items passed, 281 s
   PASS  ir           2 of 2 items passed, 388 s
   SIGNOFF PASS outflow_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift PASS: 16 chains, 5837 flops, 611 shift cycles
   reset_start PASS
   vt_share PASS: SLVT 1.43 % of 54544 cells, utilization 56.20 %
   clock table rejected targets scaled by 0.1, as it must

Every own check passed beside its bad input, and the clock table met every
target at SS and FF. Each figure of sign-off's report equals the one of
G12 (setup +78.6 ps at SS, hold +9.7 ps at FF in func mode and +10.0 ps in
shift mode, 54,544 cells, 386,222 um of wire, 48.59 mW), as do the clock
table's rows, so the database that release 1.3 starts from is the one of
release 1.2. Runs repeat exactly at a fixed thread count, which G9 and G10
had shown for resumed builds and G13 shows for an empty folder.
