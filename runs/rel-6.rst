rel-6: the release chain with the shorter final report, stopped in detailed route
===============================================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit a8fca25, 12 threads, started at 03:31. Against
rel-5 it carried only chain-time changes after the route: the finish stages' final report without the ORFS metrics
and drop analysis, and more sessions at a time for the layout report and the hand-off views. Every stage up to the
router read the same files as rel-5.

Result: stopped at 05:13, 1 h 42 min in, 16 min into the router's first pass, because the machine ran the same
work markedly slower than in rel-5 and the chain could end neither within 5 h nor in time to land the session's
work. It decided that the chain's time on this machine varies by more than the margin that rel-5 left, and that
the cuts after the route (below) are not enough.

Stage times
-----------

Elapsed time and user CPU time as the ORFS logs give them, rel-5 (from 21:02 the evening before) against rel-6.

.. list-table::
   :header-rows: 1

   * - stage
     - rel-5 elapsed, CPU
     - rel-6 elapsed, CPU
   * - synthesis (``1_2_yosys``)
     - 3:52, 244 s
     - 6:14, 385 s
   * - floorplan (``2_1_floorplan``)
     - 1:32, 107 s
     - 2:05, 133 s
   * - macro placement, taps, grid (``2_2`` to ``2_4``)
     - 1:23, 80 s
     - 1:23, 80 s
   * - global placement (``3_3_place_gp``)
     - 8:31, 1,129 s
     - 9:20, 1,291 s
   * - resize (``3_4_place_resized``)
     - 3:15, 276 s
     - 4:35, 337 s
   * - detailed placement (``3_5_place_dp``)
     - 3:09, 243 s
     - 4:04, 305 s
   * - tree (``4_1_cts``)
     - 23:05, 4,416 s
     - 26:28, 5,152 s
   * - global route (``5_1_grt``)
     - 21:44, 4,594 s
     - 27:47, 5,513 s
   * - detailed route, first pass to 50%
     - 8:27
     - 13:18

The tree's and the global router's logs are the same as rel-5's line for line but for times and paths (the same
buffers, repairs, slacks and overflow), so the chain repeats itself up to the router; the global-route database
is not byte for byte the same as rel-5's, which was not looked into. The same work took 14% to 26% more CPU time in
the multi-threaded stages, and 58% more in synthesis; the single-threaded macro placement, taps and grid took the
same time as in rel-5. The global route, with nothing else running on the machine, took 6 min more. The router's
first pass ran 57% slower than rel-5's to its midpoint; at that rate the router alone would have taken about
4 h 10 min against 2 h 39 min.

Side sessions: 03:31 to 03:57 the swap round's tests on rel-5's database (2 threads, then two of 1 thread); 03:58
to 04:20 a clean-clone ``make ci`` at 3 threads (passed in 22:26), during placement and the tree. Nothing ran beside
the global route or the router. The CPU time of a stage counts only the chain's own threads, so the added CPU time
of global route, with nothing beside it, is not the side sessions' doing.

What it changes
---------------

- The chain ran 10 min behind rel-5 at the end of the tree and 16 min behind at the end of global route, against
  about 13 min that the changes after the route were to save. The 5 h needs cuts that hold on a slower day.
- Cuts that change no cell or wire were looked for next: the ORFS metrics at the tree and global route (4.6 min
  at global route in this run, from the antenna report at 04:52:14 to the metrics report at 04:56:52), and the own
  checks run beside the sign-off run instead of after it (24 min after the sign-off run in rel-5).

Metrics left out, from rel-6's placed database
----------------------------------------------

After the stop, the tree and global-route stages ran again from rel-6's placed database in a folder of their own,
12 threads, nothing beside them, with ``SKIP_REPORT_METRICS=1`` (05:14 to 06:01):

.. list-table::
   :header-rows: 1

   * - stage
     - rel-6, with the metrics
     - without the metrics
   * - tree (``4_1_cts``)
     - 26:28, 5,152 s CPU
     - 21:28, 4,487 s CPU
   * - global route (``5_1_grt``)
     - 27:47, 5,513 s CPU
     - 25:07, 5,116 s CPU

The tree stage wrote the same database (the ORFS log's digest of ``4_1_cts.odb``, ``3a0c9587c348ec465e67``, in
both). The global-route logs are the same but for the metrics report and times (the same repairs, slacks and
overflow). The global-route database is not byte for byte the same in any two runs (rel-5, rel-6 and this one
each have another digest), so its instances (name, master, place, orientation) and each net's pins were listed
from each database and hashed: the three hash the same, 140,656 lines. The release layout leaves the metrics out
since commit aceddf6; the stage targets keep them.
