Runs
====

Every run that decided something, newest last. Slack is setup at the SS corner in ``func`` mode with 5% OCV,
10% on the typical-only macro views and ideal clocks, read after global placement. Hold is not judged before the
clock tree. No run has reached routing yet, so overflow, DRC and routed area are not measured.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - place-1
     - 49b2830 (store write path), ``NUM_QUEUES`` 64
     - global placement
     - -187
     - -76.6
     - not judged
     - not routed
     - not run
     - 62,856 cells, 8,028 um2 of cells
     - :doc:`place-1`
   * - synth-sweep
     - 49b2830, ``NUM_QUEUES`` 48, 56, 64
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 54,810 / 58,327 / 62,101 cells
     - :doc:`synth-sweep`
   * - place-2
     - 72855b3, flow of b633567, ``NUM_QUEUES`` 48
     - global placement
     - -0.06
     - -0.0001
     - not judged
     - not routed
     - not run
     - 56,836 cells, 19,248 um2 with macros
     - :doc:`place-2`
   * - cts-1
     - 72855b3, flow of b633567
     - clock tree, repair stopped
     - -426 (propagated clocks, before repair)
     - -30.5
     - -484 ps at the store macros' inputs
     - not routed
     - not run
     - 20,642 um2, 43% of the core
     - :doc:`cts-1`
   * - cts-2
     - 72855b3, flow of this record
     - clock tree and repair
     - +0.55 (propagated clocks, placement parasitics)
     - 0
     - +19.03 ps with the 20 ps margin, 2,318 hold buffers
     - not routed
     - not run
     - +3.1% over cts-1's tree
     - :doc:`cts-2`
