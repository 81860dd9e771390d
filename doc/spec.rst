=========================
Outflow-DEC Specification
=========================

Outflow-DEC is the digital back end of one I/Q continuous-time sigma-delta
receive ADC. For each stream (I and Q) it captures four 4-bit samples per
clk_fs cycle (4.424 GS/s with clk_fs at 1105.92 MHz, 4.9152 GS/s at
1228.8 MHz), returns one dither bit per sample to the quantizer, filters
the samples and decimates them by 16 to one 18-bit sample per clk_d4
cycle. It estimates the noise transfer function by correlating
the dither with the samples at LAGS lags, and keeps the estimate per tuning
state. Firmware reads the estimate and writes post-filter taps and loop codes
for each of 16 tuning states, which the block loads when the gain controller
selects a state. It then steps the excess-loop-delay (ELD) and resonator
codes to follow the estimate.

The block is implemented flat on ASAP7 as one level named ``outflow_dec``,
with 16 two-port register files (fakeregfile_64x64) and 2 single-port RAMs
(fakeram7_256x32). One routed database serves two grades of clk_fs,
1105.92 MHz and 1228.8 MHz, and each grade has its own sign-off
configuration. The ports, registers and access rules are given in
Outflow-DEC Interface, and the hand-off in Outflow-DEC Integration Notes.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - 1105.92 MHz grade (MHz)
     - 1105.92 MHz grade (ns)
     - 1228.8 MHz grade (MHz)
     - 1228.8 MHz grade (ns)
     - Setup / hold uncertainty (ps)
   * - clk_fs
     - port ``clk_fs``, northeast corner
     - 1105.92
     - 0.904225
     - 1228.8
     - 0.813802
     - 27 / 8
   * - clk_d2
     - divider, generated clock on the output of its bypass mux
     - 552.96
     - 1.80845
     - 614.4
     - 1.627604
     - 45 / 8
   * - clk_d4
     - divider, generated clock on the output of its bypass mux
     - 276.48
     - 3.61690
     - 307.2
     - 3.255208
     - 90 / 8
   * - dfe_clk
     - clk_d4 forwarded, generated clock on port ``dfe_clk``
     - 276.48
     - 3.61690
     - 307.2
     - 3.255208
     - 90 / 8
   * - clk_reg
     - port ``clk_reg``, north edge, asynchronous to the others
     - 122.88
     - 8.13802
     - 122.88
     - 8.13802
     - 200 / 8

The divider is a 2-bit count (``div_count``) on clk_fs that runs 0, 1, 2, 3
and is never reset. The clock registers load from the next count, so clk_d4
is high while the count is 0 or 1 and clk_d2 is high while it is 0 or 2.
Both divided clocks therefore rise on the clk_fs edge at which the count
returns to 0, and clk_d2 rises again at the change from 1 to 2. Every rising
edge of clk_d4 coincides with a rising edge of clk_d2 and of clk_fs. The dump
counter and the strobe ``mod_d4_phase`` are decoded from the same count, so
they cannot slip against clk_d4.

Each divided clock and the internal register clock pass a bypass mux
(``clock_mux``), which selects the ``clk_fs`` port when ``test_mode`` is 1.
The generated clocks are defined on the mux outputs, never on a divider
register. ``dfe_clk`` is clk_d4 through one clock buffer (``clock_buffer``)
to its port.

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1, the divider and clk_reg are bypassed, and every flop
is clocked from the ``clk_fs`` port, which carries one clock named clk_fs
with a 10 ns period (100 MHz) at both grades.

