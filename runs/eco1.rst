eco1: release 1.1 as an ECO on release 1.0's routed database
=============================================================

Release 1.1 stops a queue whose doorbell overran (Interface specification, section Overrun). The RTL change is
``eco/rtl.patch``: both eligibility branches take ``serve = enable & ~overrun`` in place of the enable, and a
QSTATUS write clears the flag only when its data ``[7:0]`` equal the selected queue's doorbell index. The layout
change is ``make eco1-layout`` on release 1.0's final database, in ``build/eco1/flow``:

- ``flow/eco1_edit.tcl`` adds the gates and places them with every other cell locked, computes pin access, and
  takes the wires and guides off every net that gained or lost a pin;
- ``flow/eco_hold_wires.py`` holds every other routed net as fixed shapes (a special wire that repeats its wire
  shape for shape, the clock tree's widened by its non-default rule's extra spacing from M3 up) with its own wire
  detached, and takes the wires off the signal nets that pass over a new gate's pins;
- ``flow/eco1_route.tcl`` routes the nets without wires (global and detailed route);
- the held nets take their own wires back, ``flow/eco1_fill.tcl`` fills and checks, and the release's finish
  stages write the final database, the extraction and the GDS.

Every run started from a copy of rel-7's final database, which is release 1.0's layout: rel-7 rebuilt rel-5's
layout exactly, and the release check of 75962de gave the same netlist (SHA-1 8bc8368d34a0).

Where the term enters
---------------------

On release 1.0's database the worst setup path ends at ``eligible[42]`` through the refill select and the final
AOI21 (+16.2 ps at SS), so no gate could go in series there. Each queue's enable register reaches the eligible bits
through two kinds of gate input: one input of the granted-queue multiplexer of the refill branch (an OA22 that
reaches 48 eligible bits) and one of the queue's own ordinary check (an OR5 or similar). Gating the enable there
stops both branches at once, and the refill data input stays as it is. The edit script traces every gate input
behind each enable register to the registers it reaches and moves only the inputs that reach nothing but eligible
bits; the descriptor read-back and the BIST start check keep the enable. It read these slacks on release 1.0's
database with its extraction before the edit (``eco1_1_edit.log``):

.. list-table::
   :header-rows: 1

   * - inputs
     - count
     - worst setup slack
     - worst hold slack
   * - enable inputs of the eligible cones (81 see ``~enable``, 15 see ``enable``)
     - 96
     - 486.5 ps; queue 42's: 572.8 ps at the multiplexer, 723.5 ps at the ordinary check
     - 66.8 ps
   * - clear request inputs (one NOR2 per overrun flag's clear decode)
     - 48
     - 616.4 ps
     - 150.7 ps
   * - ``status_word[7:0]`` at ``status_q``, the QSTATUS multiplexer's doorbell index bits
     - 8
     - 170.7 ps
     - 22.8 ps

An input that sees ``~enable`` takes ``~enable | overrun`` from an OR2 and an inverter on the flag register's QN,
one that sees ``enable`` takes an AND2 with the QN. From eco1-5 on, the QN reaches both through a BUFx2 placed
beside the flag register (section Slew). The clear compares ``desc_wdata[7:0]`` (the captured write data, QN) with
``status_word[7:0]`` in eight XNOR2 (high on a mismatch), two OR4 and an OR3 that takes the request register's
place as the root of its buffer tree; the register's scan output stays on its own QN. That is 170 gates: 48 BUFx2,
48 inverters, 48 OR2, 15 AND2 and 11 for the compare (122 without the buffers, in eco1-1 to eco1-4). No register
is added, and no start cell is moved, resized or removed.

Routing only the changed nets
-----------------------------

The router reads a routed database's wires back and visits every tile in its first passes, which took 45 min a
pass in run eco-2. Here every routed net that the ECO does not change is made a special net whose special wire
repeats its wire shape for shape, so that the router takes it for a fixed obstruction and routes only the nets
without wires. Four things had to be found on the way, each on a copy of the database:

- The router's write-back crashed (``dbITerm::setAccessPoint`` in ``io::Writer::updateDbAccessPoints``) on the
  access points that the release route had stored. Pin access is now computed in the edit session, for every cell,
  before the nets are held, and the router takes it as it is (``-no_pin_access``).
- Held wires that cross a new gate's pins left shorts that the router could not remove (eco1 serve gate of queue 39
  against a held M2 wire, two M2 shorts from iteration 5 to 16). The hold script now takes the wires off every net
  with an M1 or M2 shape within 0.04 um of a new gate's pin (184 nets), and the router routes them as well. Taking
  them off near every pin of every changed net (722 nets) instead left three end-of-line markers at a freed net's
  own pin.
