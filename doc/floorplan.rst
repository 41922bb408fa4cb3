Floorplan and power grid
========================

The floorplan follows the data flow of the specification (Floorplan). Packets enter on the south edge, are
written into the 16 store macros in the east part of the core, are read into the read data register between the
two bank rows, and leave on the north edge. The control logic and the four other macros fill the west part.
``flow/floorplan.py`` computes the outline, the macro places, the pins and the channel blockages from the
synthesized netlist, and writes them as Tcl that the flow sources (``macros.tcl``, ``pins.tcl``) with the pin
order (``hqs_pin_order.csv``) under ``build/flow/floorplan/``. The macros are found by their master and the
indices in their instance names, so the scripts hold no instance path.

Outline
-------

The outline is a 2:1 rectangle at 56% utilization counting halos. Each macro counts with a 2 um halo on every
side.

.. list-table::
   :header-rows: 1

   * - macros
     - size (um)
     - with halo (um2)
     - count
     - total (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 953.1
     - 16
     - 15,250
   * - ``fakeram7_256x34``
     - 8.93 x 42.0
     - 594.8
     - 2
     - 1,190
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 395.5
     - 2
     - 791

The cells are taken from synthesis and grown by two allowances:

* Scan turns every ``DFFHQNx1`` (0.2916 um2) into an ``SDFHx1`` (0.3645 um2), 0.0729 um2 a flop.
* Clock tree, hold and setup repair and taps add 20% to the scan netlist. On this kit the cell area has grown by
  8 to 24% from the scan netlist to the routed one, the more the further timing was missed, and we plan for
  timing that is met.

For the synthesis at ``NUM_QUEUES`` = 64 (run ``place-1``) the cells are 8,028 um2 with 9,654 flops, so they
are planned at (8,028 + 704) x 1.2 = 10,454 um2. The core is (17,231 + 10,454) / 0.56 = 49,438 um2, which is
157.2 by 314.4 um. Rows, sites and the M4 and M5 tracks all fall on a 2.16 um grid, so the core is rounded up
to 157.68 by 315.36 um (55.7%). The die adds 2.16 um on the east and west and 1.08 um on the north and south,
which keeps it 2:1 at 319.68 by 159.84 um. The specification fixes the outline at RTL freeze: from the cell area
of the frozen RTL after repair, a 306.72 x 153.36 um core in a 311.04 x 155.52 um die (plan, section Status).
``FLOW_CORE`` holds that core in ``mk/flow.mk`` as the flow's default, so that no later synthesis moves it, and
the CI check holds the die and core to it and compares the placed cells against it.

Store
-----

The store is eight columns, slice 0 west. A column holds slice m of bank 0 in the lower row and slice m of bank
1 in the upper one. Columns are paired so that their pin edges face a 10 um collar channel, where each collar's
multiplexers and compare logic sit next to its macro's pins. Pairs stand back to back 4 um apart, which is two
halos, so no rows are left between them.

* Width: 4 x (2 x 16.72 + 10) + 3 x 4 = 185.76 um, or 189.76 um with the outer halos. That is 60% of the core,
  within the east 62% that the specification allows, and the east column is flush with the core's edge.
* Height: two rows of 42 um and a 20 um middle channel, 104 um. The 53.68 um left over goes 45% to the south
  strip, which holds the AXI4 beat registers and the write data fan-out, and 55% to the north strip, which holds
  the output stage of about 1,800 flops.

A macro's pins lie on its west edge in R0, and its read outputs on the lower 18 um of that edge. The west member
of a pair is mirrored about the y axis to face its pins east. Bank 0 is flipped about the x axis to bring its
read outputs up to the middle channel, so the bank multiplexer and the read data register there are within a
few um of all 16 read ports. ``flow/macro_orientation.csv`` holds each macro's orientation, which
``floorplan.py`` places and the CI check compares.

.. list-table::
   :header-rows: 1

   * - macro
     - west member of a pair
     - east member of a pair
   * - bank 0 (lower row)
     - R180
     - MX
   * - bank 1 (upper row)
     - MY
     - R0

The read routes were measured on the routed layout of run rel-2 with ``make read-routes`` (``flow/read_routes.tcl``),
which follows each of a macro's 64 read outputs through the bank multiplexer to its bit of the read data register
and adds the routed lengths of the nets on the way. A net with several sinks counts whole, so a path's length is
an upper bound.

.. list-table::
   :header-rows: 1

   * - store macros
     - mean path (um)
     - longest path (um)
     - farthest register from its read pin (um)
   * - bank 0, slices 0 to 7
     - 93 to 101
     - 121
     - 104
   * - bank 1, slices 0 to 7
     - 58 to 87
     - 132
     - 80

On rel-3's layout the same measure gave 58 to 101 um on average and 136 um at most, with each register as far from
its read pin as in rel-2.

The read data register is not within a few um of the read ports, as the placement above intends. The placer pulls
its 512 flops north towards the output stage that they feed, so bank 0's paths cross the upper row of macros. The
paths have slack to spare: the worst setup slack into the read data register is 243 ps at SS in func mode with
propagated clocks and rel-2's extracted parasitics (a scratch timing session, not kept), against the block's worst
of 15.7 ps elsewhere. We keep the placement. The long read wires cost no timing, and a register held at the
middle channel would move the same length to its paths into the output stage.

Control side
------------

The two tracker macros stand in the north-west corner, flush with the north and west edges, as a pair around a
10 um collar channel, close to the completion pins. The two descriptor macros are stacked at the south-west
corner, flush with the west edge, with their pins facing east into the control logic and the APB pins above
them. Macros are flush with the core's edges so that no row is left between a macro and the edge.

The collar channels and the middle channel carry partial soft blockages (60% and 70% density). They keep the
placer from packing unrelated logic into the channels, whose mouths overflowed in global routing on other
blocks, and still leave the collars and the read data register their room.

Placement and global route
--------------------------

The cells take about 30% of the core's free rows. At the platform's placement density of 0.60 the control logic
formed one region of 0.5 to 0.8 local density after the tree and repair (10 um bins, run route-1), and most of
the router's first-pass violations were M2 end-of-line and short errors between neighbouring cells. The flow
now places at a density of 0.45, which spreads the control logic over the whole region west of the store (12 of
317 bins at 0.5 or more after global route, against 102 before), and keeps one empty site on each side of every
cell from detailed placement on. Global route sees less capacity on M2 (0.50) and M3 (0.40) and more on M5 to
M7 (0.15) than the platform's even 0.25, set just before global routing (``flow/grt_layers.tcl``) so that the
placer's routability mode keeps the platform's figures. The runs are route-1 and route-2.

Clock tree stage
----------------

The tree stage runs the platform's tree builder with hooks before and after it:

- ``flow/cts_pre.tcl`` estimates clock wires on M5, where the tree is routed, and gives each macro's clock gate the
  ICGx4 cell, since an ICGx1 drives a macro's 25 fF clock pin with 400 ps of slew;
- ``flow/cts_leaves.tcl`` moves every register that the builder left on an upper tree level, or more than 40 um
  from its leaf buffer (``HQS_LEAF_DISTANCE``), to the nearest leaf net of its own tree (17 registers in rel-3,
  13 in rel-4);
- the port budgets are read again, since they count from the mean clock arrival, which exists only now;
- since run rel-4's route, each clock gate above an early port register gets a delay buffer ahead of its clock
  pin, slowed down a ladder of cells while its earliest port register is early and its latest stays inside the
  window, both with a guard band of ``HQS_TREE_SKEW_GUARD`` (15 ps) inside the sign-off's 5% of the period. The
  builder left rel-4's 518 port registers under the two AXI write-data gates up to 82.8 ps early at SS, and those
  gates' clock pins so early that their enables, which come from ``axi_wvalid`` in the same cycle, missed setup
  at global route. In a tree stage run on rel-4's placement beside its route (not routed), each of the two gates
  got an HB2xp67 ahead of it, the port skew at SS fell to 44.9 ps and both enables left the setup list. In run
  rel-5 the builder left the port registers at most 37.7 ps early, inside the window less the guard, and the
  step inserted nothing;
- then setup and hold repair with their margins, and legalization.

Macro and register clocks
-------------------------

The macros are clocked at the same latency as the registers that they exchange data with, or up to 20 ps
earlier, never later. Each direction of transfer sets a limit, and only one of them gains from a late macro:

- Read side. A store macro's read data leaves 240 ps after its clock at SS (218 ps in the typical-only view, with
  the 10% macro derate). The two slice 0 macros hold the packet header, and their outputs feed the refill compare
  into ``u_queue_state.eligible[q]`` in the same cycle, through 759 ps of logic on the worst path. Of the 1,176 ps
  period, less 35 ps of uncertainty and 37 ps of setup, 105 ps are left for the clock, so every picosecond by
  which the macro's clock trails the capturing register's comes off this path. The other 14 store macros feed
  only the read data register and their collars' BIST compare, with at least 247 ps of slack.
