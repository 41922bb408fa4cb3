rel-1: one make signoff from a clean checkout on the frozen outline
===================================================================

A clean clone of commit 8b329a6 in a new folder, with ``build/`` linked to an empty one, then
``make signoff SIGNOFF_ARGS=--record`` alone: synthesis, the floorplan on the frozen outline, placement, the
clock tree, global and detailed route, filler, the flavor-swap round, the finish stages and the GDS, then
``signoff run`` in the modes ``func``, ``bist`` and ``shift`` at SS, TT and FF with the project's own checks
beside and after it. Every stage ran on the 12 threads that the Makefile pins. No stage was started by hand.

What changed from route-3
-------------------------

Each change comes from a reading of route-3 or of the floorplan (run pdn-1):

- The frozen outline: a 306.72 x 153.36 um core in a 311.04 x 155.52 um die, the flow's default.
- M5 straps at 10.8 um over the cells, with each macro's own M5 straps at 5.4 um; M6 stays at 5.4 um.
- Placement density 0.38, from 0.45.
- Repair before routing with margins: 10% on slew and capacitance, 15 ps on setup (hold keeps 20 ps).
- No ECO route: the only post-route ECO is the flavor-swap round, which moves no cell and no wire.

Before routing
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-3 (315.36 x 157.68 um die)
     - rel-1 (311.04 x 155.52 um die)
   * - repair at placement (slew and capacitance)
     - 
     - 93 slew and 1 capacitance violation at the 10% margins; 226 buffers in 92 nets, 67 cells resized
   * - setup after the tree, before and after repair
     - -269.4 ps (849 endpoints), then +0.01 ps (margin 0), 475 s
     - -291.6 ps (1,678 endpoints under the 15 ps margin), then +13.9 ps (2 endpoints still under it), 911 s
   * - hold after the tree's repair (20 ps margin)
     - +19.6 ps
     - +17.7 ps, 364 hold buffers, 451 s
   * - setup at global route, before and after repair
     - -61.8 ps, then +0.16 ps
     - -87.0 ps (304 endpoints under the 15 ps margin), then +15.0 ps
   * - hold at global route
     - 314 buffers
     - 479 endpoints, 96 buffers
   * - overflow, track use
     - 0, 21.0%
     - 0, 23.1% (M2 38.8%, M3 45.3%, M4 30.0%, M5 19.2%, M6 8.6%, M7 1.1%)
   * - global wire length
     - 815,160 um
     - 873,085 um

The lower placement density spread the logic: 7% more global wire than outline-1 on the same outline (811,165
um at 0.45), and a worse setup start after the tree. Repair met the 15 ps margin at both stages.

.. code-block:: text

   Total          5577893       1289822           23.12%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 873085 um
       final |       0 |     286 |       21 |      5 |    38 |    +0.0% |   15.009 |   -23798.9 |        0.0 |      0 | u_queue_state.port_back\[21\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 96 hold buffers.

Detailed route
--------------

The router ran its own schedule (last iteration 64) at 12 threads and stopped after the seventh pass with no
violation left. Its own lines:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 19334.
   [INFO DRT-0267] cpu time = 06:23:38, elapsed time = 00:33:28, memory = 27169.63 (MB), peak = 29768.27 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 2607.
   [INFO DRT-0267] cpu time = 10:43:36, elapsed time = 00:55:34, memory = 31418.21 (MB), peak = 34212.23 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 1666.
   [INFO DRT-0267] cpu time = 05:51:30, elapsed time = 00:34:59, memory = 31109.22 (MB), peak = 34773.44 (MB)
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0267] cpu time = 02:58:58, elapsed time = 00:19:24, memory = 30605.96 (MB), peak = 34773.44 (MB)
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0195] Start 5th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 740245 um.
   Total number of vias = 750287.
   [INFO DRT-0267] cpu time = 26:36:30, elapsed time = 02:30:36, memory = 30606.02 (MB), peak = 34773.44 (MB)

.. list-table::
   :header-rows: 1

   * - pass
     - route-3, 8 threads
     - rel-1, 12 threads
   * - first (every tile, all nets ripped up)
     - 21,452 violations, 53 min, 6:53 h of CPU
     - 19,334, 33 min, 6:24 h
   * - second
     - 3,132, 83 min, 10:52 h
     - 2,607, 56 min, 10:44 h
   * - third
     - 2,285, 62 min, 7:56 h
     - 1,666, 35 min, 5:52 h
   * - fourth (markers only)
     - 21, 36 min, 4:25 h
     - 21, 19 min, 2:59 h
   * - the whole route
     - 4 h 03 min, 30:40 h of CPU, 32.1 GB peak
     - 2 h 31 min, 26:37 h of CPU, 34.8 GB peak