- The router deletes the wiring of every net when it writes its result, the held ones included: a first complete
  route ended with 67,487 nets without wires. The held wires now wait detached from their nets while the router
  runs, and are attached again after it. On a test with three nets routed again, all other 67,796 nets came back
  with the same wire encoding, opcode for opcode, as release 1.0's.
- A gate named like its output net gave a netlist that Yosys would not read (run eco1-1); gates are now named
  ``eco1_u_*``.
- The router keeps only a layer's own spacing from a special wire, so the clock tree's non-default spacing was lost
  next to held clock wires (run ndr-1, below). The hold script now widens a held clock net's shapes on M3 and
  above by the rule's extra spacing; the net's own wire, which it takes back after the route, is not widened.
- In eco1-3 six clock nets had shapes on M1 or M2 within 0.04 um of a new gate's pin and were routed again with
  the freed signal nets. A clock net there now stops the hold script; in eco1-5 and eco1-6 none was there.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - start
     - what it showed
   * - eco1-1
     - the ECO scripts of 4c24da4 less the gate renaming
     - routed and finished (0 router violations after 7 iterations), but gates and nets shared names, so the
       netlist checks could not read the netlist, and 121 nets had no parasitics. Setup missed by 418 ps from
       ``c_addr`` through the QSTATUS multiplexer and the compare to the overrun flags.
   * - eco1-2
     - 4c24da4 with the gates renamed, sign-off of 1169594
     - 22 min 25 s to the GDS; 27 groups passed, failed slack (-17.1 ps, see below), goals (433 nets routed
       again against a first bound of 320) and record (no row yet). The hand-off SDC check refused ``get_cells``.
   * - eco1-3
     - cf8ceaa, ``make -o layout eco1-signoff ECO1_SIGNOFF_ARGS=--record`` in a fresh clone on rel-7's build
     - SIGNOFF PASS in 1 h 02 min 34 s from release 1.0's final database, the own checks passing; below

The clear's paths
-----------------

In eco1-1 the clear's compare hung on the QSTATUS multiplexer's output, whose address path from ``c_addr`` through
the decode and buffer trees arrives at 1.44 ns, and missed by 418 ps:

.. code-block:: text

   u_apb_regs.c_addr[3]$_SDFF_PP0_/QN ... _073770_/Y (OR3x1_ASAP7_75t_R)       1.4366
   eco1_clear_mismatch_6/Y (XNOR2x1_ASAP7_75t_L)                               1.4845
   eco1_clear_mismatch_any_1/Y (OR4x1_ASAP7_75t_R)                             1.5470
   eco1_clear_n/Y (OR3x1_ASAP7_75t_R)                                          1.6679
   ... u_queue_state.overrun[13]$_SDFFE_PP0P_/D                                1.9788
   -0.4182   slack (VIOLATED)

The queue address and the write data are captured when the access is accepted, and the clear request rises one
cycle later, so both are held for two cycles at the edge where the clear acts. ``constraints/hqs_eco1.sdc`` gives
those paths two cycles (setup 2, hold 1), and the assertion ``clear_inputs_stable`` in the patched
``hqs_queue_state`` checks in every bench run that neither moved in the cycle before a clear. The assertion fired
when a scratch copy fed the compare from the QSTATUS word (``BENCH FAIL ... APB 81c reads 0000030b`` and
``Assertion failed in hqs_tb.dut.u_queue_state.clear_inputs_stable``, run ``apb``). The doorbell index keeps one
cycle, and in eco1-2 that path missed by 17.1 ps at SS (21 endpoints, 0.19 ns in all):

.. code-block:: text

   u_queue_state.g_queue[13].doorbell_index[1]$_DFF_P_/QN                      0.6829
   _073930_/Y (OR3x1_ASAP7_75t_R)                                              0.9169
   eco1_u_clear_mismatch_1/Y (XNOR2x1_ASAP7_75t_L)                             1.0074
   eco1_u_clear_mismatch_any_0/Y (OR4x1_ASAP7_75t_R)                           1.0976
   eco1_u_clear_n/Y (OR3x1_ASAP7_75t_R)                                        1.2304
   ... u_queue_state.overrun[13]$_SDFFE_PP0P_/D                                1.5725
   -0.0171   slack (VIOLATED)