- Hold at the macro inputs. The store macros' Liberty view gives every input a hold time of 50 ps, and the write
  data comes from the AXI holding registers through a few gates. A macro clock later than its launching register
  costs hold one for one. The flow's SDC already aims 20 ps higher at the macro pins (section Hold buffers).
- Setup at the macro inputs. This is the only transfer that gains from a late macro clock.

Moving a macro's clock X ps earlier gains X on the read side and on hold at its inputs, and loses X on setup at
its inputs. The two setup figures below balance at about 20 ps early, which sets the bound.

.. list-table::
   :header-rows: 1

   * - limit
     - worst path in rel-7
     - slack
   * - read side, SS setup
     - bank 1 slice 0 ``rd_out[7]`` to ``eligible[42]`` (bank 0 slice 0 has 42.2 ps on the same paths)
     - +16.2 ps, with 88.9 ps of the 105 ps spent on the clock
   * - hold at the macro inputs, FF
     - ``u_axi_front.g_hold[1].data[50]`` to bank 0 slice 4 ``wd_in[50]``, the macro clock 51 ps after the
       register's once the reconvergence credit (16.8 ps) is taken
     - +18.8 ps
   * - setup at the macro inputs, SS
     - ``u_queue_state.g_queue[27].read_count[1]`` to bank 1 slice 5 ``addr_in[0]``
     - +55.7 ps

