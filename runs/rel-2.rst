rel-2: the release layout, with the bump points and the clock-pin swap, and its whole sign-off
=============================================================================================

``make signoff SIGNOFF_ARGS=--record`` once more in the folder of :doc:`rel-1`, at commit f18b758 (the swap
round's clock-pin step of 3d91ced and the bump points generated again from the frozen outline's floorplan). make
found every stage through filler up to date and ran the swap round again, because its script had changed, then
the finish stages, the GDS, ``signoff run`` and the own checks. 12 threads.

The swap round
--------------

.. code-block:: text

   eco-swap: clock pin u_queue_state.credit_q[10]$_DFF_P_/CLK at 81.3 ps, driven by clkbuf_3_3_0_clk_regs/Y
   eco-swap: clock driver clkbuf_3_3_0_clk_regs BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
   eco-swap: clock pin u_queue_state.credit_q[10]$_DFF_P_/CLK still at 73.8 ps, over 68 ps; not repaired
   eco-swap: setup round 0: worst 7.57 ps, 6 cells to SL
   eco-swap: setup after the swaps: worst 15.74 ps
   eco-swap: 10 cells changed flavor, no cell added, removed or moved

Sign-off
--------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1022 s
           note: static, with ideal supplies: VDD at the 108 points of power.sources; VSS at the 88 points of power.sources
   PASS  routing      6 of 6 items passed, 1238 s
   FAIL  clocks       21 of 24 items passed, 1385 s
           fail slew/func/TT: 60.79 ps (at most 60), u_queue_state.credit_q[10]$_DFF_P_/CLK; 1 of 8240 pins over
           fail slew/bist/TT: 60.79 ps (at most 60), u_queue_state.credit_q[10]$_DFF_P_/CLK; 1 of 8179 pins over
           fail slew/shift/TT: 60.79 ps (at most 60), u_queue_state.credit_q[10]$_DFF_P_/CLK; 1 of 8240 pins over
   PASS  drc          3 of 3 items passed, 1475 s
           note: the deck ran on 103 of the die's 512 windows; --seed draws others
           note: 48025 markers lie in 17 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL hqs (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every class but one passes. The figures and their margins:

.. list-table::
   :header-rows: 1

   * - class
     - worst
     - limit
     - margin
   * - setup, SS
     - +15.7 ps ``func``, +21.6 ps ``bist``, +305.3 ps ``shift``; +159.8 ps at TT
     - 0
     - 15.7 ps
   * - hold, FF
     - +3.5 ps ``func``, +7.0 ps ``bist`` and ``shift``; +28.2 ps at SS
     - 0
     - 3.5 ps
   * - slew
     - 0.289 ns at SS, 0.3006 ns at FF
     - 0.32 ns
     - 31 ps at SS, 19.4 ps at FF
   * - capacitance
     - 12.7 fF at FF
     - 23.04 fF
     - 10.3 fF
   * - port-register skew
     - 49.7 ps at SS
     - 58.8 ps
     - 9.1 ps
   * - clock-pin slew, TT
     - 60.79 ps at one register
     - 60 ps
     - -0.79 ps: the one miss
   * - IR drop
     - 1.76% VSS (12.3 mV), 1.38% VDD, both at the west descriptor macro
     - 2%
     - 0.24 points
   * - routing, DRC, LVS
     - 0 router violations; no judged DRC marker in 103 of 512 windows; no short or open
     - clean
     - 
   * - equivalence, crossings
     - 640 outputs and 8,262 registers proved; 121 crossings
     - pass
     - 
   * - power
     - 70.73 mW at TT, 55.6 of it in the macros
     - none set
     - 

The outline goal of the locked limits holds: the die is 48,372.9 um2 against at most 48,373 (``goals`` passed).
The netlist simulations beside the run passed: all 16 chains flushed, BIST in 5,179 cycles with a stuck bit in
each of the 20 macros flagged for that macro alone, grant to ``dsp_valid`` in 3 cycles, and the four-state check.

The hold margin at FF, 3.5 ps, is thin: the swap round only reports hold, and repair at global route aimed at
20 ps. The worst hold path of each mode and the worst setup path, cell by cell, are in :doc:`rel-2-paths`.

The clock-pin slew miss
-----------------------

The driver's SL flavor took the pin from 64.4 to 60.8 ps at TT (81.3 to 73.8 ps at SS in the flow): the SS to TT
ratio that set the 68 ps threshold was read at the L flavor, and at SL it came out 0.82, not 0.79. The register
sits 35 um from its driver on a net that is otherwise a trunk of the tree; the wire sets the slew, and no flavor
swap takes off the last 0.8 ps with a margin. The causes to fix are upstream of routing: the tree builder hung a
register on a level-3 net, and a buffer at the register would need the changed nets routed again. It stands in
``signoff/pending``.

The ``make signoff`` ran 51 min 59 s and ended with status 2, because the sign-off run failed; the netlist
simulations and the layout report passed (utilization counting halos 55.53%, as in rel-1).
