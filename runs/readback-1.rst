readback-1: the router's markers on reading release 1.0's wires back
====================================================================

Release 1.1's ECO routes its changed nets on release 1.0's routed database, so the router first reads rel-7's wires
back. In run eco-2 that first pass found 2,226 markers (1,172 M1 and 1,019 M2 metal spacing) on wires that
route-3 had left clean, and the router's checker (``drt::check_drc``) found markers in a 20 x 20 um box of
route-3's own router database (run pdn-1). We read rel-7's router database (``5_2_route.odb``) and its final
database (``6_final.odb``) back with the installed OpenROAD at 4 threads. The whole block takes 21 to 34 GB in
either tool, so the router's pass ran on windows of 40 x 40 and 24 x 24 um, and its checker on boxes.

We found two causes, and neither is a fault in the wires:

- The router's first pass flags the pins and pin vias of the clock nets that carry a non-default rule, because it
  reads their tapered shapes back under the rule. With the rules taken off for the route it finds no marker.
- The router's checker reports markers on shapes that it reads only in part at the edge of one of its tiles. In
  boxes smaller than a tile's reach it finds no marker.

The incremental pass and the clock nets' rule
---------------------------------------------

``flow/readback_check.tcl`` keeps a window of the database (the cells that reach into it, the nets with a pin on
them and the nets whose wires reach into it, each with all its wires). It runs the same first pass as
``flow/eco_route.tcl`` (``drt::step_dr 7 0 3 8 0 8 0.95 3 1``) and counts the markers inside the window less a
2 um margin. With the nets' rules as the database holds them, on the window (100, 20) to (140, 60) um of the
router database:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5420.
   Viol/Layer          M1     M2
   Metal Spacing       53     50
   Min Area          5189    128
   readback: window 102.0 22.0 138.0 58.0 um, damage rules
   readback: incremental pass 89 markers in the window (5420 in all)

The Min Area markers lie outside the window, on the vias of nets whose other pins the cut took out. Every metal
spacing marker (103 of 103) names a clock net with one of the rules that clock tree synthesis gave the tree
(``CTS_NDR_0`` to ``CTS_NDR_312``, on 648 of the 1,837 clock nets). The rule doubles the spacing on M1 to M5, to 36
nm on M1 to M3 against the technology LEF's 18 nm. Each M2 marker touches a VIA12 or VIA23 pad, a patch or a short
wire of that net at one of its pins, and each M1 marker touches one of the net's pins. The router writes these via
pads, patches and wires under the default rule, which DEF shows as TAPER:

