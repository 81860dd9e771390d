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

![Placed block, run P1: lag arrays red, post-filters yellow, decimators green and blue, banks magenta beside the grey macros, retune teal](runs/p1_place.png)

## Targets and results

Figures are at the SS corner with 5% OCV unless a row says otherwise. The
design is not signed off: the clock tree, routing and the full sign-off run
are still to come.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_fs setup, func | met at 904.225 ps | +18.9 ps, placed, ideal clocks | P1, 4b2c3ba |
| clk_d2 / clk_d4 / clk_reg setup, func | met | +618.0 / +568.7 / +4100.3 ps, placed | P1, 4b2c3ba |
| dfe_clk port budget, func | 1.6 ns | +1711.3 ps, placed | P1, 4b2c3ba |
| setup, shift (10 ns) | met | +5651.1 ps, placed | P1, 4b2c3ba |
| hold, both modes, SS and FF | met | +8.6 ps at SS with ideal clocks; FF not run | P1, 4b2c3ba |
| insertion delay | clk_fs 350 ps, divided 420 ps | clk_fs 349.4, clk_d2 353.2, clk_d4 455.6 ps at SS, first tree | C1, P1 database with flow/cts.tcl |
| skew in each domain and at crossings | 80 ps | clk_d4 80.3 ps; clk_fs to clk_d4 crossings 150.0 ps at SS, first tree | C1, P1 database with flow/cts.tcl |
| utilization (cells, taps, macros over core) | 53% | 52.99% at floorplan, 52.6% after repair | P1, 4b2c3ba |
| width to height | 1.6:1 | 187.218 x 116.910 um core, 1.601 | P1, 4b2c3ba |
| placed instances | about 50,000 | 48,111 standard cells at LAGS 24 before the tree; 57,183 after the first tree and hold repair | P1, 4b2c3ba; C1 |
| SLVT share | 25% of cells at most | 0.05% (24 cells) | P1, 4b2c3ba |
| routing layers | M1 to M7 | not routed yet | |
| static IR drop | 2.5% per rail | not run yet | |
| output rate (bench workload) | 100% | 100 | signoff bench, 55b85eb |

## Status

Closed: the specification and interface documents, the reference model, the
full RTL at LAGS 24, the top-level bench (eight runs, all passing against
the model's vectors), mutants, the constraints for both modes, and the flow
through placement with scan stitching, which passes the floorplan check and
signoff's early run.

The project's own checks also run in CI, each beside a bad input that it
must reject: a scan shift simulation through all 16 chains of the placed
netlist, a four-state reset simulation of the RTL in Icarus in which no
output may be unknown after reset, and the SLVT share and utilization of the
placed database.

Open: the clock tree meets its targets except on clk_d4 (run C1); detailed
routing, GDS, extraction and the full sign-off run in both modes at both
corners, and coverage. The clock tree, route and finishing scripts
(`make cts route finish clock_table`) have run through global route only. `signoff/pending` lists what a full run is known to miss.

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
| `make signoff` | the whole flow to GDS and the hand-off views, `signoff run signoff/outflow_dec.toml`, then the own checks and the clock table on the final database (about 4 hours on 15 cores) |
| `make finish` | the flow to the filled, routed database and its GDS |
| `make clock_table` | insertion delay and skew per clock and at the crossings, at SS and FF, against the targets |
| `make own_checks` | scan shift, four-state reset and threshold-share checks, each with its bad input |
| `make place report_modes` | synthesis through placement repair, then setup and hold per clock in both modes |
| `make cases` | the bench vectors from the reference model (`model/make_cases.py`) |
| `make clean` | removes `build/outflow_dec` and `build/signoff` |

The backend stages after placement are `cts`, `hold`, `grt`, `route`, `eco`
and `finish`, each a database of its own (`4_1_cts` to `6_final`); the
repair stages on the routed database (`flow/eco.tcl`) mend slew, setup at
SS and hold at FF in both modes, then route the touched nets once.
Stages write `build/outflow_dec/` and restart when the content of their
inputs changes (`flow/stamp.sh`).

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
