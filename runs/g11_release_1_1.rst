Runs G11 and G12: the release 1.1 flow to sign-off
===================================================

Run G11 is ``make signoff SIGNOFF_ARGS=--record CLOCK_TABLE_RUN=G11
BACKEND_CPUS=0-7`` in a new clone of 2851b70 with an empty build folder,
eight threads, on the 15-processor machine of runs G8 to G10. It took
about 2 hours 25 minutes to sign-off's verdict, the Liberty views
included, with a CI run and short debug sessions on other processors.

Run G12 is the same command in a new clone of 4be274a, whose build folder
was a copy of G11's. By their content stamps its stages started again at
the repair on the routed database (``5_3_eco_setup``), the first stage
whose script had changed; every stage before it is G11's. Runs G9 and G10
showed that such a resumed build gives the figures of a build from an
empty folder.

Gate-level simulation: cause and fix
------------------------------------

Runs G8 to G10 failed the gate-level simulation of the final netlist from
one random start (``+verilator+rand+reset+2 +verilator+seed+1``), with the
release edge R 8 edges after the rise of ``rst_fs_n``. The other two
random starts and the all-ones start passed, and so did the synthesized
netlist from all four. A copy of G10's flattened final netlist with a
monitor on ``u_clock_reset`` gave the cause: that start put the reset
sequencer in the clear with its count at 5. The clear ended only at a
count of 3, so it ran through 27 cycles and wrapped, and the 32 cycles of
the hold that follow it ended after the rise. The event order of the
simulation played no part. The synthesized netlist draws other random
values for its registers, so it did not meet that start.

Commit 2851b70 ends the clear at a count of 3 or above. The own check
``reset_start`` (commit da73edd) now runs the sequencer from each of its
6,144 power-up starts (state, count, divider count and both synchronizer
stages, with ``rst_fs_n`` held low for 40, 44 or 57 edges) and judges R as
the interface gives it. It passes on the fixed sequencer and finds 528
misses on the one before (its bad input).

Run G11
-------

Sign-off failed on one item, and gate-level simulation passed from all
starts on both netlists:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 153 s
           fail hold/shift/FF: -0.000375 ns (at least 0), u_reg_port.request_wdata[10]$_DFFE_PP_/QN to
                u_reg_port.field_wdata[10]$_DFFE_PP_/D; 1 of 13125 endpoints miss, by 0.000375 ns in all
   PASS  gatesim      16 of 16 items passed, 341 s
   SIGNOFF FAIL outflow_dec (not signed off): 27 passed; failed: slack

The path is the one of runs G8 and G10. In shift mode, ``clk_reg`` and
``clk_d4`` both come from the ``clk_fs`` port through their muxes, so the
register port's crossings, which func mode bounds only by their
set_max_delay, are timed as paths of one clock between two trees that
are not balanced against each other (launch 155.7 ps, capture 224.3 ps at
FF). The shift session had left the path at +8.16 ps; the last detailed
route of every net took 3.6 ps from it in G10 and 8.5 ps in G11.

The clock table met the clk_fs/clk_d4 crossing that G10 missed, at
63.3 ps at SS (16.7 ps of room), after the routed repair aimed 10 ps under
the tree stage's goal (2851b70; 158 delay buffers in two passes, against
44 in G10). It missed the clk_d2/clk_d4 crossing at SS, 80.7 ps against
80: the tree stage read the clk_d2 side at 314 to 317 ps on its estimate
and delayed nothing, and after routing that side lay at 257 ps against
337 ps on the clk_d4 side. In G10 the estimate had called for one delay
buffer there.

Two changes answer both misses, each at the session that judges on the
routed database:

- the shift-mode hold session gives the 80 capture pins of the register
  port's crossings with the clk_reg tree (found by tracing each register's
  clock back to its mux) a hold uncertainty of 16 ps, the shift SDC's
  8 ps and 8 more, before it repairs to its margin (a69d70a);
- the setup session judges the half-band hand-off again on extraction
  and delays the clk_d2 root there, by the procedure of the tree stage
  (4be274a).
