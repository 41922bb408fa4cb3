route-1: detailed routing of grt-1, not finished
================================================

Detailed routing of the first database of :doc:`grt-1` was started at 8 threads with the flow's settings (64
iterations at most). It was in its fourth iteration when the session ended, so no routed
database, GDS or sign-off run came from it.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations at its end
     - elapsed
   * - 0
     - 32,248
     - 67 min (8 h 37 min of CPU)
   * - 1
     - 8,299
     - 100 min (13 h 8 min of CPU)
   * - 2
     - 6,746
     - 91 min (11 h 44 min of CPU)

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32248.
   eolKeepOut           0   9957      0   1771      0   1280      0    132      0     15      0      0   (M1 M2 V2 ...)
   Short                0   3204    115   1037     30    491     43    127      2     26      0      1
   [INFO DRT-0267] cpu time = 08:36:42, elapsed time = 01:06:56, memory = 28828.97 (MB), peak = 30461.20 (MB)
   [INFO DRT-0199]   Number of violations = 8299.
   [INFO DRT-0267] cpu time = 13:07:57, elapsed time = 01:40:34, memory = 31673.79 (MB), peak = 34771.39 (MB)

The router took about four times the time that a flat block of this size takes on this machine, and 35 GB of
memory, so a second detailed route cannot run beside it. Within each iteration a few tenths took most of the
time (the first tenth of iteration 1 took 23 minutes, the next 2), so the cost sits in a few regions. Where they
are is not known yet, since the router writes its markers only every fifth iteration.

One cause was found in the log. The router warned ``DRT-0421`` (no pin on the routing grid) for all 119 ports on
the west edge, the clocks among them. The floorplan script snapped pin centres to the M4 tracks in core
coordinates, and the core's 1.08 um offset from the die is an odd number of half pitches, so every west pin sat
24 nm off its track. The script now snaps in die coordinates, and the floorplan check fails a port that is off
its layer's tracks. On this run's database it reports the 119 west ports, and a placement from the fixed script
(the CI flow of the same commit) passes with all 1,090 ports on their tracks. North and south pins were on their
tracks.

The picture of the database (``hqs_grt.png``, see :doc:`grt-1`) points at the likely place. The control logic
west of the store is packed into one dense region at the placer's density target of 0.60, while the channels
between the store rows, the strip south of it and the space under the trackers hold few cells. The cells take
about 29% of the core outside the macros and their halos, so a lower target (around 0.40) would spread them over
the free area at no cost in outline. This was not tried in the session.

Next: rebuild from the floorplan with the fixed pins and a lower placement density, judge the spread and the
timing at global route, and write the router's markers after iterations 0 and 1
(``-drc_report_iter_step 1``) to see where the violations gather before any setting is changed.
