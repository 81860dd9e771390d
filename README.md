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

![Routed block, run G3: lag arrays red, capture orange, post-filters yellow, decimators green and blue, banks magenta beside the grey macros, retune teal, clock buffers black](runs/g3_final.png)

## Targets and results

Figures are from run G3, a `make signoff` from an empty build folder in a
clean clone of commit 394625b, at the SS corner with 5% OCV unless a row
says otherwise. Sign-off ended in SIGNOFF PASS. The project's own clock
table missed one target, the clk_d2/clk_d4 crossing skew at SS, so the
block is not signed off (see Status).

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup, func, SS, TT and FF | met at each clock's period | clk_fs +61.4 ps at SS, +303.3 ps at TT, +359.6 ps at FF; clk_d2, clk_d4, dfe_clk and clk_reg over 590 ps at SS | G3 sign-off |
| hold, func and shift, SS, TT and FF | met | +19.5 ps at SS, +9.0 ps at TT, +0.006 ps at FF (a scan input of `u_retune`), in both modes | G3 sign-off |
| setup, shift (10 ns) | met | +3554.1 ps | G3 sign-off |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | met, worst slew 0.298 ns against 0.32 ns, clock slew 39.5 ps against 60 ps | G3 sign-off |
| insertion delay | clk_fs 350 ps, divided 420 ps | clk_fs 313.8, clk_d2 261.7, clk_d4 357.4, dfe_clk port 315.8 ps at SS; 200.8, 168.9, 234.3 and 190.7 ps at FF | G3 clock table |
| skew in each domain | 80 ps | clk_fs 54.7, clk_d2 8.5, clk_d4 52.6, clk_reg 52.7 ps at SS | G3 clock table |
| skew at crossings | 80 ps | clk_fs/clk_d2 49.1, clk_fs/clk_d4 67.9, clk_d2/clk_d4 86.9 ps at SS (missed); 30.2, 50.4 and 63.0 ps at FF | G3 clock table |
| utilization (cells, taps, macros over core) | 53% at floorplan | 52.58% after placement repair (CI build); 55.30% after routing | CI; G3 |
| width to height, outline | 1.6:1; die area at most 22,550 um2 | 187.218 x 116.910 um core, 1.601; die 189.378 x 119.070 um, 22,549.2 um2 | G3 sign-off |
| instances | about 50,000 | 52,109 standard cells, 5,892 taps, 18 macros | G3 |
| SLVT share | 25% of cells at most | 748 cells (1.44%) | G3 |
| routing layers | M1 to M7 | signal nets on M2 to M7, clock nets on M5 and M6, supplies to M7 | G3 |
| DRC and LVS | clean | clean (router 0; the deck on 46 of 228 windows, 19,149 markers in rules that stock blocks break, not judged) | G3 sign-off |
| static IR drop | 2.5% per rail | 1.13% (7.11 mV) on VSS, 1.09% on VDD, fed at 126 points on the M7 straps | G3 sign-off |
| power (bench workload) | none | 48.5 mW at SS, 36.0 mW of it the macros' stated power | G3 sign-off |
| output rate (bench workload) | 100% | 100 | G3 sign-off |
| coverage | 90% of lines and branches | 99.2% of lines, 98.6% of branches | G3 sign-off |

## Status

The RTL is frozen (see the specification, RTL freeze). Run G2 (commit
07b104f) ended in SIGNOFF PASS on a build reused through its content
stamps, and run G3 (commit 394625b, the same flow) ended in SIGNOFF PASS
from an empty build folder, with the own scan shift, reset and threshold
checks passing. The block is not signed off, because in G3 the own clock
table found the clk_d2/clk_d4 crossing skew at 86.9 ps at SS against
80 ps. A balancing step for that crossing on the routed database (run
G4) left its 32 new clock leaf nets open after the detailed route, so it
was taken back. Open:

- the clk_d2/clk_d4 crossing skew (86.9 ps at SS in run G3, `clock_table`
  in `signoff/pending`), which has no balancing step that holds through
  routing;
- the Liberty views (`liberty_compare` in `signoff/pending`), which
  `write_timing_model` writes without on-chip variation, with one
  clock-to-output table and without the latency of `dfe_clk`, so that
  `make liberty_compare` fails (49 figures over 5 ps at SS and 36 at FF,
  12 missing at each, in run V1 and again on the database of run G4);
- hold at FF on one scan input of `u_retune` (`data_word[0][2]` to the SI
  pin of `state_valid[0]`), met by 0.006 ps in run G3 and missed by 1.3 ps
  in run G4; the flow repairs hold to a 5 ps margin on its own extraction,
  and its figure for this path was not compared with sign-off's.

