eco2: release 1.2 as an ECO on release 1.1's routed database
=============================================================

Release 1.2 repairs four faults of release 1.1: the order in which STATUS showed the end of a BIST run, register
reads cut by the core reset, the first read after the APB reset alone, and sign-off constraints that left the BIST
select untimed at the core period. The RTL change is ``eco/eco2/rtl.patch`` on release 1.1's sources, the bench
change ``eco/eco2/tb.patch``, and the constraint change is in ``constraints/hqs_func.sdc``. The layout change is
``make eco2-layout`` on release 1.1's final database, in ``build/eco2/flow``, in the steps of release 1.1
(``runs/eco1.rst``): ``flow/eco2_edit.tcl``, ``flow/eco_hold_wires.py``, ``flow/eco2_route.tcl``, release,
``flow/eco2_fill.tcl`` and the release's finish stages.

The faults and their causes
---------------------------

All three RTL faults sit on the crossing between ``clk`` and ``pclk`` in ``hqs_apb_regs`` and ``hqs_mbist``.

- STATUS ``[1]`` came straight from the busy flag's two-flop synchronizer, while STATUS ``[3:2]``, BIST_FAIL and
  BIST_CYCLES are the ``pclk`` copy, loaded one ``pclk`` edge after the synchronized busy flag falls (and, after
  the first run since ``rst_n``, when the synchronized done flag rises, which may be one edge later still). For one
  or two ``pclk`` cycles STATUS showed busy clear beside the previous run's results: 0xD for a failing run after a
  good one, 0x5 for the mirror case, 0x1 for the first run after ``rst_n``.
- The response registers ``core_rdata`` and ``core_err``, and the BIST results in ``hqs_mbist``, were cleared by
  the core's reset, which also opened their clock gates. The ``pclk`` side takes them when it sees the synchronized
  acknowledge (or done flag) while the synchronized out-of-reset flag is still 1, up to two ``pclk`` edges after
  the reset cleared them, so an OWNER_LO read cut by ``rst_n`` could end normally with 0, and the result copy could
  sample the results while they were being cleared.
- The result copy was cleared by ``presetn`` and loaded again only at the first edge after it, the edge that
  answers a transfer whose setup phase fell in the reset: STATUS read 0x1 there after a good run.
- ``constraints/hqs_func.sdc`` and ``hqs_bist.sdc`` held the BIST select's QN constant, which disables every arc
  from it. Its transitions at the start and end of every run, into the collar multiplexers of all 20 macros, the
  arbiter's grant enable, the front end's write enable and the tracker's ``cpl_ready``, were timed at the core
  period only by the flow's own SDC before extraction.

The same causes were looked for elsewhere. Every register that crosses from ``clk`` to ``pclk`` is one of these
(the acknowledge, out-of-reset, busy and done synchronizers, the response data and the BIST results); the request
address and data that cross the other way were already not reset and are held until the acknowledge. In STATUS,
``[0]`` stays at the synchronizer's depth while ``[3:1]`` are one stage later; ``[3:1]`` are masked with the
synchronized out-of-reset flag, so no read shows ``[0]`` = 0 beside a set ``[3:1]``.

The change
----------

- ``p_busy``: a ``pclk`` register set by the synchronized busy flag and cleared at the edge that copies the results
  (``p_busy <= core_up & (core_busy | (p_busy & ~copy))``). STATUS ``[1]`` is ``(core_busy | p_busy) & core_up``,
  so it rises with the synchronized busy flag (a read right after the start write sees it, as before) and falls
  with the copy. STATUS ``[3:2]`` are masked with ``core_up``.
- The response gate and the BIST result gate open only when an access or a run ends (their reset inputs are
  0), so the core's reset changes those registers only when it falls in that very cycle, where it also withholds
  the acknowledge or cuts the run. ``done`` moves to the ungated core clock beside ``bist_active_q`` and ``end_q``
  (``done <= ~rst & (done | end_q)``).
- The result copy and ``p_busy`` are cleared only while the core is seen in reset, not by ``presetn``, and the
  result gate has no reset input.
