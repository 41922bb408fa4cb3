grt-1: global route, and the flow rebuilt from the committed files
==================================================================

Two databases were routed globally. The first continues :doc:`cts-2`, whose placement came from
:doc:`place-2` with the flow mode's half-period budget on ``scan_en`` and ``test_mode``. The second is the
flow rebuilt from a clean copy of commit c8360fd, synthesis included, so every stage read the committed
constraints. That rebuild was stopped after global routing, since two detailed routes do not fit in the
machine's memory together (one takes 34 GB).

.. list-table::
   :header-rows: 1

   * - figure
     - cts-2 continued
     - rebuilt from c8360fd
   * - hold buffers after the tree
     - 2,318
     - 714 (repair left -6.4 ps, closed at global route)
   * - setup after the tree, before repair
     - -155 ps, 349 endpoints
     - -181 ps, 256 endpoints
   * - overflow
     - 0 (18.6% of the derated tracks)
     - 0 (18.8%)
   * - setup at global route, before and after repair
     - -78.0 ps, 499 endpoints, then +0.30 ps
     - -86.4 ps, 340 endpoints, then +0.11 ps
   * - hold at global route (20 ps margin)
     - 408 endpoints, 49 buffers, then +20.0 ps
     - 887 endpoints, 422 buffers, then +20.0 ps
   * - global wire length
     - 763,750 um
     - 769,788 um
   * - stage times (8 and 6 threads)
     - 1,154 s
     - 1,642 s

.. code-block:: text

   cts-2 continued:
   Total          5972907       1110486           18.59%             0 /  0 /  0
       final |  0 | 197 | 6 | 4 | 5 | +0.0% |  0.297 | -23157.0 | 0.0 | 0 | u_tracker.g_group\[2\].group_free\[10\]...
   [INFO RSZ-0032] Inserted 49 hold buffers.
   rebuilt:
   Total          5972845       1120321           18.76%             0 /  0 /  0
       final |  0 | 275 | 12 | 4 | 16 | +0.0% |  0.110 | -23376.8 | 0.0 | 0 | u_packet_store...u_ram.u_gate.u_icg/ENA
   [INFO RSZ-0032] Inserted 422 hold buffers.

Both met setup and hold with no overflow, so detailed routing was started on the first. The worst setup paths
at global route end at the store macros' clock-gate enables and at the tracker's free bits. The rebuild needed half the hold buffers (1,136 against 2,367). Its placement differs from place-2 in the test
ports' budget and in the run itself, and the paths behind the difference were not read.

The pictures of the first database after global route were made by ``flow/image.tcl`` (``make flow-image-final``
takes the same script to the final database): the whole block in ``hqs_grt.png`` and the store with its channels
in ``hqs_grt_store.png``. The collar logic of each slice pair fills the channel beside the macros' pin edges.