The compare's eleven gates were then taken in SLVT at larger drives (XNOR2x2, OR4x2, OR3x4) for eco1-3.

What eco1-3 left: clock spacing, clock wires and slew
-----------------------------------------------------

Reading eco1-3's result against release 1.0 found three things that its sign-off does not judge or that cost
margin. Each was mended in the ECO scripts of c577208 and 9c8b01e: eco1-5 tried the first on rel-7's database,
and eco1-7 built release 1.1 with the second on release 1.0's layout rebuilt from a clean checkout (eco1-6).

*Clock spacing (run ndr-1).* The clock tree's nets carry a non-default rule of double spacing (``CTS_NDR_*``:
0.036 um on M1 to M3, 0.048 on M4 and M5, 0.064 on M6 and M7, against the layers' own 0.018, 0.024 and 0.032).
The hold script made every held net a special net, and the router keeps only a layer's own spacing from a special
wire. ``flow/ndr_spacing.py`` measures each rerouted net's shapes (wire segments and via enclosures) against the
shapes of every net with a rule on the same layer; a pair on M3 or above closer than the rule's spacing fails, and
pairs on M1 and M2, where the tree's wires taper to the layer's own rule at their sinks, are listed. Run ndr-1 read
both final databases for eco1-3's 434 listed nets:

.. list-table::
   :header-rows: 1

   * - database
     - pairs under the rule's spacing
     - side by side
     - verdict
   * - release 1.0 (rel-7), the 311 listed nets that exist there (``--allow-missing``)
     - 1 on M2
     - 0.03 um
     - NDR SPACING PASS
   * - eco1-3
     - 24 on M2, 375 on M3, 257 on M4, 66 on M5, 6 on M6: 704 failing, on 72 nets beside 109 clock nets
     - 2.6 um on M2, 22.3 on M3, 94.5 on M4, 24.8 on M5, 1.5 on M6
     - NDR SPACING FAIL

None of them is closer than the layer's own spacing, so DRC and the router passed. The check is now part of
``make eco1-signoff``, and ``make eco1-ndr-spacing-selftest`` asks for twice the rule's spacing and must fail.

*Clock wires.* Six of the 184 nets that eco1-3 freed over new gates' pins were clock nets (five leaf nets and
``clknet_0_u_arbiter.grant_gclk``, a gated clock's root with the rule), read from its list of freed nets against
its database. The tree's cells and connections stayed (frozen ``clock_tree`` passed) and the clock-pin slew and
port-register skew did not move, but their wires were routed again. The hold script now stops on a clock net
there, and it did so in the first start of eco1-6's ECO (``eco-hold: the clock net clknet_leaf_77_clk_regs passes
over a new gate's pin``), although eco1-5 had placed no gate there; that start's edit log was removed by the next
one, so where its gates stood is not known. Since 9c8b01e the edit script blocks every clock net's M1 and M2
shapes, widened by 0.04 um, while it legalizes the new gates (44,505 blockages), and removes the blockages after.
In eco1-7 the 170 gates took the same places as in eco1-5, and the 238 freed nets were eco1-5's.

*Slew.* The worst slew of eco1-3, 0.312 ns at SS, was at ``eco1_u_serve_43/B``: the overrun register's QN, an
``SDFHx1`` output, drove its original loads and the new inverter and AND2 at the queue's eligibility logic. Each
overrun register now drives one BUFx2 placed beside it, which drives the new gates.

