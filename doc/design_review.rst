Design review
=============

Before any design work the plan was read against the requirements and the locked limits, to break it with
concrete cases: area and pins against the floorplan, timing budgets across boundaries and corners, clocks and
power, and the design's own hazards. R1 to R13 come from that reading. C1 to C4 come from a second reading of the
fixed plan. L1 to L4 come from reading the landed design after run eco-2, and L5 to L7 from reading release 1.0
after its release check. E1 to E5 come from reading the release 1.1 change (a doorbell overrun stops its queue)
against the released RTL, model and worst paths before the change was made, and E6 to E8 from reading its first
signed-off layout (run eco1-3) against release 1.0's. Every fix stands in the Design plan
and, where it shows at the ports, in the Interface specification. The last column gives the testbench run, model
or flow run that covers each finding and its result.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 20 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - R1
     - Two-entry output stage. With ``dsp_ready`` high a grant at G is accepted at G+4, and the count of packets
       between grant and acceptance frees a place only for the grant at G+6. Grants fall at G, G+2, G+6, G+8,
       283 M packets/s. Counting only what the two registers hold lets a grant at G+4 overwrite the read data
       register when ``dsp_ready`` falls at G+4, and the packet, its tag and its credit are lost.
     - high
     - Three entries (a 591-bit hold register). A grant needs fewer than three packets between grant and
       acceptance.
     - workload run (``dispatch_mpps`` of 425 over three or more queues), stalls run (every packet and tag
       seen once)
     - passed: workload and stalls runs (commit 6055ca7)
   * - R2
     - Eligible bit after a refill. If the refill at G+2 writes only the count and loaded flag, eligible rises at
       G+3 and the queue wins at G+6 (one queue 141.7 M/s, two 283 M/s). If the loaded flag is not cleared at
       the grant, the queue wins at G+4 on its old count. With credit 200 and counts 60 then 150, 150 is
       debited against 140.
     - high
     - Loaded flag and eligible bit cleared at the grant. At G+2 the refilled queue's eligible bit is loaded
       from the refill data and the debited credit.
     - credits run (counts 60 then 150, with an assertion that no grant is made while the credit is below the
       head count outside the window after a quota write), latency run (one queue every fourth cycle), workload
       run (two queues at 425), pipeline model
     - passed: credits, latency and workload runs (6055ca7); pipeline model passed
   * - R3
     - Several compare events in one cycle. A refill of queue q and a head load of idle queue s land on one edge,
       and a descriptor write of enable or quota is neither a head nor a credit event. A compare that handles one
       event a cycle leaves a stale bit, and the queue hangs or overdraws its credit.
     - high
     - Every queue's eligible bit is registered every cycle from registered state. A quota write changes the
       signed credit by the new quota less the old.
     - credits run (refill and header landing in an idle queue on one edge, a push before enable, a quota
       lowered while eligible), assertion that eligible equals its definition one cycle later, pipeline model
     - passed: credits run (6055ca7); pipeline model passed
   * - R4
     - Partial strobes. The macros have no write mask, so two 4-byte stores into one 8-byte lane let the second
       destroy the first.
     - medium
     - A slot beat must strobe all 32 bytes, else SLVERR and nothing is written. C1 tightened this from whole
       8-byte lanes.
     - errors run (partial strobes answered with SLVERR, slot unchanged against the reference model)
     - passed: errors run (6055ca7)
   * - R5
     - Single-beat packets at half rate. A body and a header sent as two single-beat bursts take two write
       cycles, 212 M packets/s.
     - medium
     - Two beat holding registers. One write cycle writes every held beat on disjoint macros.
     - workload run with header-last single beats (``push_mpps`` of 425)
     - passed: split run, 425.17 M packets/s pushed (6055ca7)
   * - R6
     - Synchronous reset behind clock gates. With ``dsp_ready`` low a waiting packet keeps ``dsp_valid`` high
       through ``rst_n``, because its gated register gets no edge. After release the old packet leaves while its
       tag is free again.
     - high
     - The clock-gate wrapper ORs the synchronized reset into its enable.
     - resets run (``rst_n`` alone with a packet stalled at the port), four-state simulation with ``dsp_ready``
       low through reset
     - passed: resets run (6055ca7); four-state netlist check passed
   * - R7
     - BIST started with work in flight. With queues disabled and two tags in flight, the completions read
       March data from the tracker and credit a random queue, and valid slots later dispatch pattern data.
     - high
     - Start accepted only with every queue disabled, no valid slot, all tags free and the output stage empty,
       else PSLVERR. Writes refused during BIST, ``cpl_ready`` low, queue state cleared at the end,
       descriptors written again.
     - bist run (start with tags in flight ends in PSLVERR, traffic after a pass against the reference model)
     - passed: bist run (6055ca7)
   * - R8
     - Completions of tags from before ``rst_n``. ``rst_n`` alone frees all tags and resets credit while the
       tracker keeps its entries, so an old completion adds credit above the quota, or credits twice once its tag
       is issued again.
     - medium
     - A completion of a free tag is dropped and counted in CPL_ERR. The integration notes require the
       dispatcher to be reset with ``rst_n``.
     - resets run (completions in the first cycle after ``rst_n``), errors run (duplicate completion)
     - passed: resets run (6055ca7)
   * - R9
     - Static IR drop. The store draws about 1.4 W/mm2 from its macros alone. With one source point a bump 50 um
       apart, the sign-off tool's closing notes give 2.7% at 1.6 W/mm2, above the 2% limit. Sign-off also adds
       each macro view's own clock energy (2.3 mW at 850 MHz if clocked every cycle) to the locked 1.8 mW.
     - high
     - Each bump modelled as points on the straps under a 16 um pad. Widest M8 and M9 straps over the store.
       Macro clocks gated to access cycles. The locked figure stays, and the documents call the analysis
       conservative.
     - drop analysis on the floorplan with the grid, then the power and drop checks on the routed database
     - estimate on the floorplan 1.33% (run place-1); routed: 1.76% on VSS and 1.38% on VDD (run rel-2); 1.76% on
       VSS and 1.38% on VDD on the signed-off layout (run rel-5)
   * - R10
     - The cells setting. Sign-off reads ``cells`` as the planned size and allows 1.5 times it, so 100,000 admits
       150,000.
     - medium
     - Not adopted. We keep 100,000, twice the estimate, because synthesis settings alone move the count by
       half. ``NUM_QUEUES`` holds the size to the estimate, and the README reports the count.
     - first synthesis (cell count at ``NUM_QUEUES`` 64)
     - 56,836 cells at 48 queues (run place-2)
   * - R11
     - No bar for BIST length or latency. Neither the BIST pass nor grant to packet had a figure that a run could
       fail.
     - medium
     - A locked goal on ``bench_bist_cycles`` (under 50,000). The testbench asserts the idle push-to-dispatch
       latency of 8 or 9 cycles. Grant to ``dsp_valid`` is internal, so the project's own script measures it on
       the routed netlist.
     - bist run, latency run, latency script on the routed netlist
     - bench asserts 8 or 9 cycles (6055ca7); grant to ``dsp_valid`` 3 cycles on the routed netlist, BIST 5,179
       cycles (run rel-2, ``make gates-sim``); the same on the signed-off layout, BIST 5,178 to 5,179 cycles (run
       rel-5)
   * - R12
     - Macro orientation. Bank 0 needs its read outputs at the top (MX) and the west macro of each pair its pins
       on the east (MY), so four store macros need R180, which "mirrored only" forbids.
     - medium
     - R0, MX, MY and R180 are allowed. A table gives each macro's orientation, and CI checks it.
     - CI floorplan check, route length from each macro's read outputs to the read data register
     - CI floorplan check passed (run place-2); read routes of 58 to 101 um on average, 132 um at most, with 243 ps
       of setup slack into the read data register (run rel-2, ``make read-routes``, Floorplan and power grid,
       section Store); on the signed-off layout 55 to 99 um on average and 124 um at most (run rel-5, ``make
       read-routes``)
   * - R13
     - Scan chain capacity. The ``pclk`` flops form their own short chain, so the ``clk`` flops have 15 chains
       of 700, 10,500 places, and the margin was not stated.
     - medium
     - Budget derived (about 9,560 flops on ``clk``, 91% of the places). The quota stays in the macro instead of
       1,536 shadow flops. The flop count is reported at every synthesis.
     - first synthesis (flops by domain), chain report after stitching
     - 16 chains of 128 to 541 flops (run place-2)
   * - C1
     - Refused body write followed by an accepted header. With the ring full and head slot 0 holding P0, P8's
       body hits the valid slot and is refused. The grant clears valid, P8's header lands, and P8 leaves with
       P0's body. A two-beat burst with a partial body strobe fails the same way if its beats were refused
       separately.
     - high
     - Full strobes. A body-written flag per slot, cleared at the pop. A header is refused unless the flag is set
       or its body is written in the same write cycle. Two-beat bursts are accepted or refused as a whole.
     - errors run, ring model
     - passed: errors run (6055ca7); ring model passed
   * - C2
     - Refill bypass without the enable bit. A queue disabled at G+1 is loaded eligible at G+2, granted again at
       G+4, and keeps dispatching.
     - high
     - The bypass includes the registered enable and compares the count with the current credit, including any
       quota change and completion since G.
     - credits run (disable while granted), pipeline model
     - passed: credits run (6055ca7); pipeline model passed
   * - C3
     - Same quota rewritten after BIST. Queue state is cleared at the end of BIST but the old quota is still
       known, so the rewrite adds a delta of zero and the queue keeps zero credit.
     - medium
     - A quota-known flag per queue, cleared by ``rst_n`` and at the end of BIST, so the first quota write adds
       the whole quota. Shadows cleared at the end of BIST.
     - bist run (same quota rewritten after BIST, traffic checked)
     - passed: bist run (6055ca7)
   * - C4
     - Asynchronous reset reaching flops as data. An asynchronously asserted reset has no setup relation to the
       clock at synchronous-reset flops and clock-gate enables. A ``presetn`` falling just before the launching
       ``pclk`` edge lets the request flop load 1 while address and data load 0, and the core writes zeros to
       address 0. A clock gate can also pass a short pulse.
     - high
     - Each reset synchronizer's asynchronous stages are followed by two plain flops, and only the second drives
       synchronous resets and clock-gate enables.
     - resets run (reset in each cycle of an APB transfer)
     - passed: resets run (6055ca7)
   * - L1
     - ``make signoff`` signed off the route without the post-route rounds, so the committed flow did not rebuild
       the signed-off layout (run eco-2's rounds were started by hand).
     - high
     - The release layout (``make layout``) runs every stage that the signed-off layout needs, the swap round on
       the routed database among them, and ``make signoff`` builds it before the sign-off run.
     - one ``make signoff`` from a clean checkout
     - SIGNOFF PASS by itself in 4 h 18 min, the record unchanged (run rel-7, 898e1c5)
   * - L2
     - The outline was derived again at each synthesis (``FLOW_CORE`` empty by default), so a change in synthesis
       moved the die.
     - high
     - The 306.72 x 153.36 um core in the 311.04 x 155.52 um die is the flow's default; the derivation stays in
       the plan. The floorplan check holds die, core and 2:1 to the frozen values.
     - CI floorplan check (``make flow-check``), on the frozen outline and on another
     - passes on the frozen outline (every CI run); fails on route-3's 315.36 x 157.68 um die
       (run pdn-1)
   * - L3
     - R9, R11 and R12 still said that the routed drop analysis, the latency on the routed netlist and the route
       length from each store macro's read outputs to the read data register were not measured.
     - low
     - Measure each on the final layout and bring the rows up to date.
     - sign-off drop analysis, ``make gates-sim``, ``make read-routes``
     - R9, R11 and R12 above hold the figures of runs rel-2 and rel-5
   * - L4
     - The chain from the router's database through the swap round and the split round had never run end to end,
       and the stepped route's failure branch (markers left) had never been seen to fail.
     - medium
     - The release chain runs the swap round on the router's database; the split round is not part of it, since
       the swap round's layout met every slew (runs rel-5 and rel-7). A damaged window must make the stepped
       route stop.
     - one ``make signoff`` from a clean checkout; ``make eco-route-selftest``
     - the chain through the swap round: SIGNOFF PASS (runs rel-5 and rel-7); the stepped route stopped with 27
       markers left on a window with an M1 obstruction (7659496, on rel-2's route)
   * - L5
     - The integration notes still said that the chain's own verdict failed on stale pending rows (rel-5) and
       listed that under what was not signed off, although rel-7 had passed by one ``make signoff`` from a clean
       checkout.
     - low
     - The notes give rel-7's figures and the release check of 75962de, and the item is gone from the list.
     - run rel-7; release check of 75962de (``make signoff SIGNOFF_ARGS=--release`` from a clean checkout)
     - rel-7: SIGNOFF PASS by itself (898e1c5); release check: SIGNOFF PASS, 29 groups, every own check passing,
       4 h 12 min 11 s
   * - L6
     - The README opened with three paragraphs of run history before its targets table, so a reader of the
       hand-off met the history before the design's state.
     - low
     - The README opens with the design, the layout picture, a status that names the releases and their commits,
       and the targets table. The history moved to the release history in the run records, every fact with its
       run.
     - reading of the README against the hand-off requirements
     - done
   * - L7
     - No skew plan between the macro and register clocks. On the worst setup path the launching store macro's
       clock pin is at 0.523 ns (late) and the capturing ``eligible[42]`` at 0.434 ns (early), behind ten
       ``BUFx12`` delay buffers on the register trunk and six above the leaf of the macro's branch.
     - medium
     - The floorplan notes state the plan (each macro at the register mean or up to 20 ps earlier) with the
       figures that set it: +16.2 ps on the read side at SS, +18.8 ps for hold at the macro inputs at FF, +55.7 ps
       for setup at the macro inputs at SS. Nothing changes in release 1.0.
     - timing session on rel-7's final database and parasitics with the sign-off constraints, reading the clock
       arrival at every macro and register clock pin at SS and FF
     - store macros at 478.7 ps on average against the registers' 478.2 ps at SS. The worst pair is 28.4 ps
       apart, and 60.5 ps of its 88.9 ps come from the derate on two branches that share only the clock pin.
   * - E1
     - The refill branch sets ``eligible[q]`` two cycles after a grant without the ordinary check. A stop term in
       the ordinary check alone lets a queue that is alone in its level, or one of two alternating, be granted
       every fourth cycle after its overrun for as long as its producer pushes.
     - high
     - The overrun flag stops both branches: the enable that the ordinary check and the granted-queue multiplexer
       of the refill take is the queue's enable with its flag clear.
     - bench run ``latency`` (one queue alone at its level with a full ring and a producer that keeps pushing, two
       queues alternating in one level, 8 timed rounds each); the fault with the term missing from the refill
       branch
     - pass on RTL and on the ECO's netlist; the fault fails runs ``resets`` and ``latency`` (queue 1 left 2
       packets with its overrun set)
   * - E2
     - The refill branch is the worst setup path (+16.2 ps at SS, through the refill select and the final
       AOI21). One more gate in series costs 17 to 31 ps, and a wider final gate or a re-synthesised copy of the
       cone misses timing or moves start cells.
     - high
     - The stop term enters on the early side: at the enable register's inputs to the eligible cones (the
       granted-queue multiplexer and the ordinary check), whose setup slack on release 1.0's database was at least
       486.5 ps, and the refill data input stays as it is. No start cell is replaced or moved, so the frozen
       table lists no exception.
     - ECO sign-off runs eco1-2, eco1-3 and eco1-7 (setup in ``func`` and ``bist`` at SS, the frozen placement
       and clock tree, cells moved)
     - pass (eco1-7): +17.3 ps at SS on the same refill path into ``eligible[42]`` (+16.2 in release 1.0),
       170 cells added, none moved, removed or resized (eco1-3: +17.4 ps with 122)
   * - E3
     - The flag is set two cycles after the doorbell is decided, when the arbiter has already sampled the queue's
       eligible bit, so one grant can follow the doorbell's response. Without a stated window the model and the
       testbench have no outcome to check.
     - medium
     - The Interface specification (section Overrun) states the window from the edge R that takes the response:
       the flag is set at R or before, at most one packet is granted after R and only at R+1, and with
       ``dsp_ready`` high at most one packet of the queue reaches the port after R, at R+4 at the latest.
     - bench run ``latency`` (grants after the response counted per queue in every timed round); reference model
     - pass: at most one grant after the response in 16 rounds (10 with one, 6 with none), the latest
       ``dsp_valid`` 4 cycles after it (figure ``bench_overrun_window_cycles`` 4)
   * - E4
     - A clear by any QSTATUS write loses an overrun that lands between software's read and its write, and the
       queue is served again unseen.
     - medium
     - A QSTATUS write clears the flag only when its ``[7:0]`` equal the queue's doorbell index at that edge, and
       an overrunning doorbell at the same edge wins.
     - bench run ``apb`` (stale and current index on every queue, a clear racing a doorbell swept over every core
       cycle of the write), runs ``latency`` and ``resets``; the faults with a clear that wins over the doorbell
       and with a clear without the index compare
     - pass; the two faults fail runs ``apb``, and ``latency`` and ``apb``
   * - E5
     - The reference model stops predicting the flag once the read index passes the doorbell index, and after
       every QSTATUS write, so no case with traffic around an overrun can be generated. A sign-off configuration
       that keeps the released design description judges release 1.0's sources, not release 1.1's.
     - medium
     - The model predicts the flag exactly (set only by a doorbell, cleared by a matching QSTATUS write, ``rst_n``
       or the end of BIST), and the test cases are generated again from it. The ECO's own configuration names the
       patched copies of the RTL and testbench.
     - the model's own test (three checks added, each failing on a broken model); the generated case ``overrun``;
       ECO sign-off run (bench, gate simulation, coverage, mutants, equivalence, RTL comparison on release 1.1)
     - pass (runs eco1-2, eco1-3 and eco1-7: bench 16 of 16, gate simulation 24 of 24, coverage 99.24% lines and 99.05%
       branches, mutants 100% of the draw and of control, equivalence and RTL comparison pass)
   * - E6
     - The ECO route held every routed net as a special wire, and the router keeps only a layer's own spacing
       from a special wire, so the rerouted nets ran beside clock wires under the tree's non-default spacing:
       704 shape pairs on M3 to M6, 143 um side by side, on 72 nets beside 109 clock nets (run ndr-1 on eco1-3).
     - medium
     - The hold script widens a held clock net's shapes on M3 and above by the rule's extra spacing; M1 and M2,
       where the tree tapers at its sinks, keep their shapes. ``flow/ndr_spacing.py`` checks the rerouted nets in
       ``make eco1-signoff``; its selftest asks for twice the rule's spacing and fails.
     - runs ndr-1 (eco1-3 fails, rel-7 passes), eco1-5 and eco1-7 (``make eco1-ndr-spacing``)
     - pass (eco1-7): NDR SPACING PASS for its 536 rerouted nets, none under the rule's spacing from M3 up (35 pairs
       on M2, 5.49 um side by side); ndr-1 failed eco1-3's database with 704 pairs and passed rel-7's; the
       selftest fails as it must
   * - E7
     - Six clock nets (five leaves and a gated clock's root) had shapes on M1 or M2 within 0.04 um of a new gate's
       pin, and eco1-3 routed them again with the freed signal nets, although the ECO was to leave the tree's
       wiring as it was. Frozen ``clock_tree`` compares cells and connections, so it passed.
     - medium
     - A clock net there stops the hold script, so such a run fails before it routes.
     - runs eco1-5, eco1-6 and eco1-7 (their hold steps and lists of freed nets)
     - pass (eco1-7): no clock net among its 238 freed nets. The first ECO start of eco1-6 stopped in the hold step
       on ``clknet_leaf_77_clk_regs``, before the keepouts of 9c8b01e that block the clock nets' M1 and M2 shapes
       while the new gates are legalized
   * - E8
     - The overrun register (an ``SDFHx1``) drove the new gates at the eligibility logic through its QN, and slew
       at SS rose to 0.312 ns of 0.32 at a new AND2's input, from release 1.0's 0.2987 ns (margin 8.0 ps from
       21.3).
     - low
     - A BUFx2 beside each overrun register drives the new gates (48 cells more, 170 in all).
     - runs eco1-5 (timing session at SS) and eco1-6 (sign-off slew at SS, TT and FF)
     - pass (eco1-7): 0.2987 ns at SS at ``_064537_/A2``, release 1.0's pin and figure (21.3 ps of margin); at TT
       and FF 0.2861 and 0.2908 ns at a net routed again beside a new gate (release 1.0: 0.2336 and 0.2347)
