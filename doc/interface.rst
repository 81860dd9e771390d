=====================
Outflow-DEC Interface
=====================

Outflow-DEC connects to the modulator on the west edge, to the DFE on the
east edge, and to the gain controller, the register bus, clocks, resets and
scan on the north edge. The arithmetic behind the samples, dither bits and sums is defined
in Outflow-DEC Specification, sections Dither generator, Lag correlation,
Post-filter and decimator, and Tracking.

Edge R is the clk_fs edge at which the sample domains leave reset. It is
always a rising edge of clk_d4. Cycle t is the clk_fs edge R + t, and the
clk_d4 rising edges fall on R + 4i. A dump edge is R + 32m (m >= 1).
d4_phase is 0 in the clk_d4 cycle that starts at R or at a dump edge, and
counts to 7 in the cycles after it.


Ports
=====

An input budget is the delay outside the block from the clock edge to the
input, and an output budget is the delay outside the block from the output
to the next clock edge. Both count from the mean clock arrival at the port
registers, and hold budgets are 0. Inputs are driven by BUFx2_ASAP7_75t_R
(the clock ports by BUFx4_ASAP7_75t_R), and outputs drive 10 fF. The block
serves two grades of clk_fs, 1105.92 MHz and 1228.8 MHz. The budgets in
nanoseconds are the same at both grades, and so is every count of cycles
or edges in this document.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 10 50

   * - Name
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Description
   * - ``clk_fs``
     - in
     - 1
     -
     -
     - Master clock, northeast corner, 1105.92 MHz or 1228.8 MHz by grade.
       100 MHz shift clock in shift mode.
   * - ``clk_reg``
     - in
     - 1
     -
     -
     - 122.88 MHz register clock, asynchronous to clk_fs.
   * - ``rst_fs_n``
     - in
     - 1
     - async
     -
     - Sample-domain reset, active low.
   * - ``rst_reg_n``
     - in
     - 1
     - async
     -
     - Register-port reset, active low.
   * - ``mod_i_sample``, ``mod_q_sample``
     - in
     - 16
     - clk_fs
     - 0.35
     - Four 4-bit two's complement samples, sample j in bits 4j+3:4j,
       j = 0 oldest.
   * - ``mod_i_dither``, ``mod_q_dither``
     - out
     - 4
     - clk_fs
     - 0.36
     - Bit j is the dither bit of sample j of the same cycle.
   * - ``mod_d4_phase``
     - out
     - 1
     - clk_fs
     - 0.36
     - High in each clk_fs cycle that ends on a clk_d4 rising edge.
   * - ``mod_i_loop``, ``mod_q_loop``
     - out
     - 48
     - clk_d4
     - 1.6
     - Six 8-bit loop codes, code c in bits 8c+7:8c. Code 0 is the ELD
       code and code 1 the resonator code.
   * - ``dfe_i``, ``dfe_q``
     - out
     - 18
     - dfe_clk
     - 1.6 at the ``dfe_clk`` pin
     - Decimated sample, two's complement.
   * - ``dfe_valid``
     - out
     - 1
     - dfe_clk
     - 1.6 at the ``dfe_clk`` pin
     - High while ``dfe_i`` and ``dfe_q`` carry samples.
   * - ``dfe_clk``
     - out
     - 1
     -
     -
     - clk_d4 forwarded, 276.48 MHz or 307.2 MHz by grade.
   * - ``tune_state``
     - in
     - 4
     - clk_d4
     - 1.8
     - Tuning state from the gain controller, which is clocked by
       ``dfe_clk``.
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - 3.6
     - Request, four-phase.
   * - ``reg_write``
     - in
     - 1
     - clk_reg
     - 3.6
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 12
     - clk_reg
     - 3.6
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - 3.6
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - 3.6
     - Acknowledge, four-phase.
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - 3.6
     - Read data, valid while ``reg_ack`` is high, 0 for a write.
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 0 in func. 1 in shift, which bypasses the divider and clk_reg.
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - 0 in func. 1 in shift, also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 16
     - shift clock
     - 4.0
     - Input of scan chain i on bit i.
   * - ``scan_out``
     - out
     - 16
     - shift clock
     - 4.0
     - Output of scan chain i on bit i.

In shift mode every clocked port other than the scan ports has a budget of
4.0 ns in and out against the shift clock.

