route-3: the complete detailed route, the ECO round and the whole sign-off
==========================================================================

The global route of :doc:`route-2` (flow of 577ae6a, 315.36 x 157.68 um die), detailed routing to its end at 8
threads, then the ECO round of ``make eco`` (flow of 61879ec) on the routed, filled database, the finish stages
and ``make signoff``.

Detailed route
--------------

The router ran with its default last iteration (64) and stopped on its own after the sixth iteration with no
violation left. Its own lines, one per iteration:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 21452.
   [INFO DRT-0267] cpu time = 06:53:31, elapsed time = 00:53:17, memory = 27338.64 (MB), peak = 29080.27 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 3132.
   [INFO DRT-0267] cpu time = 10:51:59, elapsed time = 01:23:18, memory = 28510.43 (MB), peak = 32060.56 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 2285.
   [INFO DRT-0267] cpu time = 07:55:31, elapsed time = 01:02:03, memory = 27308.39 (MB), peak = 32060.56 (MB)
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0267] cpu time = 04:25:07, elapsed time = 00:35:43, memory = 27247.89 (MB), peak = 32060.56 (MB)
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0195] Start 5th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 691941 um.
   Total number of vias = 742369.
   [INFO DRT-0267] cpu time = 30:40:20, elapsed time = 04:02:54, memory = 27188.39 (MB), peak = 32060.56 (MB)
   [INFO ANT-0002] Found 0 net violations.

Four hours in all, of which the second and third passes took 2 h 25 min to go from 21,452 to 2,285 violations,
and the fourth took 36 min to go from 2,285 to 21. The router's iteration schedule (in OpenROAD's detailed
router) accounts for the difference: its first three passes rip up every net of a tile that holds a violation,
while the fourth and most later ones rip up only the nets in violation, at a higher cost on the markers.

After the second pass, 881 of the 3,132 violations (28%) lay within 0.75 um of the M5 supply stripes, where the
grid drops its via stacks from M2 to M5, against about 140 in any other 0.3 um slice of the 5.4 um stripe pitch;
415 of them were M3 spacing errors to a supply shape. The rest were mostly M2 end-of-line keep-out errors spread
over the control logic west of the store, up to 211 in one 20 um square (the router's report after that pass,
binned by a script that is not kept). Both kinds cleared in the fourth pass.

ECO round
---------

``make eco`` at 14 threads on the routed, filled database. Its own extraction, before any change (the flow's
rules, no cut resistance):

.. code-block:: text

   eco: before the round
   worst slack max -16.15
   worst slack min 5.76
   tns max -57.35
   place11009/A                          320.00  373.91  -53.91 (VIOLATED)
   ...                                   (18 pins over the 320 ps slew limit in all)
   eco: port skew slow: worst -66.0 ps at u_dispatch.output_entry[587]$_DFF_P_/CLK, mean 469.0 ps, window 58.8 ps

The repairs, before routing:

.. code-block:: text

   eco: 280 early port registers at slow, under 1 clock gates
   eco: eco_skew_buf_019322 is BUFx2_ASAP7_75t_L
   eco: port skew slow: worst -47.7 ps at u_dispatch.output_entry[587]$_DFF_P_/CLK, mean 470.2 ps, window 58.8 ps
   [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
   eco: slew round 0: 0 nets with a slew miss
   [INFO RSZ-0051] Resized 92 instances: 42 up, 0 up match, 0 down, 50 VT
   [INFO RSZ-0032] Inserted 18 hold buffers.
   eco: 276 nets to route again
   worst slack max 11.66
   worst slack min 10.01

The figures after the repairs are estimates: the changed nets had no parasitics and were timed with wire-load
models (``EST-0027``), so they are optimistic until the nets are routed and extracted again.

The router then did not route the 276 nets alone. In its schedule the first pass works on every tile of the
block with every net in the tile ripped up, and it behaved so: 1,433 violations at 30% of the pass, 18 min in,
at 32.6 GB, where the first route's first pass had reached 30% with 5,407. A reroute of the whole block would
have taken hours, as the first route did, so the round was stopped there, and the sign-off below ran on the
route without it. The ECO stage needs a detailed route that leaves the unchanged
wires alone; the router's single-step mode, which takes the pass settings one at a time, could start the ECO's
routing with the passes that work only where violations are (the fourth pass's settings) and is not yet tried.

Finish, GDS and sign-off
------------------------

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on the route without the ECO round: filler, the final report
and the GDS, then ``signoff run`` on every group in the modes ``func``, ``bist`` and ``shift`` at SS, TT and FF,
the four-state, scan and gate-level simulations beside it, then the layout report. The sign-off run's last group
ended 1,442 s after its start. The record is in ``runs/signoff.csv``.

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 564 s
           fail pending/*: nothing fails under the pending row hqs:lvs: remove the row
   OPEN  electrical   10 of 19 items passed, 604 s
   OPEN  slack        58 of 60 items passed, 610 s
   FAIL  routing      6 of 7 items passed, 1313 s
           fail pending/*: nothing fails under the pending row hqs:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1359 s
           fail pending/*: nothing fails under the pending row hqs:drc: remove the row
           note: the deck ran on 103 of the die's 512 windows; --seed draws others
           note: 61841 markers lie in 18 rules that stock blocks break too, and are not judged
   OPEN  clocks       22 of 24 items passed, 1385 s
   SIGNOFF FAIL hqs (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, DRC and LVS now pass in full: no router violation, no open or short, no marker of a judged rule in the
103 windows that the deck drew, and the metal and vias traced to the cells' pins with no short (the kit has no
LVS deck, so no device was extracted). Their groups failed only on the rows that ``signoff/pending`` held for
route-2's unfinished route; those rows are removed after this run. Three groups stay open:

.. list-table::
   :header-rows: 1

   * - class
     - figure
   * - setup
     - -16.2 ps at SS in ``func`` (9 endpoints, 57 ps in all) and ``bist`` (3), the same path as in route-2;
       ``shift`` +302 ps; +162 ps at TT
   * - hold
     - +5.7 ps at FF, the worst of the three modes
   * - electrical
     - slew 0.369 ns (SS) and 0.374 ns (FF) against 0.32 ns: 17 of the 30 sinks of ``_025547_`` (an
       ``INVx8_ASAP7_75t_R``) and one scan input
   * - clocks
     - port-register skew 66.0 ps at SS against 58.8 ps, 75 of 1,354 port registers over, all under
       ``u_dispatch.u_output_gate.u_icg``
   * - routing, DRC, LVS
     - pass: 0 router violations, 691,941 um of signal wire, 742,369 vias
   * - IR drop
     - 1.74% (12.2 mV), at most 2%
   * - power
     - 70.14 mW at TT on the bench's workload, 55.6 mW of it in the macros
   * - crossings, equivalence
     - pass (121 crossings)

The flow's own extraction in the ECO round read the same setup slack as sign-off (-16.15 against -16.151 ps)
and the same port-register figures, so the round's estimates before routing can be trusted for the nets that it
does not change. The worst path of each mode and check is in :doc:`route-3-paths`. The routed block is in
``hqs_routed.png`` and the store with its channels in ``hqs_store.png``, both from ``make flow-image-final``.

The project's own checks in the same ``make signoff``, on the routed netlist: four-state (synthesized netlist)
pass, all 16 chains flushed with 0 wrong bits, BIST 5,179 cycles with a stuck bit in each of the 20 macros
flagged for that macro alone, and grant to ``dsp_valid`` in 3 cycles.

The layout report of the same target: 53.53% utilization counting halos (goal 56%, reported), SLVT 7.82% of
62,628 logic cells (limit 35%), port-register offsets as sign-off found them (66.0 ps at SS, 48.5 at TT, 38.8
at FF), and no clock-path slew limit in the SDC, so clock slew is reported only (147 ps at most, shift, SS).
The target ended with status 2 because the sign-off run failed; every own check passed.

Open after this run
-------------------

- Setup (-16.2 ps), the slew of ``_025547_`` and port-register skew: the ECO round has the repairs (+11.7 ps,
  the net split, 47.7 ps of skew, all before routing), and needs a detailed route of the changed nets that does
  not redraw the block.
- The layouts move to the derived outline (:doc:`outline-1`) once a route on it completes; at this router's pace
  a full route there is a session's work.

The pictures named above are in the repository as of this record's commit; from run rel-1 on, ``runs/hqs_routed.png``
and ``runs/hqs_store.png`` show the layout on the frozen outline.
