Run M2: mutants of release 2.0
==============================

``signoff run signoff/outflow_dec.toml --only coverage,mutants`` on the
sources of release 2.0 (the tracking limit flags folded in, and the register
port's withdrawn-request state of commit a856c3c), with the locked bench,
the bypass bench and the new register-port bench
``tb/outflow_dec_regport_tb.sv``: the check passed. The benches caught 29
of the 30 mutants drawn over all modules and 18 of the 20 in control logic,
and one more control mutant (102, the firmware read select of
``ntf_accum``) was proved to change no output. Lines reached 99.3% and
branches 99.0%. The draw is the same at both grades, since it comes from
the RTL's text, and it is judged at 1105.92 MHz because the locked bench's
limits run does not pass at 1228.8 MHz (see the README, Status).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 91
     - ``rtl/reg_port.sv``: the REQUESTING match in the logic of
       ``reg_rdata`` held at 1, so the read data loads whenever the request
       and the synchronized acknowledge are high, in any state
     - Survived the locked benches. The register-port bench catches it:
       after a reset that interrupts a read, with the request raised again
       at once, ``reg_rdata`` took the old read's data 5 clk_reg edges after
       ``rst_reg_n`` fell with no acknowledge since, where the interface
       holds it at 0 until the next acknowledge.
   * - 13
     - the select of ``u_clock_reset.u_mux_d2`` held at 0 at the select
       inverter of ``u_mux_reg`` (``rtl/clock_mux.sv``)
     - Caught by the bypass bench. The locked main bench never sets
       ``test_mode``, and at a release only the design's own bench counts,
       so there it survives, as in run R2. No bench file can change that
       count, since the main bench is locked.
   * - 7 and 92
     - ``rtl/halfband_d2.sv``: ``~phase_q`` inverted or held at 0, so
       ``phase_q`` stays 0 and the pair register loads on every clk_d2 edge
     - Equivalent, argued below.
   * - 95
     - ``rtl/halfband_d2.sv``: the reset of the history registers
       ``odd_q`` and ``even_q`` removed
     - Equivalent under the reset sequence, argued below.

Mutants 7 and 92. ``phase_q`` is reset to 0 and, unmutated, toggles on
every clk_d2 edge, so it is 0 in the clk_d2 cycles that start on a clk_d4
rising edge. ``pair_out`` loads ``{result_q, result_last_q}`` at the end of
those cycles, at the clk_d2 edge between two clk_d4 edges. With the mutant,
``phase_q`` stays 0 and ``pair_out`` also loads at the clk_d2 edge that
coincides with each clk_d4 rising edge. The only reader of ``pair_out`` is
``halfband_d4``, whose registers load ``pair_in`` on clk_d4 rising edges.
At such an edge they take the value that ``pair_out`` held before it, which
is the one loaded at the clk_d2 edge half a clk_d4 cycle earlier, exactly
as without the mutant. The extra load at the clk_d4 edge is replaced at the
next clk_d2 edge, before the next clk_d4 edge reads it. ``phase_q`` drives
nothing else, and ``pair_out`` is not a port, so every output is the same.
In the netlist the extra load would add a clk_d2 to clk_d4 hold check at
the common edge, which sign-off's timing judges and the RTL does not have.

Mutant 95. ``rst_d2`` is driven only by ``domain_reset_request`` through a
clk_d2 register in ``clock_reset``. The request rises in the CLEARING state
of the reset sequencer and stays high through HOLDING, which lasts 32
clk_fs cycles, 16 clk_d2 edges, while the divided clocks run. From the
first CLEARING edge on, ``rst_fs`` holds ``decim_poly``'s pair output, the
only input of ``odd_q`` and ``even_q``, at 0. With the mutant the history
shifts in that 0 at each of the 16 edges, and ``odd_q`` has 6 entries and
``even_q`` 3, so both are all zero before ``rst_d2`` falls, which is the
state that the reset gives them. Every register that reads the history
(``partial_q``, ``result_q``, ``result_last_q``, ``pair_out``) keeps its
reset while ``rst_d2`` is high. The two differ only if ``rst_d2`` could rise
without the sequencer's hold, which the RTL has no path for.

Not run: the mutants check of the 1228.8 MHz configuration, which needs
every bench run to pass with no mutant on and stops on the locked bench's
limits run; it is listed as open in ``tb/pending``.
