Run L1: the main bench mended for release 2.0
=============================================

Run G16 ended the 1228.8 MHz configuration in SIGNOFF OPEN on the main
bench's limits run, which stopped with eight errors of this kind::

   ERROR at 52410.000 ns (test limits): loop codes of stream 0 changed from 330ee9c4a0ff to 330ee9c4a1ff with no cause

``limit_loads`` cleared ``trk_on`` across each load, and set it again only
after a STATUS read (``limit_check``) and two coefficient writes
(``limit_prepare``), which take clk_reg time. The loaded state's first step
comes a fixed count of settled dumps after its load, in clk_d4 time
(Outflow-DEC Specification, section Tracking). At 1228.8 MHz the step came
while the check was still off, and ``loop_tick`` took it for a change with
no cause. The RTL makes the step that the specification asks for, and did
not change.

Mend
----

The run now sets ``trk_on`` as soon as the loaded codes are at the pins,
so ``step_check`` judges every step of the loaded state whatever the
register accesses take. The STATUS read and the coefficient writes run
beside a new task, ``limit_first_step``, which records the first step of
each stream. The first step is then held to the model of section Tracking:
the load ends 5 clk_d4 edges after the codes load (words 2 to 5, then the
tap transfer), the tag is settled from the dump edge after 11 more clk_d4
cycles, and the step ends d4_phase 6 of the eighth settled dump. Its codes
must be the loaded codes with the free code stepped and the held code
unchanged, and the bench's flag model must show the step held back. A
second STATUS read after the first step judges the flag in STATUS. After
the four loads that start before the step edge (offsets -6 to 0) the flag
is clear until the first step, so the read shows the flag that the first
step set. After the two loads that follow an applied step it was already
set.

All 24 first steps (12 loads, two streams) came 320 to 348 clk_fs edges
after their codes loaded, at both grades::

   first steps after a load: 24 judged, 320 to 348 clk_fs edges after the codes loaded

Other places that stop judging steps
------------------------------------

Every place that clears ``trk_on`` was read, and a scratch copy of the
bench logged the end of each window and each step that retune applied (its
write-back request). The table gives the shortest time from the end of a
window to the next step of the same stream, in clk_fs edges and ns. Every
one is at least 7.3 clk_reg cycles, so none needed a mend.

.. list-table::
   :header-rows: 1

   * - Run and place
     - How the window ends
     - 1105.92 MHz
     - 1228.8 MHz
   * - tracking, first enable (intervals of 3)
     - one edge after the first load's codes
     - 149 (134.7 ns)
     - 151 (122.9 ns)
   * - tracking, ``trk_retune`` to state 2
     - one edge after the codes load
     - 162 (146.5 ns)
     - 166 (135.1 ns)
   * - tracking, ``trk_retune`` to state 3
     - one edge after the codes load; the windows hold every total, so no
       step comes
     - none
     - none
   * - tracking, back to state 1
     - one edge after the codes load
     - 482 (435.8 ns)
     - 494 (402.0 ns)
   * - tracking, stale codes reloaded (stream I, intervals of 1)
     - after the RELOAD write, which the load overlaps
     - 89 (80.5 ns)
     - 73 (59.4 ns)
   * - tracking, predicted steps (intervals of 4)
     - one edge after the first load after the sample reset
     - 170 (153.7 ns)
     - 166 (135.1 ns)
   * - limits, ``limit_loads`` after each load (mended)
     - one edge after the codes load
     - 317 (286.6 ns)
     - 317 (258.0 ns)
   * - limits, ``limit_track`` in every other task
     - before the CTRL write that enables tracking
     - 284 (256.8 ns) or more
     - 280 (227.9 ns) or more

Three windows never end while tracking may run. In the tracking run,
``trk_on`` falls at the end of the predicted steps with tracking on, and
state 7 is loaded. Its settled dumps come after the last stimulus sample
and its lags, so every total is 0 and lies inside all four windows, and no
step can come. In the limits run, ``limit_probe`` keeps stream I's check
off and judges each of its 63 steps itself, at the edge that the previous
load sets 352 clk_fs edges ahead, and ``limit_loads`` judges the four
steps per stream that land before a load with its applied-or-dropped
check. The scratch copy saw no other step while ``trk_on`` was clear: 0 in
the tracking run, and in the limits run 67 on stream I and 4 on stream Q,
all of them those judged steps, at both grades. Everywhere else the bench
clears ``trk_on`` only after the CTRL write that disables tracking, or
during a sample reset, which clears CTRL.