.. code-block:: text

   - clknet_0_u_queue_state.g_queue\[15\].slot_gclk ( ... ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_249
     NEW M3 ( 114633 34812 ) VIA34
     NEW M1 TAPER ( 114633 34875 ) VIA12
     NEW M2 TAPER ( 114633 34875 ) VIA23
     NEW M2 TAPER ( 114633 34875 ) RECT ( -23 -9 0 9 )

   violation type: Metal Spacing
           srcs: net:VDD net:clknet_0_u_queue_state.g_queue\[15\].slot_gclk
           bbox = (114.6100, 34.8390) - (114.6470, 34.8660) on Layer M2

The final DEF holds 5,556 tapered statements. The router tapers a ruled net to the default rule at its pins when it
routes, but its reader drops the taper and reads every shape of the net, pins included, under the net's rule. The
pass then finds the pin vias closer than 36 nm to the rails, to the cell's obstructions and to the net's own pins.
The same shapes give no marker under the default rule, in the pass without the rule and in the router's checker.
The window at the ECO's gates gave 64 such markers, and its 106 metal spacing markers all name a net with the rule.
Eco-2's table had the same two rows on route-3's database, and at 64 to 89 markers in 1,296 um2 the block holds
markers in the thousands, so we take eco-2's 2,226 to be these. Eco-2's marker passes then ripped up the nets
around them, clock nets included. The release chain has no such pass.

The check takes the rule off every net that keeps its wires before the router reads the database, and puts it
back after the route. The router writes every net again when it ends, and without the rule a ruled net comes out
with all its shapes tapered (in a first trial the DEF of the 31 ruled nets in the window differed only in TAPER
keywords). So each ruled net's wiring is copied into a wire of the block beforehand, and put back from the copy
after a check that the router left the net's shapes as they were. Over the whole final database, copying and
putting back the wiring of the 648 ruled nets gives the same DEF byte for byte. On the same window:

.. code-block:: text

   readback: window 102.0 22.0 138.0 58.0 um, damage none
   readback: incremental pass 0 markers in the window (5317 in all)
   readback: router's checker 0 markers in 144 boxes
   readback: 0 held nets changed by the router
   readback: PASS

The router's checker at its tiles' edges
----------------------------------------

``drt::check_drc`` on the box (110, 25) to (130, 45) um of the router database reports 14 markers on M2: nine
end-of-line keep-out markers (three at each of three via pads), three metal spacing markers, one end-of-line
spacing marker and one corner spacing marker. Thirteen of them name one net only, for example:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:net14149
           bbox = (113.2070, 31.9320) - (113.2150, 31.9500) on Layer M2

There, ``net14149`` has a VIA12 at (113193, 31941) and an M2 wire to a VIA23 at (113229, 31941). The marker is the
8 nm between the two vias' M2 pads, which the wire fills. The checker splits the block into tiles of 7 gcells
(3.99 um), checks each tile with 0.5 um around it, and reads the shapes within 4 um of it. In a box from x = 113.0
to 113.3 um with its top at y = 32.0 um, the marker appears when the box reaches down to y = 28.40 um and not from
28.44 um. So it comes from the tile from y = 23.94 to 27.93 um, whose 4 um reach ends at y = 31.93 um. The VIA23's
M3 pad and the VIA12's M1 pad reach that line, from 31.927 and 31.930 um, and the checker reads those vias whole,
M2 pads included. The M2 wire starts at 31.932 um, so it is left out, and the checker keeps the marker although
it lies outside the tile that found it. All 67 markers of five 20 um boxes (on M2 to M4, of the same kinds, and a
min-width marker on a 9 nm patch whose via was left out) lie within 40 nm of such a line, at a multiple of
3.99 um plus or minus 0.01 um. The final database gives the same 67 markers.

A box narrower than 3.5 um (the 4 um reach less the 0.5 um checked around a tile) cannot hold both a part of a
tile's checked area and that tile's 4 um line. In boxes of 3 um the checker finds no marker in the five 20 um
boxes (245 boxes, the first on the router database), nor in the three windows (144, 144 and 49 boxes). Run
pdn-1's 8 markers in the first box on route-3's database were of the same kinds, end-of-line markers at
single-net wire ends and one corner spacing, and we take them to be the same.

Other readings were ruled out:

- Patches survive the round trip. The router database holds them as RECT entries of the wire, and the checker
  reads them (the min-width marker above is on one).
- The release route ran with ``-verbose 1 -drc_report_iter_step 1 -droute_end_iter 64`` only, because
  ``DETAILED_ROUTE_ARGS`` replaces the ORFS arguments, and the platform sets no via-in-pin layer or process node.
  The routing layers, M2 to M7, come from the database, for the ECO's call and for the checker alike.
- The database has no generated vias (``Number of DEF vias: 0``), only the technology LEF's.
- Filler and the flavor swaps change nothing here. The checker's markers are the same in both databases, and the
  window at the ECO's gates was read from the final database after ``remove_fillers``.

What the ECO route must do
--------------------------

- Before the router reads the database, copy the wiring of every net with a non-default rule that keeps its wires
  into a wire created on the block, and take the rule off the net. After the route and before the database is
  written, fail if the router changed one of those nets, then put back its rule and its wiring from the copy. The
  sections NON-DEFAULT RULES and WIRES BACK of ``flow/readback_check.tcl`` do this.
- Read ``drt::check_drc`` only in boxes narrower than 3.5 um.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - reading
     - database and area
     - rules kept, or one box
     - rules taken off, or boxes of 3 um
   * - router's first pass
     - ``5_2_route.odb``, window (100, 20) to (140, 60) um
     - 89 (53 M1 and 50 M2 metal spacing over the window)
     - 0
   * - router's first pass
     - ``6_final.odb``, window (45, 30) to (85, 70) um, the eligibility registers
     - 64 (44 M1 and 62 M2 metal spacing over the window)
     - 0
   * - router's first pass
     - ``6_final.odb``, window (52, 40) to (76, 64) um
     - 17 (15 M1 and 18 M2 metal spacing over the window)
     - 0
   * - router's checker
     - both databases, box (110, 25) to (130, 45) um
     - 14
     - 0 (router database, 49 boxes)
   * - router's checker
     - both databases, five boxes of 20 um, the first included
     - 67
     - 0 (the other four on the final database, 196 boxes)
   * - time and peak memory of the check, 4 threads
     - the three windows
     - 15:42 and 8.4 GB, 25:51 and 10.9 GB, 11:52 and 9.2 GB
     - 12:40 and 8.3 GB, 15:17 and 10.7 GB, 10:42 and 9.1 GB

The check fails on a bad input. On the window (52, 40) to (76, 64) um, with the rules kept
(``HQS_READBACK_DAMAGE=rules``) it ends with ``readback: FAIL: 17 markers after the incremental pass``, and with an
M2 obstruction across a wire (``HQS_READBACK_DAMAGE=short``) both readings find the short: ``readback: FAIL: 1
markers after the incremental pass; 1 markers from the router's checker``. The first window gave the same two
failures.

Not checked
-----------

- The whole block. The router's pass read 3,200 um2 of the 47,040 um2 core in two windows (the third lies inside
  the second), and the checker read 4,192 um2 in boxes of 3 um.
- Route-3's database, on which eco-2 ran, was not read again.
- The ECO route itself with these steps. Its new wires then keep only the default spacing from the clock wires,
  not the rule's double spacing, and whether a new wire runs closer than that to a clock wire is not checked.
- The ECO's present way of holding the routed nets as special wires was not run here, so whether the router
  applies a held net's rule to its special wires is not known.
- Sign-off's DRC deck was not run on these shapes. The rule is a routing rule of the tree, not one of the
  technology LEF or the deck, the router's checker finds no marker on the shapes, and rel-7's sign-off had no
  judged DRC marker.