The tree builder splits the ``clk`` net at its pin into two trees, which its log calls the one for macros (328
sinks) and the one for registers (``clk_regs``, 792 sinks). In the final database the first carries the 276 clock
gates that hang from the top tree, the 22 macro gates among them, and the second the ungated registers, the
``eligible`` bits among them. The builder then balances the two with delay buffers, 95 of them in rel-7 (CTS-0036).
Ten ``BUFx12`` (``delaybuf_85`` to ``delaybuf_94``) stand between the pin and the register tree's root, and the
gate branches with the shortest subtrees get chains of their own. A macro's gate drives only its macro, so its
branch is short: the gate of bank 1 slice 0 sits behind six (``delaybuf_17`` to ``delaybuf_22``) above its leaf
buffer and one more (``delaybuf_16``) below it. Before the macro pins stayed on the tree, the same balancer had put
570 ps ahead of each macro gate and hold missed by 484 ps at every store input (runs cts-1 and cts-2).

On average the signed-off tree meets the plan. Taking each clock pin at the mean of its early and late arrival,
as the port budgets do, the 16 store macros stand close to the registers:

.. list-table::
   :header-rows: 1

   * - clock pins (rel-7)
     - SS (ps)
     - FF (ps)
   * - registers, mean and range
     - 478.2, 431.2 to 533.2
     - 287.4, 256.5 to 321.8
   * - store macros, mean and range
     - 478.7, 432.4 to 499.6
     - 284.9, 256.0 to 299.9
   * - bank 1 slice 0, late and early
     - 523.1 and 461.9
     - 303.4 and 268.5
   * - ``eligible[42]``, late and early
     - 494.0 and 434.2
     - 286.9 and 253.0

The worst read path joins a macro 14 ps after the register mean to a register 14 ps before it, 28.4 ps apart.
The path still pays 88.9 ps (the macro's pin at 0.523 ns late against the register's at 0.434 ns early), because
the two trees share nothing but the clock pin. The 5% derate then applies to both whole branches without any
reconvergence credit, and 60.5 ps of the 88.9 ps are derate. A path inside one tree gets that credit back for its
common part, 33.1 ps on the worst hold path between two dispatch registers under one gate.

We change nothing in release 1.0 for this, and the release 1.1 ECO keeps the tree, so the refill branch keeps its
+16.2 ps. A tree that shares more trunk between the gates and the ungated registers, or moves the slice 0 macros
ahead of the mean, would return part of the 88.9 ps. Neither was tried. The figures above were read from rel-7's
final database and parasitics with the sign-off constraints in a timing session of their own, which gave the
sign-off run's +16.16 ps on the worst path.

