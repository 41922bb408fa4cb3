tail-1: the chain's tail with the own checks beside the sign-off run, on rel-5's layout
=====================================================================================

``make signoff SIGNOFF_ARGS=--record`` at commit aceddf6 in rel-5's clone, on rel-5's build, 12 threads, 06:34 to
07:15, nothing else on the machine. Every stage up to filler was up to date, so the chain ran its tail alone: the
swap round (its digest was new), filler, the final report without the ORFS metrics and drop analysis, the GDS, and
the sign-off run with the own checks beside it, which read the final report's extraction.

Result
------

.. code-block:: text

   SIGNOFF PASS hqs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SPEF SS: 4313239 lines equal but the date
   SPEF TT: 4313239 lines equal but the date
   SPEF FF: 4313239 lines equal but the date
   SPEF SAME PASS

``make signoff`` ended with status 0 after 41 min 36 s. The record that it wrote is the committed
``runs/signoff.csv`` unchanged (the same 16 figures as rel-5). The swap round with the path procedure of commit
6bbd484 logged the same lines as rel-5's (84 cells changed flavor, hold -6.68 to -1.19 ps in its reading, setup
+16.16 ps). The netlist simulations passed (16 chains, BIST 5,178 to 5,179 cycles, 20 of 20 macros flagged), the
layout report passed, and the hand-off checks passed.

Times:

.. list-table::
   :header-rows: 1

   * - step
     - rel-5 (in its chain)
     - tail-1
   * - extraction and swap round
     - 3:51
     - 4:34
   * - final report
     - 11:12
     - 3:03
   * - sign-off run
     - 30:33
     - 31:59 (06:42:47 to 07:14:46)
   * - own checks after the sign-off run
     - 24:18
     - 0:26 (the SPEF comparison); the netlist simulations ended at 06:48:50, the layout report, read routes and
       hand-off at 07:14:05, all beside the sign-off run
   * - from the router's database to the end
     - 72:36
     - 41:36

What it does not show: the hand-off views' timing sessions did not run in tail-1. Their make rules listed neither
the database nor the SPEF as prerequisites, so rel-5's views, newer than their scripts and SDCs, counted as up to
date; only the physical views and the checks were made again. Commit 423298d makes the views depend on the layout
that they read. In a chain from a clean checkout the views run beside the sign-off run; how far they then extend
the tail is measured by the next chain, and ``make handoff`` alone on this build, with the views made again from
the final report's extraction, is recorded below.

Memory: the machine's use peaked at 23.2 GB at 06:52 (sampled every 30 s), during the sign-off run's timing with
the layout report beside it; the mean load over the run was 11.6 on 15 cores.

Hand-off views made again
-------------------------

After commit 423298d, ``make handoff HANDOFF_SPEF_DIR=build/post/parasitics HANDOFF_JOBS=4`` on the same build
(07:16 to 07:46, 29:32, beside a clean-clone CI run at 8 threads) made every view again from the final report's
extraction, as the chain now does. The 14 Liberty views are byte for byte rel-5's, which were made from the sign-off
run's extraction; of the 18 per-corner and boundary SDCs, 12 are the same and the six TT and FF ones hold the same
lines, two pairs of macro derate lines in another order. Every read-back check passed, the views within 1.53 ps
of the flat block, as in rel-5. At 4 sessions at a time the views took about 30 min, so in a chain they should end
near the end of the sign-off run (32 min here); the next chain measures it.