- ``func`` leaves the BIST select free; ``bist`` holds it at 1 as before. The crossing entries of
  ``signoff/hqs_eco2.toml`` list the busy synchronizer, and the BIST results are a qualified crossing in ``func``.

The bench
---------

``eco/eco2/tb.patch`` adds the task ``run_status`` to the ``bist`` run (Verification, section Release 1.2). On
release 1.1's RTL each part fails: three first reads with ``[1]`` clear that give 0x1, 0xD and 0x5 of the wrong
pass, STATUS reads of 0x4 and 0x5 after 0xD around ``rst_n``, OWNER_LO reads cut by ``rst_n`` 14 to 20 core
cycles after ``psel`` that end without PSLVERR and read 0, and every STATUS, BIST_FAIL and BIST_CYCLES read first
after ``presetn`` cleared. On release 1.2's RTL all twelve runs pass (about 21 s together), and each of the five
variants in ``eco/eco2/variants`` fails the ``bist`` run.

The edit
--------

``flow/eco2_edit.tcl`` finds every object from the registers' RTL names and traces gate inputs through buffers and
inverters; where the synthesized structure is not the expected one it stops. On release 1.1's final database
(run eco2-3, ``eco2_1_edit.log``):

- The response gate's enable came from a NAND2 of ``~rst`` and ``~finish``, which drove nothing else: it is
  replaced in place by an inverter of ``~finish``.
- The BIST result gate's enable came through an inverter from an AND2 of ``~rst`` and ``~end_q`` that also feeds
  the queue state's clear (``rst | bist_end``), so the gate's enable alone takes a new inverter of ``~end_q``.
- The result copy's clear was an OR2 of ``~core_up`` and the APB reset that also reaches ``apb_prdata``; the 20
  gate inputs (and buffer inputs) behind it that reach only ``p_done``, ``p_pass``, ``p_fail``, ``p_cycles`` and the
  result gate's enable take a BUFx4 of the synchronizer's ``~core_up``.
- ``done`` takes its D from a NAND2 of its own and ``end_q``'s QN and an AND2 with the ``~rst`` net that it had,
  and its clock pin moves to ``clknet_leaf_15_clk_regs``, the ungated leaf of ``end_q``. Its setup and hold slack
  there before the edit read 435.4 and 206.9 ps.
- ``p_busy`` (SDFHx1, LVT like the other registers) on ``clknet_1_1__leaf_pclk_regs``, the busy synchronizer's
  leaf, with an inverter, an OR2 and an AOI21; STATUS ``[3:1]`` take an AO21 and two OR2 at the multiplexer's three
  inputs (setup slack there 9.44 ns, hold 56.6 ps before the edit). ``p_busy`` joins chain 15 after the
  acknowledge synchronizer's second stage and before the done synchronizer's first stage (0.2 um more wire), so
  chain 15 has 129 flops; the chain list of the ECO (``hqs_scan_chains.csv`` in its results) counts one more
  inversion for every later stage.
- 15 cells added, one removed (the NAND2), none moved; 129 nets lost their wires: those that gained or lost a pin,
  three clock leaves among them (``clknet_leaf_15_clk_regs``, ``clknet_1_1__leaf_pclk_regs`` and the result gate's
  ``clknet_2_0__leaf_u_mbist.result_gclk``), the 2 nets beside ``p_busy``'s pins and 95 signal nets beside the
  three clock nets' old wires (section Clock nets).
  The hold step freed 14 more over the new gates' pins; 67,840 nets were held as 1,495,031 fixed shapes.

Clock nets
----------

A new sink needs its clock net routed again. The router keeps only a layer's own spacing from a held (special)
wire, while a clock net with the tree's non-default rule asks for twice that, so the edit also frees every signal
net with a shape on M2 or above within the changed clock net's spacing and 0.1 um of its old wires, to route it
with the clock net. The three clock nets of this change are leaves without a rule (648 of the tree's 1,837 clock
nets carry one), so they keep the layer's spacing as before, and the 95 signal nets freed beside them were routed
again without need. ``flow/ndr_spacing.py`` measured the 143 rerouted nets,
the three leaves among them, against the 648 nets with the rule: 0 shape pairs under the rule's spacing on any
layer (NDR SPACING PASS); with twice the rule's spacing it fails (107 pairs), as its selftest asks.

