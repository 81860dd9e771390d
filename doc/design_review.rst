=========================
Outflow-DEC Design Review
=========================

The architecture was checked against the requirements by working concrete
cases through it, in normal operation, at its limits and across resets and
mode changes, and by recomputing its budgets. Each fault found is listed
with the case that shows it, its severity, the fix taken into Outflow-DEC
Specification and the run that covers it. Rows DR-1 to DR-11 come from the
first reading, and DR-12 to DR-16 from a second reading with the first
fixes in place.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the divider stopped during a sample reset, the synchronous
       resets of clk_d2 and clk_d4 saw no edge. ``dfe_valid`` kept its old 1,
       so the DFE took a stale sample at the first dfe_clk edge after release,
       and the tap registers could load unreset staging registers.
     - high
     - The divider runs through reset. A sequencer asserts the three
       sample-domain resets together and releases them on one clk_fs phase,
       and the tap load waits for the clk_d4 domain.
     - resets run (``rst_fs_n`` alone in mid-traffic), four-state reset
       simulation
   * - DR-2
     - A modulator that counted clk_fs cycles from the asynchronous release
       of ``rst_fs_n`` could be one cycle off the block, capture the loop
       codes 0.904 ns after a clk_d4 edge and read a torn code.
     - high
     - Output ``mod_d4_phase`` marks the clk_fs cycle that ends on each
       clk_d4 rising edge, with the dither's 0.36 ns budget.
     - strobe check in every bench run, dump_phase run
   * - DR-3
     - After a short ``rst_reg_n`` the register side could complete a new
       request on the old acknowledge, or a new request could be taken as
       the old one, and a write was lost.
     - medium
     - The clk_d4 side returns a busy level. A request it has taken completes
       whole, and the register side takes no request until busy and
       acknowledge are both low.
     - resets run (``rst_reg_n`` during a read and a write, access in the
       first clk_reg cycle after)
   * - DR-4
     - Retune ran only on a change of ``tune_state``, so after power-up new
       coefficients for the state in force never reached the post-filter.
     - high
     - Retune enable bit, reset to 0, and a reload bit per stream. Loop codes
       and taps hold stated reset values until the first load.
     - retune run
   * - DR-5
     - After a state change, the next interval still ran partly on the old
       codes, and a read-modify-write that straddled the change read one
       state's word and wrote another's.
     - medium
     - Each snapshot carries a state tag and a settled bit used by all its
       updates, and only settled intervals are added.
     - dump_phase run (state changes at every phase of a dump interval)
   * - DR-6
     - Tracking steps were lost at each retune because the codes were
       reloaded from the RAM, a tracking total could span two states, and
       the direction of a step was undefined.
     - medium
     - Each step is written back to the state's word, totals clear at every
       load, and each tracked code has a polarity bit.
     - tracking run
   * - DR-7
     - The 16-bit dump count wrapped after 65,536 dumps (1.9 ms of one
       state) while the sum kept adding, so the mean was wrong.
     - medium
     - Sum and count saturate together at a count of 65,535, with a sticky
       status bit.
     - saturation run
   * - DR-8
     - The divider and bypass mux take more than the 70 ps between the
       insertion limits, so with default clock wiring the divided clocks
       exceeded 420 ps at the west loop-code registers.
     - medium
     - SLVT divider, mux, trunk and divided trees, clk_fs crossing
       registers balanced late by delay buffers, loop-code registers and
       coefficient RAMs near the root, working targets of 390 ps and the
       -60 ps rule.
     - clock table script
   * - DR-9
     - Hanging the 18 macro clock pins (850 fF) on the tree after clock tree
       synthesis slowed their leaves by about 63 ps and raised their slew
       past 60 ps.
     - medium
     - Each macro clock pin has its own buffer, placed before clock tree
       synthesis, whose input is a register-tree sink.
     - clock table script
   * - DR-10
     - With bank b holding lags 4b to 4b + 3, lowering LAGS left whole banks
       empty.
     - medium
     - Lag k is in bank k mod 8 at slot k div 8. The cell count is compared
       after a stated allowance for buffers.
     - dsp run at the chosen LAGS, trial synthesis record in runs/
   * - DR-11
     - The first outline of 190 x 119 um reached 54.2% utilization with
       scan and taps, above 53%.
     - medium
     - The outline is sized from the area after scan with taps, first
       193 x 121 um, and fixed at RTL freeze.
     - floorplan check in CI
   * - DR-12
     - Clearing the divider count during a sample reset could give clk_d4
       and dfe_clk a period of three clk_fs cycles.
     - high
     - The clear is a 4-cycle low hold of both divided clocks with the count
       forced to 3.
     - resets run (clock period check)
   * - DR-13
     - A tracking write-back could overwrite loop codes that firmware had
       written and not yet reloaded.
     - medium
     - A firmware write of the codes in force makes the stream stale, and
       steps are dropped until the next load.
     - tracking run
   * - DR-14
     - The rotated coefficient RAMs are not manufacturable on a FinFET
       process and turn their M4 supply pins parallel to the M5 macro grid.
     - high
     - Upright placement, and an orientation rule (R0, R180, MX, MY) in the
       floorplan check.
     - floorplan check in CI
   * - DR-15
     - After a short ``rst_reg_n`` the register side could see a false idle
       before the clk_d4 side had seen a request in flight, and lose a write.
     - medium
     - The register side waits 4 more clk_reg cycles before the idle test,
       and the request fields and synchronizers are not reset.
     - resets run
   * - DR-16
     - Setting the retune enable loaded nothing when ``tune_state`` equalled
       the reset state in force.
     - high
     - The state in force is invalid after reset, so the first enable loads
       the present state.
     - retune run