Hold buffers
------------

The tree's timing repair inserted 5,384 hold buffers in route-2 (+1.9% of the cell area), all ``BUFx2_ASAP7_75t_R``.
Following each buffer's output to the pins that it reaches (a script run on the tree's database, not kept):
3,341 end at a scan input (``SI``), 524 at a flop's ``D``, 2,167 in logic and 36 at a macro. Most of them
therefore sit on the chains' direct hops from one flop's ``QN`` to the next flop's ``SI``, which have no logic to
delay them. The flow's mode leaves ``scan_en`` free, so these hops get hold repair with the 20 ps margin, and
hold in shift mode is a real requirement on the same tree, so the buffers stay. The likely reason for so many,
not measured hop by hop, is that a hop's clock-to-output delay is smaller than the difference in clock arrival
between the leaf nets that it joins plus the margin; a chain order that follows the clock arrivals would then
need fewer.

The margin that hold repair aims for sets most of this count. Run rel-3 raised it from 20 to 30 ps everywhere,
because hold at a packet-store macro's write data had kept only 3.5 ps at FF in rel-2: the global-route database
then held 13,567 hold buffers against rel-1's 7,754, and the worst hold at sign-off rose only to 8.6 ps, again at
a macro's write data. Paths into a macro lose more between the flow's last repair and the extracted sign-off
(rel-3: 21 ps, from a 30 ps aim to 8.6 ps) than paths between registers (about 13 ps: rel-2's 20 ps aim left
7.0 ps in bist and shift). Since run rel-4 the flow aims 20 ps above the limit on every path and 20 ps more on the
paths into a macro: the flow's SDC gives the 22 macro clock pins 20 ps more hold uncertainty than the clock, and
the clock's own setup uncertainty, since a pin's uncertainty replaces the clock's (``constraints/hqs_flow.sdc``,
section MACRO HOLD MARGIN; the sign-off modes do not read it). On rel-3's tree database this moved the hold slack
at a store write-data pin from 51.25 to 31.25 ps, with its setup slack 317.50 ps both times. The global-route
database of rel-4 holds 8,624 hold buffers, and rel-5's 8,092; rel-5's worst hold at sign-off is 8.2 ps at FF,
between two dispatch registers.

Repair after routing
--------------------

``make eco`` is a scripted round on the routed, filled database (``flow/eco.tcl``). It first extracts the
database in a session of its own (``flow/eco_extract.tcl``; extraction drops the router's patches, so that
session writes no database) and reads the one SPEF at both corners. Then, in order:

- port-register skew (``flow/eco_skew.tcl``): the clock arrival at each register is the midpoint of its early
  and late rising-edge arrival, as in the port budgets, and the window is 5% of the period around the mean over
  all the clock's registers, less a guard band (``ECO_SKEW_GUARD``, 6 ps). Each clock gate above an early port
  register gets a buffer ahead of its clock pin, slowed down a ladder of cells while its earliest port register
  stays early and its latest stays inside the window;
- ``repair_design`` with a slew and capacitance margin (``ECO_SLEW_MARGIN``, 5%), then one split of every net
  still over its slew limit at any corner (``flow/eco_slew.tcl``): the half of its sinks farthest from the
  driver moves behind a new buffer;
- setup repair with a margin (``ECO_SETUP_MARGIN``, 10 ps, as the extraction gives cut layers no resistance)
  and hold repair with a margin (``ECO_HOLD_MARGIN``, 10 ps);
- legalization with the unchanged cells locked, then the wires of every net on a new, resized or moved cell
  are removed, and the router draws them again, then filler.

``ECO_DRY=1`` stops the round before detailed routing. Such a dry run on route-2's first-pass database measured
the port-register skew as sign-off did (-64.8 ps at SS, against a mean of 469.9 ps): all 261 early port
registers were ``u_dispatch.output_entry`` flops under one clock gate, ``u_dispatch.u_output_gate.u_icg``, and
one ``BUFx2_ASAP7_75t_L`` ahead of its clock pin brought the worst to -46.5 ps. The scan-enable leaf net of 81
sinks, over the limit at FF, was split, and setup went from -15.2 to +10.5 ps with 81 resized cells, leaving
267 nets to route again.