Runs
----

- eco2-1 (commit 90b8113, in the clone that had rebuilt release 1.0 and 1.1 at 1b0dd63): the edit listed the
  removed NAND2's supply nets VDD and VSS as changed nets, and the route step, after routing with 0 violations,
  stopped on "2 changed nets have no wires: VDD VSS". Fix in 24c4504: supply nets are never listed.
- eco2-2 (24c4504): the ECO layout in 17 min; its sign-off failed in ``slack`` alone: hold at FF -9.3 ps in every
  mode on the scan link ``u_mbist.done/QN`` to ``u_mbist.fail[12]/SI``. ``done`` had moved to the ungated leaf,
  which arrives earlier than the result gate's branch where its scan successor stayed. Every other group that had
  run by then passed (crossings, frozen, bench, coverage, electrical, lvs, gatesim, routing, macros, ir). The run
  was stopped when eco2-3's sign-off began.
- eco2-3 (78300a2): three RVT BUFx2 on that scan link, at the successor's scan input. The ECO layout in 20 min 31 s
  (with eco2-2's sign-off running beside it; detailed route 9 min 42 s, 8.5 GB peak, 0 violations), then ``make
  eco2-signoff ECO2_SIGNOFF_ARGS=--record`` in 38 min 47 s: SIGNOFF PASS hqs-eco2, 29 groups, with every own check,
  NDR SPACING PASS and SPEF SAME PASS. The reference netlist was synthesised for eco2-2 from the same sources.

Results of eco2-3
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (eco2-3)
     - release 1.1 (eco1-7)
   * - setup at SS
     - +17.3 ps in func and bist, +290.3 in shift
     - +17.3, +290.9
   * - hold at FF
     - +8.2 ps in every mode
     - +8.2
   * - slew
     - 0.2987 ns at SS, 0.2861 and 0.2908 at TT and FF
     - the same
   * - capacitance, port-register skew, clock-pin slew
     - 10.05 fF, 47.2 ps, 46.37 ps
     - the same
   * - static IR drop, power
     - 1.759% (12.3 mV), 70.72 mW
     - the same
   * - cells
     - 15 added, 1 removed, 0 moved or resized; 136 nets routed again as sign-off counts them
     - 170 added, 531 nets
   * - coverage, mutants
     - 98.35% lines, 98.42% branches; 100% of both draws
     - 99.24%, 99.05%; 100%
   * - faults
     - the five variants of ``eco/eco2/variants`` each fail the bench
     - four of release 1.1
   * - utilization with halos, SLVT
     - 55.61%, 7.77%
     - the same

The BIST select's paths in ``func`` on the extracted layout (``make layout-report``,
``bist_select_func_CORNER.txt``), worst slack by endpoint kind:

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup at SS (ps)
     - hold at FF (ps)
   * - the 20 macros' pins (1,492 endpoints)
     - +68.7 (packet store bank 1, slice 6, ``wd_in[28]``)
     - +42.9 (tracker bank 0, ``wd_in[10]``)
   * - arbiter (grant enable)
     - +425.1
     - +209.3
   * - AXI front end (write enable)
     - +315.1
     - +134.6
   * - tracker (``cpl_ready`` and the free bits)
     - +274.2
     - +115.8
   * - others (1,072)
     - +68.7 (a queue's slot gate enable)
     - +30.1 (a collar's scan input)

The worst path of each mode and check is in :doc:`eco2-3-paths`. The select meets the core period in ``func``
with 68.7 ps to spare at SS. Its paths had been closed by the
flow's own SDC, which leaves the select free; sign-off now reads them.

What is left
------------

- The ``if (rst)`` branches of the response registers and the BIST results act only when the core reset falls in
  the cycle in which their clock gate opens; no bench run reaches them, so they are uncovered branches, and a mutant
  that removes them would change nothing that the ports show in such a cycle (the acknowledge is withheld, the run
  is cut). They stay so that the ECO leaves the registers' D logic as release 1.1 built it.
- Release 1.1's hand-off views were not rebuilt on this machine, so release 1.2's were not compared with them
  (``make eco2-handoff-compare``); release 1.2's views were built and read back.
