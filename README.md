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

![Routed block, run G1: lag arrays red, capture orange, post-filters yellow, decimators green and blue, banks magenta beside the grey macros, retune teal, clock buffers black](runs/g1_final.png)

## Targets and results

Figures are from run G1 and its `make signoff` (commit a7d22c8), at the SS
corner with 5% OCV unless a row says otherwise. That run ended in
SIGNOFF FAIL, so the block is not signed off. Timing at SS, TT and FF in func mode, slew, every clock target and
the IR drop are met; the misses are listed under Status and in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup, func, SS, TT and FF | met at each clock's period | clk_fs +13.7 ps at SS, +270.7 ps at TT, +359.3 ps at FF; the divided clocks, dfe_clk and clk_reg over 550 ps | G1 sign-off |
| hold, func and shift, SS, TT and FF | met | func +17.6 ps at SS, +11.6 ps at TT, +1.1 ps at FF; shift -12.7 / -18.7 / -27.7 ps at SS / TT / FF on register-port data inputs (missed) | G1 sign-off |
| setup, shift (10 ns) | met | +3547.6 ps | G1 sign-off |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | met (worst slew 0.317 ns against 0.32 ns) | G1 sign-off |
| insertion delay | clk_fs 350 ps, divided 420 ps | clk_fs 319.6, clk_d2 288.9, clk_d4 363.5 ps at SS; 206.8, 187.3 and 236.6 ps at FF | G1 clock table |
| skew in each domain | 80 ps | clk_fs 45.8, clk_d2 7.1, clk_d4 51.7, clk_reg 56.7 ps at SS | G1 clock table |
| skew at crossings | 80 ps | clk_fs/clk_d2 18.4, clk_fs/clk_d4 70.9, clk_d2/clk_d4 62.0 ps at SS; 12.4, 47.9 and 45.9 ps at FF | G1 clock table |
| utilization (cells, taps, macros over core) | 53% at floorplan | 52.58% after placement repair (CI build); 55.41% after routing | CI; G1 |
| width to height, outline | 1.6:1; die area at most 22,550 um2 | 187.218 x 116.910 um core, 1.601; die 189.378 x 119.070 um, 22,549.2 um2 | G1 sign-off |
| instances | about 50,000 | 52,060 standard cells (1,498 clock cells, 1,943 hold buffers), 5,892 taps, 18 macros | G1 |
| SLVT share | 25% of cells at most | 797 cells (1.53%) | G1 |
| routing layers | M1 to M7 | signal nets on M2 to M7, clock nets on M5 and M6, supplies to M7 | G1 |
| DRC and LVS | clean | missed: the routing check found 20,791 markers and the deck 12,832 in judged rules, where the detailed route had ended with none, because the repair sessions wrote the block after an in-memory extraction dropped the router's patches; 5 M2 wire ends are missing from the GDS | G1 sign-off |
| static IR drop | 2.5% per rail | 1.13% (7.1 mV), fed at 20 um points on every M7 strap | G1 sign-off |
| power (bench workload) | none | 49.2 mW at SS | G1 sign-off |
| output rate (bench workload) | 100% | 100 | G1 sign-off |
| coverage | 90% of lines and branches | 99.2% of lines, 98.6% of branches | G1 sign-off |

## Status

The RTL is frozen (see the specification, RTL freeze). Run G1 closed
setup, func hold, slew and every clock target, including the clk_fs/clk_d4
crossing skew (records in `runs/g1_closure.rst`). The block is not signed
off. Open:

- shift-mode hold on 28 register-port data inputs (-27.7 ps at FF), which
  OpenROAD leaves untimed under `scan_en` = 1 and sign-off times;
- routing and DRC markers in the signed database, from the router's
  patches that an in-memory extraction dropped in the repair sessions;
- 5 M2 wire ends that the GDS lacks (cause not settled);
- the Liberty views, which `write_timing_model` writes without on-chip
  variation, with one clock-to-output table and without the latency of
  `dfe_clk` (`runs/v1_views.rst`).

Commit 643eec7 repairs the first two in the flow (extraction in a session
of its own, hold repaired with `scan_en` free in both modes). Its run was
still in the detailed route of the repair when these figures were
recorded, so it has not been signed off. The figures come from commit
a7d22c8 on a build rebuilt stage by stage from content stamps. Global
placement does not repeat exactly at four threads, so a clean
`make signoff` gives slightly different figures.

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