The project's own checks run in CI on the placement and, under
`make signoff`, on the final database, each beside a bad input that it must
reject: a scan shift simulation through all 16 chains, a four-state reset
simulation of the RTL in Icarus in which no output may be unknown after
reset, the SLVT share and utilization, and the clock table of insertion
delay and skew. `make liberty_compare` compares the Liberty views with the
block's own timing.

## Use

The test command is `make check`, which `.ci/run` calls. It runs signoff's
lock, design, bench, coverage and mutants checks, the flow through
placement, the floorplan check on the stitched placement and on a copy with
a macro turned by 90 degrees (which must fail), `signoff run --early` on the
stitched placement, and the project's own checks on the placement. It takes
about 13 minutes on seven processors, and OpenROAD runs four threads there. A check's bad input
prints the misses that it finds and then a line saying that it was
rejected, as it must be. Both signoff runs end in SIGNOFF PARTIAL, because
they run only some checks, and the lock check reports N/A in a checkout
that has no locked reference beside it (`signoff/outflow_dec.limits.toml`
is the project's copy of the locked limits). The floorplan prints
PDN-0195 and PDN-0110 warnings where the grid's straps cross the macro
columns of the banks; the grid's connectivity check (PSM-0040) and
sign-off's grid check find every shape connected.

| Command | What it does |
|---|---|
| `make check` | the CI checks above |
| `make signoff` | the whole flow to GDS and the hand-off views, `signoff run signoff/outflow_dec.toml`, then the own checks and the clock table on the final database (`SIGNOFF_ARGS=--record` records the figures) |
| `make finish` | the flow to the filled, routed and repaired database, its netlist and its GDS |
| `make views` | abstract LEF, Liberty at SS and at FF, SPEF per corner and the SDC of each mode, beside the netlist and GDS of `make finish`; it runs the flow to the final database first if that is not built |
| `make liberty_compare` | port paths of each interface timed in each Liberty model against the block itself, within 5 ps (`liberty_compare_bad` must flag an arc scaled by 1.05) |
| `make clock_table` | insertion delay and skew per clock and at each crossing, at SS and FF, against the targets, written to `doc/clock_table.rst` (`CLOCK_TABLE_RUN` names the run) |
| `make own_checks` | scan shift, four-state reset and threshold-share checks, each with its bad input |
| `make place report_modes` | synthesis through placement repair, then setup and hold per clock in both modes |
| `make cases` | the bench vectors from the reference model (`model/make_cases.py`) |
| `make clean` | removes `build/outflow_dec` and `build/signoff` |

The backend stages after placement are `cts`, `hold`, `grt`, `grt_hold`,
`route`, `eco`, `swap` and `finish`, each a database of its own (`4_1_cts`
to `6_final`). Global route repairs slew, capacitance and setup at SS and
hold at SS, then hold at FF in func mode and at FF and SS in shift mode,
each in a session of its own (`5_1_grt` to `5_1_grt_shift_SS`). The repair
on the routed database (`flow/eco.tcl`) rebalances the clk_fs crossing
registers on extracted parasitics, mends slew and setup at SS by swaps of
the same footprint, adds hold buffers at FF in both modes with `scan_en`
free, and routes the block again in detail from its guides. The swap stage
(`flow/eco_swap.tcl`) then moves cells of hold paths within 10 ps to a
slower threshold flavour, which needs no new wire, and takes back any swap
on a setup path at SS within 3 ps.

Stages write `build/outflow_dec/` (databases, `logs/`, `reports/`,
`objects/`) and restart when the content of their inputs changes
(`flow/stamp.sh`); signoff writes `build/signoff/`. The SPEF of the views carries the
date on which it was written, so writing the views again also restarts the
Liberty models and the Liberty comparison. The backend stages and
the clock table run eight threads, so that their results repeat, and
`BACKEND_CPUS` (for example `0-7`) pins them to those processors. The views
and the Liberty comparison run four threads and are not pinned.

Required tools: the `signoff` command, which is the project's sign-off and is
installed with the machine; Yosys with its built-in `read_slang`; OpenROAD;
KLayout in batch mode (GDS); Verilator 5; Icarus Verilog; Python 3; tclsh;
GNU make, patch and taskset. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`, so `FLOW_HOME` must name the OpenROAD flow
folder (`.ci/run` takes `/opt/orfs/flow` when it is unset).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioral models of the two macros |
| `model/` | the bit-exact reference model and the vector generator |
| `tb/` | the self-checking top-level bench |
| `tests/cases/` | bench vectors (generated by `make cases`) and the bad inputs of the floorplan and own checks |
| `tests/` | the own checks (`scan_shift`, `reset_x`, `vt_share`) and their make fragment |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, make fragments |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, clock table |
| `runs/` | the run table, run records, sign-off figures and the layout picture |
| `.ci/run` | the CI entry, which installs what it needs and runs `make check` |
| `design.json` | the design's description for sign-off |
