# Outflow-DEC

Outflow-DEC is the digital back end of one I/Q continuous-time sigma-delta
receive ADC. For each stream it captures four 4-bit samples per clk_fs cycle
(1105.92 MHz), returns one dither bit per sample to the quantizer, filters
and decimates by 16 to one 18-bit sample per clk_d4 cycle for the DFE, and
estimates the noise transfer function by correlating the dither with the
samples at 24 lags. Firmware reads the estimate through a register port and
writes post-filter taps and loop codes for 16 tuning states. The block is
implemented flat on ASAP7 as `outflow_dec`, with 16 fakeregfile_64x64 and
2 fakeram7_256x32 macros.

![Routed block, run G5: lag arrays red, capture orange, post-filters yellow, decimators green and blue, banks magenta beside the grey macros, retune teal, clock buffers black](runs/g5_final.png)

## Targets and results

Figures are from run G5, a `make signoff` from an empty build folder in a
clean clone of commit dc2e0a3, at the SS corner with 5% OCV unless a row
says otherwise. Sign-off ended in SIGNOFF PASS, and the project's own
checks and clock table met every target.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup, func, SS, TT and FF | met at each clock's period | clk_fs +63.1 ps at SS, +263.4 ps at TT, +323.3 ps at FF; clk_d2, clk_d4, dfe_clk and clk_reg over 590 ps at SS | G5 sign-off |
| hold, func and shift, SS, TT and FF | met | +20.0 ps at SS, +9.0 ps at TT, +0.027 ps at FF (a scan input of `u_retune`), in both modes | G5 sign-off |
| setup, shift (10 ns) | met | +3554.3 ps | G5 sign-off |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | met, worst slew 0.296 ns against 0.32 ns, clock slew 42.5 ps against 60 ps | G5 sign-off |
| insertion delay | clk_fs 350 ps, divided 420 ps | clk_fs 314.4, clk_d2 298.5, clk_d4 358.9, dfe_clk port 316.7 ps at SS; 200.8, 187.8, 234.4 and 191.5 ps at FF | G5 clock table |
| skew in each domain | 80 ps | clk_fs 54.8, clk_d2 8.1, clk_d4 53.3, clk_reg 51.6 ps at SS | G5 clock table |
| skew at crossings | 80 ps | clk_fs/clk_d2 31.5, clk_fs/clk_d4 67.2, clk_d2/clk_d4 50.5 ps at SS; 19.1, 50.0 and 44.4 ps at FF | G5 clock table |
| utilization (cells, taps, macros over core) | 53% at floorplan | 52.58% after placement repair (CI build); 55.29% after routing | CI; G5 |
| width to height, outline | 1.6:1; die area at most 22,550 um2 | 187.218 x 116.910 um core, 1.601; die 189.378 x 119.070 um, 22,549.2 um2 | G5 sign-off |
| instances | about 50,000 | 52,104 standard cells, 5,892 taps, 18 macros | G5 |
| SLVT share | 25% of cells at most | 746 cells (1.43%) | G5 |
| routing layers | M1 to M7 | signal nets on M2 to M7, clock nets on M5 and M6, supplies to M7 | G5 |
| DRC and LVS | clean | clean (router 0; the deck's markers, 19,403, lie in rules that stock blocks break and are not judged) | G5 sign-off |
| static IR drop | 2.5% per rail | 1.13% (7.11 mV) on VSS, 1.09% on VDD, fed at 126 points on the M7 straps | G5 sign-off |
| power (bench workload) | none | 48.5 mW at SS, 36.0 mW of it the macros' stated power | G5 sign-off |
| output rate (bench workload) | 100% | 100 | G5 sign-off |
| coverage | 90% of lines and branches | 99.2% of lines, 98.6% of branches | G5 sign-off |

## Status

Release 1.0 is the signed-off release of the block. The RTL is frozen
(see the specification, RTL freeze). Run G5 (commit dc2e0a3) ended in
SIGNOFF PASS from an empty build folder, with the own scan shift, reset,
threshold and clock table checks passing, and the table above gives its
figures.

The flow on main is that of release 1.1, which is not signed off. Its
synthesis takes out clock gates whose enable abc tied high, the flow stops
after placement on a register clock pin without its active edge or an
unconstrained endpoint, placement seeds each cell by a checksum of its
name and keeps no buffer of its timing-driven steps, and each session of
the repair on the routed database routes its own nets globally, with a
last session that judges slew at SS on the global route before the
detailed route. Run P2 placed three netlists with this flow and found
their wire lengths within 0.4% of each other. Run G10, a `make signoff`
from an empty build folder on commit d9967d4, gave setup +80.5 ps at SS,
hold +10.0 ps at FF in func mode and no net open after any repair
session, but sign-off failed on the gate-level simulation of the final
netlist. The Liberty views are now written from the block's own port
timing, late and early per corner, and `make liberty_compare` passed on
the final databases of runs G8 and G10 at SS and FF (run V2, worst
3.45 ps, none optimistic). With `signoff/pending` not empty, the release run of
sign-off was not made.

Open:

- the gate-level simulation of the final netlist of the 1.1 flow
  (`gatesim` in `signoff/pending`). Every bench test finds the release
  edge of the sample domains one clk_d4 period late (runs G8 to G10),
  while the synthesized netlist passes and both equivalence checks pass;
- the Liberty comparison (`liberty_compare` in `signoff/pending`), which
  passes on the databases of G8 and G10 but has not been run on a
  signed-off one;
- the clk_fs/clk_d4 crossing at SS, 75.0 ps in G10 against 67.2 ps in G5
  (target 80 ps);
- shift-mode hold at FF of +4.4 ps in G10 on a `u_reg_port` path, below
  the repair's 8 ps margin, because the last detailed route of every net
  takes about 3 ps from hold buffers placed before it (run G8);
- the slew session estimates nets from guides that miss some pins
  (EST-0026 on about 1,000 pins), so a detour on such a net is judged on
  a partial route.

Known notes of a passing run: `signoff run --early` notes that the
multicycle paths of the snapshot bus (`constraints/func.sdc`, clk_fs to
clk_d4) need the project's own proof, which is the pair of assertions in
`lag_array` and `ntf_accum` that every bench run checks. The mutation run
lists three survivors in `rtl/halfband_d2.sv`, which cannot change an
output (see the run record of M1).

The project's own checks run in CI on the placement and, under
`make signoff`, on the final database, each beside a bad input that it must
reject: a scan shift simulation through all 16 chains, a four-state reset
simulation of the RTL in Icarus in which no output may be unknown after
reset, a simulation of the reset sequencer from each of its 6,144
power-up starts that judges the first release edge (its bad input is the
sequencer before commit 2851b70), the SLVT share and utilization, the register clock check of both
modes (its bad input is the netlist that synthesis gives with
`KEEP_OPEN_CLOCK_GATES=1`), and the clock table of insertion delay and
skew. `make placement_compare` places the 1.0 netlist, rebuilt that way,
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
lock, design, bench, coverage and mutants checks, the flow through
placement, the floorplan check on the stitched placement and on a copy with
a macro turned by 90 degrees (which must fail), `signoff run --early` on the
stitched placement, and the project's own checks on the placement. It takes
about 15 minutes on seven processors, and OpenROAD runs four threads there.
A check's bad input prints the misses that it finds and then a line saying
that it was rejected, as it must be. Both signoff runs end in
SIGNOFF PARTIAL, because they run only some checks, and the lock check
reports N/A in a checkout that has no locked reference beside it
(`signoff/outflow_dec.limits.toml` is the project's copy of the locked
limits).

| Command | What it does |
|---|---|
| `make check` | the CI checks above |
| `make signoff` | the whole flow to GDS and the hand-off views, `signoff run signoff/outflow_dec.toml`, then the own checks and the clock table on the final database (`SIGNOFF_ARGS=--record` records the figures) |
| `make finish` | the flow to the filled, routed and repaired database, its netlist and its GDS |
| `make views` | the hand-off views below; it runs the flow to the final database first if that is not built |
| `make liberty_compare` | every figure of every port of the Liberty views, early and late at SS and FF, read by a one-cell top as `doc/integration.rst` gives, against the block's flat timing at 16 conditions between the table points: within 5 ps and never optimistic (`liberty_compare_bad` must reject `reg_rdata[0]` scaled by 1.05 and by 0.99) |
| `make clock_table` | insertion delay and skew per clock and at each crossing, at SS and FF, against the targets, written to `doc/clock_table.rst` (`CLOCK_TABLE_RUN` names the run) |
| `make own_checks` | scan shift, four-state reset, power-up reset, threshold-share and register clock checks, each with its bad input |
| `make place report_modes` | synthesis through placement repair, then setup and hold per clock in both modes |
| `make cases` | the bench vectors from the reference model (`model/make_cases.py`) |
| `make clean` | removes `build/outflow_dec` and `build/signoff` |

From an empty build folder, on a machine of 15 processors (AMD EPYC,
2.45 GHz) and 47 GB, `make views` took about 100 minutes on eight
processors and `make signoff` about 110 in run G5, of which detailed route and the
repair's second detailed route are 35 minutes each. Detailed route peaks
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
| `6_final_func.sdc`, `6_final_shift.sdc` | the block's constraints per mode; they source `/opt/signoff/sdc.tcl` for its clock helpers, so they load where the `signoff` command is installed |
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
`scan_en` free (`5_3_eco_setup` to `5_4_eco_shift`). Each session routes
the nets that it creates or changes globally and stops if a net is left
without guides. A last session at SS (`5_5_eco`) judges slew on the
global route of every net, upsizes the drivers that miss, and routes the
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
| `tb/` | the self-checking top-level bench |
| `tests/cases/` | bench vectors (generated by `make cases`) and the bad inputs of the floorplan and own checks |
| `tests/` | the own checks (`scan_shift`, `reset_x`, `reset_start`, `vt_share`) and their make fragment |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, make fragments |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, clock table |
| `runs/` | the run table, run records, sign-off figures and the layout picture |
| `.ci/run` | the CI entry, which installs what it needs and runs `make check` |
| `design.json` | the design's description for sign-off |
