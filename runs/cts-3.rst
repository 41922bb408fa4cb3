cts-3: lower placement density, stopped in hold repair
======================================================

The flow was rebuilt from synthesis with the west ports on their M4 tracks (commit 727f339) and three changes
drawn from :doc:`route-1`: a placement density of 0.45 in place of 0.60, one empty site each side of every cell
from detailed placement on, and less global-route capacity on M2 and M3 (``flow/grt_layers.tcl``, not reached
here). A second copy ran on the derived outline (core 306.72 x 153.36 um). Both were stopped in the clock-tree
stage, because hold repair had stopped converging.

Placement
---------

The control logic now covers the whole region west of the store instead of one dense region (compare
``hqs_grt.png`` of :doc:`grt-1`). Global placement ended at 8,655 um2 of cells (+7.8% over the netlist after
timing-driven resizing), and detailed placement moved cells 0.2 um on average, 21 um at most.

Clock tree and repair
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 315.36 x 157.68 um die
     - derived outline
   * - setup before repair
     - -276 ps, 791 endpoints
     - 
   * - setup after repair
     - +0.05 ps
     - 
   * - hold before repair (20 ps margin)
     - -98.6 ps, 7,374 endpoints, -31.4 ns in all
     - 
   * - hold when stopped
     - -26.8 ps, -0.45 ns in all, after 6,243 buffers
     - -33.7 ps, -0.49 ns in all, after 7,714 buffers

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -98.589 | -31413.578 | u_packet_store.g_read[0].read_slice[59]$_DFF_P_/SI
        8510 |       0 |    6243 |            0 |    +3.6% | -26.804 |   -453.446 | u_packet_store.g_read[0].read_slice[32]$_DFF_P_/SI

Diagnosis
---------

The repair went on adding buffers while the worst and the total stayed where they were, so it was inserting
buffers that fixed nothing and would have gone on to its cap. Almost all hold endpoints are scan inputs. The
chains ran in horizontal bands across the core, and on this placement 4,833 of their 8,220 hops go from the
flops of one clock gate to those of another (a script that reads the chain list and each flop's clock net, on
the placed database). Gated and ungated registers arrive up to 127 ps apart after the tree (:doc:`cts-2`), so
each such hop is a hold repair. The placement of cts-2 had as many such hops (4,952), so the hop count alone
does not explain why this run needed far more buffers than cts-2's 2,318; the spread placement and the padding
may add to it, and this was not measured.

Fix
---

``flow/scan_stitch.tcl`` now builds each chain from whole clock-gate groups, walked nearest first, and splits a
group only where a chain is full. On the same placement that gives 309 hops between groups, for 40 mm of chain
wire against 21 mm (Manhattan distance between consecutive flops). The placement density, padding and layer
settings are kept. The worst hold path is now printed before its repair, for the record. The next run is
:doc:`route-2`.
