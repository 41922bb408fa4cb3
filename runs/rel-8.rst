rel-8 and eco1-8: releases 1.0 and 1.1 signed off with the BIST select free in ``func``
=========================================================================================

Commit ba267a2 took the case analysis on the BIST select out of ``constraints/hqs_func.sdc``, which all three
releases read. Release 1.2's sign-off configuration was brought up to it; release 1.0's and 1.1's were not, and
their records in ``runs/signoff.csv`` were from rel-7 and eco1-7, which read the earlier ``func``. From a clean
checkout of 38284a6, ``make signoff`` therefore failed on three items outside the pending list:

.. code-block:: text

   hqs:crossings:unlisted/func: 1 crossings with no [[crossing]] entry: u_mbist.bist_active (clk) to
       u_apb_regs.u_pclk_sync.stage1[1] (pclk)
   hqs:record:excepted_endpoints: 9462, recorded as 9460 (within 0.02)
   hqs:record:exceptions: 13, recorded as 14 (within 0.02)

The flow's own SDC (``constraints/hqs_flow.sdc``) never held the select, so the layout is not affected.

The change
----------

In ``signoff/hqs.toml`` and ``signoff/hqs_eco1.toml`` (commits 9301fb4 and 65beaec):

- the BIST busy flag ``u_mbist.bist_active`` joins the acknowledge, the core's out-of-reset flag and the done
  flag in the synchroniser entry, as in ``signoff/hqs_eco2.toml``;
- the BIST results (``pass``, ``fail``, ``cycles``) become a qualified crossing, whose clock gate the check traces
  to the listed synchronisers in ``func``, and stay of the scheme other in ``bist`` alone, where the case analysis
  holds busy constant.

Before the split, a crossings-only run on this run's tree database (``4_cts.odb``, in a configuration copy that
named it) with the results as qualified in every mode failed 37 items, each in ``bist``, and none in ``func``;
with the split it passed 12 of 12 items.

The records of both releases were written again by the runs below. Only the constraint figures changed:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0: rel-7, rel-8
     - release 1.1: eco1-7, eco1-8
   * - exceptions
     - 14, 13
     - 16, 15
   * - excepted endpoints
     - 9,460, 9,462
     - 9,748, 9,750
   * - timed endpoints
     - 55,031, 55,079
     - 55,031, 55,079

One exception fewer is the removed case analysis, and the 48 timed endpoints more are those that the free select
reaches. Every other figure is the earlier run's: setup +16.16 ps (release 1.0) and +17.27 ps (release 1.1) at SS
in ``func`` and ``bist``, hold +8.23 and +8.20 ps at FF.

The layout report of each run (``make layout-report`` on the sign-off run's parasitics) reads the paths that start
at the BIST select in ``func``:

.. list-table::
   :header-rows: 1

   * - from ``u_mbist.bist_active``, worst slack in ps
     - release 1.0 (rel-8)
     - release 1.1 (eco1-8)
   * - setup at SS: macro pins, grant enable, front end, tracker, other endpoints
     - +71.1, +454.4, +317.2, +275.5, +96.9
     - +68.9, +424.4, +315.3, +274.9, +68.1
   * - hold at FF, worst of every endpoint
     - +30.0
     - +30.0

rel-8: release 1.0
------------------

A clean clone of 9301fb4 ran ``make layout`` at the Makefile's 12 threads from 14:33:56 to 16:31:15 (1 h 57 min
19 s). Beside it ran ``make eco1-synth`` in the same clone (to 15:00) and three crossings-only runs of one thread.
The layout is rel-7's:

.. code-block:: text

   784ed5196c9a7065a2d8c10f9a743705f23739aa  6_final.def   (rel-7: the same)
   8bc8368d34a02062eb80ef49b9339b2057c1a648  6_final.v     (rel-7: the same)

Since the final DEF is rel-7's, ``runs/hqs_routed.png`` and ``runs/hqs_store.png`` stand for this layout; they
were not drawn again. The global route ended with no overflow on any layer. The tree database has the ORFS digest
3a0c9587, as in rel-7, and the router went through rel-7's markers (19,099,
2,593, down to 2, 2 and 0) in 1 h 19 min 01 s against rel-7's 2 h 31 min 51 s. The clone was then brought to
65beaec by ``git pull`` (``signoff/hqs.toml`` and ``signoff/hqs_eco1.toml`` only).

The first ``make signoff SIGNOFF_ARGS=--record``, started beside eco1-8, ended with status 2: its routing check
gave ERROR, since the kernel's out-of-memory killer stopped the openroad session of one DRC tile while both
sign-off runs ran. Every other check of that run passed. The same command alone, from 17:41:36 to 18:01:10 (19 min
34 s, the GDS stream of the layout included), ended with status 0:

.. code-block:: text

   PASS  crossings    12 of 12 items passed
   PASS  slack        60 of 60 items passed
   PASS  exceptions   3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hqs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SPEF SAME PASS

The own checks beside it passed: the netlist simulations, the layout report, the read routes and the hand-off
views. The lock group is not applicable in a clone outside the project's working folder.

With this record in ``runs/signoff.csv``, ``make signoff`` without ``--record`` ran once more in the same clone,
alone, from 18:07:26 to 18:23:57 (16 min 31 s) and ended with status 0:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hqs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SPEF SAME PASS

eco1-8: release 1.1
-------------------

In the same clone at 65beaec, ``make -o layout -o eco1-synth eco1-signoff ECO1_SIGNOFF_ARGS=--record`` ran from
16:43:29 to 17:41:28 (57 min 59 s) and ended with status 0, with rel-8's first sign-off run beside it until
17:24:45. ``-o layout`` keeps make from streaming release 1.0's GDS again while rel-8's run does the same, and
``-o eco1-synth`` keeps the reference netlist that the clone had synthesized at 9301fb4 from the same sources.
The ECO's router went through 2,675, 374, 229, 18, 7, 7 and 0 markers.

.. code-block:: text

   PASS  crossings    12 of 12 items passed
   PASS  frozen       6 of 6 items passed
   PASS  faults       4 of 4 items passed
   PASS  goals        9 of 9 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hqs-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   NDR SPACING PASS
   SPEF SAME PASS

With that record committed (a0cb05e), ``make -o layout -o eco1-synth eco1-signoff`` without ``--record`` ran in
the same clone, alone, from 18:37:51 to 18:56:22 (18 min 31 s; make found the ECO layout up to date) and ended with
status 0:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hqs-eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
   NDR SPACING PASS
   SPEF SAME PASS

The final netlist of release 1.1 has the SHA-1 2c21ee9978cd; eco1-7's was not recorded, so the two layouts were
compared only by their figures, which are equal.

What this run left
------------------

- Two sign-off runs side by side need more memory than the machine's 48 GB in their routing checks.
- Each ``make layout`` streams the GDS again, so two make commands that both reach ``layout`` in one clone must
  not start together: the first start of eco1-8 and rel-8's sign-off did, and both were stopped before either
  reached its sign-off run, and the GDS was streamed again alone.
