Runs
====

Every run that decided something, newest last. Slack is setup at the SS corner with 5% OCV and 10% on the
typical-only macro views, in ``func`` mode with ideal clocks up to placement and in the flow's mode with
propagated clocks from the tree on. Hold is read at the FF corner from the tree on. Overflow is the global
router's, and DRC is not run until a GDS exists.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - place-1
     - 49b2830 (store write path), ``NUM_QUEUES`` 64
     - global placement
     - -187
     - -76.6
     - not judged
     - not routed
     - not run
     - 62,856 cells, 8,028 um2 of cells
     - :doc:`place-1`
   * - synth-sweep
     - 49b2830, ``NUM_QUEUES`` 48, 56, 64
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 54,810 / 58,327 / 62,101 cells
     - :doc:`synth-sweep`
   * - place-2
     - 72855b3, flow of b633567, ``NUM_QUEUES`` 48
     - global placement
     - -0.06
     - -0.0001
     - not judged
     - not routed
     - not run
     - 56,836 cells, 19,248 um2 with macros
     - :doc:`place-2`
   * - cts-1
     - 72855b3, flow of b633567
     - clock tree, repair stopped
     - -426 (propagated clocks, before repair)
     - -30.5
     - -484 ps at the store macros' inputs
     - not routed
     - not run
     - 20,642 um2, 43% of the core
     - :doc:`cts-1`
   * - cts-2
     - 72855b3, flow of this record
     - clock tree and repair
     - +0.55 (propagated clocks, placement parasitics)
     - 0
     - +19.03 ps with the 20 ps margin, 2,318 hold buffers
     - not routed
     - not run
     - +3.1% over cts-1's tree
     - :doc:`cts-2`
   * - grt-1
     - 72855b3 placement with the flow of c46d7c4; and a rebuild of c8360fd
     - global route (the rebuild stopped there)
     - +0.30 / +0.11 after repair
     - 0
     - +20.0 ps with the 20 ps margin
     - 0 / 0
     - not run
     - 2,367 / 1,136 hold buffers in all
     - :doc:`grt-1`
   * - route-1
     - grt-1's first database
     - detailed routing, not finished
     - 
     - 
     - 
     - 
     - 6,746 router violations after iteration 2
     - 
     - :doc:`route-1`
   * - cts-3
     - 72855b3, flow of this record; and on the derived outline
     - clock tree, stopped in hold repair
     - +0.05 after setup repair
     - 
     - -26.8 ps after 6,243 buffers, not converging / -33.7 ps after 7,714
     - not routed
     - not run
     - 8,655 um2 of cells after global placement
     - :doc:`cts-3`
   * - outline-1
     - 72855b3, flow of 82e4c58, derived outline
     - global route (stopped there by plan)
     - +0.02 after repair (-77.9 before)
     - 0
     - met with the 20 ps margin
     - 0
     - not run
     - 55.1% counting halos, core 306.72 x 153.36 um
     - :doc:`outline-1`
   * - route-2
     - 72855b3, flow of 577ae6a, first pass of detailed routing only
     - GDS and a whole sign-off run
     - -15.2 (SS, func and bist, extracted)
     - -0.089
     - +5.5 ps at FF
     - 0 at global route
     - 21,452 router violations; 16 DRC rules; 934 LVS shorts
     - 62,699 cells, 8,482 um2 of cells, 43.7% of the core without halos
     - :doc:`route-2`
   * - route-3
     - 72855b3, flow of 577ae6a (route), 61879ec (ECO round, stopped)
     - complete detailed route, GDS and a whole sign-off run
     - -16.2 (SS, func and bist, extracted)
     - -0.057
     - +5.7 ps at FF
     - 0 at global route
     - 0 router violations; DRC and LVS pass
     - 62,699 cells, 8,482 um2 of cells
     - :doc:`route-3`
   * - eco-1
     - 72855b3, route of route-3, flavor swaps of 51cf933
     - GDS and a whole sign-off run: SIGNOFF OPEN on electrical alone
     - +11.5 (SS, func and bist, extracted)
     - 0
     - +6.0 ps at FF
     - 0 at global route
     - 0 router violations; DRC and LVS pass
     - 62,699 cells, 100 of them with a new flavor
     - :doc:`eco-1`
   * - eco-2
     - 72855b3, route of route-3, flavor swaps of 51cf933, buffer and stepped route of 63c19ee
     - GDS and a whole sign-off run: SIGNOFF PASS
     - +11.4 (SS, func, extracted)
     - 0
     - +6.6 ps at FF
     - 0 at global route
     - 0 router violations; DRC and LVS pass
     - 62,700 cells, 8,482 um2 of cells
     - :doc:`eco-2`
   * - pdn-1
     - route-3's synthesis on the frozen outline, five grids; route-3's markers; flow of 8b329a6
     - floorplan and drop estimate; readings only
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`pdn-1`
   * - rel-1
     - 72855b3, flow of 8b329a6 from a clean checkout; swap round mended in 4c0c47a
     - GDS and a whole sign-off run: SIGNOFF FAIL on stale bump points (IR) and one clock pin's slew
     - +15.7 (SS, func, extracted)
     - 0
     - +3.5 ps at FF
     - 0 at global route
     - 0 router violations after 2 h 31 min; DRC and LVS pass
     - 65,454 cells, 8,710 um2 of cells, 55.53% with halos
     - :doc:`rel-1`
   * - rel-2
     - 72855b3, flow of f18b758, rel-1's route
     - GDS and a whole sign-off run: SIGNOFF FAIL on one clock pin's slew alone (60.79 ps at TT against 60)
     - +15.7 (SS, func, extracted)
     - 0
     - +3.5 ps at FF
     - 0 at global route
     - 0 router violations; DRC and LVS pass
     - 65,454 cells, 8,710 um2 of cells
     - :doc:`rel-2`
   * - rel-3
     - 4d48130, clean clone, ``make signoff``, then the sign-off run with ``--record``
     - GDS and a whole sign-off run: SIGNOFF FAIL on the slew of one scan-enable leaf net alone (0.39 ns at SS
       against 0.32); the clock-pin slew of rel-2 met (46.04 ps)
     - +11.7 (SS, func, extracted)
     - 0
     - +8.6 ps at FF
     - 0 at global route
     - 0 router violations; DRC and LVS pass
     - 71,257 cells, 9,132 um2 of cells
     - :doc:`rel-3`
   * - rel-4
     - bd1c390, clean clone, ``make signoff SIGNOFF_ARGS=--record``
     - GDS and a whole sign-off run: SIGNOFF FAIL on the slew at the 31 to 42 sinks of one 103-pin logic net
       (0.3516 ns at FF against 0.32) and on hold at 3 to 6 write-data port registers (-4.5 ps at TT); the
       scan-enable slew of rel-3 met
     - +4.4 (SS, func, extracted)
     - 0
     - -4.5 ps at TT, -4.0 ps at FF
     - 0 at global route
     - 0 router violations; DRC and LVS pass
     - 66,722 cells, 8,777 um2 of cells
     - :doc:`rel-4`
   * - rel-5
     - acda940, clean clone, ``make signoff SIGNOFF_ARGS=--record`` (swap round of 2bd34dc, pulled in during
       detailed route), then the sign-off with ``--record`` again after 4361bdc emptied the pending list
     - GDS and two sign-off runs: the chain's failed only on rel-4's two pending rows, every slew, capacitance,
       setup and hold item met; the second gave SIGNOFF PASS (27 groups)
     - +16.2 (SS, func, extracted)
     - 0
     - +8.2 ps at FF
     - 0 at global route
     - 0 router violations; DRC and LVS pass
     - 66,648 cells, 8,736 um2 of cells
     - :doc:`rel-5`
   * - rel-6
     - a8fca25, clean clone, ``make signoff SIGNOFF_ARGS=--record``
     - stopped 16 min into detailed route, 1 h 42 min in: the machine ran the same stages 14 to 57% slower than
       in rel-5; the tree and global route repeated rel-5 line for line; then the tree and global route again
       without the ORFS metrics, same databases, 5 and 2.7 min sooner
     - +15.0 at global route (as rel-5)
     - 0
     - not routed
     - 0 at global route
     - not routed
     - as rel-5 at global route
     - :doc:`rel-6`
   * - tail-1
     - aceddf6 in rel-5's clone, on rel-5's build: only the chain's tail reran
     - the swap round, filler, final report, GDS and the sign-off run with the own checks beside it: SIGNOFF PASS,
       the same record, 41 min 36 s from the router's database (rel-5: 72 min 36 s)
     - +16.2 (SS, func, extracted)
     - 0
     - +8.2 ps at FF
     - 0 at global route
     - 0 router violations; DRC and LVS pass
     - as rel-5
     - :doc:`tail-1`
   * - rel-7
     - 898e1c5, clean clone, ``make signoff SIGNOFF_ARGS=--record``, 12 threads, nothing started by hand
     - GDS and the sign-off run: SIGNOFF PASS (27 groups) with the own checks and the SPEF comparison, in
       4 h 17 min 54 s; rel-5's layout rebuilt exactly (same final DEF and netlist), the record unchanged
     - +16.2 (SS, func, extracted)
     - 0
     - +8.2 ps at FF
     - 0 at global route
     - 0 router violations; DRC and LVS pass
     - 66,648 cells, 8,736 um2 of cells
     - :doc:`rel-7`
   * - readback-1
     - rel-7's router and final databases, read back only, 4 threads
     - the router's first pass on three windows and its checker in boxes: the clock nets' non-default rule on
       their tapered pin vias, and the checker's tile edges; with the rules off 0 markers (17 to 89 before)
     - 
     - 
     - 
     - 
     - 0 markers in every window with the rules off
     - 
     - :doc:`readback-1`
   * - eco1-1
     - the ECO scripts of 4c24da4 less the gate renaming, on rel-7's final database
     - routed (0 router violations), but gates named like their nets: the netlist checks could not read it
     - -418 (SS, the clear's compare behind the QSTATUS multiplexer)
     - 
     - 
     - 0 at global route
     - 0 router violations
     - +122 cells
     - :doc:`eco1`
   * - eco1-2
     - 4c24da4 with the gates renamed, sign-off of 1169594
     - GDS in 22 min 25 s; 27 groups passed, failed slack, goals and record
     - -17.1 (SS, doorbell index through the compare)
     - -0.19
     - +8.2 ps at FF
     - 0 at global route
     - 0 router violations; DRC and LVS pass
     - +122 cells, 433 nets routed again
     - :doc:`eco1`
   * - eco1-3
     - cf8ceaa, ``make -o layout eco1-signoff ECO1_SIGNOFF_ARGS=--record`` in a fresh clone on rel-7's build
     - release 1.1: SIGNOFF PASS hqs-eco1 (29 groups) with the own checks and the SPEF comparison, 1 h 02 min
       34 s from release 1.0's final database
     - +17.4 (SS, func, extracted)
     - 0
     - +8.2 ps at FF
     - 0 at global route
     - 0 router violations; DRC and LVS pass
     - 66,770 cells, 8,745 um2 of cells; 122 added, 0 moved, 433 nets routed again
     - :doc:`eco1`
   * - ndr-1
     - ``flow/ndr_spacing.py`` on eco1-3's and rel-7's final databases, for eco1-3's 434 rerouted nets
     - eco1-3's rerouted nets under the clock tree's non-default spacing at 704 shape pairs on M3 to M6 (143 um
       side by side; none under the layer's own); release 1.0's: 1 pair on M2
     - 
     - 
     - 
     - 
     - NDR SPACING FAIL (eco1-3), PASS (rel-7)
     - 
     - :doc:`eco1`
   * - eco1-4
     - the hold script's widening of clock wires alone (working copy), ``make -o layout eco1-layout THREADS=3``
       on rel-7's database
     - GDS in 45 min 24 s beside another run; no pair under the clock rule's spacing from M3 up
     - 
     - 
     - 
     - 0 at global route
     - 0 router violations
     - +122 cells, 434 nets routed again
     - :doc:`eco1`
   * - eco1-5
     - c577208's ECO scripts, ``make -o layout eco1-layout THREADS=3`` on rel-7's database
     - GDS in 50 min 18 s beside another run; NDR SPACING PASS; worst slew 0.2987 ns at SS (timing session on its
       extraction), as release 1.0
     - 
     - 
     - 
     - 0 at global route
     - 0 router violations
     - +170 cells, 536 nets routed again (298 changed, 238 over new pins, no clock net)
     - :doc:`eco1`
   * - eco1-6
     - clean clone of 7a41af4, ``make eco1-signoff ECO1_SIGNOFF_ARGS=--record``, 12 threads, stopped as the ECO
       began; then at c577208 the same command
     - release 1.0's layout in 3 h 37 min 33 s, final DEF and netlist equal to rel-7's (netlist SHA-1
       8bc8368d34a0); the ECO of c577208 stopped in its hold step on a clock net beside a new gate's pin
     - 
     - 
     - 
     - 0 at global route
     - 0 router violations (release 1.0's layout)
     - 66,648 cells (release 1.0)
     - :doc:`eco1`
   * - eco1-7
     - the same clone at 9c8b01e, ``make eco1-signoff ECO1_SIGNOFF_ARGS=--record``, 12 threads
     - release 1.1: SIGNOFF PASS hqs-eco1 (29 groups) with the own checks, NDR SPACING PASS and SPEF SAME PASS,
       1 h 01 min 20 s from release 1.0's final database
     - +17.3 (SS, func, extracted)
     - 0
     - +8.2 ps at FF
     - 0 at global route
     - 0 router violations; DRC and LVS pass
     - 66,818 cells, 8,749 um2 of cells; 170 added, 0 moved, 531 nets routed again
     - :doc:`eco1`
   * - r11-1
     - clean clone of 1b0dd63, ``make eco1-layout``, 12 threads, with short checks of 1 to 3 threads beside it
     - release 1.0's layout in 4 h 14 min 53 s (final DEF and netlist equal to rel-7's, netlist SHA-1
       8bc8368d34a0), then release 1.1's ECO layout in 22 min 48 s
     - 
     - 
     - 
     - 0 at global route
     - 0 router violations
     - 66,818 cells (release 1.1)
     - :doc:`eco2`
   * - eco2-1
     - the same clone at 90b8113, ``make -o layout eco2-layout``, 12 threads
     - stopped after the ECO route: the supply nets of the removed NAND2 were listed as changed nets
     - 
     - 
     - 
     - 
     - 0 router violations
     - 12 cells added, 1 removed
     - :doc:`eco2`
   * - eco2-2
     - the same clone at 24c4504, ``make -o layout eco2-layout``, then ``make eco2-signoff``, 12 threads
     - sign-off FAIL in ``slack`` alone: hold -9.3 ps at FF on the scan link from ``done`` to ``fail[12]``;
       stopped when eco2-3's sign-off began
     - +17.3 (SS, func, extracted)
     - 0
     - -9.3 ps at FF
     - 
     - 0 router violations
     - 12 cells added, 1 removed
     - :doc:`eco2`
   * - eco2-3
     - a clone of 78300a2 on r11-1's release 1.1 database, ``make eco2-layout`` and ``make eco2-signoff
       ECO2_SIGNOFF_ARGS=--record``, 12 threads
     - release 1.2: SIGNOFF PASS hqs-eco2 (29 groups) with the own checks, NDR SPACING PASS and SPEF SAME PASS;
       ECO layout 20 min 31 s, sign-off 38 min 47 s
     - +17.3 (SS, func, extracted)
     - 0
     - +8.2 ps at FF
     - 
     - 0 router violations; DRC and LVS pass
     - 66,832 cells; 15 added, 1 removed, 0 moved, 136 nets routed again
     - :doc:`eco2`
   * - probe-1
     - 26f15f8, ``make eco2-probe``
     - release 1.2's bench with a probe patch: BIST_CYCLES 5,122 after every pass; a BIST_CTRL read gives 0
       without wait states or PSLVERR, also in a core reset; at most 4 wait states for a core register access away
       from resets, 6 after ``presetn``
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`probe-1`
   * - rel-8
     - clean clone of 9301fb4, ``make layout``; at 65beaec ``make signoff SIGNOFF_ARGS=--record``, 12 threads
     - release 1.0 with the BIST select free in ``func``: rel-7's layout rebuilt exactly in 1 h 57 min 19 s;
       SIGNOFF PASS (27 groups) with the own checks and SPEF SAME PASS; the first sign-off run, beside eco1-8's,
       gave ERROR in routing (a DRC tile stopped by the out-of-memory killer)
     - +16.2 (SS, func, extracted)
     - 0
     - +8.2 ps at FF
     - 0 at global route
     - 0 router violations; DRC and LVS pass
     - 66,648 cells, 8,736 um2 of cells
     - :doc:`rel-8`
   * - eco1-8
     - the same clone at 65beaec, ``make -o layout -o eco1-synth eco1-signoff ECO1_SIGNOFF_ARGS=--record``,
       12 threads
     - release 1.1 with the BIST select free in ``func``: SIGNOFF PASS hqs-eco1 (29 groups) with the own checks,
       NDR SPACING PASS and SPEF SAME PASS, in 57 min 59 s
     - +17.3 (SS, func, extracted)
     - 0
     - +8.2 ps at FF
     - 
     - 0 router violations; DRC and LVS pass
     - 66,818 cells; 170 added, 0 moved
     - :doc:`rel-8`
