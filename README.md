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

![Routed block, run F2: lag arrays red, post-filters yellow, decimators green and blue, banks magenta beside the grey macros, retune teal, clock buffers black](runs/f2_final.png)

## Targets and results

Figures are from run F2 (commit 3d0eafe, the flow of `make finish` on the
placement of run P1) and its full sign-off run, at the SS corner with 5% OCV
unless a row says otherwise. The full sign-off run ends in SIGNOFF OPEN.
Every check passes except the setup, hold and slew items in
`signoff/pending`, which the repair stage on the routed database mended but
could not route in that run. The clk_fs/clk_d4 crossing skew after routing
is also open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup, func, SS and FF | met at each clock's period | clk_fs -6.2 ps at SS (one endpoint, capture to lag array), +239.2 ps at TT, +350.6 ps at FF | F2 sign-off |
| hold, func and shift, SS, TT and FF | met | func +13.7 ps at SS, +0.5 ps at TT, -7.5 ps at FF (9 scan inputs); shift -27.3 / -31.6 / -39.4 ps at SS / TT / FF (register-port fields) | F2 sign-off |
| setup, shift (10 ns) | met | +3543.2 ps | F2 sign-off |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | 141 pins over the 0.32 ns slew limit at SS (worst 0.411 ns); capacitance and port buffers met | F2 sign-off |
| insertion delay | clk_fs 350 ps, divided 420 ps | clk_fs 324.5, clk_d2 295.9, clk_d4 370.4 ps at SS; 222.7, 197.8, 246.8 ps at FF | F2, routed, extracted |
| skew in each domain | 80 ps | clk_fs 63.8, clk_d2 10.9, clk_d4 56.0 ps at SS | F2, routed, extracted |
| skew at crossings | 80 ps | clk_fs/clk_d2 12.9 ps; clk_fs/clk_d4 106.8 ps at SS (missed), 70.5 ps at FF | F2, routed, extracted |
| utilization (cells, taps, macros over core) | 53% at floorplan | 52.99% at floorplan; 55.3% after routing | P1; F2 |
| width to height | 1.6:1 | 187.218 x 116.910 um core, 1.601; die 189.378 x 119.070 um | P1 |
| instances | about 50,000 (about 52,000 standard cells planned at LAGS 24) | 51,943 standard cells, 5,892 taps, 18 macros | F2 |
| SLVT share | 25% of cells at most | 678 cells (1.3%) | F2 |
| routing layers | M1 to M7 | signal and clock nets on M2 to M7, supplies to M7 | F2 |
| DRC and LVS | clean | DRC: no violation in the 46 of 228 windows that the deck ran on, outside the rules stock blocks break (19,230 markers there, not judged); LVS: pins and ports on their nets (the kit has no device deck) | F2 sign-off |
| static IR drop | 2.5% per rail | 1.13% (7.1 mV), fed at 20 um points on every M7 strap | F2 sign-off |
| power (bench workload) | none | 49.1 mW at SS, 36.0 mW of it the macros' stated power | F2 sign-off |
| output rate (bench workload) | 100% | 100 | F2 sign-off |
| coverage | 90% of lines and branches | 99.2% of lines, 98.6% of branches | F2 sign-off |

## Status

The RTL is frozen (see the specification, RTL freeze). The block has been
taken to GDS with scan, balanced clock trees, routing on M2 to M7, fill
and the hand-off views, and `signoff run` has judged it in both modes at
SS, TT and FF (run F2).

Open: the repair stage on the routed database (`make eco`), whose detailed
route stopped in run F2, and with it the setup, hold and slew misses; the
clk_fs/clk_d4 crossing skew after routing (106.8 ps at SS); and Liberty
views of the block. `signoff/pending` lists each miss with its figure.

The project's own checks run in CI on the placement and, under
`make signoff`, on the final database, each beside a bad input that it must
reject: a scan shift simulation through all 16 chains, a four-state reset
simulation of the RTL in Icarus in which no output may be unknown after
reset, the SLVT share and utilization, and the clock table of insertion
delay and skew.

## Use

The test command is `make check`, which `.ci/run` calls. It runs signoff's
lock, design, bench, coverage and mutants checks, the flow through
placement, the floorplan check on the stitched placement and on a copy with
a macro turned by 90 degrees (which must fail), `signoff run --early` on the
stitched placement, and the project's own checks on the placement. It takes
about 25 minutes on 15 cores.

| Command | What it does |
|---|---|
| `make check` | the CI checks above |
| `make signoff` | the whole flow to GDS and the hand-off views, `signoff run signoff/outflow_dec.toml`, then the own checks and the clock table on the final database (`SIGNOFF_ARGS=--record` records the figures) |
| `make finish` | the flow to the filled, routed and repaired database and its GDS |
| `make views` | abstract LEF, Liberty at SS and at FF, SPEF per corner and the SDC of each mode, from the final database |
| `make liberty_compare` | port paths of each interface timed in each Liberty model against the block itself, within 5 ps (`liberty_compare_bad` must flag an arc scaled by 1.05) |
| `make clock_table` | insertion delay and skew per clock and at each crossing, at SS and FF, against the targets, written to `doc/clock_table.rst` (`CLOCK_TABLE_RUN` names the run) |
| `make own_checks` | scan shift, four-state reset and threshold-share checks, each with its bad input |
| `make place report_modes` | synthesis through placement repair, then setup and hold per clock in both modes |
| `make cases` | the bench vectors from the reference model (`model/make_cases.py`) |
| `make clean` | removes `build/outflow_dec` and `build/signoff` |

The backend stages after placement are `cts`, `hold`, `grt`, `grt_hold`,
`route`, `eco` and `finish`, each a database of its own (`4_1_cts` to
`6_final`). Global route repairs slew, capacitance and setup at SS and hold
at SS, then hold at FF in func mode and at FF and SS in shift mode, each in
a session of its own (`5_1_grt` to `5_1_grt_shift_SS`). The repair on the
routed database (`flow/eco.tcl`) rebalances the clk_fs crossing registers
on extracted parasitics, mends slew and setup at SS and hold at FF in both
modes, and routes the touched nets again before finishing.

Stages write `build/outflow_dec/` and restart when the content of their
inputs changes (`flow/stamp.sh`). The backend runs eight threads, so that
its results repeat (`BACKEND_CPUS`, for example `0-7`, pins them).

Required tools: the `signoff` command, which is the project's sign-off and is
installed with the machine; Yosys with its built-in `read_slang`; OpenROAD;
Verilator 5; Icarus Verilog; Python 3; GNU make and patch. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioral models of the two macros |
| `model/` | the bit-exact reference model and the vector generator |
| `tb/` | the self-checking top-level bench |
| `tests/cases/` | bench vectors (generated) and the floorplan check's bad input |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, make fragment |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the run table, run records and the layout picture |
