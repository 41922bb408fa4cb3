eco1: release 1.1 as an ECO on release 1.0's routed database
=============================================================

Release 1.1 stops a queue whose doorbell overran (Interface specification, section Overrun). The RTL change is
``eco/rtl.patch``: both eligibility branches take ``serve = enable & ~overrun`` in place of the enable, and a
QSTATUS write clears the flag only when its data ``[7:0]`` equal the selected queue's doorbell index. The layout
change is ``make eco1-layout`` on release 1.0's final database, in ``build/eco1/flow``:

- ``flow/eco1_edit.tcl`` adds the gates and places them with every other cell locked, computes pin access, and
  takes the wires and guides off every net that gained or lost a pin;
- ``flow/eco_hold_wires.py`` holds every other routed net as fixed shapes (a special wire that repeats its wire
  shape for shape) with its own wire detached, and takes the wires off the nets that pass over a new gate's pins;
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
one that sees ``enable`` takes an AND2 with the QN. The clear compares ``desc_wdata[7:0]`` (the captured write
data, QN) with ``status_word[7:0]`` in eight XNOR2 (high on a mismatch), two OR4 and an OR3 that takes the request
register's place as the root of its buffer tree; the register's scan output stays on its own QN. That is 122 gates:
48 inverters, 48 OR2, 15 AND2 and 11 for the compare. No register is added, and no start cell is moved, resized or
removed.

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

Not checked or left open: the run reused rel-7's layout, so release 1.1's one-command chain from a clean checkout
(release 1.0's layout first) has not run; nor has ``make signoff`` at this commit, whose release 1.0 inputs are
the files of 75962de (the release check's) but for ``flow/handoff_sdc.tcl`` and two make files, which read an
extra SDC or register map only when a variable names one. The read-back check (run readback-1) read three windows.
The held nets' non-default rules stay on while the ECO routes, so the new wires keep the doubled spacing from clock
wires where the router applies it to special wires, which was not examined.