In func mode each scan port is timed against the clock of its chain, with a
budget of 40% of that clock's period in and out.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock in func
     - Budget at 1105.92 MHz (ns)
     - Budget at 1228.8 MHz (ns)
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - clk_fs
     - 0.362
     - 0.326
   * - ``scan_in[10]``, ``scan_out[10]``
     - clk_d2
     - 0.723
     - 0.651
   * - ``scan_in[14:11]``, ``scan_out[14:11]``
     - clk_d4
     - 1.447
     - 1.302
   * - ``scan_in[15]``, ``scan_out[15]``
     - clk_reg
     - 3.255
     - 3.255


Modulator interface
===================

The sample pins are captured at every clk_fs edge. The samples captured at
edge R + t are x_t, and samples captured at R or before have no effect.

``mod_i_dither`` and ``mod_q_dither`` are registered outputs. After edge
R + t, bit j carries d[4t + j], the dither bit of the sample that is
captured at that same edge in lane j. They are 0 during a sample reset and
until edge R + 1.

``mod_d4_phase`` is a registered output that is high exactly in the clk_fs
cycles that end on a clk_d4 rising edge. It keeps running through a sample
reset and is low only while the divided clocks are held low at the start of
the reset (see `Resets`_).

The loop codes are registered outputs on clk_d4, and all 48 bits of a
stream change on one clk_d4 edge. They change only when a load updates them
or a tracking step moves code 0 or code 1. Their reset value is 0x80 in
every code (48'h808080808080). The modulator must capture them in a clk_fs
register enabled by ``mod_d4_phase``.


DFE interface
=============

``dfe_i``, ``dfe_q`` and ``dfe_valid`` are registered on clk_d4 and leave
with ``dfe_clk``. Output z[r] is loaded at clk_d4 edge R + 4r + 3 + LAT_DFE,
where LAT_DFE is 21 clk_fs cycles. ``dfe_valid`` rises with output
r = 12 and then stays high, one sample on every clk_d4 edge, until the next
sample reset. While ``dfe_valid`` is low, ``dfe_i`` and ``dfe_q`` are 0.


Tuning state and loads
======================

``tune_state`` is registered at every clk_d4 edge. A load of a stream
starts at the clk_d4 edge L that ends a cycle in which ``retune_enable`` is
1 and a trigger is seen. A registered ``tune_state`` that differs from the
stream's state in force is a trigger at any time, and restarts a running
load. While no load runs, a state in force that is not valid and a pending
reload are triggers too. Both streams use the same ``tune_state`` and load
in parallel.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - L
     - STATUS shows the new state in force, ``busy`` rises and
       ``state_valid`` falls. Tracking totals of the stream clear, and no
       dump whose compare cycle ends after L is counted.
   * - L + 2
     - The loop codes of the new state appear at the pins.
   * - L + 6, then 2 clk_fs edges
     - The post-filter takes all 8 taps of the new state on one clk_fs
       edge. Samples captured from 2 clk_fs edges before that edge on are
       filtered with the new taps.
   * - L + 7
     - ``busy`` falls, and ``state_valid`` and ``loaded`` rise.

After a change at the ``tune_state`` pins, L is the second clk_d4 edge, so
the loop codes change on the fourth. A tracking write-back in progress
delays L by one edge. Until a restarted load updates them, the loop codes
and taps stay as last loaded, which can be the codes of the interrupted
state. A restart at L + 2, L + 6 or L + 7 of the interrupted load cancels
that edge's code update, tap request, or end of the load with its rise of
``state_valid`` and ``loaded``. The taps are always a complete set of one
state. A dump is added to the sums only if the load of its state ended at
least 12 clk_d4 edges before the dump edge and no load is running.

While ``retune_enable`` is 0, no load starts, and a load that has started
runs to its end. After a sample reset the state in force is invalid, so
setting ``retune_enable`` always loads the present state. No dump is added
to the sums before the first load.


Register port
=============

The register port is a four-phase handshake on clk_reg:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata``, and holds all four until ``reg_ack`` rises.
2. ``reg_ack`` rises, with ``reg_rdata`` valid for a read and 0 for a write.
3. The requester lowers ``reg_req``.
4. ``reg_ack`` falls at the first clk_reg edge at which ``reg_req`` is low.
   ``reg_rdata`` holds until the next acknowledge.

A new request may be raised once ``reg_ack`` is low. The block takes it when
its clk_d4 side is idle again, so ``reg_req`` may wait high for some cycles.
The latency of an access is not fixed. It depends on the phase of clk_reg
against clk_d4 and on the resource. A bank access waits for d4_phase 5 to 7,
and a coefficient RAM access waits while retune uses the RAM of its stream,
so while ``tune_state`` changes every 6 clk_d4 cycles or less, a coefficient
access and every register access behind it wait until the changes stop.
Every access is acknowledged, including one to an unused address.


Register map
============

Addresses are 12-bit word addresses. Every register is 32 bits, and bits not
listed read 0 and ignore writes. The control and status registers are in the
clk_d4 domain and take their reset values on a sample reset. ``rst_reg_n``
does not change them.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - rw
     - 0x00000000
     - bit 0 ``retune_enable``, bit 1 ``track_enable_i``, bit 2
       ``track_enable_q``
   * - 0x001
     - RELOAD
     - w
     - reads 0
     - bit 0 ``reload_i``, bit 1 ``reload_q``. Writing 1 requests a load
       of the stream's state in force.
   * - 0x002
     - STATUS
     - r, w1c
     - 0x00000000
     - bit 0 ``sat_i``, bit 1 ``sat_q`` (sticky, write 1 to clear), bit 2
       ``loaded_i``, bit 3 ``loaded_q``, bit 4 ``busy_i``, bit 5
       ``busy_q``, bits 11:8 state in force I, bits 15:12 state in force Q,
       bit 16 ``state_valid_i``, bit 17 ``state_valid_q``, bits 23:20
       tracking limit flags (sticky, write 1 to clear, from release 1.3)
   * - 0x003
     - INFO
     - r
     - LAGS
     - bits 5:0 LAGS
   * - 0x004
     - TRK_INTERVAL
     - rw
     - 0x00000808
     - bits 7:0 interval N of I, bits 15:8 N of Q, in settled dumps
       (0 means 256)
   * - 0x008
     - TRK_I_ELD_CFG
     - rw
     - 0x00000000
     - bits 4:0 lag, bit 8 polarity
   * - 0x009
     - TRK_I_ELD_LOW
     - rw
     - 0x000FFC00
     - bits 19:0 low threshold, signed (reset -1024)
   * - 0x00A
     - TRK_I_ELD_HIGH
     - rw
     - 0x000003FF
     - bits 19:0 high threshold, signed (reset 1023)
   * - 0x00C to 0x00E
     - TRK_I_RES_CFG, _LOW, _HIGH
     - rw
     - as 0x008 to 0x00A
     - resonator code of I, fields as above
   * - 0x010 to 0x012
     - TRK_Q_ELD_CFG, _LOW, _HIGH
     - rw
     - as 0x008 to 0x00A
     - ELD code of Q
   * - 0x014 to 0x016
     - TRK_Q_RES_CFG, _LOW, _HIGH
     - rw
     - as 0x008 to 0x00A
     - resonator code of Q
   * - 0x100 to 0x1FF
     - COEF_I
     - rw
     - not reset
     - coefficient RAM of I, word {state[3:0], word[3:0]}
   * - 0x200 to 0x2FF
     - COEF_Q
     - rw
     - not reset
     - coefficient RAM of Q
   * - 0x800 to 0xFFF
     - SUM
     - rw
     - not reset
     - estimator sums, see `Estimator sums`_
   * - all others
     -
     -
     -
     - read 0, writes ignored

``sat_i`` and ``sat_q`` are set by a dump that finds a word of a lag below
LAGS of the stream with a count of 65,535. The bit sets one clk_d4 edge
after the dump's write edge of that word's slot. A set and a write-1 clear
in the same clk_d4 cycle leave the bit set. ``busy`` is high while a load of
the stream runs, and ``state_valid`` is high once a load has ended and until
the next load or sample reset starts. The state in force reads 0 after
reset, while it is still invalid. The use of the tracking fields is defined
in Outflow-DEC Specification, section Tracking.

Release 1.3 adds four tracking limit flags to STATUS. Each one tells
firmware that tracking has tried to step a loop code beyond the end of its
range, so the code holds at 0 or 255 while the chosen lag stays outside its
window.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Set when
   * - 20
     - ``eld_limit_i``
     - a tracking step of the ELD code of I is held back by the range
   * - 21
     - ``res_limit_i``
     - a tracking step of the resonator code of I is held back
   * - 22
     - ``eld_limit_q``
     - a tracking step of the ELD code of Q is held back
   * - 23
     - ``res_limit_q``
     - a tracking step of the resonator code of Q is held back

A step is held back when the code is 255 and the step is +1, or the code is
0 and the step is -1, after polarity. Retune applies such a step like any
other, with every condition of a step met, and writes the unchanged code
back in the next clk_d4 cycle. The flag sets at the edge that ends that
write-back cycle, one clk_d4 edge after the step edge. A dropped step never
sets a flag, and neither does the step that brings a code to 0 or 255.

The flags are cleared by writing 1 to their bits. A sample reset
(``rst_fs_n``) clears them, while ``rst_reg_n`` and loads leave them as they
are, and they read 0 after reset.


Coefficient RAM
===============

Each stream's RAM holds 16 states of 16 words. Firmware reads and writes
every word with its full 32 bits. The RAM is not initialized and keeps its
contents through both resets.

.. list-table::
   :header-rows: 1

   * - Word of state s
     - Bits
     - Content
   * - {s, 0}
     - 31:0
     - loop-code bits 31:0 (code 0 ELD in 7:0, code 1 resonator in 15:8,
       code 2 in 23:16, code 3 in 31:24)
   * - {s, 1}
     - 15:0
     - loop-code bits 47:32 (code 4 in 7:0, code 5 in 15:8). Bits 31:16 are
       stored and unused.
   * - {s, 2 + i}, i = 0 to 3
     - 11:0, 27:16
     - tap h[2i] in 11:0 and h[2i + 1] in 27:16, 12-bit signed, 1024 = 1.0.
       Other bits are stored and unused.
   * - {s, 6} to {s, 15}
     - 31:0
     - stored and unused

A tracking step writes the new loop-code bits 31:0 of the stream to word
{s, 0} of the state in force.


Estimator sums
==============

The SUM region maps every bank word. Address bit 10 selects the stream
(0 = I), bits 9:7 the bank, bits 6:1 the word {state[3:0], slot[1:0]} and
bit 0 the half (0 = bits 31:0, 1 = bits 63:32). Lag k of state s is in bank
k mod 8, word 4s + k div 8, so its low half is at

   0x800 + 0x400 stream + 0x80 (k mod 8) + 2 (4s + k div 8)

A word holds the count of dumps added in bits 63:48 (unsigned) and the sum
of their snapshots in bits 47:0 (signed). Dumps add to the sum modulo 2^48.
Its contents are not initialized and survive both resets. A word whose lag
(8 slot + bank) is LAGS or more is never updated by dumps.

Each stream has a 32-bit capture register and a 32-bit staging register,
both 0 after a sample reset:

- A read of a low half reads the whole word from the bank, returns bits
  31:0 and puts bits 63:32 in the capture register.
- A read of a high half returns the capture register of the stream and does
  not access a bank, whatever its bank and word.
- A write of a low half stores the data in the staging register of the
  stream and does not access a bank.
- A write of a high half writes {data, staging register} to the addressed
  word.

A word is cleared by writing 0 to its low half and then to its high half.
Firmware must read each word and clear it within 65,535 dumps of its state,
or it saturates. Dump edges come every 32 clk_fs cycles, so a word read and
cleared at least every 1.9 ms at 1105.92 MHz, or every 1.71 ms at
1228.8 MHz, never saturates.

The banks are updated after each settled dump edge E, and firmware accesses
are performed only at the clk_d4 edges that end d4_phase 5, 6 and 7.

.. list-table::
   :header-rows: 1

   * - clk_d4 edge after E
     - Ends d4_phase
     - Bank traffic
   * - 1
     - 0
     - dump reads slot 0
   * - 2
     - 1
     - dump reads slot 1, writes slot 0
   * - 3
     - 2
     - dump reads slot 2, writes slot 1
   * - 4
     - 3
     - dump reads slot 3, writes slot 2
   * - 5
     - 4
     - dump writes slot 3
   * - 6, 7, 8 (8 is the next dump edge)
     - 5, 6, 7
     - firmware read or write


Resets
======

A reset of one domain is seen at the ports as follows. Edges are counted on
clk_fs from the change of the reset pin, with one more when the synchronizer
misses the first edge.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - ``rst_fs_n`` alone
     - ``rst_reg_n`` alone
   * - ``mod_*_dither``
     - 0 from the 4th edge after the fall until R + 1
     - no effect
   * - ``mod_d4_phase``, ``dfe_clk``
     - The divided clocks are held low from the 4th edge for 4 clk_fs
       cycles and rise again at the 8th, and ``mod_d4_phase`` is low in
       the first three cycles of the hold and high in the last, which ends
       on the rise at the 8th edge. Otherwise both keep running.
     - no effect
   * - ``mod_*_loop``
     - 0x80 in every code by the 12th edge after the fall and until the
       first load
     - no effect
   * - ``dfe_valid``, ``dfe_i``, ``dfe_q``
     - low and 0 by the 12th edge after the fall and until output 12 after
       R
     - no effect
   * - ``tune_state``, sample pins
     - ignored until R
     - no effect
   * - ``reg_ack``, ``reg_rdata``
     - No access is performed between the 12th edge after the fall and R.
       An access performed before the 12th edge can still raise ``reg_ack``
       up to 3 clk_reg cycles after the 12th edge, through the acknowledge
       synchronizer, and no other is acknowledged before R.
     - ``reg_ack`` low and ``reg_rdata`` 0 from the 3rd clk_reg edge after
       the fall. No request is taken until the 8th clk_reg edge after the
       rise.

R is the first clk_d4 rising edge from the 4th clk_fs edge after
``rst_fs_n`` rises on, and no earlier than the 40th clk_fs edge after it
fell, which is 32 cycles after the divided clocks rise at the end of the
hold. When ``rst_fs_n`` falls again before R, no new hold starts and the 40
edges count from the first fall. A fall 3 clk_fs edges before R does not
stop the release at R, and its reset then comes one edge later than the
table gives. A reset must be held low for at least two cycles of its clock
to be seen. Between the fall of ``rst_fs_n`` and the 12th edge the outputs
can still carry results of the samples captured before the reset.

After ``rst_reg_n`` the block takes a request that is already high at the
8th clk_reg edge after the rise, or later once an access in flight at the
reset has ended. A request held high through ``rst_reg_n`` is taken again as
a new request.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Firmware read of a bank word against a dump that updates it
     - The read returns the whole word, after every update of the dumps
       before its access edge and before any update of the next. Which dump
       it follows depends on its arrival, so that order is free.
   * - Firmware write (high half, a clear included) of a bank word against a
       dump that updates it
     - The write and the update are performed one after the other, in
       either order. If the write comes first, the dump adds to the written
       word. If it comes second, the written word replaces the updated one.
       No write or dump is lost or doubled, and a written count of 65,535
       saturates the word.
   * - Firmware write of a coefficient word against a retune read of it
     - Retune reads go first, and the write waits for a cycle in which
       retune neither reads nor writes back on that stream. The load takes
       the new word only if the write came before its read of that word. A
       write of word 0 or 1 of the state in force makes the stream stale,
       and its tracking steps are dropped, until the next load starts. A
       reload written after the write is acknowledged always applies it.
   * - Firmware write of the codes in force against a tracking step
     - A step already applied is written back before the firmware write,
       which then stands in the RAM. A step that arrives with or after the
       write is dropped. The pins keep their codes until the next load.
   * - Firmware read of word 0 after a tracking step
     - The write-back goes before the read, so the read returns the
       stepped code.
   * - ``tune_state`` change during a load
     - The load restarts at the next edge for the new state, and a pending
       reload is consumed by it.
   * - ``tune_state`` change around a dump
     - A dump uses the state and settled bit taken at its dump edge, and its
       updates go to that state. The next dumps are discarded until the new
       state has settled.
   * - RELOAD write during a load
     - The reload stays pending and starts another load when the running one
       ends, unless a state change restarts the load first. A RELOAD written
       while a load starts is consumed by it or starts another load after
       it, which is free.
   * - ``retune_enable`` cleared during a load
     - The load runs to its end, and no new load starts.
   * - Register access against ``rst_fs_n``
     - An access whose request is still held at R is
       performed from the start after R, even if it was performed, or
       performed and acknowledged, before the reset. It is acknowledged
       only if it was not acknowledged before. A SUM high-half write
       repeated this way uses the staging register, which is 0 after the
       reset. The clk_d4 side sees the request through two flops, so an
       access counts as held at R until its handshake closes, at the
       clk_reg edge at which ``reg_ack`` falls. One whose ``reg_ack`` falls
       after the clk_d4 rising edge before R is performed again, and a
       write of a control register then stands after the reset. One whose
       ``reg_ack`` falls before that edge is undone by the reset.
   * - Register access against ``rst_reg_n``
     - A request that the clk_d4 side has taken is performed once and not
       acknowledged. One that it has not seen is not performed. At the
       ports, a request not acknowledged when ``rst_reg_n`` takes effect is
       performed once or not at all, which is free.
   * - STATUS write-1 clear against a saturation in the same cycle
     - The sticky bit stays set.
   * - STATUS write-1 clear of a limit flag against a held-back step whose
       write-back cycle ends at the same edge
     - The flag stays set.
   * - STATUS read in the clk_d4 cycle that ends with a limit flag setting
     - The read data is taken at the edge that ends the DECODING cycle of
       the access. If that edge is the one at which the flag sets, the read
       returns the flag clear, and the next read returns it set.
   * - ``rst_fs_n`` against a held-back step
     - The flags read 0 after the reset. No flag sets after the reset from
       a step taken before it, although a write-back due at the reset edge
       is still written to word 0.
   * - ``rst_reg_n`` against a held-back step
     - The flag sets as without the reset, and keeps its value through it.