The same readings found these parts sound: the rates and decimation
factors, the 12-bit pre-accumulator and its one-cycle add, the 48-bit sum,
the snapshot multicycle, the dump slot schedule, the retune latency, the
address map, the macro rows against the outline, the pin counts, the clk_fs
and dfe_clk port budgets, and static IR drop with M7 feed points 20 um apart.


Release 1.3
===========

The plan of the tracking limit flags as a functional ECO on the routed
database of release 1.2 was read against the requirements and the released
design, across normal operation, limits, mode changes and the ECO's budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-R1
     - The only route on a routed database in the released flow takes up
       every net once any net changes, so all of about 55,700 nets would be
       rerouted against a target of 1,200, and the clock wires would move
       after the clock table was judged.
     - high
     - The ECO takes up only the nets that it creates or changes and
       routes them with the router's incremental route, every other net
       keeping its wires and guides, so that the router applies every rule
       between old and new wiring. A session that held the other nets as
       special wiring left corner-spacing markers (run G14).
     - ``nets_rerouted`` of sign-off's frozen check, and the clock table,
       on the ECO database
   * - ECO-R2
     - Most clk_d4 leaves near free sites in the register port lie behind
       clock gates. A flag below the gate of ``read_data`` sees no edge
       while the port is idle, so a held-back step never sets it.
     - high
     - The new flops hang on the nearest clk_d4 leaf with no clock gate
       between it and the clk_d4 root.
     - equivalence, the limits run's held-back step with no register access
       in flight, and the clock table
   * - ECO-R3
     - Copying the flags' fan-in cones back to registers would copy the
       step conditions again beside the originals, about 145 cells against a
       target of 150.
     - medium
     - The flag sets one edge after the step, from the write-back request
       and a held-back mark registered at the step edge.
     - ``cells_added`` of sign-off's frozen check
   * - ECO-R4
     - The frozen check fails an exception that matches no change, and a
       cell resized in place is no change of placement.
     - medium
     - Only changes that the check reports are listed, each with its
       reason.
     - sign-off's frozen check on the ECO database
   * - ECO-R5
     - Four flops spread over two clk_d4 chains would make both odd in
       length, against the released chain table.
     - low
     - All new flops join one clk_d4 chain, and the ECO writes its own
       chain table.
     - the scan shift simulation on the ECO netlist
   * - ECO-R6
     - Stitching the new flops in by connecting every scan input of the
       chain to the output of the member before bypasses the hold buffers
       that the released flow put on the chain's links, and leaves them
       without a load (seven on chain 14, found in run E8).
     - medium
     - Only the links that take new flops change: the first new flop takes
       the net that reached the next released member, through its hold
       buffer, and that member takes the last new flop's output.
     - shift-mode hold of sign-off's slack check, and the scan shift
       simulation on the ECO netlist