.. list-table::
   :header-rows: 1

   * - run
     - start
     - what it showed
   * - eco1-4
     - the hold script's widening alone (working copy), ``make -o layout eco1-layout THREADS=3`` on rel-7's
       database, beside eco1-6's release 1.0 layout
     - 45 min 24 s to the GDS; the router went 2,342, 274, 173, 9, 4, 4, 0 markers; an earlier form of the check
       found no pair under the rule's spacing on M3 and above, and 23 on M2
   * - eco1-5
     - the ECO scripts of c577208 (the hold script's opening comment was rewritten after this run), the same way
     - 50 min 18 s to the GDS; 170 gates, 298 changed nets and 238 freed, no clock net among them; the router went
       2,675, 374, 229, 18, 7, 7, 0; ``NDR SPACING PASS`` (35 pairs on M2, 5.49 um side by side, none from M3 up);
       a timing session with the kit's SS views and ``func``'s SDC on its extraction read the worst slew at
       ``_064537_/A2``, 0.2987 ns, release 1.0's worst pin and figure, and 0.222 ns at worst on a new gate's input
   * - eco1-6
     - a clean clone of 7a41af4, ``make eco1-signoff ECO1_SIGNOFF_ARGS=--record``, stopped when its ECO began;
       then the clone brought to c577208 and the same command again
     - release 1.0's layout from a clean checkout in 3 h 37 min 33 s, equal to rel-7's (below); the ECO of
       c577208 stopped in the hold step on a clock net beside a new gate's pin
   * - eco1-7
     - the same clone brought to 9c8b01e, ``make eco1-signoff ECO1_SIGNOFF_ARGS=--record``
     - release 1.1: SIGNOFF PASS hqs-eco1 (29 groups), every own check, NDR SPACING PASS and SPEF SAME PASS, in
       1 h 01 min 20 s from release 1.0's final database; below

eco1-3
------

A fresh clone of commit cf8ceaa (the run was started from b74c685 and took cf8ceaa's constraint file, the only
file that differs between them that the run reads, 17 s in, before its sign-off stage), with ``build/flow`` taken
from rel-7, ran ``make -o layout eco1-signoff ECO1_SIGNOFF_ARGS=--record`` at the Makefile's 12 threads, 20:48:15
to 21:50:47. ``-o layout`` keeps make from judging rel-7's folder by file dates. Nothing else ran on the machine
but, in its first 27 minutes, the end of the read-back study of run readback-1 (4 threads).

.. code-block:: text

   PASS  slack        60 of 60 items passed, 599 s
   PASS  frozen       6 of 6 items passed, 491 s
   PASS  equiv        6 of 6 items passed, 338 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 230 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hqs-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SPEF SAME PASS

The clone has no lock folder beside it, so lock is not applicable there; ``signoff lock`` passes in the project.
The own checks passed on the ECO's netlist and layout: 16 chains flushed, BIST with 20 of 20 stuck bits flagged
for their own macro, grant to ``dsp_valid`` 3 cycles, the four-state check on the reference netlist, the layout
report, the read routes and every hand-off check (the Liberty views within 1.53 ps of the flat block at 262
slacks, the SDCs per corner within 0.01 ps at 324, as release 1.0's).

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - edit, pin access, changed nets (``eco1_1_edit``)
     - 2:42
   * - hold (``eco1_2_hold``)
     - 0:44
   * - global and detailed route of 434 nets (``eco1_3_route``; the router 11:54, 14.0 GB peak)
     - 12:43
   * - release, filler and checks
     - 1:00
   * - finish stages: final report with extraction, GDS
     - 4:03
   * - reference netlist (``eco1-synth``)
     - 5:03
   * - sign-off run with the own checks beside it, then the SPEF comparison
     - 36:07
   * - ECO part, release 1.0's final database to the verdict
     - 1:02:34 (limit 1:30:00)

.. figure:: hqs_eco1.png

   The changed region of eco1-3 (``make eco1-image``): the 122 new gates, the macros and the 434 nets routed again,
   drawn alone; the eligibility logic of the queue state lies in the dense band.

The router went from 2,194 markers after its first pass to 248, 163, 7, 4, 4 and 0, and wrote 16,467 um of new
wire.

.. list-table:: Release 1.0 (rel-7) against release 1.1 (eco1-3)
   :header-rows: 1

   * - figure
     - rel-7
     - eco1-3
   * - cells added, moved, removed, resized; nets routed again
     - 
     - 122, 0, 0, 0; 433
   * - setup at SS, ``func`` and ``bist``
     - +16.2 ps
     - +17.4 ps, the same path (refill branch into ``eligible[42]``)
   * - setup at SS, ``shift``
     - +295.8 ps
     - +290.4 ps
   * - hold at FF, every mode
     - +8.2 ps
     - +8.2 ps (8.244 against 8.233)
   * - slew at SS
     - 0.2987 ns, 21.3 ps of margin
     - 0.312 ns at ``eco1_u_serve_43/B``, 8.0 ps of margin
   * - capacitance
     - 10.06 fF
     - 10.06 fF
   * - port-register skew at SS; clock-pin slew
     - 47.1 ps; 46.37 ps
     - 47.2 ps; 46.37 ps
   * - static IR drop, VSS
     - 1.759%
     - 1.759%
   * - power at TT
     - 70.72 mW
     - 70.72 mW
   * - wire length; vias
     - 749,344 um; 757,750
     - 755,585 um; 767,711
   * - utilization counting halos; SLVT share
     - 55.58%; 7.77%
     - 55.60%; 7.78% of 66,699
   * - DRC markers in rules that stock blocks break too (not judged)
     - 47,412
     - 47,564

Slew is the one class whose margin fell. Its worst pin is the B input of the AND2 that gates queue 43's enable:
the gate sits at its loads in the eligibility logic, and the overrun register's QN, an ``SDFHx1`` output, drives
the new wire across to it. A buffer beside the register would have kept the margin. The other slew changes are at
TT and FF (0.2883 and 0.2931 ns at ``_060588_/B2``, a net routed again beside a new gate).

The hand-off views of 1.1 (``make eco1-handoff-compare`` against rel-7's) keep the LEF and the pin order byte for
byte. In the Liberty views the clock-to-output arcs of ``scan_out[2]`` and ``scan_out[3]`` moved by up to 32.8 and
19.5 ps (bist and func at SS, later), since their nets passed over a new gate and were routed again; every other
arc moved by less than 1.8 ps (``rst_n`` 1.8, ``scan_in`` up to 1.7, ``dsp_data`` and ``dsp_owner`` 0.6).

Eco1-3 is superseded by eco1-7 (below): its rerouted nets ran under the clock tree's spacing, it routed six clock
nets again, and its slew margin fell to 8.0 ps (section What eco1-3 left). It also reused rel-7's layout, so it
did not show the build from a clean checkout.

eco1-6 and eco1-7: release 1.1 from a clean checkout
----------------------------------------------------

A clean clone of commit 7a41af4 ran ``make eco1-signoff ECO1_SIGNOFF_ARGS=--record`` at the Makefile's 12 threads
from 22:32:46. Beside it ran only eco1-4 and eco1-5 (3 threads each, 22:35 to 00:18) and short reading sessions;
nothing ran beside eco1-7. Release 1.0's layout took 3 h 37 min 33 s to its GDS (synthesis 4 min; detailed route 2 h 32 min 08 s, 34.6 GB
peak, through 19,099, 2,593, 1,500, 70, 2, 2 and 0 markers, rel-7's sequence), and it is rel-7's:

.. code-block:: text

   784ed5196c9a7065a2d8c10f9a743705f23739aa  6_final.def   (rel-7: the same)
   8bc8368d34a02062eb80ef49b9339b2057c1a648  6_final.v     (rel-7 and the release check of 75962de: the same)

So ``make signoff``'s layout rebuilds release 1.0 exactly from this tree; its sign-off run was not repeated here.
The run was stopped as its ECO began (02:10:30), since its ECO scripts were eco1-3's. The clone was then brought
to c577208 by ``git pull``, which changed only the ECO's scripts, its sign-off configuration, ``mk/eco1.mk`` and
the README, and the same command ran again: make found release 1.0's synthesis, floorplan, route and swap round up
to date (only the flow's GDS stream of 6_final.def ran again, 39 s), and the ECO stopped in its hold step
(``eco-hold: the clock net clknet_leaf_77_clk_regs passes over a new gate's pin``). Brought to 9c8b01e, the same
command ran from 02:23:55 to 03:25:54 (run eco1-7) and ended with status 0:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 427 s
   PASS  slack        60 of 60 items passed, 538 s
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 282 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hqs-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   NDR SPACING PASS
   SPEF SAME PASS

The own checks passed on the ECO's netlist and layout: 16 chains flushed, BIST with 20 of 20 stuck bits flagged
for their own macro in 5,178 to 5,179 cycles, grant to ``dsp_valid`` 3 cycles, the four-state check on the
reference netlist, the layout report, the read routes, every hand-off check, and the clock spacing of the 536
rerouted nets (35 pairs on M2 under the rule's spacing, 5.49 um side by side, none from M3 up). Its worst paths
are in :doc:`eco1-7-paths`.

.. list-table::
   :header-rows: 1

   * - step of eco1-7
     - time
   * - edit with the clock keepouts, pin access, changed nets (``eco1_1_edit``)
     - 1:59
   * - hold (``eco1_2_hold``)
     - 0:32
   * - global and detailed route of 536 nets (``eco1_3_route``; the router 12:02, 14.4 GB peak)
     - 12:45
   * - release, filler and checks
     - 0:48
   * - finish stages: final report with extraction, GDS
     - 3:21
   * - reference netlist (``eco1-synth``)
     - 4:14
   * - sign-off run with the own checks beside it, then the SPEF comparison
     - 37:41
   * - ECO part, release 1.0's final database to the verdict
     - 1:01:20 (limit 1:30:00)

.. figure:: hqs_eco1.png

   The changed region of eco1-7 (``make eco1-image``): the 170 new gates, the macros and the 536 nets routed again,
   drawn alone; the eligibility logic of the queue state lies in the dense band.

.. list-table:: Release 1.0 (rel-7) against release 1.1 (eco1-7), with eco1-3
   :header-rows: 1

   * - figure
     - rel-7
     - eco1-3
     - eco1-7
   * - cells added, moved, removed, resized; nets routed again
     - 
     - 122, 0, 0, 0; 433, six clock nets among them
     - 170, 0, 0, 0; 531, no clock net
   * - setup at SS, ``func`` and ``bist``
     - +16.2 ps
     - +17.4 ps
     - +17.3 ps, the same refill path into ``eligible[42]``
   * - setup at SS, ``shift``
     - +295.8 ps
     - +290.4 ps
     - +290.9 ps
   * - hold at FF, every mode
     - +8.2 ps
     - +8.2 ps
     - +8.2 ps
   * - slew at SS
     - 0.2987 ns at ``_064537_/A2``, 21.3 ps of margin
     - 0.312 ns at ``eco1_u_serve_43/B``, 8.0 ps
     - 0.2987 ns at ``_064537_/A2``, 21.3 ps
   * - slew at TT and FF
     - 0.2336 and 0.2347 ns at ``_054315_/A``
     - 0.2883 and 0.2931 ns at ``_060588_/B2``
     - 0.2861 and 0.2908 ns at ``_060588_/B2``
   * - capacitance
     - 10.06 fF
     - 10.06 fF
     - 10.05 fF
   * - port-register skew at SS; clock-pin slew
     - 47.1 ps; 46.37 ps
     - 47.2 ps; 46.37 ps
     - 47.2 ps; 46.37 ps
   * - static IR drop, VSS; power at TT
     - 1.759%; 70.72 mW
     - 1.759%; 70.72 mW
     - 1.759%; 70.72 mW
   * - wire length; vias
     - 749,344 um; 757,750
     - 755,585 um; 767,711
     - 755,704 um; 768,559
   * - utilization counting halos; SLVT share
     - 55.58%; 7.77%
     - 55.60%; 7.78% of 66,699
     - 55.61%; 7.77% of 66,747
   * - rerouted nets under the clock tree's spacing from M3 up (``flow/ndr_spacing.py``)
     - 0 (the same nets)
     - 704 pairs
     - 0
   * - DRC markers in rules that stock blocks break too (not judged)
     - 47,412
     - 47,564
     - 47,646

Every class keeps release 1.0's margin at its binding corner. Slew at TT and FF is higher than release 1.0's, at
``_060588_/B2``, a net routed again beside a new gate, with 33.9 and 29.2 ps of margin left (85.3 ps in release
1.0 at FF); the limit binds at SS.

The hand-off views of eco1-7 (``make eco1-handoff-compare`` against rel-7's) keep the LEF and the pin order byte
for byte. In the Liberty views the clock-to-output arcs of ``scan_out[2]`` and ``scan_out[3]`` moved by up to 29.3
and 21.8 ps, both earlier (``func`` at SS: 649.1 against 677.5 ps and 703.5 against 724.7 ps at the smallest
load; FF early view 325.5 against 341.1 and 364.9 against 375.2 ps), since their nets, the QN of
``overrun[6]`` (which now drives the new buffer too) and a net freed over a new gate's pin, were routed again.
Otherwise ``rst_n``'s setup arcs moved by up to 6.3 ps and ``scan_in[4]``'s by up to 3.7 ps; every other arc by
less than 0.5 ps.

Not checked or left open: ``make signoff`` was not rerun at 9c8b01e; its layout is the one that eco1-6 rebuilt,
equal to rel-7's, and its sign-off inputs are the release check's files but for ``flow/handoff_sdc.tcl`` and two
make files, which read an extra SDC or register map only when a variable names one. The first start of eco1-6's
ECO placed a gate beside ``clknet_leaf_77_clk_regs`` where eco1-5 and eco1-7 placed none, from the same database
and script; its edit log was removed by the next start, so the cause of the difference was not found. The
read-back check (run readback-1) read three windows.
