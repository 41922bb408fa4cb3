eco-2: a buffer on the last slew net, its nets routed alone, then the whole sign-off
===================================================================================

The flavor-swapped route of :doc:`eco-1` (route of :doc:`route-3`), with one ECO round of step ``split`` of
``flow/eco.tcl`` (flow of 63c19ee): a buffer for the far half of the sinks of net ``_025547_``, which was the
last open item of eco-1, and a detailed route of the changed nets one router pass at a time
(``flow/eco_route.tcl``). Then filler, the final report, the GDS and ``make signoff THREADS=14
SIGNOFF_ARGS=--record``. The verdict is SIGNOFF PASS.

The round
---------

The round read the flavor-swapped database (``5_5_swap.odb``, the swap round's output on eco-1's database, in
which it changed no further cell) and the flow's own extraction of route-3, whose wires it shares. Its own
lines:

.. code-block:: text

   eco: input 5_5_swap.odb, steps split
   eco: before the round
   worst slack max 11.50
   worst slack min 5.76
   place11009/A                          320.00  370.68  -50.68 (VIOLATED)
   ...                                   (16 pins over, all sinks of _025547_)
   eco: slew round 0: 1 nets with a slew miss
   eco: net _025547_ (INVx8_ASAP7_75t_SL, 30 sinks): 15 sinks moved behind BUFx12f_ASAP7_75t_R
   eco: 0 pins still miss their slew limit
   eco: 2 nets to route again

The inverter at (63.8, 75.3) drives 30 sinks spread over 60 um down to y = 15 um; the 15 farthest, twelve
``NOR2x1``, two ``NOR2x2`` and the placement buffer ``place11009``, sit between (43, 15) and (58, 27) and now hang
on ``eco_slew_buf_6898119322`` (``BUFx12f_ASAP7_75t_R``), placed at (52.22, 18.63) with 0.1 um of legalization. The
net had at least 197 ps of setup slack at every sink, so the buffer's delay costs nothing that binds.

Routing the changed nets
------------------------

A first attempt with the router's own schedule (``detailed_route``) was stopped 52 minutes into its first pass:
on a routed database that pass and the next two run in the router's incremental mode, which routes only the nets
without wires, but each visits every tile of the block. ``flow/eco_route.tcl`` then ran one incremental pass and
after it only the router's passes that rip up nets around markers, at 12 threads:

.. code-block:: text

   eco-route: incremental pass
   [INFO DRT-0199]   Number of violations = 2226.
   [INFO DRT-0267] cpu time = 08:40:00, elapsed time = 00:45:14, memory = 32095.84 (MB), peak = 34475.81 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 63.
   [INFO DRT-0267] cpu time = 09:18:23, elapsed time = 00:48:37, memory = 33866.41 (MB), peak = 37437.18 (MB)
   [INFO DRT-0195] Start 2nd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0267] cpu time = 00:37:22, elapsed time = 00:23:32, memory = 33806.47 (MB), peak = 37437.18 (MB)
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0195] Start 5th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:02:29, elapsed time = 00:15:32, memory = 33806.47 (MB), peak = 37437.18 (MB)
   eco-route: 5 marker passes, 0 markers left
   [INFO ANT-0002] Found 0 net violations.

The incremental pass found 2,226 markers, almost all metal spacing on M1 (1,172) and M2 (1,019), in tiles all
over the block. The two changed nets cannot account for them, and route-3's own route had ended with none, so the
router reports them on reading the routed wires back; their cause has not been found. The first marker pass
cleared all but 63 by ripping up the nets around them, which is why the route took 2 h 20 min in all (the first
route took 4 h 03 min at 8 threads). Wire length went from 691,941 to 692,087 um.

Sign-off
--------

``make signoff THREADS=14 SIGNOFF_ARGS=--record``, every group, modes ``func``, ``bist`` and ``shift``, corners
SS, TT and FF, with the four-state, scan and gate-level simulations beside it and the layout report after it. A
first sign-off run, started with eco-1's pending row still in place, was stopped once its electrical group had
passed and failed only on that row ("nothing fails under the pending row hqs:electrical: remove the row"); the
row was removed and the whole run started again. Its last group ended 1,260 s after the start:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 388 s
   PASS  slack        60 of 60 items passed, 393 s
   PASS  lvs          7 of 7 items passed, 431 s
   PASS  ir           2 of 2 items passed, 996 s
   PASS  routing      6 of 6 items passed, 1012 s
   PASS  drc          3 of 3 items passed, 1170 s
   PASS  clocks       24 of 24 items passed, 1202 s
   SIGNOFF PASS hqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - class
     - figure
   * - setup
     - +11.4 ps at SS in ``func`` (+11.7 in ``bist``), ``shift`` +301 ps
   * - hold
     - +6.6 ps at FF, the worst of the three modes
   * - electrical
     - slew: worst 0.3189 ns at SS against 0.32 ns (``u_queue_state.g_queue[27].read_count[4]`` SI), 0.2755 ns
       at FF; capacitance 13.0 fF against 23.0; 0 pins over
   * - clocks
     - port-register skew 51.9 ps at SS against 58.8 ps, no port register over; clock-pin slew 47.3 ps
   * - routing, DRC, LVS
     - pass: 0 router violations, 692,087 um, 742,828 vias; no judged DRC marker in the 103 of 512 windows that
       the deck drew (61,657 markers in 18 rules that stock blocks break too are not judged); no LVS short or open
   * - IR drop
     - 1.74% (12.2 mV) on VSS, 0.95% on VDD
   * - power
     - 70.14 mW at TT, 55.6 mW of it in the macros
   * - crossings, equivalence
     - pass (121 crossings; 8,262 registers and 640 outputs proved equal to the synthesised netlist)

The worst path of each mode and check is in :doc:`eco-2-paths`. The own checks of the same target on the final
netlist pass: all 16 chains flushed with 0 wrong bits, BIST 5,179 cycles with a stuck bit in each of the 20
macros flagged for that macro alone, grant to ``dsp_valid`` in 3 cycles, and the four-state check. The layout
report: 53.53% utilization counting halos (goal 56%, reported), SLVT 7.97% of 62,629 logic cells (limit 35%),
port registers of ``clk`` from -51.8 to +40.2 ps of the mean at SS against 58.8, clock-tree slew at most
147.7 ps at a leaf buffer's input (the SDC sets no clock-path limit). ``make signoff`` ended with status 0.

Weak points left
----------------

- The worst slew at SS is 1.1 ps under the limit, at a scan input fed by the chain's previous flop: any change
  near it needs the figure read again.
- The DRC deck draws 103 of the die's 512 windows, tiles of about 11 um. Three more draws were run on the same
  GDS, each with its own folder (``signoff run --only drc --seed N``, N = 7, 11 and 13): all PASS with no judged
  marker (59,803, 61,454 and 62,319 markers in the stock rules, not judged). None of the four draws holds the
  tile of the new buffer, (48.7, 9.3) to (59.7, 20.3). The draw of seed 7 holds the tile above it, with some
  of the buffered net's sinks. The router's own check covers the whole block and found no violation.
- The route of the changed nets ends with an error when markers are left; that branch has not been seen to run.
- ``make eco-split`` was run from its ECO step on: the swap round's database that it read came from the swap
  round run on eco-1's own database. The swap round now starts from the router's database, as eco-1's did; that
  chain from the router has not been run again end to end.
