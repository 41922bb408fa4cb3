eco-1: flavor swaps on the route of route-3, then the whole sign-off
=====================================================================

The ECO round of :doc:`route-3` was stopped because its router redrew the whole block. This round changes
cells' threshold-voltage flavor only (``make eco-swap``, ``flow/eco_swap.tcl``, commit 51cf933): the kit's L, R
and SL cells of one size share one layout, so no wire moves, no routing follows, and the extraction of the
route stays exact. The round read the flow's own extraction of route-3 (``flow/eco_extract.tcl``), which had
matched sign-off's setup slack there to 0.01 ps.

The round
---------

.. code-block:: text

   eco-swap: before the round
   worst slack max -16.15
   worst slack min 5.76
   eco: port skew slow: worst -66.0 ps at u_dispatch.output_entry[587]$_DFF_P_/CLK, mean 469.0 ps, window 58.8 ps
   eco-swap: clock gate u_dispatch.u_output_gate.u_icg: 280 early port registers, 5 buffer levels
   eco-swap: 1 buffers of this level to R
   eco-swap: 2 buffers of this level to R
   eco: port skew slow: worst -50.2 ps at u_dispatch.output_entry[587]$_DFF_P_/CLK, mean 470.2 ps, window 58.8 ps
   eco: port skew fast: worst -33.8 ps at u_dispatch.output_entry[587]$_DFF_P_/CLK, mean 287.0 ps, window 58.8 ps
   eco-swap: slew driver _066548_ INVx8_ASAP7_75t_R -> INVx8_ASAP7_75t_SL
   eco-swap: slew driver u_queue_state.g_queue[0].credit_value[10]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
   eco-swap: setup round 0: worst -16.15 ps, 70 cells to SL
   eco-swap: setup round 1: worst 0.01 ps, 20 cells to SL
   eco-swap: setup round 2: worst 5.01 ps, 5 cells to SL
   eco-swap: setup after the swaps: worst 11.50 ps
   eco-swap: 100 cells changed flavor, no cell added, removed or moved
   eco-swap: after the round
   worst slack max 11.50
   worst slack min 5.76

- Port-register skew: the early port registers all sit below one clock gate, whose branch the tree builder
  left 66 ps ahead of the mean. Its first two buffer levels (three ``BUFx*_ASAP7_75t_L``) went to R, which
  delays the whole branch by about 17 ps (403 to 420 ps at SS).
- Setup: the paths under the 10 ps margin, 20 a round, had their combinational cells moved to SL; registers and
  clock-tree cells kept their flavor. repair_timing's own flavor move stopped the session with a crash in the
  global router's callback (``grt::GlobalRouter::addDirtyNet``, no global route being loaded), so the swaps
  are chosen from ``report_checks``.
- Slew: the scan input's slew came from its driving flop, now SL. Net ``_025547_`` is wire-bound: its driver at
  SL took 3 ps off, and 16 of its sinks are still up to 51 ps over. It needs a buffer, and so a detailed route
  of the changed nets, which the flow cannot yet do without redrawing the block.

Finish, GDS and sign-off
------------------------

The swapped database went through filler, the final report and the GDS, then ``make signoff THREADS=14
SIGNOFF_ARGS=--record`` (every group, modes ``func``, ``bist`` and ``shift``, corners SS, TT and FF, with the
four-state, scan and gate-level simulations beside it and the layout report after it). The sign-off run's last
group ended 1,478 s after its start; the record is in ``runs/signoff.csv``.

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 449 s
           fail slew/func/SS: 16 pins over; worst place11009/A 0.3531 ns (at most 0.32), ...
           fail slew/func/FF: 16 pins over; worst place11009/A 0.3707 ns (at most 0.32), ...
   PASS  slack        60 of 60 items passed, 458 s
   PASS  lvs          7 of 7 items passed, 537 s
   PASS  routing      6 of 6 items passed, 1190 s
   PASS  clocks       24 of 24 items passed, 1279 s
   PASS  drc          3 of 3 items passed, 1409 s
   SIGNOFF OPEN hqs (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

.. list-table::
   :header-rows: 1

   * - class
     - figure
   * - setup
     - +11.5 ps at SS in ``func`` and ``bist`` (the flow's estimate was +11.50), ``shift`` +301 ps
   * - hold
     - +6.0 ps at FF, the worst of the three modes
   * - electrical
     - slew 0.353 ns (SS) and 0.371 ns (FF) against 0.32 ns at 16 sinks of ``_025547_``; the scan input is
       no longer over
   * - clocks
     - port-register skew 51.9 ps at SS against 58.8 ps, no port register over (the earliest is now
       ``u_dispatch.hold_entry[572]`` at 418 ps against a mean of 470 ps)
   * - routing, DRC, LVS
     - pass, unchanged wires: 0 router violations, 691,941 um, 742,369 vias
   * - IR drop
     - 1.74% (12.2 mV)
   * - power
     - 70.14 mW at TT, 55.6 mW of it in the macros
   * - crossings, equivalence
     - pass

The worst path of each mode and check is in :doc:`eco-1-paths`. The own checks of the same target on the final
netlist pass: all 16 chains flushed, BIST 5,179 cycles with a stuck bit in each of the 20 macros flagged for
that macro alone, grant to ``dsp_valid`` in 3 cycles, and the four-state check. The layout report: 53.53%
utilization counting halos (goal 56%, reported), SLVT 7.97% of 62,628 logic cells (7.82% before the round;
limit 35%), port-register offset 51.9 ps at SS. The target ended with status 2 because the sign-off verdict is
not a pass.

Open after this run
-------------------

- The slew of ``_025547_``: a buffer for half its sinks, which the ECO round (``make eco``) inserts, and a
  detailed route of the changed nets alone. The round's router redraws every tile in its first pass; starting
  the ECO's routing at the passes that work only where violations are is the next thing to try.
- The layouts move to the derived outline (:doc:`outline-1`).
