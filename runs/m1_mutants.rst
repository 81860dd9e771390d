Run M1: mutants on the first passing bench
==========================================

``signoff run signoff/outflow_dec.toml --only bench,mutants`` at commit
55b85eb (LAGS 24), four cores: the eight bench runs pass, and the bench
caught 26 or more of the 30 mutants drawn over all modules and 14 or more of
the 20 in control logic, so the check passed in 227 s. Four mutants
survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 6 and 91
     - ``phase_q`` of halfband_d2 held or inverted, so the pair register
       loads on every clk_d2 edge
     - No test can see it. The extra loads fall on the clk_d4 edges, where
       the clk_d4 registers still take the value loaded one clk_d2 cycle
       before, so every output is the same. Listed as equivalent.
   * - 94
     - the reset of halfband_d2's input history removed
     - No test can see it. The sample reset holds the domain for at least
       eight clk_d4 cycles with the decimator's pair at 0, which flushes the
       six-entry history before the domain is released. Listed as
       equivalent under the reset sequence.
   * - 13
     - the select of the clk_reg bypass mux stuck at 0 at its inverter
     - The eight runs never set ``test_mode``. A second bench,
       ``tb/outflow_dec_bypass_tb.sv``, now runs the block in test mode with
       ``clk_reg`` held high and checks that ``dfe_clk`` follows clk_fs and
       that register accesses complete from clk_fs alone. With the mutant
       planted by hand it reports no acknowledge and fails. With clk_reg held
       low the faulty mux passes clk_fs anyway, which is why the bench holds
       it high. The mutants check at commit b1a4570, with this bench, caught
       13 and left only the three survivors above (300 s on three cores).

Not checked by any run: scan shift through the chains (the scan shift
simulation covers it on netlists), and behaviour with ``test_mode`` high
beyond the register port and the forwarded clock.