The same reading found these parts sound: the set conditions against the
step conditions of retune, a set against a clear in one cycle, the flags'
reset by the sample reset alone, the free STATUS bits, the read path
through the exceptions of the register port's read data, the clk_d4
insertion delay with the new sinks, and the unchanged ports, pins and
outline.


Release 2.0
===========

The plan of release 2.0, which carries the tracking limit flags in its
sources and closes one database at 1228.8 MHz as well as at 1105.92 MHz,
was read against the requirements and the released design, across normal
operation at the new period, limits and mode changes, and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-R1
     - Release 1.2's worst setup slack at SS, +78.6 ps at 904.225 ps (run
       G13), suggests a miss of about 12 ps at 813.802 ps. Clean builds of
       the same RTL put the post-filter's carry chain at +61.4 ps and
       +63.1 ps (runs G3 and G5), so from build to build it can miss by
       about 29 ps. Useful skew has 9.5 ps left, since clk_fs skew is
       70.5 ps of its 80 ps (run G15). One more clk_fs stage in the
       post-filter would move the DFE output off its clk_d4 phase, and one
       in the dither copies would move the snapshot window by a cycle, so
       the locked bench fails either.
     - high
     - The latency rules are exact in cycles at both grades. RTL changes
       for the grade keep every cycle at the ports and at the snapshot, and
       only restructure logic within a stage, duplicate registers at the
       same stage or move logic between existing stages. The budget allows
       about 29 ps of miss. The levers, in order, are the new period from
       synthesis on, SLVT on the paths that need it, timing-driven
       placement and repair, and useful skew within the 80 ps targets.
     - the first timing of release 1.2's final database at 813.802 ps,
       endpoints within 90.4 ps of zero by unit (run S1: -11.8 ps over 8
       endpoints, all in the post-filters and one lag group);
       the locked bench on the RTL and netlists; setup in the sign-off of
       both configurations in the release run (run G17: +21.0 ps at
       1228.8 MHz, +111.4 ps at 1105.92 MHz)
   * - SG-R2
     - Both configurations named ``design.json``, with clk_fs at
       0.904225 ns. The bench would run at that period in both, and
       sign-off's power check, which holds the clock with the most
       registers to the constraints' period within 1%, would fail the
       1228.8 MHz configuration by 11.1% and judge its IR drop at the
       slower rate's activity.
     - high
     - Each configuration names a design description whose clk_fs
       ``period_ns`` and ``target_ns`` are its grade's (``design.json`` and
       ``design_1229.json``).
     - bench, power and IR drop in the sign-off of both configurations in
       the release run (run G17: both passed power and IR drop at their own
       rate, and the bench at both grades; in run G16 the bench had failed
       only the limits run at 1228.8 MHz, see SG-R7); the bench of both
       configurations in CI
   * - SG-R3
     - The floorplan script derived the outline from the netlist at 53% and
       1.6:1. The die is 22,549.2 um2 (run G12) against the 22,550 um2
       goal, so the flags' cells alone (about 8 um2) would grow a derived
       die past the goal.
     - medium
     - The core is fixed at 187.218 x 116.910 um in the floorplan script.
       Utilization at floorplan is measured against 53% within the
       floorplan check's one point, about 219 um2 of room.
     - the floorplan check in CI; the die area goal in the sign-off of both
       configurations in the release run (run G17: 22,549.2 um2, 53.02% at
       floorplan)
   * - SG-R4
     - The integration notes leave the chip 1.37% of static drop, 2.5% less
       the block's 1.13% (run G12). About 11% more current at 1228.8 MHz
       takes the block to about 1.25%, so block and chip together reach
       about 2.62% against the 2.5% limit.
     - medium
     - The integration notes give the chip 2.5% less the measured drop of
       the 1228.8 MHz grade, for both grades, since they share one layout.
     - IR drop of the 1228.8 MHz configuration in the release run, and
       Outflow-DEC Integration Notes, section Power grid, written from it
       (run G17: 1.25% at 1228.8 MHz, so 1.25% left to the chip)
   * - SG-R5
     - The lock still held the RTL, the constraints, the design description,
       release 1.2's bench and release 1.3's limits, so taking the flags
       into the sources or adding the period variable would fail the lock
       check at the first landing.
     - medium
     - The lock is cut anew at the start of release 2.0. It holds release
       1.3's bench and the limits of both grades, with a pending list of one
       row (``*``), and the RTL, constraints and design descriptions leave
       it.
     - the lock check of sign-off in CI (``make check``) on every landing
   * - SG-R6
     - The interface gave the read-and-clear interval of the sums as
       1.9 ms, which is 1.71 ms at 1228.8 MHz, so firmware written from it
       could let words saturate at the faster grade.
     - low
     - The interface gives every figure that depends on the period per
       grade.
     - Outflow-DEC Interface, sections Ports and Estimator sums
   * - SG-R7
     - Found by run G16. The main bench's limits run stopped judging
       tracking steps across each load, and judged them again only after a
       STATUS read and two coefficient writes, which take clk_reg time. The
       loaded state's first step comes 320 to 348 clk_fs edges after its
       codes load, in clk_d4 time, so at 1228.8 MHz it came first and the
       run failed on a step that the specification requires. At
       1105.92 MHz the run passed by less than one clk_reg cycle.
     - high
     - The run judges steps from the edge after the loaded codes reach the
       pins, and holds the first step of every loaded state to its edge
       from the codes' load, its codes and its held-back flag. Every other
       place where the bench stops judging steps was measured at both
       grades, and none leaves less than 59 ns (7.3 clk_reg cycles) to the
       next step.
     - the limits run of the main bench in both configurations (run L1, and
       the release run G17, where it passed at both grades); the own check
       ``limits_late_step``, in which the run fails at both grades on a
       first step one settled dump late (runs L1 and G17)
   * - SG-R8
     - Found by a trial of the main bench's new ``fs_reset`` run. The
       interface performed again after R an access whose request was still
       held at R, without saying where that is judged. A write
       acknowledged during a sample reset and lowered 9 ns before R was
       still seen by the clk_d4 side through its two flops, and stood after
       the reset at 1228.8 MHz, where firmware reading the interface would
       expect the reset value. The interface also forbade an acknowledge
       between the 12th edge and R, which the acknowledge synchronizer
       gives for an access performed just before the 12th edge.
     - low
     - The interface judges the request at the clk_reg edge at which
       ``reg_ack`` falls, against the clk_d4 edge before R, and allows the
       acknowledge of an access performed before the 12th edge up to 3
       clk_reg cycles after the 12th edge. The RTL does not change.
     - the writes around the fall of ``rst_fs_n`` in the ``fs_reset`` run
       of the main bench, in both configurations

The same reading found these parts sound: the periods of the new grade, the
clk_d2 and clk_d4 paths with the snapshot multicycle, the one-cycle add
within 787 ps, the port budgets, the bounds of one clk_d4 period on the
register handshake's and reset synchronizers' crossings, the crossing skew
at 7.5% of the clk_fs period, the SLVT share, the macro power scaled by the
rate, and Liberty views that carry no period.

The first timing at the new period is run S1, the first build run H1,
and the first release run G16, whose 1105.92 MHz configuration passed and
whose 1228.8 MHz configuration met every check but the main bench's limits
run (SG-R7). The release run G17, with the mended bench, ended in SIGNOFF
PASS at both grades with every figure equal to G16's (see the README,
Status).