On the complete route (run route-3) the round computed the same kind of repairs (one skew buffer, 7 buffers in
4 slew nets, 92 resized cells, 18 hold buffers, 276 nets to route again), but its router was stopped 18 minutes
into the first of the three passes that visit every tile of the block, and its repairs are not in that layout.

The router's schedule makes those three passes incremental on a routed database: they route only the nets
without wires and leave the others in place, but each still visits every tile, about 45 minutes a pass on this
block, and the later passes rip up nets only around markers. ``ECO_ROUTE=steps`` (``flow/eco_route.tcl``) runs
the router a pass at a time: one incremental pass, then the router's own marker passes in order (its passes 3 to
32 without those that rip up every net of a tile), until no marker is left (at most ``ECO_ROUTE_PASSES``). The
round fails if a marker is left. ``make eco-split`` runs the flavor swaps and then such a round with the split
step alone. In run eco-2 it buffered net ``_025547_`` and routed in 2 h 20 min at 12 threads: the incremental
pass reported 2,226 markers over the whole block, nearly all M1 and M2 spacing on wires that the first route
had left clean, and five marker passes cleared them. Run readback-1 found the cause on release 1.0's databases:
648 clock nets carry the tree's non-default rule (double spacing on M1 to M5), the router writes their pin vias and
patches under the default rule (TAPER in the DEF), and on reading them back it holds them to the rule and flags
them against rails, cell obstructions and the nets' own pins. With the rules taken off for the read, three windows
gave 0 markers where they had given 17 to 89. The markers that the router's checker finds in small boxes lie at its
own tile edges, where it reads a via but not the wire beside it, and boxes under 3.5 um give none. Neither is a
fault in the wires. Release 1.1's ECO route does not read the routed wires back into the router at all: it holds
them as fixed shapes (run eco1). The router keeps only a layer's own spacing from such a shape, so a held clock
net's shapes on M3 and above are widened by its rule's extra spacing (0.018 um on M3, 0.024 on M4 and M5, 0.032 on
M6 and M7) for the route, and ``make eco1-ndr-spacing`` checks the rerouted nets against the clock wires afterwards
(run ndr-1: without the widening, eco1-3 left 704 pairs under the rule's spacing). The release 1.0 chain has no
ECO route.

``make eco-swap`` (``flow/eco_swap.tcl``) is a round that changes cells' threshold-voltage flavor alone. The kit's
L, R and SL cells of one size share one layout, so no wire moves and no routing follows. It moves the first
buffer levels below a clock gate with early port registers from L to R until the earliest is inside the window
less the guard band, the drivers of nets over the slew limit to SL, and the combinational cells of the paths
under the setup margin to SL, 20 paths a round, and last the combinational cells of the paths under the hold
margin one flavor slower (SL to L, L to R), 50 paths a round, only where the cell's own setup slack is at least
``ECO_HOLD_SETUP_ROOM`` (25 ps) and undoing a round that takes setup below the smaller of its margin and its
value before; it checks that no cell was added, removed or changed footprint. On rel-4's routed database and
parasitics (a session of its own, not part of rel-4) the hold step took the round's worst hold from -5.75 to
-3.02 ps with 79 cells and left setup at +7.51 ps: the worst path, from ``axi_wdata`` through an input buffer and
a hold buffer already at R, needs new cells. In run rel-5 it made 86 cells one flavor slower, taking the round's
worst hold from -6.68 to -1.19 ps on paths into store macros' write data, where the flow's SDC aims 20 ps above
sign-off.
Both steps read their paths through one procedure (``hqs_path_cells``: the data-path cells of a path report, each
once, registers, clock gates and clock-tree cells left out). Run on rel-5's filled database and parasitics at two
threads, the round with it wrote a database byte for byte equal to rel-5's swap round (12 threads, before the
procedure), with the same log lines; with ``ECO_SETUP_MARGIN=20``, so that the setup step swaps too (4 cells, setup
+16.16 to +20.29 ps), the round before and after the procedure wrote equal databases. ``make layout`` runs the
round again when the content of its inputs changes: the filled database, its scripts and its ``ECO_*`` margins
(a digest of them beside the result, rewritten only when it changes); a margin given on ``make``'s command
line reruns it, and the same margins leave the result in place. A margin that is not a number stops the round
with an error, leaving the result older than the digest so that the next ``make layout`` runs the round again
(the error seen with ``ECO_HOLD_SETUP_ROOM=abc``, which before this check held every cell back without one).
On route-3 (run eco-1) it took setup from -16.2 to +11.5 ps and port-register skew from 66.0 to 51.9 ps with
100 cells, and the whole sign-off then left only the slew of one wire-bound net open.

