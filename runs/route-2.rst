route-2: spread placement, chains by clock gate, the first pass of detailed routing
==================================================================================

The flow of commit 82e4c58 (settings of :doc:`cts-3`, scan chains by clock-gate group) from the global
placement of cts-3, which the new chains do not change, to global route, then detailed routing bounded to its
first pass so that a routed database, a GDS and a whole sign-off run came within the session.

Placement and clock tree
------------------------

Cell area after global placement was 8,655 um2 (+7.8% over the netlist). Cell area over row area in 10 um bins
(a script run on each database, not kept): 12 of 317 bins at 0.5 or more after global route, against 102 in
:doc:`grt-1`. The chains have 309 hops between clock-gate groups.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-3 (chains in bands)
     - route-2
   * - setup before the tree's repair
     - -276 ps, 791 endpoints
     - -269 ps, 849 endpoints
   * - hold before the tree's repair (20 ps margin)
     - -98.6 ps, 7,374 endpoints, -31.4 ns in all
     - -63.0 ps, 4,585 endpoints, -11.8 ns in all
   * - after repair
     - stopped at -26.8 ps hold
     - +0.01 ps setup, +19.61 ps hold with the margin
   * - hold buffers after the tree
     - 6,243 when stopped
     - 5,384, +1.9% of area

The worst hold path before repair came in on ``scan_in[0]``: its budget counts from the mean register arrival
(458 ps) and the first flop of chain 0 is clocked at 535 ps. About 400 ps of hold, at about 30 endpoints with the
worst at ``u_tracker.input_tag[6]/D`` (-28.4 ps), did not move while the repair went on adding buffers for the
margin; a later pass fixed them. Why those endpoints resisted was not read.

Global route
------------

.. code-block:: text

   M2              660214        227256           34.42%             0 /  0 /  0
   M3              980924        402426           41.03%             0 /  0 /  0
   M4              988699        241037           24.38%             0 /  0 /  0
   M5             1221337        231983           18.99%             0 /  0 /  0
   M6              922747         88237            9.56%             0 /  0 /  0
   M7              933570          8835            0.95%             0 /  0 /  0
   Total          5707491       1199774           21.02%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 815160 um
       0* | ... |  -61.803 |   -24625.7 |    -3184.1 |    149 | ...u_ram.u_gate.u_icg/ENA
    final | ... |    0.162 |   -23430.8 |        0.0 |      0 | u_queue_state.eligible\[33\]$_SDFF_PP0_/D
   [INFO RSZ-0032] Inserted 314 hold buffers.

No overflow, setup from -61.8 ps to +0.16 ps after repair, hold met with the margin after 314 more buffers.

Detailed route, first pass
--------------------------

Two attempts with more iterations were stopped to keep the session's time: the first at 8 threads in its first
pass, the second at 10 threads after its first pass, once it had begun a second (the router's last-iteration
count starts at 0, so the value 1 runs two passes). The database of this record comes from a third run with
``HQS_ROUTE_END_ITERATION=0`` on make's command line: the first pass alone, at 10 threads. The three runs
reported the same violation counts at each tenth of the pass.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21452.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    226      0    398      0     22      0      1      0
   EOL                  0   1100      0    137      0    153      0     31      0      3      0      0
   Metal Spacing      169    474      0   1332      0    547      0    279      0     32      0      0
   Recheck             10   2845      0   1696      0    763      0    164      0      7      0      0
   Short                0   1300     55    355     15    393     62    311      3     26      1      1
   eolKeepOut           0   7080      0    509      0    775      0    168      0      9      0      0
   [INFO DRT-0267] cpu time = 08:17:32, elapsed time = 00:51:44, memory = 28293.45 (MB), peak = 30523.14 (MB)
   Total wire length = 693297 um.
   Total number of vias = 752740.
   [INFO ANT-0002] Found 0 net violations.

Against route-1's first pass (32,248 violations, 67 min at 8 threads) this is a third fewer, with M2
end-of-line keep-out errors down from 9,957 to 7,080 and M2 shorts from 3,204 to 1,300, but the pass took nearly
as long: pin access fell from 6 min 45 s to 21 s with the ports on their tracks, while the pass itself stayed at
47 to 52 min, 10 threads being little faster than 8. Most of a pass waits on a few slow regions.

The router's markers in 20 um squares, in tens (north up, west left; the store is the east half):

.. code-block:: text

   0   1  12  10  20  11   4  12   4  12   6   9   7   6  11   4
   3  13  26  44  64  39   4   6   0   1   1   0   4   0   1   0
   3  35  37  78 105  62   1   2   0   1   0   0   2   0   3   0
  25  46  40  43  69  74   6   3   0   2   1   0   2   0   5   0
  20  48  45  50  77  46   6   7   1   3   3   3   5   4  12   0
   8  62  55  40  65  38   7   1   0   1   1   0   1   0   3   0
   2  15  98  68  67  41   4   9   2   9   5   0   8   3   5   0
   0  31  28  30  43  25   0   1   0   0   1   0   4   2   1   0

