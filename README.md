# Outflow-DEC

Outflow-DEC is the digital back end of one I/Q continuous-time sigma-delta
receive ADC. For each stream it captures four 4-bit samples per clk_fs cycle,
returns one dither bit per sample to the quantizer, filters and decimates by
16 to one 18-bit sample per clk_d4 cycle for the DFE, and estimates the
noise transfer function by correlating the dither with the samples at 24
lags. Firmware reads the estimate through a register port and writes
post-filter taps and loop codes for 16 tuning states, and four sticky
tracking limit flags in STATUS (bits 23:20) report a loop code held at its
limit. The block is implemented flat on ASAP7 as `outflow_dec`, with 16
fakeregfile_64x64 and 2 fakeram7_256x32 macros.

Release 2.0 carries the tracking limit flags of release 1.3 in its sources
and is built as one database for two grades: clk_fs at 1105.92 MHz, the
specification's grade, and at 1228.8 MHz. The flow implements at 1228.8 MHz,
and `signoff/outflow_dec.toml` and `signoff/outflow_dec_1229.toml` sign the
same database off at each grade. Release 2.0 is signed off at both grades
(run G17 of commit 0f9b1f3, release runs R5 and R6).

## Releases

Each release is rebuilt from an empty build folder by checking out its
commit and running its command.

