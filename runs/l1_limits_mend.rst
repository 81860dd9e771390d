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
