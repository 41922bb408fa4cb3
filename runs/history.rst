Release history
===============

The runs that made the releases, newest last. Each run has its own record, and the runs table lists them all.

Release 1.0
-----------

Release 1.0 is commit 7b405c7. ``make release`` on the layout of run rel-5 at that commit gave SIGNOFF PASS, 28
groups passed, with the record group 18 of 18 against ``runs/signoff.csv``.

We got there in three chain runs:

- rel-5 (commit acda940, with the swap round's hold step of 2bd34dc pulled in before the swap round) built the
  release layout in 5 h 04 min. Its own verdict failed only on two stale pending rows, and the same sign-off on
  the same build with the rows removed gave SIGNOFF PASS.
- rel-6 (commit a8fca25) was stopped in detailed route on a projection of the router's time that rel-7 later
  showed wrong.
- rel-7 (commit 898e1c5) rebuilt the same layout and passed by itself (below).

Between rel-5 and rel-7 the release chain stopped writing the ORFS metrics reports and the final report's drop
analysis, which the sign-off run repeats. It also runs its own checks beside the sign-off run, on the final
report's extraction, and checks that extraction against the sign-off run's (``flow/same_spef.py``). The tail from
the router's database took 37 min 10 s in rel-7 against 72 min 36 s in rel-5.

Run rel-7
---------

One ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 898e1c5 took the frozen RTL to SIGNOFF
PASS by itself in 4 h 17 min 54 s, at the 12 threads that the Makefile pins, and nothing was started by hand. The
chain ran synthesis, floorplan, placement, the tree, global and detailed route, filler, the swap round, the final
report and the GDS (3 h 48 min). The sign-off run followed, with 27 groups passed in all three modes at SS, TT and
FF, and the netlist simulations, the layout report, the read routes and the hand-off views beside it.

The run wrote ``runs/signoff.csv`` as committed, line for line, and rebuilt rel-5's layout exactly (the same final
DEF and netlist). Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - rel-7
   * - die
     - 311.04 x 155.52 um, 48,372.9 um2 against the locked goal of at most 48,373
   * - setup margin at SS
     - 16.2 ps
   * - hold margin at FF
     - 8.2 ps
   * - slew margin
     - 21.3 ps
   * - port-register skew margin
     - 11.7 ps
   * - clock-pin slew margin
     - 13.6 ps
   * - static IR drop margin
     - 0.24 points
   * - own checks on the routed netlist
     - pass
   * - hand-off views (GDS, abstract LEF, late and early Liberty views, netlist, SPEF, stand-alone SDC per mode
       and corner, pin order, register map)
     - built beside the sign-off run and read back: Liberty views within 1.53 ps of the flat block at 262
       compared slacks, per-corner SDCs within 0.01 ps at 324. The integration notes describe them.

Release check of 75962de
------------------------

``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of commit 75962de, with the lock beside it, at
the Makefile's 12 threads and with nothing else on the machine.

.. code-block:: text

   SIGNOFF PASS hqs, 29 groups passed (lock, goals 4 of 4, record 18 of 18)
   not applicable: frozen, antenna, rebuilt, levels, faults

``make`` ended with status 0 after 15,131 s (4 h 12 min 11 s). The route reached 0 violations after the same
passes as rel-5 and rel-7 (19,099, 2,593, and so on down to 2 and 0), and the tree database has the ORFS digest
3a0c9587. The final netlist's SHA-1 begins with 8bc8368d34a0, the same as the netlist of
rel-7's sign-off run.

The own checks passed: 16 chains flushed, the four-state check, BIST in 5,178 to 5,179 cycles with 20 of 20 stuck
bits flagged for their own macro, grant to ``dsp_valid`` in 3 cycles, utilization counting halos 55.58%, SLVT
7.77%, every hand-off check, and the SPEF comparison. The figures equal rel-7's: setup +16.16 ps, hold +8.23 ps at
FF, drop 1.759%, die 48,372.94 um2 and power 70.72 mW.

Release 1.1
-----------

Release 1.1 (a doorbell overrun stops its queue) is an ECO on release 1.0's final database (``runs/eco1.rst``).
Its first signed-off build, run eco1-3 at cf8ceaa, reused rel-7's layout; reading it found rerouted nets under
the clock tree's spacing, six clock nets routed again and a slew margin of 8.0 ps, and run ndr-1 measured the
first. The ECO scripts of c577208 and 9c8b01e mended all three. Run eco1-6 rebuilt release 1.0's layout from a
clean checkout, with rel-7's final DEF and netlist, and run eco1-7 took it to SIGNOFF PASS hqs-eco1 (29 groups)
with every own check, 1 h 01 min 20 s from release 1.0's final database: 170 cells added, none moved, 531 nets
routed again, setup +17.3 ps, hold +8.2 ps, slew 0.2987 ns at SS.

Release 1.2
-----------

Release 1.2 repairs release 1.1's BIST status order, register reads cut by the core reset, the first read after
the APB reset, and the constraints that held the BIST select constant in ``func`` (``runs/eco2.rst``). It is an ECO
on release 1.1's final database, which run r11-1 rebuilt from a clean checkout of 1b0dd63 (release 1.0's final DEF
and netlist equal to rel-7's). Run eco2-1 stopped on a listing fault of the edit, and run eco2-2's sign-off missed
hold by 9.3 ps on the scan link of the register that had moved to the ungated clock; run eco2-3 took release 1.2
to SIGNOFF PASS hqs-eco2 (29 groups) with every own check: 15 cells added, one removed, none moved, 136 nets routed
again, setup +17.3 ps, hold +8.2 ps, slew 0.2987 ns at SS, the BIST select's paths +68.7 ps at SS.

Commit ba267a2 left the BIST select free in ``func`` for all three releases, but only release 1.2's sign-off
configuration and record followed it, so ``make signoff`` failed on an unlisted crossing (the busy flag into its
synchronizer) and on the recorded count of exceptions. Release 1.0's and 1.1's configurations list that
synchronizer at 65beaec and take the BIST results as qualified in ``func`` (``runs/rel-8.rst``). Run rel-8 rebuilt
rel-7's layout from a clean checkout and signed it off again (SIGNOFF PASS, 27 groups), and run eco1-8 release 1.1
(SIGNOFF PASS hqs-eco1, 29 groups); both records were written again, with one exception fewer and 48 timed
endpoints more, and every other figure the same.