The violations sit in the control logic west of the store, 300 to 1,050 in
each square there, and hardly at all around the store macros' pins. The first pass of a block of this kind on
this kit leaves tens of thousands of violations for the later passes to clear; this database has them all, so
its sign-off run counts them as misses.

Finish, GDS and sign-off
------------------------

The routed database was filled, reported and streamed by the flow, then ``make signoff`` ran with
``SIGNOFF_ARGS=--record`` (and ``HQS_ROUTE_END_ITERATION=0``, so that the finish stages took this route rather
than routing again): ``signoff run`` on every group in the modes ``func``, ``bist`` and ``shift`` at SS, TT and
FF, the four-state, scan and gate-level simulations beside it, then the layout report. The sign-off run's last
group ended 2,016 s after its start. The record is in ``runs/signoff.csv``.

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 447 s
   OPEN  electrical   13 of 19 items passed, 609 s
   OPEN  slack        58 of 60 items passed, 614 s
   OPEN  clocks       22 of 24 items passed, 1284 s
   OPEN  routing      4 of 38 items passed, 1739 s
   OPEN  drc          3 of 19 items passed, 1924 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row hqs:record: remove the row
   SIGNOFF FAIL hqs (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure, crossings, placement,
   macros, grid, antenna, power, ir, corners, parasitics, record; open: routing, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults

The verdict is FAIL, and every failed group failed on one item alone: a row of ``signoff/pending`` written before
this run for a check that could not run yet ("no final database yet"), under which nothing failed any more. All
their other items passed, so gate-level simulation, equivalence, the RTL bench on the netlist, structure,
crossings, placement, macros, the grid, antennas, power, IR drop, corners and parasitics pass on this layout.
Those rows are gone from ``signoff/pending`` after the run, and the six open groups have rows with their figures.
The next whole run will show whether the verdict is then OPEN.

.. list-table::
   :header-rows: 1

   * - class
     - figure
   * - setup
     - -15.2 ps at SS in ``func`` (13 endpoints, 89 ps in all) and ``bist`` (6); ``shift`` +283 ps
   * - hold
     - +5.5 ps at FF, the worst of the three modes
   * - electrical
     - slew 0.331 ns at two scan inputs (SS), 0.323 ns at seven scan enables (FF), against 0.32 ns
   * - clocks
     - port-register skew 64.8 ps at SS against 58.8 ps, 58 of 1,354 port registers over
   * - routing, DRC, LVS
     - 21,452 router violations; 16 DRC rules broken in the 103 windows drawn; 934 LVS shorts
   * - IR drop
     - 1.74% on VSS, 0.95% on VDD (at most 2%)
   * - power
     - 70.15 mW at TT on the bench's workload, 55.6 mW of it in the macros
   * - crossings, equivalence
     - pass

The worst setup path, from the descriptor macros' quota flag to the queue state's quota register, takes 1.07 ns
from clock pin to D through 23 cells, launched from a register whose clock passes twelve delay buffers the tree builder put
at the root of the register tree to balance it against the macros' gated branches:

.. code-block:: text

   0.5046 ^ u_descriptors.quota_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   0.5740 ^ u_descriptors.quota_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   0.6276 ^ place13212/Y (BUFx3_ASAP7_75t_L)           fanout 21
   ...
   1.5715 ^ u_queue_state.quota_back[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1.5563   data required time
   -0.0152  slack (VIOLATED)

The worst path of each mode and check is in :doc:`route-2-paths`. The routed block is in ``hqs_routed.png`` and
the store with its channels in ``hqs_store.png``, both from ``make flow-image-final``.

Open after this run
-------------------

- A complete detailed route: the first pass took 48 to 52 minutes, and route-1's later passes up to 100
  minutes each, so a full route needs a session of its own started on this global route.
- The -15.2 ps setup miss and the slew misses, by the ECO stage (``make eco``) on a completed route.
- Port-register skew: the tree builder puts the port registers 65 ps from the mean.
- The layouts move to the derived outline (:doc:`outline-1`) once a route on it completes.

The project's own checks in the same ``make signoff``: four-state (synthesized netlist), all 16 chains flushed
(routed netlist), BIST 5,179 cycles with a stuck bit in each macro flagged for that macro alone and grant to
``dsp_valid`` in 3 cycles (routed netlist), and the layout report: 53.53% utilization counting halos (goal 56%,
reported), SLVT 7.82% of 62,628 logic cells (limit 35%), port-register offsets as sign-off found them, and no
clock-path slew limit in the SDC, so clock slew is reported only (141 ps at most, SS). The target ended with
status 2 because the sign-off run failed; every own check passed. The layout report's console table printed
one pin name with a stray suffix (``clkbuf_0_pclk/A_pclk/A`` for shift, SS, pclk) while its facts file holds the
right name; the cause was not found.

The pictures named above are in the repository as of this record's commit; from run rel-1 on, ``runs/hqs_routed.png``
and ``runs/hqs_store.png`` show the layout on the frozen outline.
