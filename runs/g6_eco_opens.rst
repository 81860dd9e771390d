Run G6: clock gates taken out, and open nets after the repair
=============================================================

Run G6 is ``make signoff SIGNOFF_ARGS=--record CLOCK_TABLE_RUN=G6
BACKEND_CPUS=0-7`` in a new clone of 19dd2cc with an empty build folder.
That commit takes out the two clock gates of ``u_retune`` whose enable
synthesis had tied high (run G5). The flow through detailed route took
57 minutes, beside a CI run on the other seven processors.

Result
------

Sign-off failed on open nets, and its other checks passed:

.. code-block:: text

   FAIL  parasitics   fail SS: 128 of 53753 loaded nets have no or partial parasitics (unrouted or open?):
                      net16470, clk_fs_eco_skew_2116430, clk_fs_eco_skew_2216431, ...
   FAIL  lvs          fail opens: 128 of 53755 nets open: clk_fs_eco_skew_016409
                      (u_lag_array_i.g_group[0].g_lag[0].u_lag.snap[11]$_SDFFCE_PP0P_/CLK on M1 ... does not reach ...)
   SIGNOFF FAIL outflow_dec (not signed off): 24 passed; failed: routing, lvs, parasitics

The hold figures show that the gates were the cause of the hold path
without margin. The worst FF hold moved from ``u_retune.data_word[0][2]``
(+0.027 ps in G5) to other scan inputs at +10.0 ps in both modes, the
margin of the flow's threshold swaps, so the flow's timer and sign-off
now agree there. These figures were read with the 128 nets unextracted.

.. list-table::
   :header-rows: 1

   * - Figure
     - G5
     - G6
   * - hold, func, SS / TT / FF (ps)
     - +20.0 / +9.0 / +0.027
     - +24.0 / +15.0 / +10.0
   * - hold, shift, FF (ps)
     - +0.027
     - +10.0
   * - setup, func, SS (ps)
     - +63.1
     - +11.7 (``dither_copy[4]`` to a lag-array product)
   * - nets without wires after the repair
     - 0
     - 128

The run was stopped after sign-off, so its clock table was not written.

Open nets
---------

This placement gave the repair's setup session, on extracted parasitics,
a clk_d4 crossing register at 372.3 ps (357.2 ps in G5), so it delayed
clk_fs crossing registers with 53 buffers, where G3 and G5 had placed
none. A session on the databases between the repair's sessions counted
the nets without wires and their route guides:

.. list-table::
   :header-rows: 1

   * - Database
     - Nets without wires
     - Without route guides
   * - after the setup session (5_3_eco_setup)
     - 205
     - 53 (the new buffer nets)
   * - after the FF hold session (5_4_eco_hold)
     - 419
     - 132 (those 53 and 79 new hold buffer nets)
   * - after the last session and its detailed route (5_5_eco)
     - 128
     - 53 and 75 of the hold nets

Nets that the earlier sessions only changed kept their old guides and
were routed. New nets created in an earlier session got no guides from
the last session's incremental global route, which serves the changes of
its own session only, so the detailed router left them open. The
clk_d2 buffers of run G4 had failed the same way. In G5 the setup session
placed no buffer and the FF session's 43 new nets were routed, so the
fault does not show on every placement, and its exact trigger was not
found.

Commit e191b43 routes the whole block globally again in the last session,
with the route stage's layer settings, after taking up every wire, and
stops if any net of two or more pins is left without guides. On G6's
detailed route database every net had guides after the route stage's
full global route. The repair's detailed route already restarted every
net from its guides, so the cost is one global route of a few minutes.

Run G7 carried this fix, and commit e191b43 was taken back with it (see
Run G7: full reroute in the repair and slew swaps).