| Release | Content | Commit | Command | Run |
|---|---|---|---|---|
| 1.0 | first signed-off build | dc2e0a3 | `make signoff` | G5 |
| 1.1 | scan, clock and repair fixes of the flow | 4be274a | `make signoff` | G12 (resumed from G11's stages) |
| 1.2 | Liberty views of the block | 4fe7709 | `make signoff`, then `signoff run signoff/outflow_dec.toml --release` | G13 (figures equal to G12's), R1 |
| 1.3 | tracking limit flags, as a functional ECO on release 1.2's routed database | 2e9960d | `make signoff`, then `signoff run signoff/outflow_dec_eco.toml --release` | G15, R2 |
| 2.0 | the flags in the sources, one database signed off at 1105.92 and 1228.8 MHz | 0f9b1f3 | `make signoff`, then `signoff run signoff/outflow_dec.toml --release` and `signoff run signoff/outflow_dec_1229.toml --release` | G17, R5, R6 (G16 and R3 at ec749f0 signed off 1105.92 MHz only) |

![Routed block of release 2.0, run G17: lag arrays red, capture orange, post-filters yellow, decimators green and blue, banks magenta beside the grey macros, retune teal, clock buffers black](runs/g17_final.png)

## Targets and results

### Release 2.0

Figures are from run G17, one `taskset -c 0-7 make signoff
SIGNOFF_ARGS=--record CLOCK_TABLE_RUN=G17 BACKEND_CPUS=0-7` from an empty
build folder in a clean clone of commit 0f9b1f3, at SS with 5% OCV unless
a row says otherwise, one database judged by both configurations. Both
configurations ended in SIGNOFF PASS (27 checks passed each), and their
release runs R5 and R6 passed (28 each). Every figure equals run G16's,
on commit ec749f0, whose RTL, constraints and flow are the same.

| Target | Specification | 1105.92 MHz | 1228.8 MHz | Run |
|---|---|---|---|---|
| setup, func, SS, TT and FF | met at each clock's period | +111.4, +288.7, +341.9 ps | +21.0, +198.3, +251.5 ps | G17 sign-off |
| hold, func, SS, TT and FF | met | +22.4, +14.9, +10.0 ps | the same | G17 sign-off |
| hold, shift, SS, TT and FF | met | +19.8, +14.9, +1.8 ps | the same | G17 sign-off |
| setup, shift (10 ns) | met | +3551.2 ps | +3189.6 ps | G17 sign-off |
| insertion delay | clk_fs 350 ps, divided 420 ps | clk_fs 328.9, clk_d2 294.0, clk_d4 365.9 ps at the latest register, SS | the same | G17 clock table |
| skew in each domain, at crossings | 80 ps | clk_fs 61.9, clk_d4 57.1, clk_reg 47.8 ps; clk_fs/clk_d4 64.0, clk_d2/clk_d4 50.8 ps at SS | the same | G17 clock table |
| static IR drop | 2.5% per rail | 1.13% (7.13 mV) | 1.25% (7.88 mV) | G17 sign-off |
| power (bench workload) | none | 48.5 mW, 36.0 mW of it the macros' stated power | 53.4 mW, 39.9 mW of it the macros | G17 sign-off |
| utilization (cells, taps, macros over core) | 53% at floorplan | 53.02% at floorplan, 56.26% after routing | the same database | G17 |
| outline | die area at most 22,550 um2 | core 187.218 x 116.910 um, die 22,549.2 um2 | the same database | G17 sign-off |
| instances, SLVT share | about 50,000; 25% at most | 54,723 placed cells (49,590 synthesized), SLVT 1.45% | the same database | G17 |
| DRC, LVS, routing | clean | clean | clean | G17 sign-off |
| bench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | pass; 99.3% of lines, 99.0% of branches (98.7% with the main bench alone); 29 of 30 and 18 of 20 with the main bench alone | the same | G17 sign-off |
| scan | 16 chains, each on one tree | 16 chains, 5,846 flops | the same database | G17 scan shift |
| Liberty views against the block | within 5 ps, none optimistic | 18,624 figures per corner at SS and FF, none over, optimistic or missing | the same views | G17 |

### Releases 1.2 and 1.3

Figures are from run G12 of release 1.1, a `make signoff` in a clean clone
of commit 4be274a whose build resumed from run G11's stages (a `make
signoff` from an empty build folder on commit 2851b70) at the repair on the
routed database, at the SS corner with 5% OCV unless a row says otherwise.
Sign-off ended in SIGNOFF PASS, and the project's own checks and clock
table met every target. Runs G13 (commit 4fe7709), G14 (commit 60f3ea7,
moved to b82721a before its ECO stages) and G15 (commit 2e9960d) rebuilt
release 1.2 from an empty build folder with every figure equal.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup, func, SS, TT and FF | met at each clock's period | clk_fs +78.6 ps at SS, +298.6 ps at TT, +346.4 ps at FF | G12 sign-off |
| hold, func, SS, TT and FF | met | +26.6 ps at SS, +16.6 ps at TT, +9.7 ps at FF | G12 sign-off |
| hold, shift, SS, TT and FF | met | +25.8 ps at SS, +16.6 ps at TT, +10.0 ps at FF | G12 sign-off |
| setup, shift (10 ns) | met | +3544.1 ps | G12 sign-off |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | met (13 of 13 items); clock slew figure 21.9 ps | G12 sign-off |
| insertion delay | clk_fs 350 ps, divided 420 ps | clk_fs 332.6, clk_d2 303.8, clk_d4 374.0 ps at SS | G12 clock table |
| skew in each domain | 80 ps | clk_fs 70.9, clk_d2 6.1, clk_d4 67.7, clk_reg 63.5 ps at SS | G12 clock table |
| skew at crossings | 80 ps | clk_fs/clk_d2 36.5, clk_fs/clk_d4 61.1, clk_d2/clk_d4 38.8 ps at SS; clk_fs/clk_d4 46.2 and clk_d2/clk_d4 36.7 ps at FF | G12 clock table |
| utilization (cells, taps, macros over core) | 53% at floorplan | 56.20% after routing | G12 |
| width to height, outline | 1.6:1; die area at most 22,550 um2 | 187.218 x 116.910 um core, 1.601; die 189.378 x 119.070 um, 22,549.2 um2 | G12 sign-off |
| instances | about 50,000 | 54,544 standard cells (49,542 synthesized), 5,892 taps, 18 macros | G12 |
| SLVT share | 25% of cells at most | 1.43% of cells | G12 |
| routing layers | M1 to M7 | signal nets on M2 to M7, clock nets on M5 and M6, supplies to M7 | G12 |
| DRC and LVS | clean | clean (router 0; the deck's markers, 19,855, lie in rules that stock blocks break and are not judged) | G12 sign-off |
| static IR drop | 2.5% per rail | 1.13% (7.12 mV), fed at 126 points on the M7 straps | G12 sign-off |
| power (bench workload) | none | 48.6 mW at SS, 36.0 mW of it the macros' stated power | G12 sign-off |
| output rate (bench workload) | 100% | 100 | G12 sign-off |
| coverage | 90% of lines and branches | 99.2% of lines, 98.6% of branches | G12 sign-off |
| Liberty views against the block | within 5 ps, none optimistic | 18,624 figures per corner at SS and FF, worst 4.13 ps, none optimistic or missing | V3 |

The ECO of release 1.3 on that database, from run G15 (commit 2e9960d,
one `make signoff` from an empty build folder), at SS with 5% OCV unless a
row says otherwise. Sign-off ended in SIGNOFF PASS with 29 checks passed,
and its release run (R2) passed too.

| Target | Specification | Measured, ECO | Run |
|---|---|---|---|
| cells added, removed | 150, 50 at most | 86, 20 (none moved or resized) | G15 sign-off |
| nets rerouted | 1,200 at most | 598 | G15 sign-off |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | passed, 28 exceptions (20 removed gates, 8 new clock sinks) | G15 sign-off |
| setup, func, SS, TT and FF | met | +78.5, +298.5, +346.4 ps | G15 sign-off |
| hold, func, SS, TT and FF | met | +27.0, +16.7, +9.5 ps | G15 sign-off |
| hold, shift, SS, TT and FF | met | +25.9, +16.7, +9.8 ps | G15 sign-off |
| skew in each domain, at crossings | 80 ps | clk_fs 70.5, clk_d4 67.9 ps over 1,722 sinks; clk_fs/clk_d4 62.3, clk_d2/clk_d4 38.6 ps at SS | G15 clock table |
| utilization, SLVT share | 53% at floorplan, 25% at most | 56.24%, 1.43% of 54,610 cells | G15 |
| scan | 16 chains, each on one tree | 16 chains, 5,845 flops, chain 14 432 flops (even) | G15 scan shift |
| static IR drop, power | 2.5% per rail | 1.13%, 48.6 mW | G15 sign-off |
| equivalence, LVS | clean | passed, passed | G15 sign-off |
| DRC and routing | clean | clean (router 0; the deck's 19,913 markers lie in rules that stock blocks break and are not judged) | G15 sign-off |
| Liberty views against the block | within 5 ps, none optimistic | 18,624 figures per corner at SS and FF, none over, optimistic or missing | G15 |

## Status

Release 2.0 is signed off at both grades: run G17 (commit 0f9b1f3), one
`make signoff` from an empty build folder, ended in SIGNOFF PASS for
`signoff/outflow_dec.toml` and `signoff/outflow_dec_1229.toml`, the own
checks, clock table and Liberty comparison passed beside their bad inputs,
and the release runs R5 and R6 passed. At 1228.8 MHz the database meets
setup at SS with 21.0 ps. Run S1 had first timed release 1.2's database at
the new period (-11.8 ps over 8 endpoints in the post-filters and one lag
group), and the first build, run H1, met setup at 1228.8 MHz with
25.2 ps, so no SLVT, useful skew or RTL change was needed for the grade.

Since release 2.0 the documents have changed in text only. The
specification now gives the power-up hold as it is (a start inside a reset
sequence can shorten or skip the first 4-cycle hold), and when a snapshot is
added to a tracking total and a write of N takes effect. The interface
states what the ports show in the hold's last cycle, for a second fall of
`rst_fs_n` or one just before R, at the register port's acknowledge and
resets, while `tune_state` changes fast, for loads that restart or meet a
reload, for the sums and `sat` bits, and for a sample reset against
updates in flight. The integration notes add the first two `dfe_clk`
edges after power-up and the clock-gate condition that a chip-level
shift timing run must free. The RTL, constraints and flow are those of
0f9b1f3; the sign-off configurations differ from it only in the reason
given for the two reset crossings, which changes no check.

Run G16 (commit ec749f0) built the same database, with every figure equal,
and signed it off at 1105.92 MHz only (release run R3): at 1228.8 MHz the
main bench's limits run failed. It stopped judging tracking steps across
each load and judged them again only after three register accesses, which
take clk_reg time, while the loaded state's first step comes a fixed count
of settled dumps after the load, in clk_d4 time (Outflow-DEC Specification,
section Tracking), so at 1228.8 MHz the step came first. Run L1 mended the
run: it judges steps from the edge after the loaded codes reach the pins
and holds each first step to its time from the load, its codes and its
held-back flag, at both grades; every other place where the bench stops
judging steps leaves at least 59 ns before the next step the RTL can make.
The own check `limits_late_step` fails the mended run on a first step one
settled dump late. The main bench also gained the runs `clocks`,
`reg_reset` and `fs_reset`, which catch the two mutants that only the
bypass and register-port benches caught before, so a release, which counts
the main bench alone, catches 29 of 30 and 18 of 20. With the `registers`
and `saturation` runs they judge the register-port bench's former gaps:
writes of the sums, `rst_fs_n` during register traffic and requests
raised while a reset is low (run L1). None failed on the RTL, which did not
change. `tb/pending` holds only the lock's row `*`.

The main bench's resets run also failed at 1228.8 MHz on the RTL of
release 1.3: a one-edge `rst_reg_n` pulse that interrupted a read let the
read's acknowledge reach the requester's next request. The register port
now closes a request that is withdrawn before its acknowledge without
raising `reg_ack` (commit a856c3c), with which the resets run passes at
both grades on the RTL and both netlists (run G16); the register-port bench `tb/outflow_dec_regport_tb.sv`
catches the one new mutant that this leaves (run M2).

Release 1.3 added the flags as a functional ECO on release 1.2's routed
database, with its patches, stages and configuration in `eco/` at commit
2e9960d. Run G15 built release 1.2 and its ECO from an empty build folder
and both configurations ended in SIGNOFF PASS, and the ECO's `--release`
run (R2) passed; the records of runs E1 to E10, G14 and G15 describe its
stages.

Release 1.1 is signed off: run G12 (commit 4be274a) ended in SIGNOFF PASS
with the own checks and the clock table passing, and the table above
gives its figures. Release 1.0 (run G5, commit dc2e0a3) was the release
before it. The 1.1 flow takes out clock gates whose enable abc tied high
and stops on a register clock pin without its active edge or an
unconstrained endpoint; placement seeds each cell by a checksum of its
name (run P2 placed three netlists within 0.4% of each other); each
session of the repair on the routed database routes its own nets
globally, judges the crossings and the half-band hand-off again on
extraction, and gives the register port's shift-mode crossings 8 ps more
hold uncertainty; and a last session judges slew on the global route
before the detailed route. The RTL has changed once since freeze: the
reset sequencer's clear ends at a count of 3 or above (commit 2851b70),
since the gate-level simulation of runs G8 to G10 started it from a
power-up count of 5, which wrapped (see the specification, RTL freeze).

Release 1.2 adds the Liberty views written from the block's own port
timing, late and early per corner, with `dfe_clk` a forwarded clock.
`make liberty_compare` passed on G12's database at SS and FF (run V3), and
`signoff/pending` held no row of release 1.2. The release run of sign-off
(`signoff run signoff/outflow_dec.toml --release`, run R1) on G12's final
database ended in SIGNOFF PASS with 29 checks passed, the record among
them, so release 1.2 is signed off with the figures of G12.

Open:

- the Liberty comparison does not judge pin capacitances, and no TT or
  shift-mode view is written; the views rest on typical-only SRAM models
  and are estimates;
- the main bench's `clocks` run only requires the DFE outputs to move
  after the clk_d2 edge that `test_mode` gives, without predicting them,
  its `reg_reset` run accepts either outcome for a write whose reset
  comes before the clk_d4 side has seen it, and its `fs_reset` run
  either outcome for a write whose `reg_ack` falls on the clk_d4 edge
  before R (run L1);
- the bench's limits run checks the one-edge delay through
  a STATUS read landing in the cycle of a set, which assumes that a load's
  one-edge delay of a write-back applies to its own stream only and that a
  read and a write raised at the same clk_reg phase reach the same clk_d4
  edge; a firmware write or a tracking disable in the step cycle cannot be
  told from one made earlier at the ports, so those drop cases are
  checked as a sweep in which both outcomes occur;
- shift-mode hold at FF is +1.8 ps (runs G16 and G17) on `u_reg_port.request_wdata[16]`
  to `field_wdata[16]`, a path between the clk_reg and clk_d4 trees that
  the shift session gave 16 ps of hold uncertainty; the last route of the
  block took the rest, so it is met but under the repair's 8 ps margin;
- release 1.3 (run E10): the router's incremental route of the ECO worked
  over the whole block in its first pass, so 394 nets outside the ECO's
  list, 280 of the 1,408 clock nets among them, had other wiring than in
  release 1.2; a route that leaves held nets as they stand was not found;
- the main bench has twelve runs, the most that sign-off takes, so a
  further test of the main bench must join an existing run.

Known notes of a passing run: `signoff run --early` notes that the
multicycle paths of the snapshot bus (`constraints/func.sdc`, clk_fs to
clk_d4) need the project's own proof, which is the pair of assertions in
`lag_array` and `ntf_accum` that every bench run checks. The mutation run
lists three survivors in `rtl/halfband_d2.sv`, which cannot change an
output (see the run record of M2, which argues each line by line).

The project's own checks run in CI on the placement and, under
`make signoff`, on the final database, each beside a bad input that it must
reject: a scan shift simulation through all 16 chains, a four-state reset
simulation of the RTL in Icarus in which no output may be unknown after
reset, a simulation of the reset sequencer from each of its 6,144
power-up starts that judges the first release edge (its bad input is the
sequencer before commit 2851b70), the SLVT share and utilization, the register clock check of both
modes (its bad input is the netlist that synthesis gives with
`KEEP_OPEN_CLOCK_GATES=1`), and the clock table of insertion delay and
skew. `limits_late_step` applies a deliberate fault to a copy of the
project, in which the first tracking step after each load comes one
settled dump late, and requires sign-off's bench check of both grades to
fail on the main bench's limits run with the first step's time; with a
patch that changes only a comment it fails, as it must (run L1). `make placement_compare` places the 1.0 netlist, rebuilt that way,
and a copy with every 75th cell resized beside the main build, and prints
the comparison of run P2. `make liberty_compare` compares the Liberty views with the
block's own timing.

## Use

`FLOW_HOME` must name the OpenROAD flow folder, since the ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7` (`.ci/run` takes `/opt/orfs/flow`
when it is unset). Required tools: the `signoff` command, which is the
project's sign-off and is installed with the machine; Yosys with its
built-in `read_slang`; OpenROAD; KLayout in batch mode (GDS); Verilator 5;
Icarus Verilog; Python 3; tclsh; GNU make, patch and taskset.

The test command is `make check`, which `.ci/run` calls. It runs signoff's
lock, design, bench, coverage and mutants checks for each grade
(`make function function_1229`), the flow through placement, the floorplan check on the stitched placement
and on a copy with a macro turned by 90 degrees (which must fail),
`signoff run --early` of each grade on the stitched placement, and the
project's own checks on the placement. It took about 13 minutes on seven
processors for commit 6a18ca4 in a clean clone with an empty home folder,
and 24 minutes for commit 0f9b1f3 while run G17 used the other eight;
OpenROAD runs four threads there.
A check's bad input prints the misses that it finds and then a line saying
that it was rejected, as it must be. The signoff runs end in
SIGNOFF PARTIAL, because they run only some checks, and the lock check
reports N/A in a checkout that has no locked reference beside it
(`signoff/outflow_dec.limits.toml` and `signoff/outflow_dec_1229.limits.toml`
are the project's copies of the locked limits, and `tb/pending` that of the
locked list of open items, whose one row `*` leaves the open items of
release 2.0 to the Status section below).

| Command | What it does |
|---|---|
| `make check` | the CI checks above |
| `make signoff` | the flow to GDS and its views, `signoff run` of the 1228.8 MHz and then the 1105.92 MHz configuration on the one database (`SIGNOFF_ARGS=--record` records the figures), the Liberty comparison, and the own checks and clock table on the final database, written to `doc/clock_table.rst` |
| `make finish` | the flow to the filled, routed and repaired database, its netlist and its GDS |
| `make views` | the hand-off views below; it runs the flow to the final database first if that is not built |
| `make liberty_compare` | every figure of every port of the Liberty views, early and late at SS and FF, read by a one-cell top as `doc/integration.rst` gives, against the block's flat timing at 16 conditions between the table points: within 5 ps and never optimistic (`liberty_compare_bad` must reject `reg_rdata[0]` scaled by 1.05 and by 0.99) |
| `make clock_table` | insertion delay and skew per clock and at each crossing, at SS and FF, against the targets, written to `doc/clock_table.rst` (`CLOCK_TABLE_RUN` names the run) |
| `make own_checks` | scan shift, four-state reset, power-up reset, threshold-share and register clock checks, each with its bad input, and `limits_late_step`, in which sign-off's bench check of both grades must fail on a planted fault (`tests/cases/limits_first_step_late.patch`) |
| `make place report_modes` | synthesis through placement repair, then setup and hold per clock in both modes |
| `make cases` | the bench vectors from the reference model (`model/make_cases.py`) |
| `make clean` | removes `build/outflow_dec` and `build/signoff` |

From an empty build folder, on a machine of 15 processors (AMD EPYC,
2.45 GHz) and 47 GB, `make signoff` took about 145 minutes on eight
processors in run G11, the Liberty views (about 25 minutes) and
sign-off's run (about 11 minutes) included, 143 minutes in run G16,
with a sign-off run of each grade, and 170 minutes in run G17, whose main
bench has twelve runs and which shared the machine with a CI run for its
first 24 minutes; detailed route and the
repair's second detailed route took about 35 and 40 minutes. Detailed route peaks
at about 20 GB of memory, and the build folder ends at about 2.5 GB
(`build/signoff` adds its own reports). The backend stages and the clock
table run eight threads, so that their results repeat, and `BACKEND_CPUS`
(for example `0-7`) pins them to those processors. Synthesis, placement,
the views and the Liberty comparison run four threads and are not pinned,
so a build that must keep off some processors runs under
`taskset -c LIST make ...`.

The views are written to `build/outflow_dec/`:

| File | View |
|---|---|
| `6_final.gds` | GDS of the block, with the macros as empty cells (their layout is not part of the kit) |
| `6_final.lef` | abstract LEF: pins, obstructions up to M7, VDD and VSS on the M7 straps |
| `6_final_SS_max.lib`, `6_final_SS_min.lib`, `6_final_FF_max.lib`, `6_final_FF_min.lib` | Liberty views of the functional mode, late (`read_liberty -max`) and early (`-min`) at each corner, written by `flow/port_liberty.tcl` from the block's own port timing with its derates, one corner a session; estimates, since the SRAM macros have typical timing only |
| `6_final_SS.spef`, `6_final_FF.spef` | parasitics; one set of extraction rules serves both corners, so the two files are equal |
| `6_final_func_1106.sdc`, `6_final_shift_1106.sdc`, `6_final_func_1229.sdc`, `6_final_shift_1229.sdc` | the block's constraints per mode and grade, each the mode's file with clk_fs's period (`FS_PERIOD_PS`, in ps) set ahead of it; they source `/opt/signoff/sdc.tcl` for its clock helpers, so they load where the `signoff` command is installed |
| `6_final.v` | final netlist |

The backend stages after placement are `cts`, `hold`, `grt`, `grt_hold`,
`route`, `eco`, `swap` and `finish`, each a database of its own (`4_1_cts`
to `6_final`). The tree stage builds the trees below a placed trunk,
delays the clk_d2 tree at its root toward the clk_d4 side of the half-band
hand-off, and delays clk_fs crossing registers toward the divided clocks.
Global route repairs slew, capacitance and setup at SS and hold at SS,
then hold at FF in func mode and at FF and SS in shift mode, each in a
session of its own (`5_1_grt` to `5_1_grt_shift_SS`). The repair on the
routed database (`flow/eco.tcl`) rebalances the clk_fs crossing registers
on extracted parasitics, aiming 10 ps under the tree stage's goal, mends slew and setup at SS by swaps of the same
footprint, and adds hold buffers at FF in both modes to an 8 ps margin with
`scan_en` free (`5_3_eco_setup` to `5_4_eco_shift`); in shift mode the
capture pins of every path between two clock trees take 8 ps more hold
uncertainty, since func mode does not balance those trees against each
other. Each session routes
the nets that it creates or changes globally and stops if a net is left
without guides. A last session at SS (`5_5_eco`) routes the whole block
globally, judges slew on that route with every net's guides reaching all
its pins (it stops on EST-0026), upsizes the drivers that miss, and routes the
block again in detail from its guides. The nets that each session
created and changed are in `reports/5_*_nets.txt`. The swap stage
(`flow/eco_swap.tcl`) then gives drivers of pins within 10% of the slew
limit their SLVT flavour, moves cells of hold paths within 10 ps to a
slower threshold flavour, and takes back any such swap on a setup path
at SS within 3 ps. None of these swaps needs a new wire.

Stages write `build/outflow_dec/` (databases, `logs/`, `reports/`,
`objects/`) and restart when the content of their inputs changes
(`flow/stamp.sh`); signoff writes `build/signoff/`. The SPEF of the views
carries the date on which it was written, so writing the views again also
restarts the Liberty views and their comparison.

Expected warnings: the floorplan prints PDN-0195 and PDN-0110 where the
grid's straps cross the macro columns of the banks, and the grid's
connectivity check (PSM-0040) and sign-off's grid check find every shape
connected. The tree stage prints CTS-0179 for register clock pins with no
timed data path of their own, such as synchronizer stages, ODB-1003
because the trunk's rule sets spacing only, and RSZ-0069 for each delay
buffer with a single load. The GDS stream prints a DEF UNITS warning, and
sign-off finds every wire and via of the database in the GDS.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioral models of the two macros |
| `model/` | the bit-exact reference model and the vector generator |
| `tb/` | the self-checking top-level bench, the bypass bench and the locked list of open items |
| `tests/cases/` | bench vectors (generated by `make cases`) and the bad inputs of the floorplan and own checks |
| `tests/` | the own checks (`scan_shift`, `reset_x`, `reset_start`, `vt_share`) and their make fragment |
| `constraints/` | `func.sdc` and `shift.sdc`, which read clk_fs's period from `FS_PERIOD_PS` |
| `flow/` | Yosys and OpenROAD scripts, make fragments |
| `signoff/` | the sign-off configuration of each grade and the locked limits |
| `doc/` | specification, interface, review table, integration notes, clock table |
| `runs/` | the run table, run records, sign-off figures and the layout picture |
| `.ci/run` | the CI entry, which installs what it needs and runs `make check` |
| `design.json`, `design_1229.json` | the design's description for sign-off at each grade |
