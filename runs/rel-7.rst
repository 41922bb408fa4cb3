rel-7: one ``make signoff`` from a clean checkout to SIGNOFF PASS in 4 h 18 min
=============================================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 898e1c5, 12 threads (the Makefile's pinned
count), a fresh build folder, nothing started by hand: synthesis through detailed route and filler, the swap
round, filler, the final report and the GDS, then the sign-off run with ``--record`` and beside it the netlist
simulations, the layout report, the read routes and the hand-off views on the final report's extraction, and
last the check that the sign-off run's extraction is the same. Nothing else ran on the machine but a memory
monitor (one sample every 30 s) and, during the router, a Tcl unit test of under a second.

Result
------

.. code-block:: text

   SIGNOFF PASS hqs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SPEF SS: 4313239 lines equal but the date
   SPEF TT: 4313239 lines equal but the date
   SPEF FF: 4313239 lines equal but the date
   SPEF SAME PASS
   rc=0 elapsed=15474

``make signoff`` ended with status 0 after 15,474 s (4 h 17 min 54 s), 08:07:29 to 12:25:23. The record that it
wrote is the committed ``runs/signoff.csv`` unchanged (no line differs). The lock group is not applicable in a
clone outside the project's working folder, as in rel-4 and rel-5. The netlist simulations passed (16 chains
flushed, BIST in 5,178 to 5,179 cycles with a stuck bit in each of the 20 macros flagged for that macro alone, the
four-state check), the layout report gives 55.58% utilization counting halos (goal 56%) and 7.77% SLVT, and every
hand-off check passed.

The chain rebuilt rel-5's layout exactly: the final DEF without its header lines and the final netlist have the
same SHA-1 as rel-5's, the tree stage's database has the same ORFS digest (3a0c9587), the global route's log and
the swap round's log hold the same lines but for times and paths (84 cells changed flavor, setup +16.16 ps), the
router reported the same violation counts after each pass, the worst paths of the sign-off run
(``runs/rel-7-paths.rst``) are rel-5's cell for cell, the layout pictures come out byte for byte the same
(so ``runs/hqs_routed.png`` and ``runs/hqs_store.png`` stand), the 14 Liberty views equal rel-5's byte for byte,
and the 15 hand-off SDCs hold rel-5's lines (3 byte for byte, 12 in another order). Only the GDS differs bytewise.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - rel-7 (ended at)
     - rel-5
   * - synthesis
     - 7:08 (08:14:37); Yosys's mapping 5:58 against 3:52
     - 4:55
   * - floorplan
     - 2:32 (08:17:09)
     - 3:23
   * - placement
     - 12:33 (08:29:42); resize 1:11 and detailed placement 1:21 without the ORFS metrics, against 3:15 and 3:09
     - 16:39
   * - tree
     - 22:00 (08:51:42)
     - 23:22
   * - global route
     - 24:40 (09:16:22); its timing repair 1,234 s against 927 s
     - 21:56
   * - detailed route
     - 2:31:51 (11:48:13); the router 2:29:32, 93,643 s of user CPU time against 98,036 s
     - 2:41:29 (the router 2:39:27)
   * - filler, extraction, swap round, filler, final report, GDS
     - 7:30 (11:55:43); the final report 2:21
     - 17:29 (the final report alone 11:26)
   * - sign-off run, own checks beside it
     - 27:36 (11:55:55 to 12:23:31); the own checks ended at 12:25:11, the SPEF comparison at 12:25:23
     - 30:33, then 24:18 of own checks after it
   * - the whole chain
     - 4:17:54
     - 5:04 (with side sessions of 1 to 3 threads)

From the router's database to the end the tail took 37:10 (rel-5: 72:36; tail-1 on rel-5's layout 41:36 without
the hand-off views' timing sessions). The hand-off views, at 4 sessions beside the sign-off run, ended 1 min 40 s
after it; the netlist simulations had ended at 12:01. The machine ran at a mean load of 15.5 on 15 cores during
the sign-off run, and its memory use peaked at 32.4 GB at 10:31, in the router's second pass.

The router's first pass is no guide to its end
----------------------------------------------

rel-6 was stopped 16 min into the router because its first pass reached 50% at 13:18 against rel-5's 8:27, and
the router alone was projected at about 4 h 10 min. rel-7's first pass reached 50% at 12:50, as slow, yet ended
at 38:19 (rel-5: 33:10), its second pass took 57:21 against 1:04:23, and the router ended 10 min sooner than
rel-5's. The first half of the first pass holds only the first workers' schedule, not the run's pace; a projection
from it overstated the router by more than an hour. Judging a route's time needs at least the first pass's end.
Synthesis, single-threaded, was 54% slower than in rel-5, as in rel-6 (58%), while global placement at 12 threads
ran in 8:20 against 8:31: the machine's speed varies by stage and by hour, and rel-6's stop rested on the slowest
readings.

Figures
-------

The same as rel-5's. The chain's sign-off report holds the same 109 figures as rel-5's chain run but for the RTL
simulation's run time, and every item the same text but for run times and the folder named in two texts; it
lacks only the two items by which rel-5's run failed on rel-4's stale pending rows, and its inputs differ only in
the GDS's digest. The worst figure of each class: setup +16.2 ps at SS (func and bist), hold +8.2 ps at FF, slew
0.2987 ns at SS (21.3 ps under 0.32), capacitance 10.06 fF (limit 23.04), port-register skew 47.1 ps (11.7 ps
inside 58.8), clock-pin slew 46.37 ps at TT (13.6 ps under 60), static IR drop 1.76% on VSS (0.24 points under 2%),
utilization counting halos 55.58%, die 311.04 x 155.52 um (48,372.9 um2 against the goal of 48,373).