Most of the time saved is the thread count (12 against 8); the CPU time fell by 13%, and the second and third
passes, which rip up every net of each tile that holds a violation, started from 10% and 17% fewer violations. ``flow/marker_density.py``
on the report after the second pass:

.. code-block:: text

   5_route_drc.rpt-1.rpt: 2607 markers; by type and layer [(('Lef58EolKeepOut', 'M2'), 1113), (('Lef58SpacingEndOfLine', 'M2'), 246), (('Metal Spacing', 'M3'), 210), ...]
     squares with most: (60, 20) 109, (40, 40) 105, (80, 60) 99, (80, 80) 92, (100, 120) 89, (20, 40) 87, (80, 20) 87, (80, 120) 75
   square (um)  markers  cells  pins  hold  cell um2  free um2  density  pins/um2
   (60, 20)  109  1245  4524  55  173.2  400  0.43  11.31
   (40, 40)  105  1241  4764  124  146.3  400  0.37  11.91
   (80, 60)  99  1184  4679  0  138.0  400  0.35  11.70
   ...
   median over 111 squares: density 0.24, pins/um2 6.19

.. list-table::
   :header-rows: 1

   * - after the second pass
     - route-3
     - rel-1
   * - markers
     - 3,132
     - 2,607
   * - most in one 20 um square
     - 211
     - 109
   * - cell density and pins per um2 in the ten worst squares
     - 0.38 to 0.52, 11.7 to 14.1
     - 0.30 to 0.43, 10.9 to 11.9
   * - on M3 against a supply shape (metal spacing)
     - 481 (415)
     - 173 (151)
   * - M2 end-of-line keep-out
     - 1,149
     - 1,113

The strap pitch took two thirds of the markers at the via stacks away, and the lower density halved the worst
square. The M2 end-of-line keep-out markers, the largest class, did not fall: they sit at the cells' pin
access on M2 wherever the logic is dense, and neither change reaches them.

The flavor-swap round and the first stop
----------------------------------------

The round read the router's filled database and its own extraction of it, and swapped 10 cells: three clock
buffers under port-register clock gates from L to R, and seven cells of the paths under its 10 ps setup margin to
SL. Its own lines:

.. code-block:: text

   eco-swap: before the round
   worst slack max -3.87
   worst slack min 1.29
   eco: port skew slow: worst -57.1 ps at u_axi_front.g_hold[0].data[91]$_DFF_P_/CLK, mean 483.8 ps, window 58.8 ps
   eco-swap: clock gate u_axi_front.g_hold[0].u_gate.u_icg: 19 early port registers, 5 buffer levels
   eco-swap: clock gate u_axi_front.g_hold[1].u_gate.u_icg: 9 early port registers, 5 buffer levels
   eco-swap: clock gate u_dispatch.u_output_gate.u_icg: 4 early port registers, 5 buffer levels
   eco: port skew slow: worst -49.8 ps at u_axi_front.g_hold[0].data[91]$_DFF_P_/CLK, mean 484.9 ps, window 58.8 ps
   eco-swap: setup round 0: worst -3.87 ps, 7 cells to SL
   eco-swap: setup after the swaps: worst 15.74 ps
   Error: eco_swap.tcl, 164 invalid bareword "getWidth"

The routed layout came out at -3.9 ps of setup at the flow's extraction, 19 ps below the 15 ps that repair had
left at global route, and no net over its slew limit. The round then stopped in its footprint check, which had
one bracket too few; the check runs only for a cell whose flavor changed, and eco-2's swap round had changed
none, so it had never run. The ``make signoff`` from the clean checkout had run 3 h 58 min to that point. The
bracket was mended in 4c0c47a, and ``make signoff`` was started again in the same folder: make found every stage
through filler up to date and went on from the swap round, which gave the same swaps and wrote its database:

.. code-block:: text

   eco-swap: 10 cells changed flavor, no cell added, removed or moved
   eco-swap: after the round
   worst slack max 15.74
   worst slack min 3.53

First sign-off of the layout
----------------------------

``signoff run`` (the rest of that ``make signoff``, flow of 4c0c47a):

