rel-5: the release chain with the 32-sink fanout limit and the clock-gate delay at the tree stage
=================================================================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit acda940, 12 threads: the flow from synthesis
through detailed route and filler, the swap round, the finish stages and the GDS, then the sign-off run with
``--record``, the netlist simulations, the layout report, the read routes and the hand-off views. Against rel-4
it carried:

- at most 32 sinks a net in the flow's SDC (``set_max_fanout``, commit 98ef190);
- the tree stage's port-register skew repair ahead of timing repair (commit c7d8a62, one procedure with the ECO
  round since acda940).

Commit 2bd34dc (the swap round's hold step, below) was pulled into the clone during the router's first pass, at
22:40, 1 h 38 min into the chain. It changes ``flow/eco_swap.tcl``, the swap round's make rule, the README and
the floorplan notes, and nothing that a stage before the swap round reads; the swap round, which ran at 00:57,
was the first stage to use it. The chain is therefore the chain of 2bd34dc for every file that it read. Commit
4361bdc (the pending list emptied, after the verdict below) was pulled after its sign-off run.

Stage times:

.. list-table::
   :header-rows: 1

   * - stage
     - rel-5
     - rel-4
   * - synthesis
     - 4:55
     - 5:46
   * - floorplan
     - 3:23
     - 3:30
   * - placement
     - 16:39
     - 18:35
   * - tree
     - 23:22
     - 22:42
   * - global route
     - 21:56
     - 24:49
   * - detailed route
     - 2:41:29 (the router 2:39:27)
     - 2:52:59
   * - filler, extraction, swap round, finish, GDS
     - 17:29 (the final report alone 11:26)
     - about 11 min
   * - sign-off run (record, in the chain)
     - 30:33
     - 23 min

The chain started at 21:02 and reached the GDS at 01:11 (4 h 09 min); its sign-off run ended at 01:42 (4 h 40 min),
followed by the netlist simulations, the layout report, the read routes and the hand-off views; the
``make signoff`` ended at 02:06 with status 2 (the sign-off's verdict below), 5 h 04 min in all, 4 min over the
5 h aimed at. The netlist simulations passed (16 chains flushed, BIST in 5,178 to 5,179 cycles with a stuck bit
in each of the 20 macros flagged for that macro alone, grant to ``dsp_valid`` in 3 cycles, four-state check),
the layout report gives 55.58% utilization counting halos (goal 56%) and 7.77% SLVT of 66,577 logic cells, and
the hand-off views were built and read back: Liberty views within 1.53 ps of the flat block at 262 slacks,
per-corner SDCs within 0.01 ps at 324, GDS, LEF, netlist and SPEF checks passed. Side sessions of one to three threads ran beside it: timing
reads of the global-route database, the swap round with its new hold step on rel-4's routed database, a timing
read of the swap round's database, and a count of the cells; from 01:42 the second record run below (12 threads)
ran beside the chain's last own checks.

Placement and the tree
----------------------

With the 32-sink limit, the repair during global placement reported ``Found 462 fanout violations`` and
inserted 2,511 buffers in 812 nets (rel-4: no fanout line, 2,406 buffers in 786 nets), and the resize stage found
one fanout violation more and inserted 135 buffers in 65 nets (rel-4: 115 in 52). The scan-enable tree has 69
tile buffers and 498 leaves of at most 24 flops.

The tree left the port registers 37.7 ps before the mean at SS (rel-4: 82.8 ps), inside the window less the
15 ps guard, so the tree stage's skew repair inserted nothing (``eco: 0 early port registers at slow, under 0
clock gates``). Setup repair ended at +15.17 ps (rel-4: -1.54 ps), and hold repair at +12.68 ps. Global route
had no overflow (23.41% of the resources in use), repair there ended at +15.04 ps setup and +20.005 ps hold (its
aim), and the global-route database holds 66,668 cells apart from taps and fill, 8,092 of them hold buffers
(rel-4: 8,624), counted by name.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19099.
   [INFO DRT-0267] cpu time = 06:20:13, elapsed time = 00:33:10, memory = 26303.81 (MB), peak = 28635.39 (MB)
   [INFO DRT-0199]   Number of violations = 2593.
   [INFO DRT-0267] cpu time = 12:13:47, elapsed time = 01:04:23, memory = 29785.49 (MB), peak = 33393.82 (MB)
   [INFO DRT-0199]   Number of violations = 1500.
   [INFO DRT-0267] cpu time = 05:39:53, elapsed time = 00:35:38, memory = 29426.56 (MB), peak = 33393.82 (MB)
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0267] cpu time = 02:50:46, elapsed time = 00:21:06, memory = 29235.28 (MB), peak = 33393.82 (MB)
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 27:25:55, elapsed time = 02:39:27, memory = 29171.46 (MB), peak = 33393.82 (MB)

Wire length 749,344 um with 757,750 vias (rel-4: 750,946 um, 760,904 vias).

The swap round
--------------