In the release chain (``make layout``, run rel-1) the swap round is the only post-route ECO. It also moves the
driver of each register clock pin over 68 ps of slew at SS to SL, a threshold set from the one clock pin that
missed sign-off's 60 ps at TT; after the swap that pin still read 60.79 ps (run rel-2).

Pins
----

Pins sit on M5 on the north and south edges and on M4 on the west edge, spread evenly over their span on whole
tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - span (um)
     - pitch (um)
   * - north
     - ``dsp_data`` over the store, 64 bits over each slice's column
     - 512
     - 8 x 20.72
     - 0.32
   * - north
     - ``dsp_valid``, ``dsp_ready``, ``dsp_queue``, ``dsp_owner``, ``dsp_tag``
     - 81
     - 95.0
     - 1.17
   * - north
     - ``cpl_*`` over the trackers
     - 34
     - 26.9
     - 0.79
   * - south
     - ``axi_wdata`` under the store, in byte order
     - 256
     - 189.8
     - 0.74
   * - south
     - the other ``axi_*``, west of the store
     - 86
     - 115.4
     - 1.34
   * - west
     - ``scan_*``, ``test_mode``, ``rst_n``, ``clk``, ``pclk``, ``presetn``, ``apb_*``
     - 119
     - 45.7
     - 0.38

The tightest, 0.32 um on M5, is more than six tracks of 0.048 um. The pin order is part of the hand-off.

Each pin's centre lies on a track of its layer, counted from the die's origin. The core starts 1.08 um above the
die, an odd number of M4 half pitches, so pins snapped in core coordinates would sit 24 nm off their tracks, and
the router would reach each of them by a detour (run route-1). The floorplan check fails any port off its
tracks.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, also over the macros' M4 supply bars
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - mesh
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - mesh
   * - M9
     - vertical
     - 1.0 west, 1.6 over the store
     - 10.8
     - mesh and block pins

Each pitch holds one VDD and one VSS strap. The store draws about 1.4 W/mm2 from its macros alone, so the M9
straps over it are the widest the layer allows without the two-cut rule (1.6 um). The V6 arrays use a cut
pitch of 0.34 by 0.08 um and the V8 arrays 0.114 um, since pdngen's default arrays break the spacing rules on
both. Signals use M2 to M7. The platform gives M8 and M9 no resistance, so ``flow/grid_rc.tcl`` sets the
extraction rules' values wherever the flow analyses the grid.

Supply drop
-----------

The GPU's bumps stand 50 um apart on each rail, VDD at (25, 25) um from the die's corner and VSS offset by half
a pitch in both directions. Each bump is a 16 um pad that feeds every M9 strap of its net under it.
``flow/bumps.py`` writes these as sources for OpenROAD and as feed points on the M9 strap centre lines, 4 um
apart under each pad, for ``signoff/hqs.toml``.

``make ir-estimate`` solves the static drop on the floorplan database with the grid. The macros draw the
specification's 1.8 mW for each store macro and 1.0 mW for each other macro. The standard cells draw OpenSTA's
estimate at the slow corner with its default activity and every clock gate open, spread evenly over the tap
cells, because no cell is placed yet. Sign-off adds each macro view's own clock energy to the macro figures,
so both analyses are estimates on typical-only macro models.

.. list-table::
   :header-rows: 1

   * - run ``place-1``, floorplan with grid
     - VDD
     - VSS
   * - load
     - 32.8 mW macros, 16.3 mW cells
     - same
   * - bumps (feed points)
     - 18 (108)
     - 18 (108)
   * - worst static drop
     - 6.2 mV, 0.88%
     - 9.3 mV, 1.33%
   * - where
     - east edge of the store, between bumps
     - descriptor macros at the south-west corner
   * - limit
     - 2%
     - 2%

The worst node on VSS is the corner farthest from that rail's bumps, where the descriptor macros stand. The
store, at 1.4 W/mm2, stays under 1% on both rails with its wide M8 and M9 straps.

Scan chains
-----------

