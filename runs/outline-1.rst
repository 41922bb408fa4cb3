outline-1: the derived outline to global route
==============================================

The derived outline (core 306.72 x 153.36 um in a 311.04 x 155.52 um die, 2:1) was taken from synthesis to
global route with the flow of :doc:`route-2`, beside that run, to see whether the frozen RTL fits it before the
layouts move to it. The run stopped after global route by plan; it was not routed in detail.

.. list-table::
   :header-rows: 1

   * - figure
     - route-2 (315.36 x 157.68 um die)
     - outline-1 (311.04 x 155.52 um die)
   * - utilization counting halos at global route
     - 53.5%
     - 55.1%
   * - setup after the tree's repair
     - +0.01 ps
     - +0.60 ps
   * - hold after the tree's repair (20 ps margin)
     - +19.61 ps
     - +15.91 ps
   * - setup at global route, before and after repair
     - -61.8 ps (149 endpoints), then +0.16 ps
     - -77.9 ps (203 endpoints), then +0.02 ps
   * - hold at global route
     - 320 endpoints, 314 buffers, then met with the margin
     - 501 endpoints, 188 buffers, then met with the margin
   * - overflow, track use
     - 0, 21.0%
     - 0, 21.6%
   * - global wire length
     - 815,160 um
     - 811,165 um

Utilization counts cells, taps and macros with their 2 um halos over the core, from ``make layout-report``'s
area step on each global-route database (8,483 um2 of cells, 180 um2 of taps, 17,231 um2 of macros with halos
here). It is under the 56% of the derivation because the cell area after routing, which the derivation used,
included route-1's larger hold repair.

.. code-block:: text

   Total          5519296       1193126           21.62%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 811165 um
       final |       0 |     154 |      17 |      2 |    18 |    +0.0% |    0.021 |   -24107.3 |        0.0 |      0 | u_axi_front.stage_bad\[0\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 188 hold buffers.

The derived outline reaches global route with no overflow and timing met at the flow's estimates, so the frozen
RTL fits it. Detailed routing on it was not run.
