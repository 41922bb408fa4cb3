rel-4: the release chain with short scan-enable leaves and the hold margin on the macros
=========================================================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit bd1c390, 12 threads: the flow from synthesis
through detailed route and filler, the swap round, the finish stages and the GDS, then the sign-off run with
``--record``, the netlist simulations, the layout report, the read routes and the hand-off views. Two changes
against rel-3 fed it:

- the scan-enable tree gives each leaf buffer at most 24 flops (``HQS_SE_FANOUT``): a tile with more is halved
  along the longer side of its flops' box until each group fits, under the tile's buffer. On the placement the
  stitch reported ``scan_en drives 69 tile buffers and 488 leaf groups of at most 24 flops``, against 69 leaves in
  rel-3, whose largest leaf drove 86 ``SE`` pins and missed the slew limit once routed;
- hold repair aims 20 ps above the limit, and 20 ps more on paths into a macro, through 20 ps more hold
  uncertainty on the 22 macro clock pins in the flow's SDC only (rel-3 aimed 30 ps everywhere).

Stage times:

.. list-table::
   :header-rows: 1

   * - stage
     - rel-4
     - rel-3
   * - synthesis
     - 5:46
     - 5:18
   * - floorplan
     - 3:30
     - 2:38
   * - placement
     - 18:35
     - 17:27
   * - tree
     - 22:42
     - 42:43
   * - global route
     - 24:49
     - 20:41
   * - detailed route
     - 2:52:59
     - 3:01:24
   * - filler, extraction, swap round, finish, GDS
     - about 11 min
     - about 19 min
   * - sign-off run (record, in the chain)
     - 23 min
     - 30:22 (own run)

The chain started at 15:31 and reached the GDS at about 19:53 (4 h 22 min); its sign-off run ended at 20:17,
followed by the layout report, the read routes and the hand-off views, and the ``make signoff`` ended at 20:34
with status 2 (the sign-off had failed): 5 h 03 min in all, 3 min over the 5 h aimed at. The hand-off views were
built and every read-back check passed (Liberty views within 1.8 ps of the flat block at 262 slacks, per-corner
SDCs within 0.01 ps at 324). Small side sessions of one to three
threads (timing reads of the tree and global-route databases, a tree stage and a resize stage of the changes below,
and a clean-clone ``make ci`` at 3 threads, which passed in 21 min 35 s) ran beside it; the router's own passes
had the 12 threads to themselves except for the CI run during part of the second pass.

The tree and global route
-------------------------

The tree stage took 22:42 against 42:43. Hold repair found 5,808 endpoints under the margin against 8,728, and
stopped at one endpoint, a register file's read enable, 9.3 ps under its 40 ps aim (RSZ-0064); repair at global
route then took every endpoint to its aim (``final ... 20.004``). Counted by name on the global-route database,
the block holds 8,624 hold buffers against rel-3's 13,567 (rel-1: 7,754), and 66,722 cells against 71,257.

Setup repair did not reach its aim: the tree stage ended at -2.06 ps and global route at -5.74 ps, at the enable
of clock gate ``u_axi_front.g_hold[1].u_gate.u_icg``. That enable comes from ``axi_wvalid`` in the same cycle,
through four SLVT cells and 68 um of wire (Manhattan distance from its driver) to a gate whose clock pin, at the
root of its gated branch, sees the clock 278 ps after the source at SS, against a register mean of about 520 to 545
ps; the wire's 77 ps of slew costs 78 ps of setup time in the ICGx1 (read with placement parasitics on the
global-route database). Global route had no overflow
(23.45% of the resources in use).

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18309.
   [INFO DRT-0267] cpu time = 07:57:23, elapsed time = 00:42:31, memory = 27794.10 (MB), peak = 29936.88 (MB)
   [INFO DRT-0199]   Number of violations = 2703.
   [INFO DRT-0267] cpu time = 11:34:12, elapsed time = 01:00:27, memory = 29277.74 (MB), peak = 33301.59 (MB)
   [INFO DRT-0199]   Number of violations = 1752.
   [INFO DRT-0267] cpu time = 06:53:12, elapsed time = 00:42:38, memory = 28584.09 (MB), peak = 33301.59 (MB)
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0267] cpu time = 03:16:54, elapsed time = 00:21:23, memory = 28447.57 (MB), peak = 33301.59 (MB)
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 30:10:52, elapsed time = 02:50:27, memory = 28447.59 (MB), peak = 33301.59 (MB)

The router took 2 h 50 min against 2 h 59 min, with 4,535 fewer cells; its first pass took 42.5 min against 52.9
(rel-3, slowed by a stray run) and 33.5 (rel-1). Wire length is 750,946 um with 760,904 vias.

The swap round
--------------

Read on the router's database with the flow's own extraction, the round found the port registers under the two
AXI write-data gates 83.5 ps early at SS (window 58.8 ps) and slowed 43 clock buffers below each gate from L to R,
which brought the worst port register to 48.8 ps. Setup stood at +7.51 ps. Hold went from +2.06 to -5.75 ps in
the same reading: the round's skew step delays the capture of the write-data registers, whose inputs come from
``axi_wdata`` with a minimum delay of 0, and the round does not repair hold. One slew driver went to SL
(``place12990``, a BUFx10 to 103 pins), and its pins still read 352 ps.

Sign-off
--------