Synthesis maps every flop to ``DFFHQNx1`` (``DFFHQx4``, which has no scan twin, is barred), and
``flow/scan_swap.tcl`` rebuilds each as an ``SDFHx1`` right after the floorplan. ``flow/scan_stitch.tcl`` then
stitches them after global placement.

* Chains 0 to 14 take the ``clk`` flops by clock-gate group. Flops under different gates arrive at different
  times after the tree (up to 127 ps apart in run cts-2), so each hop of a chain from one gate's flops to
  another's is a likely hold repair on a scan input. The groups are taken by the centre of their flops from
  west to east, a group that does not fit in what is left of a chain is split by location, and within its part
  of a group the chain walks to the nearest flop not yet taken, starting from the scan-in port. On the placement
  of run cts-3 this gives 309 hops between groups, against 4,833 for the horizontal bands used up to run
  route-1, for 40 mm of chain wire instead of 21 mm (Manhattan distance between consecutive flops).
* Chain 15 takes the ``pclk`` flops in the same way.
* The two stages of each synchronizer stay next to each other, first stage first. The synchronizers are found
  from the instances of ``hqs_sync`` and ``hqs_reset_sync`` that synthesis records before the names are
  flattened.
* The four asynchronous stages of the reset synchronizers have no scan twin and stay out of the chains
  (``hqs_scan_unscanned.txt``).
* ``scan_en`` drives one buffer for the flops of each 25 um tile, and repair builds the rest of the tree. A tile
  with more than ``HQS_SE_FANOUT`` (24) flops splits them into groups of at most that many, halving each group at
  the median along the longer side of its bounding box, and each group gets a leaf buffer of its own at its
  centre, behind the tile's buffer. Up to run rel-3 a tile's flops shared one leaf net, which repair kept whole:
  rel-3's worst leaf drove 86 ``SE`` pins in 12 x 8 um, and once routed its far pins missed the slew limit (0.39
  ns at SS against 0.32). On rel-3's placement the grouping gives 488 leaves of 3 to 24 flops, most of 13 to 16,
  under 69 tile buffers. ``make se-groups-test`` runs the grouping procedure on made-up flops (rows, columns,
  rel-3's worst cluster, a full tile, flops on one point) and checks that every flop lands in one group, none over
  the limit, in bands along the longer side, and that the input order does not matter; ``make se-groups-selftest``
  shows it fail with the limit doubled and with halving across the shorter side.
* SDFH has only QN, so every stage inverts. ``hqs_scan_chains.csv`` lists each chain in shift order with the
  number of inversions from ``scan_in`` to each flop, for the scan shift simulation.

.. list-table::
   :header-rows: 1

   * - run ``place-1``
     - flops
     - chains
     - longest
   * - ``clk``
     - 9,513 scan flops, 2 unscanned
     - 15
     - 635
   * - ``pclk``
     - 127 scan flops, 2 unscanned
     - 1
     - 127

The limit is 700 flops a chain.

Flow and checks
---------------

The flow is OpenROAD-flow-scripts on the asap7 platform, configured in ``flow/config.mk`` with hooks in
``flow/``, and driven from ``mk/flow.mk``. ``make synth``, ``floorplan``, ``place`` (through global placement
with the chains stitched), ``cts``, ``route`` and ``finish`` each rerun only the stages whose inputs changed,
under ``build/flow/`` on the 12 threads that the Makefile pins. ``make layout`` is the release chain: the flow
through detailed route and filler, the flavor-swap round on the routed database, then the finish stages. Synthesis runs at the slow corner, and timing repair at the slow and fast
corners with the macros' views in both.

``make flow-check`` holds the placed database to this floorplan: the die and core at 2:1 and equal to the frozen
outline (a 311.04 x 155.52 um die, the core 2.16 um in from its sides and 1.08 um from its top and bottom), utilization counting
halos at 56% within 2 points (the cells grown by the 20% allowance), macros inside the core and at least two
halos apart with no row under a halo, the store's order and place, each macro's orientation against
``flow/macro_orientation.csv``, each port on its edge and on M4 or M5, the 16 chains traced from ``scan_in`` to
``scan_out`` (at most 700 flops, chain 15 ``pclk`` alone, none ending on a synchronizer's first stage, every
SE from ``scan_en``), signals on M2 to M7, and every supply pin on a whole grid.
