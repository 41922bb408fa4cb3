pdn-1: strap pitch, placement density and the frozen outline, judged before the release run
========================================================================================

Three readings that set the flow of the release run, all made before it: the drop of five supply grids on the
frozen outline's floorplan, route-3's router markers against local density, and the floorplan check on the old
outline. None of them routes anything.

Supply grids on the frozen outline
----------------------------------

Route-3's synthesis of the frozen RTL, floorplanned on the frozen outline (``flow/floorplan.py
--core 306.72 153.36``) once for each grid, then ``make ir-estimate`` on each ``2_floorplan.odb``. Each grid
differs from ``flow/pdn.tcl`` of 50294ac only in the lines named. The estimate spreads the cells' power (11.89 mW
at SS from OpenSTA's default activity) over the 6,164 taps and gives the macros the plan's powers (32.8 mW); its
lines, VDD first:

.. code-block:: text

   route-3 grid:  ir_estimate: macros 32.80000000000001 mW, cells 11.889999999999999 mW over 6164 taps
                  Percentage drop  : 0.70 %
                  Percentage drop  : 1.29 %
   chosen grid:   Percentage drop  : 1.10 %
                  Percentage drop  : 1.29 %

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst macro, VSS
     - worst cell, VSS
   * - M5 and M6 at 5.4 um (route-3)
     - 0.70%
     - 1.29%
     - 9.03 mV
     - 6.66 mV
   * - M5 and M6 at 10.8 um
     - 2.24%
     - 2.20%
     - 15.39 mV
     - 8.75 mV
   * - M5 and M6 at 10.8 um; macro grid ``add_pdn_stripe -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4
       -offset 2.7`` and ``add_pdn_connect -layers {M5 M6}``
     - 1.71%
     - 1.66%
     - 11.62 mV
     - 9.10 mV
   * - M5 at 10.8 um
     - 1.42%
     - 1.75%
     - 12.27 mV
     - 7.13 mV
   * - M5 at 10.8 um, and the macro grid's M5 straps as above (chosen, ``flow/pdn.tcl`` of 8b329a6)
     - 1.10%
     - 1.29%
     - 9.06 mV
     - 7.18 mV

The worst point of every grid is the west descriptor macro. The same estimate on route-3's grid read 1.29% on
VSS where sign-off's analysis of the routed block read 1.74% (eco-2), so the chosen grid is expected near 1.75%
at sign-off, under the 2% limit with about 0.25 points to spare. The derivation is in the plan (section Strap
pitch).

Route-3's markers against local density
---------------------------------------

``flow/marker_density.py`` on route-3's routed database and the router's marker reports after its second and
third passes, in 20 um squares (the first report is the one after the second pass, 3,132 markers). The script
stops when it parses fewer markers than a report holds; it did so on its first version, which read only
single-word marker types (2,381 of 3,132), and on a report with one malformed box.

.. code-block:: text

   5_route_drc.rpt-1.rpt: 3132 markers; by type and layer [(('Lef58EolKeepOut', 'M2'), 1149), (('Metal Spacing', 'M3'), 508), (('Lef58SpacingEndOfLine', 'M2'), 266), ...]
     squares with most: (80, 100) 211, (80, 120) 204, (40, 20) 191, (80, 20) 158, (20, 40) 155, (80, 80) 143, (60, 20) 137, (80, 60) 134
   square (um)  markers  cells  pins  hold  cell um2  free um2  density  pins/um2
   (80, 100)  211  1376  5382  3  177.9  400  0.44  13.46
   (80, 120)  204  1460  5658  1  161.5  400  0.40  14.14
   (40, 20)  191  1293  4924  59  209.4  400  0.52  12.31
   (80, 20)  158  1368  5383  24  157.4  400  0.39  13.46
   (20, 40)  155  1261  5260  59  154.0  400  0.38  13.15
   ...
   median over 113 squares: density 0.18, pins/um2 5.05

The squares that hold most markers are the control logic 20 to 40 um west of the store, at 0.38 to 0.52 cell
density and 12 to 14 signal pins per um2, while the median square has 0.18 and 5. Hold buffers are few there
(0 to 59 of some 1,300 cells), so hold repair is not what crowds them: the placer packed the control logic to
its target density of 0.45. The release flow places at 0.38.

Of the same 3,132 markers, 481 lie on M3 against a supply shape (415 of them metal spacing). M3 carries supply
shapes only in the M2 to M5 via stacks under the M5 straps, which is the routing cost that the strap pitch above
weighs.

The floorplan check on another outline
--------------------------------------

``make flow-check`` now holds the die and the core to the frozen outline. On route-3's placed database (the
315.36 x 157.68 um die) it fails, as it should:

.. code-block:: text

   FAIL outline/die: (0.000, 0.000) to (315.360, 157.680) um, frozen (0.000, 0.000) to (311.040, 155.520)
   FAIL outline/core: (2.160, 1.080) to (313.200, 156.600) um, frozen (2.160, 1.080) to (308.880, 154.440)
   2 of the floorplan checks failed

On the release run's placed database (flow of 8b329a6) every check passes, among them:

.. code-block:: text

   PASS outline/die: (0.000, 0.000) to (311.040, 155.520) um, frozen (0.000, 0.000) to (311.040, 155.520)
   PASS outline/core: (2.160, 1.080) to (308.880, 154.440) um, frozen (2.160, 1.080) to (308.880, 154.440)
   PASS utilization: 56.6% with the 20% repair allowance, 53.2% as placed (target 56.0% +- 2.0)
   floorplan checks passed

Eco-2's markers on read-back
----------------------------

Eco-2's first router pass on the swapped route-3 database ended with 2,226 markers (M1 and M2 metal spacing,
1,172 and 1,019) where route-3 had ended with none. Two readings of that run's log and the databases:

- The router ran track assignment again over the guides of every net, not only the two changed ones: 326,053
  vertical and 235,161 horizontal wires, against route-3's 326,047 and 235,151. Its incremental pass then
  visited every tile (45 min), like a full pass.
- The router's own checker (``drt::check_drc``, which takes its box in database units) on one 20 x 20 um box,
  (110, 25) to (130, 45), finds the same 8 markers in route-3's routed database as the router wrote it
  (``5_2_route.odb``, which the router had closed at 0 violations), in the filled database and in the swapped
  one: six M2 end-of-line keep-out and one end-of-line spacing marker at single-net wire ends, and one M3 corner
  spacing. With one cell moved by a site in the same box it finds 12. So markers exist as soon as the routed
  wires are read back from the database, before any ECO edit; neither the filler nor the flavor swaps add any
  there.

The check over the whole block was stopped: two copies took 21 and 23 GB each, and a third was ended by the
kernel's out-of-memory killer. Whether the read-back accounts for all 2,226 markers, and why the router's final
count and its checker disagree on its own wires, is not known. The release chain has no ECO route: its only
post-route ECO is the flavor-swap round, which moves no wire.

Run readback-1 later found both causes: the clock nets' non-default rule applied to their tapered pin vias on
read-back, and the checker's own tile edges in small boxes.