Planted fault
-------------

``tests/cases/limits_first_step_late.patch`` is a deliberate fault, as its
first lines say: the settled tag comes 8 clk_d4 cycles late, so the first
step after each load comes one settled dump late. The own check
``limits_late_step`` applies it to a copy of the project and runs sign-off's
bench check of both configurations. The mended limits run fails at both
grades on the first load::

   outflow_dec: ERROR at 53713.872 ns (test limits): stream 0 first step of state 9 at R+59356, 368 clk_fs edges after its codes loaded at R+58988, expected 336
   outflow_dec_1229: ERROR at 52488.348 ns (test limits): stream 0 first step of state 9 at R+64412, 368 clk_fs edges after its codes loaded at R+64044, expected 336

With a patch that changes only a comment, the check failed as it must
("outflow_dec passed the bench with the first step one settled dump
late"). The bench of commit ec749f0 also fails on the planted fault at
1105.92 MHz, but only later, in ``limit_sweep`` ("stream 0 did not step at
R+103996").

Runs for the survivors and the register-port gaps
-------------------------------------------------

A release counts the main bench alone, where mutants 13 and 91 of run M2
survived. Three runs were added to the main bench, which now has twelve,
the most that sign-off takes. They are listed in both design descriptions.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives and checks
     - Catches
   * - ``clocks``
     - ``test_mode`` high for 4 clk_fs cycles at power-up, with
       ``dfe_clk`` following the clk_fs port; four pulses that give the
       register side a clk_fs edge inside a clk_reg high phase, at which
       ``reg_ack`` must fall; one pulse that gives clk_d2 a single edge,
       after which most DFE outputs must leave the func-mode values; a
       sample reset, after which they must return
     - mutant 13 (``reg_ack is still high after edge R+380, which
       test_mode gave the register side with reg_req low``)
   * - ``reg_reset``
     - 42 control, coefficient and sum accesses interrupted by
       ``rst_reg_n`` 0.35 to 4.4 clk_reg cycles after the request, with the
       next request raised while the reset is low, held through it, or
       raised as it rises, and 3 requests first raised while ``rst_reg_n``
       is low; ``reg_ack`` and ``reg_rdata`` are watched at every clk_reg
       edge, and every interrupted write must be performed once or not at
       all
     - mutant 91 (``reg_ack 0 reg_rdata c0009808 at clk_reg edge 6 after
       rst_reg_n fell, with no acknowledge since; expected 0 and 0``)
   * - ``fs_reset``
     - requests acknowledged before a sample reset and held through it,
       requests raised while ``rst_fs_n`` is low, and reads and writes
       raised around its fall, against the interface's rows on accesses
       against ``rst_fs_n``; every control register back at its reset
       value
     - mutant 91 (``reg_rdata changed from 00001a2b to 00000808 with no
       acknowledge``), first in sign-off's draw

The register-port bench's listed gaps are judged as follows. Writes of the
sums were already judged by the ``registers`` run against the dumps ("read
count %0d after write of count %0d" and the ordering check of bank
accesses) and by the ``saturation`` run; interrupted sum writes followed
by dumps are new in ``reg_reset`` and ``fs_reset``. ``rst_fs_n`` during
register traffic is judged by ``fs_reset``. Requests raised while a reset
is low are judged by ``reg_reset`` (``rst_reg_n``) and ``fs_reset``
(``rst_fs_n``).

A first trial of writes raised around the fall of ``rst_fs_n`` expected
every write acknowledged before R to be undone by the reset, and failed at
1228.8 MHz::

   write of 010 raised 11.7 ns before rst_fs_n fell and acknowledged before R left 00000102, expected 00000000

The write was acknowledged during the reset and its request lowered 9 ns
before R, but the clk_d4 side sees the request through two flops, so it was
still held at R and was performed again, as the interface's row on accesses
against ``rst_fs_n`` provides. The RTL was not changed. The run now judges
each write by the clk_reg edge at which ``reg_ack`` falls: after the clk_d4
edge before R it must be performed again, before it undone, and on that
edge either outcome stands. The trials reach both outcomes at both grades,
and the rule held 0.069 ns after and 0.051 ns before that edge at
1228.8 MHz. The interface now states the bound, and that an access
performed before the 12th edge can still raise ``reg_ack`` up to 3 clk_reg
cycles later.

Weak points: ``clocks`` only requires the DFE outputs to move after the
clk_d2 edge and does not predict them; ``reg_reset`` accepts either
outcome for a write whose reset falls between the request's first clk_reg
edge and the clk_d4 side's sight of it (11 performed, 9 not); a write whose
``reg_ack`` falls on the clk_d4 edge before R may go either way.

Bench changes against ec749f0
-----------------------------

.. list-table::
   :header-rows: 1

   * - Hunk
     - Change
     - Reason
   * - ``@@ -193``
     - ``ack_fall_time``, the time of the last fall of ``reg_ack``
     - the writes around the fall of ``rst_fs_n`` in ``fs_reset``
   * - ``@@ -2394``
     - ``limit_first_delay`` and ``limit_first_step``, new
     - the first step of each loaded state, judged in ``limit_loads``
   * - ``@@ -2458``
     - ``limit_loads`` sets ``trk_on`` once the loaded codes are at the
       pins, runs its STATUS read and coefficient writes beside
       ``limit_first_step``, judges the first step and reads STATUS again
     - the race found by run G16; no check is removed or narrowed
   * - ``@@ -2803``
     - the tasks of runs ``clocks``, ``reg_reset`` and ``fs_reset``
     - mutants 13 and 91, and the register-port gaps
   * - ``@@ -2817`` and ``@@ -2850``
     - the three runs in the watchdog and the dispatch
     - the same

Results
-------

``bash .ci/run`` in a clean clone of commit cf56bbd with an empty home
folder ran ``signoff run --only lock,design,bench,coverage,mutants`` for
both configurations. Both passed every item (lock N/A there, since the
clone has no locked reference). Every bench run passed, the 12 together
in 34 s at 1105.92 MHz and 26 s at 1228.8 MHz, and lines reached 99.3% and
branches 99.0% at both grades. The main bench alone now catches 29 of the
30 mutants drawn over all modules and 18 of the 20 in control logic, and
one more (102) was proved to change no output. The three survivors are
the ``halfband_d2`` mutants 7, 92 and 95 that run M2 argues equivalent.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Run that caught it, 1105.92 MHz
     - 1228.8 MHz
   * - 6
     - ``rtl/retune.sv``: ``rst_d4`` inverted in the logic of ``state_valid``
     - ``retune``
     - ``retune``
   * - 20
     - ``rtl/retune.sv``: the reset value of ``data_pending`` inverted
     - ``tracking``
     - ``tracking``
   * - 28
     - a constant bit of the tap staging write in ``u_retune``
     - ``dsp``
     - ``dsp``
   * - 94
     - ``rtl/retune.sv``: ``!retune_read[s]`` stuck at 0 in ``write_back``
     - ``tracking``
     - ``tracking``
   * - 106
     - ``rtl/retune.sv``: the state change stuck at 0 in ``start``
     - ``retune``
     - ``retune``
   * - 107
     - ``rtl/retune.sv``: the state match of ``code_write`` inverted
     - ``tracking``
     - ``tracking``
   * - 110
     - ``rtl/retune.sv``: a constant bit of ``track_clear`` inverted
     - ``tracking``
     - ``tracking``
   * - 13
     - ``rtl/clock_mux.sv``: the select of ``u_mux_d2`` stuck at 0
     - ``clocks``
     - ``clocks``
   * - 91
     - ``rtl/reg_port.sv``: the REQUESTING match of ``reg_rdata`` held at 1
     - ``fs_reset``
     - ``reg_reset``

Sign-off names the first run that failed on each mutant, so these are the
runs listed in ``mutants/mutants.csv``. Gate-level simulation of the new
bench, ``signoff run --only gatesim`` of both configurations on run G16's
netlists (the RTL has not changed since), passed all 24 items at each
grade.