.. code-block:: text

   ERROR ir           1 of 2 items passed, 908 s
           error drop/VSS: power.sources: ['M9', 57.16, 156.0] lies on no wire of VSS
   FAIL  clocks       21 of 24 items passed, 1494 s
           fail slew/func/TT: 64.375 ps (at most 60), u_queue_state.credit_q[10]$_DFF_P_/CLK; 1 of 8240 pins over
   PASS  drc          3 of 3 items passed, 1548 s
           note: the deck ran on 103 of the die's 512 windows; --seed draws others
           note: 48025 markers lie in 17 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL hqs (not signed off): 25 passed; failed: ir, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Two misses, each with its cause:

- IR drop, VSS: the bump points in ``signoff/hqs.power.toml`` were still those of the 315.36 x 157.68 um die,
  and one row of VSS points at y = 156 um lies above the new die's top edge (155.52 um). ``make power-sources``
  on the frozen outline's floorplan dropped those 20 points (f18b758). VDD passed at 1.378%.
- Clock-pin slew: one register clock pin, ``u_queue_state.credit_q[10]$_DFF_P_/CLK``, at 64.4 ps at TT against
  60. The tree builder hung that register alone on a level-3 net, ``clknet_3_3_0_clk_regs``, whose other eight
  sinks are tree buffers: the register sits at (58.3, 117.7) and its driver, ``clkbuf_3_3_0_clk_regs``
  (``BUFx8_ASAP7_75t_L``), at (34.7, 91.5). The flow read 81.3 ps there at SS; the next worst clock pin read
  57.3 ps. In a scratch session on the swapped database the driver's SL flavor took the pin to 73.8 ps at SS
  (about 58 ps at TT by the same ratio) and left the worst setup and hold slack unchanged. The swap round now
  swaps the driver of every clock pin over 68 ps at SS (3d91ced).

Everything else passed in that run: setup +15.7 ps at SS in ``func`` (+19.7 ``bist``, +305 ``shift``), hold
+3.5 ps at FF, slew 0.289 ns at SS and 0.3006 ns at FF against 0.32, capacitance 12.7 fF against 23.0,
port-register skew 49.8 ps against 58.8, routing with no violation, DRC, LVS, crossings, equivalence, power
(70.73 mW at TT) and the netlist simulations.

Stage times
-----------

Every stage at 12 threads, from the flow's own log of each stage (``Elapsed time``), the swap round's from its
files' times, and the sign-off run's from its own group times:

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - peak memory
   * - synthesis (canonicalize, Yosys, ODB)
     - 6 min 0 s
     - 0.8 GB
   * - floorplan, macros, taps, grid
     - 3 min 2 s
     - 1.0 GB
   * - placement (I/O, global, resize, detailed)
     - 20 min 7 s
     - 1.6 GB
   * - clock tree and its repair (setup 911 s, hold 451 s)
     - 29 min 9 s
     - 1.9 GB
   * - global route and its repair (801 s)
     - 20 min 10 s
     - 3.1 GB
   * - detailed route
     - 2 h 33 min 2 s
     - 34.8 GB
   * - filler
     - 38 s
     - 1.1 GB
   * - extraction for the swap round, the swap round
     - about 1 min 30 s and 2 min
     - 
   * - density fill, final report, GDS
     - 24 s, 8 min 34 s, 20 s
     - 3.4 GB
   * - ``signoff run`` (all groups; the netlist simulations beside it)
     - 27 min 19 s to its last group
     - 
   * - layout report
     - about 11 min
     - 

The first ``make signoff`` ran 3 h 58 min 10 s from the clean checkout to the stop in the swap round; the
second, from the swap round on, 53 min 30 s. Together 4 h 51 min 40 s, in which the extraction and the swap round
ran twice (about 3 min). The synthesis through filler took 3 h 54 min of it; detailed routing is 65% of that.

The layout report of the same ``make signoff`` (flow of 4c0c47a, and again in rel-2): utilization counting halos 55.53% at the frozen
outline (goal 56%), 54.53% with the halos clipped to the core, SLVT 7.92% of 65,383 logic cells, port-register
offsets -49.8 to +40.4 ps at SS against 58.8. The layout pictures ``runs/hqs_routed.png`` and
``runs/hqs_store.png`` are of this layout (``make flow-image-final``); they differ from rel-2's final layout by
one cell's flavor.

The next run is :doc:`rel-2`.