.. code-block:: text

   FAIL  slack        54 of 60 items passed, 498 s
           fail hold/func/TT: -0.00446 ns (at least 0), axi_wdata[196] to u_axi_front.g_hold[1].data[196]$_DFF_P_/D; 3 of 18245 endpoints miss, by 0.009002 ns in all
           fail hold/func/FF: -0.003969 ns (at least 0), axi_wdata[196] to u_axi_front.g_hold[1].data[196]$_DFF_P_/D; 6 of 18245 endpoints miss, by 0.01054 ns in all
   FAIL  electrical   (slew, every mode and corner)
           fail slew/func/SS: 31 pins over; worst _076898_/A 0.3313 ns (at most 0.32)
           fail slew/func/FF: 42 pins over; worst _076898_/A 0.3516 ns (at most 0.32)
   SIGNOFF FAIL hqs (not signed off): 25 passed; failed: slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The electrical group read as open because ``signoff/pending`` still held rel-3's scan-enable row for it; the
slew that failed is another net's, and the row now names it. The scan-enable pins, rel-3's miss, are off the
list: the 24-flop leaves did what they were for.

.. list-table::
   :header-rows: 1

   * - class
     - worst
     - limit
     - margin
   * - setup, SS
     - +4.4 ps ``func``, +4.5 ps ``bist``, +279.2 ps ``shift``; +143.4 ps at TT
     - 0
     - 4.4 ps, at the enable of ``u_axi_front.g_hold[1].u_gate.u_icg`` from ``axi_wvalid``
   * - hold
     - -4.46 ps at TT and -3.97 ps at FF in ``func`` and ``shift``, -2.74 / -3.91 ps in ``bist``; +0.94 ps at SS
     - 0
     - the miss: 3 (TT) to 6 (FF) write-data port registers, from ``axi_wdata``
   * - slew
     - 0.3313 ns at SS, 0.334 ns at TT, 0.3516 ns at FF at 31 to 42 sinks of ``net12989``
     - 0.32 ns
     - the miss
   * - capacitance
     - 11.98 fF at SS
     - 23.04 fF
     - 11 fF
   * - port-register skew
     - 48.8 ps
     - 58.8 ps
     - 10.0 ps
   * - clock-pin slew, TT
     - 43.69 ps
     - 60 ps
     - 16.3 ps
   * - IR drop
     - 1.76% (12.3 mV)
     - 2%
     - 0.24 points
   * - routing, DRC, LVS
     - 0 router violations; DRC pass (48,051 stock markers not judged); LVS pass
     - clean
     -
   * - equivalence, crossings
     - pass; 121 crossings
     - pass
     -
   * - power
     - 70.85 mW at TT, 55.63 of it in the macros
     - none set
     -

The die stays at 48,372.9 um2 (goal at most 48,373). The netlist simulations passed on the routed netlist: all 16
chains flushed, BIST in 5,178 to 5,179 cycles with a stuck bit in each of the 20 macros flagged for that macro
alone, grant to ``dsp_valid`` in 3 cycles, and the four-state check. The layout report on the record run's
parasitics gives utilization counting halos of 55.67% against the 56% goal (56.43% in rel-3), and 7.94% SLVT
cells. The worst paths, cell by cell, are in :doc:`rel-4-paths`.

Causes and what changed for the next run
----------------------------------------

- **Slew.** ``net12989`` is a BUFx10 (``place12990``, placed by repair at placement) driving 103 pins near the
  north-east corner of the core (x 290, y 143 um). Like rel-3's scan-enable leaf it met the limit at global
  route, where repair estimates a net from its length, and missed it once routed. The routed database holds 289
  signal nets with more than 32 sinks. The flow's SDC now limits every net to 32 sinks (``set_max_fanout``,
  commit 98ef190): on rel-4's global placement the resize stage then found 295 fanout violations and put 504
  buffers in 346 nets, against 115 in 52. Not yet routed.
- **Hold.** The write-data port registers under the two AXI write-data gates came out of the tree up to 82.8 ps
  early at SS. Only the post-route swap round corrected that, after every hold repair, by slowing the clock
  buffers below the gates, which left the inputs from ``axi_wdata`` 4 to 6 ps short of hold. The tree stage now
  puts a delay buffer ahead of each clock gate with early port registers before timing repair (commit c7d8a62):
  in a tree stage run on rel-4's placement, each of the two gates got an HB2xp67, the port skew at SS fell to
  44.9 ps, and hold repair then saw the inputs' final clock arrival. Not yet routed.
- **Setup margin.** The worst setup path is the same gate's enable. The gate delay above also moves the gate's
  clock pin later: in the tree-stage run, both gates' enables left the setup list, and the worst setup became
  ``u_axi_front.stage_bad[0]`` (an input path of 17 SLVT cells from ``axi_wstrb``).
- Reading the port budgets: they count from one register clock pin chosen near the mean arrival. In the sign-off
  report that pin's arrival at SS is 553.9 ps, 34.3 ps after the mean of 519.6 ps that the layout report gives,
  so every input path has that much less time than a budget counted from the mean would leave. Which pin is
  chosen can change from one layout to the next, and every port path's slack moves with it; rel-3's worst setup
  was not a port path, rel-4's is. How far the flow's own choice stood from the mean was not measured in the
  flow's sessions.

A flavor-swap fix for the enable was tried in a side session on the global-route database, with placement parasitics, and rejected: the
gate as ICGx1 L met its enable with 58 ps to spare, but its clock-to-GCLK delay fell so far that the gated
registers moved about 35 ps earlier, hold at a store macro's write data fell to -1.3 ps and setup at the
``aw_q`` registers to -9.4 ps.