Read on the router's database with the flow's own extraction, the earliest port register stood 47.1 ps before the
mean at SS, inside the window less the round's guard of 6 ps, so no clock buffer changed; one slew driver went to
SL, no register clock pin was over 68 ps, and setup stood at +16.16 ps with nothing to swap. The hold step, new in
2bd34dc, found the worst hold at -6.68 ps in the round's reading and made 86 cells one flavor slower in two
rounds (84 cells changed flavor in all), to -1.19 ps, setup unchanged. The paths under the margin in that reading
end at store macros' write-data pins, where the flow's SDC aims 20 ps above sign-off's hold uncertainty (the two
worst, -1.19 and -0.68 ps, went from ``u_axi_front.g_hold[1].data[50]`` and ``[61]`` to ``wd_in`` of one store
macro, read in a side session on the round's database); sign-off reads no hold at these pins under +8.2 ps. Whether
the sign-off would have passed hold without the step was not measured.

Sign-off
--------

The chain's own sign-off run (``--record``):

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 504 s
           fail pending/*: nothing fails under the pending row hqs:electrical: remove the row
   FAIL  slack        60 of 61 items passed, 509 s
           fail pending/*: nothing fails under the pending row hqs:slack: remove the row
   SIGNOFF FAIL hqs (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every slew, capacitance, setup and hold item passed in every mode and corner; the two groups failed only on the
two rows that ``signoff/pending`` still held for rel-4's misses. The rows were removed (commit 4361bdc), pulled
into the clone, and the same sign-off ran again on the same build with ``--record`` into a folder of its own
(``signoff run signoff/hqs.toml -j 12 --record --out build/signoff-record/hqs``, 01:42 to 02:17, 34:36 beside
the chain's last own checks):

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hqs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is that run's record. Its figures equal the chain's run (setup +16.16 ps, hold +8.23 ps,
power 70.72 mW, wire length 749,344 um). The lock group is not applicable in a clean clone outside the project's
working folder, as in rel-4. The figures below are the chain's run; the second run's report holds the same 109 figures with the same values, but for the RTL simulation's run time.

.. list-table::
   :header-rows: 1

   * - class
     - worst
     - limit
     - margin
   * - setup, SS
     - +16.2 ps ``func`` and ``bist``, +295.8 ps ``shift``; +155.8 ps at TT, +216.6 ps at FF
     - 0
     - 16.2 ps, from a store macro's read data to ``u_queue_state.eligible[42]``
   * - hold
     - +8.2 ps at FF in every mode (``u_dispatch.hold_entry[581]`` to ``[523]``), +20.9 ps at TT, +27.9 ps at SS
     - 0
     - 8.2 ps
   * - slew
     - 0.2987 ns at SS, 0.2336 ns at TT, 0.2347 ns at FF
     - 0.32 ns
     - 21.3 ps
   * - capacitance
     - 10.06 fF at SS
     - 23.04 fF
     - 13.0 fF
   * - port-register skew
     - 47.1 ps
     - 58.8 ps
     - 11.7 ps
   * - clock-pin slew, TT
     - 46.37 ps
     - 60 ps
     - 13.6 ps
   * - IR drop
     - 1.759% (12.3 mV)
     - 2%
     - 0.24 points
   * - routing, DRC, LVS
     - 0 router violations; DRC pass (47,412 stock markers not judged); LVS pass
     - clean
     -
   * - equivalence, crossings
     - pass
     - pass
     -
   * - power
     - 70.72 mW at TT, 55.63 of it in the macros
     - none set
     -

The die stays at 48,372.9 um2 (goal at most 48,373); 66,648 cells are placed at the end (fill apart), 8,736 um2
of cells. The worst paths, cell by cell, are in :doc:`rel-5-paths` (written from the chain's sign-off run).

What the two changes did
------------------------

- **Slew.** rel-4's miss was one BUFx10 driving 103 pins. With the 32-sink limit the worst slew is 0.2987 ns at
  SS, at ``_064537_/A2``, 21.3 ps under the limit (rel-4: 0.3313 ns over it); the swap round had one slew driver
  to mend against rel-4's one net of 42 pins over.
- **Hold at the write-data port registers.** The tree put those registers 37.7 ps early at SS, so neither the tree
  stage nor the swap round moved their clock, and hold repair at the tree and global route saw their final
  arrival. Their worst hold at sign-off is no longer the block's worst; the block's worst hold is +8.2 ps at FF.
- **Setup.** +16.2 ps against +4.4 ps, and the worst path is no longer a port path: the clock gates' enables from
  ``axi_wvalid`` are off the list.

Open after this run
-------------------

- The scan-enable leaves of at most 24 flops stay beside the general 32-sink limit; this run does not show
  whether the leaves alone would now meet the slew limit without the grouping, and no run has tested it.
- The read-back markers of eco-2 stay unexplained; the chain has no ECO route.

Release run
-----------

After ``runs/signoff.csv`` was committed (7b405c7) and pulled into the clone, ``make release`` ran
``signoff run signoff/hqs.toml -j 12 --release --out build/signoff-release/hqs`` on the same layout, 02:18 to
02:49 (31:19), beside a clean-clone ``make ci`` at 3 threads, which passed in 22 min 33 s:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hqs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release 1.0 is commit 7b405c7. The lock group reads as not applicable in the clone; ``signoff lock`` in the
project's working folder passed.