The period of clk_fs is the one variable ``FS_PERIOD_PS`` (in ps) of the
constraints of each mode. In func mode the divided clocks, the scan port
budgets (40% of the period of the chain's clock), the bounds of one clk_d4
period on the register handshake's crossings and on the reset
synchronizers, and the window of the snapshot multicycle all follow from
it. Shift mode keeps its own 10 ns, and only its reset bounds follow from
the variable. Each sign-off configuration sets the variable in the vars of
its modes and names a design description whose clk_fs period is its
grade's, since the bench runs at that period and sign-off's power check
holds it to the constraints' period within 1%.

.. list-table::
   :header-rows: 1

   * - Grade
     - Configuration
     - Design description
     - ``FS_PERIOD_PS``
   * - 1105.92 MHz
     - ``signoff/outflow_dec.toml``
     - ``design.json``
     - 904.225
   * - 1228.8 MHz
     - ``signoff/outflow_dec_1229.toml``
     - ``design_1229.json``
     - 813.802

The flow sets 813.802 ps in its setup, so synthesis, placement, the clock
tree and repair work at 1228.8 MHz. The one database that ``make signoff``
builds is signed off at both grades, each configuration against its own
locked limits.

The port budgets are given in nanoseconds and are the same at both grades,
because the timing of the modulator, the DFE, the gain controller and the
register bus does not scale with the rate. The latency rules hold in cycles
at both grades. The 12-bit add-to-self of the pre-accumulator completes in
one clk_fs cycle, a new tuning state reaches the loop-code pins within
7 clk_d4 cycles, LAT_DFE is 21 clk_fs cycles, and the snapshot window of
each dump stays on the same edges. No clk_fs pipeline stage can be added to
meet the faster period, because one more stage in the post-filter would move
the DFE output off its clk_d4 phase and one more in the dither copies would
move the snapshot window. RTL changes for timing therefore restructure logic
within a stage, duplicate registers at the same stage or move logic between
existing stages.


Units and pipeline
==================

Each stream has its own capture, lag_array, post_filter, decim_poly,
halfband_d2, halfband_d4 and ntf_accum. One retune, one reg_port and one
clock_reset serve both streams. Samples flow west to east through capture,
post_filter, decim_poly, halfband_d2 and halfband_d4. The lag array sits
beside capture, and its snapshots flow to the banks of ntf_accum.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Estimate (cells, one copy)
   * - capture
     - clk_fs
     - input registers, dither generator, dither output registers, replica
       sample and dither registers for each group of 8 lag units
     - 350
   * - lag_array
     - clk_fs
     - LAGS lag units, each with a product register, a 12-bit
       pre-accumulator and a 12-bit snapshot register
     - 6,100
   * - post_filter
     - clk_fs
     - 8-tap FIR, four outputs per cycle, tap registers
     - 6,000
   * - decim_poly
     - clk_fs
     - polyphase divide-by-4 FIR, one output per cycle
     - 5,000
   * - halfband_d2
     - clk_d2
     - half-band divide-by-2
     - 1,500
   * - halfband_d4
     - clk_d4
     - half-band divide-by-2, rounding and saturation to 18 bits, output
       registers
     - 2,500
   * - ntf_accum
     - clk_d4
     - read-modify-write of 8 banks, firmware reads and writes, tracking
       totals
     - 3,000
   * - retune
     - clk_d4, clk_fs
     - tuning-state detection, coefficient RAM sequencing, tap staging,
       loop-code registers, tracking steps and write-back
     - 1,500
   * - reg_port
     - clk_reg, clk_d4
     - register handshake, crossing to clk_d4, control and status
       registers
     - 2,000
   * - clock_reset
     - clk_fs, clk_d2, clk_d4, clk_reg
     - divider, bypass muxes, reset sequencer and synchronizers, phase
       counters, dfe_clk driver
     - 100

The estimates add up to about 52,500 cells before scan and clock tree. The
first synthesis, at LAGS 32, gave 53,606 standard cells, and at LAGS 24 it
gives 49,546 (run P1 in runs/).

Cycle t is the clk_fs edge R + t (t >= 1), where R is the edge at which the
sample domains leave reset (see `Resets`_). The samples captured at edge
R + t are x_t[j] (j = 0 to 3, j = 0 oldest), with sample index n = 4t + j.
The table gives the edge at which each stage holds the data of cycle t.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Edge
     - Width
   * - capture
     - input register
     - R + t
     - 16 bits per stream
   * - capture
     - dither output register (d[4t] to d[4t+3])
     - R + t
     - 4 bits per stream
   * - capture
     - replica sample and dither registers
     - R + t + 1
     - 16 + 11 bits per group
   * - lag_array
     - product register p_k(t)
     - R + t + 2
     - 7 bits signed
   * - lag_array
     - pre-accumulator
     - R + t + 3
     - 12 bits signed
   * - post_filter, decimator
     - output register z[r] (for t = 4r + 3)
     - clk_d4 edge R + 4r + 3 + LAT_DFE
     - 18 bits signed

LAT_DFE is counted in clk_fs cycles, and R + 4r + 3 + LAT_DFE is a clk_d4
edge. Its value is 21.


Dither generator
================

Each stream has a 23-bit Fibonacci LFSR with the polynomial x^23 + x^18 + 1.
One step outputs r[22] and shifts in r[22] xor r[17]. The reset value is
23'h5F3A1C for I and 23'h2C91E7 for Q. Let b[0], b[1], and so on be the
outputs of successive steps from the reset value. The LFSR makes four steps
per clk_fs cycle out of reset. At edge R + t the dither output register
loads bit j with b[4(t-1) + j], and it holds 0 during reset. This bit is the
dither of sample n = 4t + j, so d[n] = b[n - 4] for n >= 4 and d[n] = 0 for
every n < 4, negative n included. A dither bit of 1 counts as +1 in the
correlation and a bit of 0 as -1.


Lag correlation
===============

Lag k (k = 0 to LAGS - 1) correlates sample n with the dither bit of sample
n - k. The product of cycle t is

   p_k(t) = x_t[0] s(d[4t-k]) + x_t[1] s(d[4t+1-k]) + x_t[2] s(d[4t+2-k]) + x_t[3] s(d[4t+3-k])

with s(1) = +1 and s(0) = -1, a 7-bit signed value from -32 to +32.
Capture keeps the dither bits d[4t+3-8g-i] that the lags of group g need
(i = 0 to 10 for a full group of 8) in replica registers beside the lag
units of that group.

The pre-accumulator adds the product to itself in one clk_fs cycle. On a
dump edge E = R + 32m (m >= 1) it loads its total into the snapshot register
and restarts from 0. The snapshot loaded at E is

   S_k(m) = sum of p_k(t) for t = 32m - 34 to 32m - 3

where terms with t <= 0 are 0. The snapshot registers load only on dump
edges and hold for 32 clk_fs cycles. An assertion in lag_array checks that a
load falls only on an edge at which the divider count returns to 0.


Post-filter and decimator
=========================

The post-filter has 8 taps h[0] to h[7], 12-bit signed with 1024 = 1.0. For
sample index n

   y[n] = h[0] x[n] + h[1] x[n-1] + ... + h[7] x[n-7],   pf[n] = y[n] >>> 6

where samples before R + 1 are 0 and >>> is an arithmetic shift (floor).
The tap registers reset to h = (1024, 0, 0, 0, 0, 0, 0, 0) and load all
8 taps from the retune staging registers on one clk_fs edge.

The polyphase decimator gives one output per clk_fs cycle,

   v[t] = (c[0] pf[4t+3] + c[1] pf[4t+2] + ... + c[12] pf[4t-9]) >>> 4

The two half-band stages use the same coefficients g. The first runs on
clk_d2 and the second on clk_d4, which rounds and saturates,

   w[q] = (g[0] v[2q+1] + ... + g[10] v[2q-9]) >>> 8

   z[r] = sat18((g[0] w[2r+1] + ... + g[10] w[2r-9] + 128) >>> 8)

where sat18 clamps to -131072 to 131071 and v[0] = 0. Output z[r] uses
samples up to n = 16r + 15. Outputs from r = 12 on are valid.

.. list-table::
   :header-rows: 1

   * - Stage
     - Coefficients
     - Coefficient sum
     - Input
     - Full sum
     - Output
   * - post-filter
     - h[0..7], firmware, Q1.10
     - variable
     - 4 bits
     - 19 bits
     - 13 bits (pf, -2048 to 2048)
   * - polyphase divide-by-4
     - 1, 4, 10, 20, 31, 40, 44, 40, 31, 20, 10, 4, 1
     - 256
     - 13 bits
     - 21 bits
     - 17 bits (v)
   * - half-band on clk_d2
     - 3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3
     - 512
     - 17 bits
     - 26 bits
     - 18 bits (w)
   * - half-band on clk_d4
     - as above
     - 512
     - 18 bits
     - 27 bits
     - 18 bits saturated (z)

The full-sum widths hold the largest sum of the stage at full-scale input
with 12-bit taps, so no stage but the last can overflow. With the reset taps
the gain from x to z is 1024 (16 in the post-filter, 16 in the polyphase
stage and 2 in each half-band stage), so saturation needs taps with gain.

decim_poly holds each pair (v[2q], v[2q+1]) in clk_fs registers that stay
stable for two clk_fs cycles around the clk_d2 edge that reads them, and
halfband_d2 holds each pair (w[2r], w[2r+1]) for two clk_d2 cycles around
the clk_d4 edge that reads it. Both hand-offs are timed at one period of the
faster clock. halfband_d2 takes its clk_d4 phase from a toggle of its own
reset by rst_d2.


Estimator banks
===============

Each stream has 8 banks (fakeregfile_64x64, 64 words of 64 bits). Lag k is
in bank k mod 8 at slot k div 8, and the word address is {state[3:0],
slot[1:0]}. Any LAGS from 24 to 32 spreads evenly over the 8 banks and uses
3 or 4 slots of each. A word holds the dump count in bits 63:48 (unsigned)
and the sum in bits 47:0 (signed). A read and a write of one address on the
same edge return the old word.

At a dump edge E, ntf_accum captures the snapshot tag {settled, state} from
retune, and the snapshot bus is fixed until E + 32. If the tag is settled,
each bank updates its slots in the clk_d4 cycles after E, adding 1 to the
count and the sign-extended snapshot to the sum of the tagged state. A word
whose count is already 65,535 is left unchanged, and the stream's sticky
saturation bit is set.

d4_phase is 0 in the clk_d4 cycle that starts at a dump edge. The dump reads
slot s, and captures its snapshot, at the edge that ends d4_phase s, and
writes it back at the next edge, so every update is done by the edge that
ends d4_phase 4. Firmware reads and writes take the edges that end d4_phase
5, 6 and 7. Outflow-DEC Interface, section Estimator sums, gives the
schedule as a table.

An interval is settled when its state's loop codes and taps were in force
for the whole interval and for the LAGS samples before it. Retune counts
clk_d4 cycles from the end of a load, and the tag is settled when the state
in force is valid, no load is running and the count is at least 11 (8 cycles
of the interval, 2 for the lag reach of LAGS samples, 1 for the tap
transfer). Snapshots whose tag is not settled are discarded, so the sums of
a state never mix in another state's intervals.


Retune
======

Retune owns the two coefficient RAMs (fakeram7_256x32, one per stream,
address {state[3:0], word[3:0]}). ``tune_state`` is registered once in
clk_d4 (``tune_q``) for both streams. Each stream has a state in force, a
valid bit, a loaded bit, a stale bit and a pending reload, which a write of
the RELOAD register sets.

A load starts when ``retune_enable`` is 1, no tracking write-back of the
stream is in progress, and one of these holds:

- no load is running and the state in force is not valid (after every
  sample reset),
- ``tune_q`` differs from the state in force, whether or not a load is
  running,
- no load is running and a reload is pending.

The start sets the state in force to ``tune_q``, marks it not valid, clears
the stale bit and the pending reload, and clears the tracking totals of the
stream. The load reads words 0 and 1 of the state and updates all 48
loop-code bits on one clk_d4 edge. It then reads words 2 to 5 into the tap
staging registers, and asks the clk_fs side for a tap load, which makes a
one-cycle pulse so that the post-filter takes all 8 taps on one clk_fs edge.
When the tap load is done, the load ends and the state becomes valid and
loaded. A change of ``tune_q`` during a load restarts it from word 0 for
the new state. A load that has started runs to its end even if
``retune_enable`` is cleared.

Each RAM port serves, in order of priority, retune reads, tracking
write-backs and firmware accesses of its own stream. A firmware access waits
for a cycle free of the other two.

The first loop-code update reaches the pins within 7 clk_d4 cycles of the
new state at the ``tune_state`` pins. The budget is derived in `Sizes and
margins`_.


Tracking
========

For each stream, firmware chooses a lag, two thresholds (low and high, 20-bit
signed) and a polarity for the ELD code (loop-code bits 7:0) and another set
for the resonator code (bits 15:8). The tracking interval is N settled dumps
(8-bit, 0 means 256), common to both codes of the stream. A write of N
takes effect at once, and an interval whose count has reached the new N ends
at the next settled dump. Tracking counts dumps only while the stream's
``track_enable`` bit is 1.

Over an interval, the snapshot of the chosen lag is added to a 20-bit signed
total on every settled dump, saturating at the 20-bit range. At the end of
the N-th settled dump each code is compared. A total above high steps the
code by +1 with polarity 0 and by -1 with polarity 1. Otherwise a total
below low steps it the other way. The code saturates at 0 and 255. The
totals then clear and the next interval starts. A load of the stream also
clears the totals and the dump count.

Clearing ``track_enable`` clears the totals and the dump count of the
stream, so an interval starts afresh when tracking is enabled again. A lag
of LAGS or more adds 0 to its total.

The snapshot of lag k is added at the clk_d4 edge that ends d4_phase
k div 8 + 1 after the dump edge, with the lag in force in that cycle, if
``track_enable`` has been 1 since the dump edge. The totals are compared in
the clk_d4 cycle with d4_phase 5 after the dump edge that ends the interval.
Retune applies a step at the edge that ends d4_phase 6, while tracking is
enabled, the state in force is valid, no load of the stream is running or
starting, the stream is not stale and firmware is not writing word 0 or 1 of
the state in force in that cycle. It then writes the new loop-code bits 31:0
back to word 0 of the state in force in the next cycle, so the step survives
a later load of that state. A step that does not meet these conditions is
dropped.

The stale bit is set when firmware writes word 0 or 1 of the state in force
of a stream, and cleared when a load of the stream starts. While it is set,
tracking cannot overwrite codes that firmware has written and not yet
loaded.

From release 1.3, a step that meets every condition but would take a code
past 255 or below 0 is held back. Retune applies it with the code
unchanged, writes the code back in the next cycle, and at the edge that
ends that write-back cycle sets the code's sticky limit flag in STATUS
(bits 23:20: ELD of I, resonator of I, ELD of Q, resonator of Q). The flag
is set from the write-back request and a held-back mark that retune
registers at the step edge, so that the step conditions are not repeated.
The flags are cleared by a write of 1 or by a sample reset, and keep their
value through ``rst_reg_n`` and through loads.


Resets
======

``rst_fs_n`` resets the sample domains (clk_fs, clk_d2 and clk_d4)
together, and ``rst_reg_n`` resets the register handshake alone. Both are
synchronized by two flops in their own domain and used as synchronous
resets, because no ASAP7 scan flop has an asynchronous reset.

A reset sequencer on clk_fs controls the sample domains. When it sees the
synchronized ``rst_fs_n`` low, it asserts the clk_fs domain reset and
requests the clk_d2 and clk_d4 resets. It then holds clk_d2 and clk_d4 low
for exactly 4 clk_fs cycles with the count forced to 3, after which the
count runs on and both clocks rise. A high phase can be cut short, but no
two rising edges of clk_d4 are closer than 4 clk_fs cycles. The sequencer
keeps all three resets for at least 32 clk_fs cycles after this hold, so
every clk_d2 and clk_d4 register sees 8 or more edges in reset, and until it
sees ``rst_fs_n`` high. It releases all three at the next edge R at which the
count returns to 0, and each of them falls at R in its own clock. The
divider, clk_d2, clk_d4 and dfe_clk otherwise keep running through the
reset, so the DFE and the gain controller see edges throughout.

At power-up the sequencer, the divider and the synchronizer can start in any
state. From any start the sequencer asserts the resets within 6 clk_fs
edges of the synchronized ``rst_fs_n`` low, but a start inside a reset
sequence shortens the 4-cycle low hold of this first reset or skips it, and
the first two rising edges of clk_d4 can be 3 clk_fs cycles apart. With
``rst_fs_n`` held low from power-up for at least 40 clk_fs cycles, the first
R then obeys the same bounds as every later one, with power-up taken as the
fall.

A sample reset alone does the following:

- The dither outputs are 0, the LFSRs return to their reset values, and
  every filter, product, pre-accumulator and snapshot register is cleared.
- ``dfe_valid`` is low and ``dfe_i``, ``dfe_q`` are 0 until output r = 12
  after R.
- The loop codes return to 0x80 each, and the taps to their reset values.
- The state in force of each stream becomes invalid, and the loaded, stale,
  pending reload and settled count are cleared.
- The control and status registers return to their reset values.
- The coefficient RAMs and the banks keep their contents. A dump under way
  updates only the slots written before the clk_d4 reset edge, and a
  tracking write-back due at that edge is still written.
- A register access is neither performed nor acknowledged while the sample
  domains are in reset. One that is pending at R is then performed from the
  start.
- ``mod_d4_phase`` keeps marking each clk_d4 rising edge.

A register reset alone clears the clk_reg side of the handshake and its
acknowledge. The request fields and the synchronizers are not reset, and the
sample domains, the control registers and the data path run on. A request
that the clk_d4 side has already taken is completed there whole, and its
acknowledge is dropped. After the synchronized ``rst_reg_n`` ends, the
clk_reg side waits 4 more clk_reg cycles and then until the busy and
acknowledge levels from the clk_d4 side are both low through their
synchronizers before it takes a new request.

The outcome of each reset at the ports is given in Outflow-DEC Interface,
section Resets.


Crossings and timing exceptions
===============================

clk_fs, clk_d2 and clk_d4 are one synchronous family, and every path between
them is timed. These transfers cross between them:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Transfer
     - Timing
   * - clk_fs
     - clk_d2
     - decimator pairs, stable for 2 clk_fs cycles
     - one clk_fs period
   * - clk_d2
     - clk_d4
     - half-band pairs, stable for 2 clk_d2 cycles
     - one clk_d2 period
   * - clk_fs
     - clk_d4
     - snapshot bus (2 x LAGS x 12 bits, 576 at LAGS = 24)
     - multicycle, 4 setup and 3 hold
   * - clk_d4
     - clk_fs
     - tap staging registers to tap registers, tap load request
     - one clk_fs period
   * - clk_fs
     - clk_d2, clk_d4
     - domain reset request
     - one clk_fs period
   * - clk_reg
     - clk_d4 and back
     - register handshake
     - set_max_delay, see below

clk_reg is asynchronous to the rest. Only the handshake crosses it, with
two-flop synchronizers (``sync_2ff``) on the request level, the acknowledge
level and the busy level. The request fields and the read data are held
stable while they are sampled. The table lists every timing exception.

.. list-table::
   :header-rows: 1

   * - Exception
     - Paths
     - Reason
   * - set_multicycle_path 4 -setup -start, 3 -hold -start
     - snapshot registers (clk_fs) to clk_d4 registers
     - The snapshot registers load only on the clk_fs edge that coincides
       with a clk_d4 rising edge and then hold for 32 cycles. No clk_d4
       register samples the bus at a dump edge, so the earliest capture is
       one clk_d4 period after the launch. An assertion in ntf_accum checks
       it.
   * - set_max_delay of one clk_d4 period (3.6169 ns at 1105.92 MHz,
       3.2552 ns at 1228.8 MHz), clock latency ignored, with
       set_false_path -hold
     - request level to its clk_d4 synchronizer, acknowledge and busy levels
       to their clk_reg synchronizers
     - Asynchronous crossings into a synchronizer. The bound keeps the wire
       delay short against the synchronizer period.
   * - as above
     - request fields (clk_reg) to their clk_d4 capture registers
     - The fields change only while the handshake is idle and are sampled
       when the synchronized request rises, at least 2 clk_d4 cycles after
       they settled. The bound keeps them ahead of the request level.
   * - as above
     - read data (clk_d4) to ``reg_rdata`` (clk_reg)
     - The read data is stable while the acknowledge level is high, which
       reaches clk_reg through its synchronizer before ``reg_rdata`` loads.
   * - set_max_delay of one clk_d4 period, clock latency ignored, with
       set_false_path -hold
     - ``rst_fs_n``, ``rst_reg_n`` to the first synchronizer stage
     - Asynchronous inputs into a synchronizer.
   * - set_case_analysis
     - ``test_mode``, ``scan_en``
     - 0 in func and 1 in shift, so each mode times its own clock path.

The snapshot multicycle gives a setup window of 4 x 0.904225 = 3.617 ns at
1105.92 MHz and 4 x 0.813802 = 3.255 ns at 1228.8 MHz, and a hold check on
the launching edge at both grades. The design is flat, so its sign-off
timing is already flat timing and no separate flat run is needed.


Floorplan
=========

The core is fixed at 187.218 x 116.910 um, and with a 1.08 um margin the
die is 189.378 x 119.070 um (22,549.2 um2), the outline of release 1.2. The
floorplan script sets this size rather than deriving it from the netlist.
The die lies only 0.8 um2 below the 22,550 um2 goal, and the cells of the
tracking limit flags (about 8 um2) alone would grow a derived die past it.
The floorplan check measures the utilization of standard cells, taps and
macros at floorplan against 53% and accepts it within one point. One point
of the core is about 219 um2, which is the room for the flags and for the
sizing of the 1228.8 MHz grade. The pins and their order, the macros and
their places are those of release 1.2.

Until release 2.0 the core was sized so that standard cells, taps and
macros filled 53% of it after scan insertion and before the clock tree, at
a width to height ratio of 1.6:1. The first outline came from estimated
areas.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells
     - 7,300
   * - scan flops, added area
     - 370
   * - taps
     - 180
   * - 16 x fakeregfile_64x64 (8.36 x 28.0 um)
     - 3,745
   * - 2 x fakeram7_256x32 (8.36 x 42.0 um)
     - 702
   * - total
     - 12,298

The core area is 12,298 / 0.53 = 23,203 um2, and at 1.6:1 this gives
192.7 x 120.4 um, rounded to 193 x 121 um (52.7%). The outline was fixed at
RTL freeze by the same rule from the synthesized areas. For the netlist at
LAGS 24 (run P1) the standard cells take 6,978 um2 after the scan swap, the
taps 172 um2 and the macros 4,448 um2, which gives the core above.

The clk_fs front end (capture, lag arrays and post-filters) lies along the
west edge, across the block from the clock pin, with stream I in the north
half and Q in the south half. Each sample and dither bit thus reaches its
lag units within one region. The banks of each stream lie in a row flush
with the north (I) or south (Q) edge, as four pairs whose pin edges face a
10 um channel that holds the read-modify-write logic of the pair. The lag
units of bank b are placed nearest it. The Q rows mirror the I rows in y.

The decimator chains run west to east in the middle band, I above Q, toward
the DFE pins on the east edge. The coefficient RAMs stand upright on the
center line beside the clock root, between the two decimator chains, with
retune and the loop-code registers next to them. The loop-code registers
sit near the root because they have about 2.0 ns to reach the west pins at
1105.92 MHz and 1.7 ns at 1228.8 MHz.

Every macro is placed in R0, R180, MX or MY, never rotated by 90 degrees.
The floorplan check in CI enforces this rule. Macros block M1 to M4, so
signals cross them on M5 to M7. Placement uses guides by unit rather than
fences, so repair and clock buffers stay free.

Global placement starts from the guides. Each cell is seeded inside its
unit's guide at a point drawn from a checksum of its own name, so that it
starts at the same place whatever cells the netlist gains or loses. The
placer's timing-driven steps only weight nets and keep none of the
buffers that their trial repair inserts. Kept, those buffers changed 16%
of the placer's cells at an overflow of 0.19, and on a netlist two cells
smaller the run then diverged (runs G5 to G7). Repair after placement
buffers and sizes the netlist instead.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - west
     - ``mod_i_*``, ``mod_q_*``, ``mod_d4_phase``
     - M4, M6
   * - east
     - ``dfe_i``, ``dfe_q``, ``dfe_valid``, ``dfe_clk``
     - M4, M6
   * - north
     - ``clk_fs`` (northeast corner), ``clk_reg``, ``rst_fs_n``,
       ``rst_reg_n``, ``reg_*``, ``tune_state``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - M5, M7


Clock structure
===============

clk_fs enters at the northeast corner and runs on a trunk of two SLVT
BUFx16f buffers to a root near the block center. The divider and the bypass
muxes sit at the root in SLVT, so the clk_fs tree and the divided trees
start from one point. The clk_fs registers hang on a root buffer of their
own beside the divider.

Clock nets are routed on M5 and M6 only. The tree is built and balanced
with the mean resistance and capacitance of those two layers, so the routed
tree keeps the balance of the estimated one. The trunk from the pin, the
root net and the divider's outputs are routed with double spacing, and the
tree builder gives its upper levels a rule of its own of the same kind. The
leaf nets keep the default rule. The first plan put the trunk and the first
two levels on M6 and M7 at double width and spacing. One layer pair for
every clock net was chosen instead, since a wire estimate per net is not
available to the tree builder.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Limit
     - Working target
   * - clk_fs insertion delay
     - 350 ps
     - 350 ps
   * - clk_d2, clk_d4 insertion delay (from the ``clk_fs`` port)
     - 420 ps
     - 390 ps
   * - skew within each domain
     - 80 ps
     - 80 ps
   * - skew between clk_fs and a divided clock at crossing registers
     - 80 ps
     - no clk_fs crossing register earlier than the divided latency
       less 60 ps
   * - skew between clk_d2 and clk_d4 at the half-band crossing registers
     - 80 ps
     - 80 ps

The divider and mux add about 100 ps at SS before the divided trees begin,
more than the 70 ps between the two insertion limits. The divided trees
therefore use SLVT buffers and clock gates, and the clk_fs registers at
crossings are balanced late. After the tree is built, each clk_fs crossing
register that lies more than 8 ps before the latest divided crossing
register less 65 ps gets a delay buffer on its leaf (BUFx2, or BUFx4f in
SLVT for the last 16 to 18 ps), as long as it stays within the clk_fs
limit. The same step runs again in the repair stage on the routed
database, judged on extracted parasitics.

A crossing register is one whose data inputs are driven, through logic
alone, by a register of the other clock, or one that drives such a
register. The sets are traced through the netlist, since a search of the
worst timing paths missed a group of snapshot registers whose slack ranked
low (run F2). The clk_d2/clk_d4 half-band crossing is held to the same
80 ps as the clk_fs crossings, because its hold margin rests on the same
skew. The clk_d2 tree has few levels and ends about 80 ps before the
clk_d4 hand-off registers, which sit under the bank clock gates. After the
tree is built, the whole clk_d2 tree is therefore delayed at its root, one
BUFx2 (about 20 ps at SS) a pass after the clk_d2 mux, while the spread of
the crossing registers exceeds the 65 ps goal by 8 ps or more. Its own
skew is unchanged, and the buffers are routed with the tree. Run G5 placed
two and measured 50.5 ps at SS, against 86.9 ps in run G3 without them.

Clock gates with more than 16 registers, and clk_fs gates whose registers
spread more than 40 um, are split by location before the tree, so that each
copy drives a local group. The tree builder treats the gates and the macro
clock buffers as macro sinks and balances the register tree against them.
For the divided trees they are clustered by up to 8 within 40 um, which
shortens their leaves.

Each macro clock pin has its own buffer beside it, placed before clock tree
synthesis, so the tree is balanced with the 18 macro clock pins included.
``dfe_clk`` is driven from the clk_d4 tree at the latency of the DFE output
registers, so the forwarded clock and its data leave together. The measured
insertion delay and skew per clock and at each crossing are written by the
clock table script (``make clock_table``) at SS and FF. The experiments
behind these choices are recorded as run C2.


Power grid
==========

The grid has rails on M1 and M2 along the rows, straps on M5 and M6, and top
straps on M7 that are the block's supply pins (VDD and VSS). Over each macro
a macro grid of M5 straps crosses the macro's horizontal M4 supply pins and
joins them to the block grid. No wire, signal or supply, uses a layer above
M7.

The chip's grid is assumed to feed each M7 strap at points no more than
20 um apart on each rail. This is an integration assumption, and the IR
analysis places its sources there.

Static IR drop must stay within 2.5% of 0.63 V (15.75 mV) on each rail at
both grades. Power was estimated at 30 to 40 mW at SS with clk_fs at
1105.92 MHz, or 48 to 63 mA per rail. Dynamic power rises with the rate, so
at 1228.8 MHz the same activity takes about 11% more, 33 to 44 mW or 53 to
71 mA per rail. For the analysis each fakeregfile_64x64 counts 0.5 mW and
each fakeram7_256x32 0.2 mW at 1105.92 MHz. At 1228.8 MHz these figures are
scaled by the rate and rounded up, to 0.56 mW and 0.23 mW. Each sign-off
configuration judges power and IR drop at its own rate, and the 1228.8 MHz
grade is the one that binds.


Threshold voltages
==================

LVT is the base threshold for flops and the clk_fs and clk_reg clock
buffers. SLVT is used on the divider, the bypass muxes, the clock trunk,
the divided trees and critical paths, on no more
than 25% of the cells. RVT may replace LVT where slack allows.


Scan
====

Every flop is on one of 16 chains, stitched by location after global
placement, and no chain crosses from one clock tree to another. In shift
mode all trees hang from the ``clk_fs`` port through separate branches, so a
chain within one tree keeps its hold checks inside that tree. The chains are
split in proportion to the flops of each tree in the trial netlist (about
ten on clk_fs, one on clk_d2, four on clk_d4 and one on clk_reg) and
balanced in length.

Flops are swapped to SDFHx1, which has only an inverted output (QN), so each
flop of a chain inverts the shifted data and a chain inverts as often as it
has flops. Clock gates are ICGx1 with SE on ``scan_en``, so gated registers
shift. Yosys builds the enable of a register that every branch of its
process assigns as an OR of the branch conditions, which its coarse
optimization does not fold, so ``clockgate`` gates such registers and abc
later reduces the enable to a constant 1. The flow's timer passes no
rising edge through a gate held open, so synthesis takes out every gate
whose enable abc tied high and hangs its registers on the gate's own
clock. In the 1.0 netlist two gates in ``u_retune`` held ten registers
(``data_word``, ``data_pending`` and ``track_clear`` of both streams) in
this way. The flow stops after placement, and the final database is
checked again, if the timer finds a register clock pin without a clock or
without its active edge, or an unconstrained endpoint, in either mode
(``flow/check_clocked.tcl``). In shift mode that check, like the flow's
hold repair, leaves ``scan_en`` free, because a gate whose SE is held at 1
passes no rising edge in the timer either. A scan shift simulation flushes
every chain on the final netlist.


Size
====

LAGS was planned at 32. The first synthesis at 32 gave 53,426 standard
cells, and placement repair left 51,834 (run P0 in runs/). At 24 the same
flow gives 49,546 and 48,111 (run P1), so each lag of both streams costs
about 465 placed cells. The clock tree and the hold repair after it come on
top. Before the tree the allowance for them was taken as 4% (about 1,900
cells, one clock buffer for about 20 flops and one hold buffer for about 3.6
flops). The first tree (run C1) added 1,028 clock buffers, 590 scan_en
buffers and 7,417 hold buffers, most of them for hold misses that a
session with both corners loaded reports at the divided clocks. With hold
repaired one corner at a time and the trees balanced at the crossings,
the routed block of run F2 has 51,943 standard cells (1,375 of them clock
cells and 2,062 hold buffers) and 5,892 taps, or 57,853 instances with the
macros. LAGS is 24, the lowest accepted value, which comes nearest 50,000.
The planned size is about 52,000 standard cells with the function kept.
With 24 lags each bank holds 3 lags, in slots 0 to 2. The flow of release
1.1 synthesizes 49,542 cells (49,543 before the sequencer change of
commit 2851b70), two clock gates fewer than release 1.0, and its routed
block of run G12 has 54,544 standard cells (52,104 in run G5). Its
legalized placement is about 5% longer than G5's, and its repair on the
routed database placed 158 clk_fs crossing buffers and 2 clk_d2 root
buffers where G5 placed none. The difference has not been broken down
further.

The planned cell counts per unit stand as estimates in the table of
`Units and pipeline`_. The measured ones at LAGS 24 are lag_array about 5,200,
ntf_accum 5,200 and post_filter 6,700 per stream, so the banks and the
post-filter are larger than planned and the lag arrays smaller.


RTL freeze
==========

The RTL is frozen at LAGS 24 as it stands in ``rtl/`` since commit 55b85eb.
The first full pass to GDS called for no RTL change: every timing, clock
and layout miss it found was closed or is open in the flow. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, and its commit must give it.

One change has been made since: commit 2851b70 ends the reset sequencer's
clear at a count of 3 or above rather than at 3 alone (see `Resets`_). The
gate-level simulation of the final netlist of run G10 started from a random
power-up state in the clear with its count at 5, which wrapped through 32
cycles, so that the first R came 8 edges after the rise of ``rst_fs_n``.
The own check ``reset_start`` now runs the sequencer from every power-up
state. The change alters no behaviour that starts from the clear's own
entry, where the count is 0.

The outline followed from the frozen netlist by the rule of `Floorplan`_:
standard cells 6,978 um2 after the scan swap, taps 172 um2 and macros
4,448 um2, at 53% and 1.6:1, give a core of 187.218 x 116.910 um and a die
of 189.378 x 119.070 um (22,549 um2). From release 2.0 this outline is
fixed.

Release 2.0 carries the tracking limit flags of release 1.3 in its sources
(commit 0da22c8). Retune marks a held-back step at the step edge and reports
it at the end of the write-back cycle, the register port keeps the four
sticky flags and their read bits in STATUS, and the top wires them. Further
RTL changes for the 1228.8 MHz grade keep every cycle at the ports and at
the snapshot (see `Clocks and modes`_).


Sizes and margins
=================

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - pre-accumulator range
     - A sample lies in -8 to 7 and a dither sign is +1 or -1, so one cycle
       adds at most 4 x 8 = 32 in magnitude and 32 cycles at most 1,024.
     - 12-bit signed holds -2,048 to 2,047, one bit to spare
   * - pre-accumulator add
     - one clk_fs period less the 27 ps setup uncertainty
     - 877 ps at 1105.92 MHz, 787 ps at 1228.8 MHz
   * - 48-bit sum range
     - The count saturates at 65,535 dumps of at most 1,024 each, so
       the sum stays within 65,535 x 1,024 = 67,107,840 < 2^26.
     - 27 bits used, 21 to spare
   * - time to count saturation
     - 65,535 dumps of one state x 32 clk_fs cycles, at 0.904225 ns or
       0.813802 ns
     - 1.9 ms at 1105.92 MHz, 1.71 ms at 1228.8 MHz
   * - snapshot multicycle window
     - The snapshot holds from dump edge E to E + 32 clk_fs cycles, and the
       banks capture it only at the first four clk_d4 edges after E (E + 4
       to E + 16), so the setup window is 4 clk_fs periods.
     - 3.617 ns at 1105.92 MHz, 3.255 ns at 1228.8 MHz, hold on the
       launching edge
   * - retune latency
     - The first clk_d4 edge after the change registers ``tune_state``, the
       load starts at the second and the loop-code registers load at the
       fourth (the fifth behind a tracking write-back). They then have
       2.017 ns to the pins at 1105.92 MHz and 1.655 ns at 1228.8 MHz.
     - 4 or 5 of 7 clk_d4 cycles at both grades
   * - settled delay after a load
     - 8 cycles of one interval, 2 for LAGS samples, 1 for the tap transfer
     - 11 clk_d4 cycles
   * - core outline
     - 11,598 um2 of cells, taps and macros / 0.53 at 1.6:1 at RTL freeze,
       fixed from release 2.0
     - 187.218 x 116.910 um
   * - placement wire estimate
     - Extraction of run F2 read 9 to 12% more capacitance than the
       placement estimate on nets over 5 fF.
     - kit's signal RC x 1.1
   * - setup margin at global route
     - Setup at SS read 13 ps worse after extraction than at global route
       in run F2.
     - 20 ps
   * - slew and capacitance margin at global route
     - The load slew of nets over 5 fF read up to 15% more after
       extraction than at global route in run F2.
     - 20% and 10%
   * - hold margin at global route
     - 15 ps took 1,086 buffers at FF and overflowed M5 and M6 (run G1).
       What remains after extraction is repaired on the routed database.
     - 10 ps
   * - hold margin on the routed database
     - Raised from 5 ps after sign-off read hold at FF of +0.006 ps (G3)
       and -1.3 ps (G4). That path proved untimed in the flow (see Scan),
       so the margin did not move it.
     - 8 ps
   * - crossing balance goal
     - the 80 ps limit less 15 ps for the change from the tree's estimate
       to the routed clock
     - 65 ps
   * - IR budget
     - 2.5% of 0.63 V
     - 15.75 mV per rail
   * - supply current
     - 30 to 40 mW at 0.63 V at 1105.92 MHz, scaled by 1228.8 / 1105.92 to
       33 to 44 mW at 1228.8 MHz
     - 48 to 63 mA per rail at 1105.92 MHz, 53 to 71 mA at 1228.8 MHz
   * - loop-code output path
     - one clk_d4 period (3.617 ns or 3.255 ns) less 1.6 ns outside
     - 2.017 ns inside the block at 1105.92 MHz, 1.655 ns at 1228.8 MHz
   * - dither and strobe output path
     - one clk_fs period (0.904 ns or 0.814 ns) less 0.36 ns outside
     - 0.544 ns inside the block at 1105.92 MHz, 0.454 ns at 1228.8 MHz


Changes from the first plan
===========================

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The divider clear during a sample reset is replaced by a 4-cycle low
       hold of clk_d2 and clk_d4 with the count forced to 3.
     - Clearing the count at an arbitrary phase could give clk_d4 and
       dfe_clk a period of three clk_fs cycles. The hold never makes a
       period shorter than 4 clk_fs cycles.
   * - The state in force is invalid after a sample reset.
     - If ``tune_state`` equalled the state in force at reset, setting
       ``retune_enable`` loaded nothing.
   * - A stream is stale from a firmware write of the loop codes of its state
       in force until the next load, and drops tracking steps meanwhile.
     - A tracking write-back could overwrite loop codes that firmware had
       written and not yet loaded.
   * - The coefficient RAMs are placed upright, and no macro is rotated by
       90 degrees.
     - A rotated macro is not manufacturable on a FinFET process, and its
       M4 supply pins would run parallel to the M5 macro grid.
   * - After ``rst_reg_n`` the clk_reg side waits 4 more clk_reg cycles
       before it tests for idle, and the request fields and synchronizers are
       not reset.
     - After a short reset the clk_reg side could see a false idle before a
       request in flight had been seen by the clk_d4 side, and lose a write.
