Integration notes
=================

hqs is the device-queue scheduler of one compute partition, and the GPU die carries eight copies of it, one per
partition. Each copy is one flat ASAP7 hard block with 20 SRAM macros. Its core runs at 850 MHz on ``clk``, and
its APB slave at 100 MHz on ``pclk``. Producers reach it over AXI4 from the south, the workgroup dispatcher sits
to its north, and APB and test control come in from the west. The ports and registers are specified in the
Interface specification, and the design behind them in the Design plan.

Release 1.0 is commit 7b405c7, on the RTL frozen at 72855b3. Its layout was first built by run rel-5, and run
rel-7, one ``make signoff`` from a clean checkout of commit 898e1c5, rebuilt it exactly (the same final DEF and
netlist) and gave SIGNOFF PASS by itself, writing the committed record unchanged. Its hand-off views, made beside
its sign-off run from the final report's extraction, equal rel-5's (the 14 Liberty views byte for byte). The
release check of 75962de, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout, rebuilt the same layout
once more (the same final netlist) and gave SIGNOFF PASS with the release bars, its own checks and the hand-off
checks passing, with the same figures. Release 1.1 is commit 9c8b01e, an ECO of release 1.0's routed database
(section Release 1.1, run eco1-7), whose build from a clean checkout rebuilt release 1.0's layout once more, the
same final DEF and netlist as rel-7 (run eco1-6). The figures below are rel-7's. Each measured figure is in a table that
names its run, so that a later run can replace it in place.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - figure
     - value
     - run
   * - die
     - 311.04 x 155.52 um (48,372.9 um2), fixed at RTL freeze
     - rel-7
   * - core
     - 306.72 x 153.36 um, 2.16 um in from the east and west edges and 1.08 um from the north and south edges
     - rel-7
   * - standard cells
     - 66,648 placed, fill apart
     - rel-7
   * - utilization counting halos
     - 55.58% (goal 56%)
     - rel-7
   * - SLVT share
     - 7.77% of 66,577 logic cells (limit 35%)
     - rel-7
   * - sign-off verdict, record run
     - SIGNOFF PASS, 27 groups
     - rel-7
   * - sign-off verdict, release
     - SIGNOFF PASS, 28 groups, record 18 of 18 (``make release`` on rel-5's layout, commit 7b405c7)
     - rel-5
   * - sign-off verdict, release check
     - SIGNOFF PASS, 29 groups (lock, goals 4 of 4, record 18 of 18), from a clean checkout in 4 h 12 min 11 s
     - release check of 75962de

Release 1.1
-----------

Release 1.1 changes one function of the block and is built as an ECO on release 1.0's routed database. A queue
whose doorbell overran is not granted until software clears its overrun flag, and a QSTATUS write clears the flag
only when its ``[7:0]`` carry the doorbell index that software read (Interface specification, section Overrun).
A driver written for release 1.0 may never have cleared the flag, since the flag stopped nothing there, or may have
cleared it with any value. Under release 1.1 such a queue stays stopped, so the driver must read QSTATUS of a
flagged queue and write back its ``[7:0]``.

Release 1.1's views come from the ECO's final database (run eco1-7, ``make eco1-signoff``, into
``build/eco1/handoff/``) and were read back with the same checks as release 1.0's, which they passed. Against
release 1.0's views (``make eco1-handoff-compare``):

- The LEF and the pin order are the same byte for byte, so the floorplan of the top does not change.
- In the Liberty views the clock-to-output arcs of ``scan_out[2]`` and ``scan_out[3]`` are earlier by up to 29.3
  and 21.8 ps (``func`` and ``bist`` at SS; in the FF early views by up to 15.6 and 10.3 ps), because their nets
  were routed again: ``scan_out[2]`` leaves from the QN of ``overrun[6]``, which now also drives the ECO's buffer.
  A top that times its scan capture against release 1.0's early views has that much less hold margin on these two
  outputs. The setup and hold constraints of ``rst_n`` moved by up to 6.3 ps and those of ``scan_in[4]`` by up to
  3.7 ps; every other arc moved by less than 0.5 ps.
- The SDCs carry one more pair of exceptions inside the block: two cycles from the QSTATUS clear's captured
  address and data to the overrun flags (``constraints/hqs_eco1.sdc``). They name leaf pins only and change no
  port budget.
- The register map's QSTATUS row says that a write clears the flag only with the current doorbell index.

Release 1.2
-----------

Release 1.2 is release 1.1 with four repairs, built as an ECO on release 1.1's routed database (``runs/eco2.rst``):

- STATUS ``[1]`` clears at the ``pclk`` edge at which STATUS ``[3:2]``, BIST_FAIL and BIST_CYCLES take the run's
  results, so the read that first shows ``[1]`` clear carries that run's pass bit. A driver that polled STATUS and
  then read it once more, to be safe under release 1.1, still works.
- STATUS ``[3:1]`` read 0 in every read in which ``[0]`` reads 0.
- A register read in flight when ``rst_n`` is applied ends with its data or with PSLVERR, never with cleared data.
- ``presetn`` alone no longer clears STATUS, BIST_FAIL and BIST_CYCLES; they keep the last run's results, which a
  read in the first cycle after ``presetn`` gives. ``rst_n`` still clears them, and at power-up ``rst_n`` must be
  applied, as it must for the rest of the core.

The ``func`` SDC of the hand-off views leaves the BIST select free (Constraints, section Modes and case analysis);
it changes no port budget.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final routed database and the sign-off run's
parasitics, and reads each one back with the tool that an integrator would use. ``make signoff`` runs it beside
the sign-off run on the final report's extraction of the same database, and after the run checks that the
sign-off run's extraction holds the same parasitics line by line (only the header's date differs).
The build fails when a view does not load or does not agree with the layout or with the flat timing.

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - view
     - file
     - read back with
     - rests on
   * - layout
     - ``gds/hqs.gds``, the routed block with its filler cells
     - KLayout: outline equal to the die, every pin label and shape at the DEF's place (1 nm)
     - the macros are empty cells
   * - abstract
     - ``lef/hqs.lef``: outline, signal pins on M4 and M5, VDD and VSS on M8 and M9, obstructions on M1 to M9
     - OpenROAD: size, and every pin's name, direction, layer and shape against the database
     -
   * - timing
     - ``lib/hqs_MODE_CORNER.lib`` (late) and ``lib/hqs_MODE_CORNER_early.lib`` (early): ``func`` at SS, TT and FF,
       ``bist`` and ``shift`` at SS and FF
     - OpenSTA with ``sdc/hqs_MODE_boundary.sdc``: every port's arcs, and the slack of 23 named port paths (8 in
       ``shift``) against the flat block within 2 ps
     - typical-only macro timing, so estimates
   * - netlist
     - ``netlist/hqs.v``, scan inserted, without fillers, decaps and taps, no supply ports
     - OpenROAD: links with the kit's LEF and Liberty, same ports as the database
     -
   * - parasitics
     - ``spef/hqs_SS.spef``, ``hqs_TT.spef``, ``hqs_FF.spef``
     - OpenSTA: design name, every driven net annotated
     - one extraction serves all corners
   * - constraints
     - ``sdc/hqs_MODE_CORNER.sdc``: ``func``, ``bist`` and ``shift`` at SS, TT and FF, with the port budgets as
       plain numbers
     - OpenSTA: loads on its own and gives the committed SDC's setup and hold slack on the flat block at its corner
       within 0.1 ps, at the same 23 port paths (8 in ``shift``)
     - the clock arrivals of this layout
   * - pin order
     - ``pins/hqs_pin_order.csv``: edge, order, layer and centre of every pin, with the placement rules as comments
     - KLayout: every pin at the DEF's place and in order along its edge
     -
   * - register map
     - ``registers/hqs_registers.csv``, a copy of ``doc/registers.csv`` (section BIST)
     -
     -

Every check was seen to fail on a damaged copy of its view (``make handoff-selftest`` and
``make handoff-timing-selftest``). The views of the release layout were built by the chain's ``make handoff`` in
rel-7 and again in the release check of 75962de, and every read-back check passed both times. In rel-7 the
Liberty views came within 1.53 ps of the flat block at 262 compared slacks, and the per-corner SDCs within 0.01 ps
at 324.

Some rules for using the views:

- The timing views come in pairs. Read the late view with ``read_liberty -max`` and the early one with
  ``read_liberty -min``. The late view alone gives output hold up to 22 ps optimistic, because
  ``write_timing_model`` keeps only late arrivals.
- The views assume a ``BUFx4_ASAP7_75t_R`` driving every input through the wire to the pin, as the sign-off SDC
  does. Their arcs are single numbers, not tables over input slew, so another driver at the top shifts them (8.5 to
  14 ps on ``clk`` at SS for this driver). The output tables are exact at the SDC's loads (10 fF on ``axi_*`` and
  ``apb_*``, 5 fF on ``dsp_*`` and ``cpl_*``).
- The stand-alone SDC places each port budget at the mean clock arrival of the block's registers, written as a
  number. There is one file for each mode and corner, because that arrival moves with the corner. Its maximum
  delays hold the late arrival and its minimum delays the early arrival at its own corner, so it gives sign-off's
  slack at that corner and no other. The Liberty views' boundary SDC and its flat counterpart ``sdc/hqs_MODE.sdc``
  take maximum delays from SS and minimum delays from FF. They match sign-off for setup at SS and hold at FF only,
  and input hold at SS reads false misses of about 130 ps with them.
- The SPEF files of the three corners are the same extraction, because one set of RC rules serves every corner.
- OpenROAD cannot read the flow's own final DEF, because of its partial placement blockages (DEFPARS-6543). The DEF
  is not a hand-off view. The GDS check reads it with KLayout.

The three macro kinds are the kit's ``fakeram_256x64``, ``fakeram7_256x34`` and ``fakeregfile_64x64``. They come
with a LEF abstract and a Liberty view but no layout, so the GDS holds them as empty cells (black boxes). Their
Liberty view is typical only. Sign-off reads it at SS, TT and FF with a derate of 10% instead of the 5% that cells
and nets get. Timing figures through a macro are therefore estimates, and so are the figures of the Liberty
abstracts. The power and supply drop of the macros rest on the specification's assumption of 1.8 mW for each store
macro and 1.0 mW for each other macro, with the clock energy of each macro view added (2.7 pJ a cycle).

Clocks
------

Both clock pins are on the west edge, and ``clk`` and ``pclk`` are asynchronous to each other. The crossings
between them are synchronized inside the block and bounded by the block's SDC, so the top needs no timing
relation between the two.

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 16 16 16

   * - clock
     - modes
     - period
     - setup uncertainty
     - hold uncertainty
     - derate
   * - ``clk``
     - ``func``, ``bist``
     - 1.176 ns (850 MHz)
     - 35 ps
     - 8 ps
     - 5%, macros 10%
   * - ``clk``
     - ``shift``
     - 10 ns (100 MHz)
     - 35 ps
     - 8 ps
     - 5%, macros 10%
   * - ``pclk``
     - every mode
     - 10 ns (100 MHz)
     - 300 ps
     - 8 ps
     - 5%

The tree of ``clk`` starts at its pin on the west edge and balances the macros, through their clock gates,
together with the registers. The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin, so the top has to align the launching and capturing registers of the
neighbours with that mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - figure
     - value
     - run
   * - mean ``clk`` arrival at the registers
     - 478.2 ps at SS, 355.1 ps at TT, 287.4 ps at FF
     - rel-7
   * - mean ``pclk`` arrival at the registers
     - 141.9 ps at SS, 102.7 ps at TT, 81.1 ps at FF
     - rel-7
   * - port registers of ``clk`` against the mean, SS
     - 47.1 ps at worst, limit 58.8 ps (5% of the period)
     - rel-7
   * - slew at a register clock pin, TT
     - 46.37 ps at worst, limit 60 ps
     - rel-7

Resets
------

``rst_n`` resets the core and ``presetn`` the APB slave. Both are asynchronous and active low, and each has a
synchronizer of its domain inside the block. The specification sets no order between them. Each may fall at any
time, alone or together with the other, and both clocks must run while either is held low.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * -
     - ``rst_n``
     - ``presetn``
   * - domain
     - ``clk``
     - ``pclk``
   * - low for at least
     - 40 ns
     - 40 ns
   * - applied at
     - the third ``clk`` edge after the fall, or the fourth
     - the third ``pclk`` edge after the fall, or the fourth
   * - runs again from
     - the fifth ``clk`` edge after the rise, or the sixth
     - the fifth ``pclk`` edge after the rise, or the sixth
   * - clears
     - all core state: queues, credits, enables, tags, output stage, completion queue, CPL_ERR, BIST results
     - the APB slave and its side of the crossing
   * - at the ports while held
     - ``dsp_valid`` falls, ``axi_awready``, ``axi_wready`` and ``cpl_ready`` are low, and APB accesses to core
       registers end with PSLVERR
     - ``apb_pready`` is low, and the core keeps dispatching

The 40 ns cover the binding case, ``rst_n`` alone during an APB access to the core (Design plan, section Resets).
In ``test_mode`` each synchronizer passes its pin straight through, so the tester drives the resets in capture.

At power-up both resets are held low together for at least 40 ns with both clocks running. Software then waits
for STATUS ``[0]`` before it touches a core register. The owner words are not reset, so they are undefined after
power-up until software writes them.

The dispatcher must be reset with ``rst_n``. A core reset frees all tags, while packets already sent keep theirs
at the dispatcher. A late completion of such a tag is dropped and counted in CPL_ERR while the tag is still free,
but once the tag has been issued again it completes the new packet and returns the wrong credit. Transfers
accepted before a reset is applied are lost with the state of their domain, and a packet waiting at the dispatch
port is withdrawn.

Ports and budgets
-----------------

Each output is driven from a register. Each input is registered before any logic deeper than a few gates, except
``dsp_ready``, which acts in the same cycle on a clock-gate enable and a few control flops. Pins sit on the die
edge, on M5 on the north and south edges and on M4 on the west edge. Each pin is centred on a track of its layer
counted from the die's origin, and the pins of a group are spread evenly over its span. The east edge has no pins.
The pin-order view gives the position of each pin.

.. list-table::
   :header-rows: 1
   :widths: 10 48 8 10 12 12

   * - edge
     - ports
     - layer
     - pins
     - span (um)
     - pitch (um)
   * - north
     - ``dsp_data``, 64 bits over each store column
     - M5
     - 512
     - 8 x 20.72
     - 0.32
   * - north
     - ``dsp_valid``, ``dsp_ready``, ``dsp_queue``, ``dsp_owner``, ``dsp_tag``
     - M5
     - 81
     - 95.0
     - 1.17
   * - north
     - ``cpl_*``, over the tracker macros in the north-west corner
     - M5
     - 34
     - 26.9
     - 0.79
   * - south
     - ``axi_wdata`` under the store, in byte order
     - M5
     - 256
     - 189.8
     - 0.74
   * - south
     - the other ``axi_*``, west of the store
     - M5
     - 86
     - 115.4
     - 1.34
   * - west
     - ``scan_in``, ``scan_out``, ``rst_n``, ``scan_en``, ``test_mode``, ``clk``, ``pclk``, ``presetn`` and
       ``apb_*``, from south to north
     - M4
     - 119
     - 45.7
     - 0.38

The budgets are the specification's. Input and output delays count from the mean clock arrival at the
registers, as above, with a minimum of 0. Sign-off drives all inputs, clocks included, with
``BUFx4_ASAP7_75t_R`` and loads the outputs as below. The functional budgets hold in ``shift`` mode too. The last
column is the Design plan's derivation (section Port budgets), the period less the budget and the setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 14 12 24

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
     - load (fF)
     - left inside the block
   * - ``axi_*``
     - ``clk``
     - 640
     - 640
     - 10
     - 501 ps
   * - ``dsp_*``, ``cpl_*``
     - ``clk``
     - 470
     - 470
     - 5
     - 671 ps
   * - ``apb_*``
     - ``pclk``
     - 4,500
     - 4,500
     - 10
     - 5,200 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - half the period
     - half the period
     - 10
     -
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 5,000
     - 5,000
     - 10
     -
   * - ``rst_n``, ``presetn``
     - none
     - asynchronous
     -
     -
     - a maximum delay of 1,176 ps inside

Sign-off timed all three modes at SS, TT and FF with extracted parasitics. The table gives the worst path of each
mode, so no port path had less slack. In ``func`` and ``bist`` those worst paths lie between
registers inside the block. The hand-off timing check lists the slack of 23 named port paths of every interface
in each mode and corner (``build/handoff/check.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - check
     - worst
     - run
   * - setup at SS
     - +16.2 ps ``func`` and ``bist``, +295.8 ps ``shift``
     - rel-7
   * - hold at TT and FF
     - +20.9 ps at TT and +8.2 ps at FF in ``func`` and ``shift``, +22.6 / +8.2 ps in ``bist``
     - rel-7

Power
-----

The block's supply pins are its M9 straps, VDD and VSS, on which the GPU's bumps land. M8 lies under them as a
horizontal mesh and carries no pins. Signals stay on M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 10 14 30 18 28

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M9
     - vertical
     - 1.0 west of the store, 1.6 over the store
     - 10.8, one VDD and one VSS strap in each
     - supply pins
   * - M8
     - horizontal
     - 1.6
     - 10.8, one VDD and one VSS strap in each
     - mesh, no pins

The drop analysis assumed the GPU's bumps below. The bump points are written from the floorplan by
``make power-sources`` into the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - assumed
   * - bump pitch
     - 50 um on each rail, in x and y
   * - VDD bumps
     - the first at (25, 25) um from the die's lower left corner
   * - VSS bumps
     - offset by half a pitch in x and y, the first at (50, 50) um
   * - bump
     - a 16 um pad, which feeds the M9 straps of its net under it
   * - sources
     - ideal supplies at points on the M9 strap centre lines, 4 um apart under each pad, at the typical corner's
       0.7 V: 18 bumps and 108 points on VDD, 18 bumps and 88 points on VSS
   * - load
     - the power of the bench's workload at TT, with the macros as in section Hand-off views

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - figure
     - value
     - run
   * - static drop, VSS
     - 1.76% (12.3 mV), at the west descriptor macro ``u_descriptors.g_word[1]``
     - rel-7
   * - static drop, VDD
     - 1.38% (9.6 mV), at the same macro
     - rel-7
   * - power at TT, bench workload
     - 70.72 mW, 55.63 mW of it in the macros
     - rel-7
   * - dynamic drop
     - not measured
     -

The limit is 2% per rail, and the block's figure takes the bumps as ideal sources. The drop of the package and
the bumps adds to it, so the 2% is shared between the top and the block. With rel-7's figures the top has at
most 0.24 points on VSS and 0.62 points on VDD. A copy placed so that the GPU's bumps fall elsewhere over it,
or in another orientation, is fed at other points, and its drop has to be analysed again.

Scan
----

The block has 16 scan chains of at most 700 flops each. Chains 0 to 14 hold the ``clk`` flops, and chain 15
holds the ``pclk`` flops, so the tester shifts with both clocks at 100 MHz. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The scan flop has only an inverting output, so each stage inverts. The flow's chain list
(``hqs_scan_chains.csv`` beside the final netlist, not a hand-off view) gives each chain in shift order with the
number of inversions up to each flop. The four asynchronous stages of the two reset synchronizers are the only
flops left out.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - figure
     - value
     - run
   * - chain lengths
     - 128 to 541 flops, each flushed by a shift simulation of the routed netlist
     - rel-7
   * - setup in ``shift`` at SS
     - +295.8 ps
     - rel-7
   * - hold in ``shift`` at FF
     - +8.2 ps
     - rel-7

``scan_en`` and ``test_mode`` are held at 0 in functional use. In shift both are 1. ``scan_en`` selects the scan
input of each flop and opens all clock gates through their test enables. ``test_mode`` holds the macros' chip
enables low and passes the reset pins straight to the synchronous resets. The macros are tested by BIST, not by
scan. Capture, with ``test_mode`` high and ``scan_en`` low, has no sign-off mode.

BIST
----

BIST runs March C- on all 20 macros at once at the core clock, first with a checkerboard and then with a solid
zero background. It is started and read over APB. The register map is kept in one table, which the Interface
specification includes as well and ``make handoff`` copies as the register map view. ``q`` is the queue number
and ``NQ`` is 48. The reset column gives the value read after ``rst_n``.

.. csv-table::
   :file: registers.csv
   :header-rows: 1
   :widths: 11 11 10 7 10 51

BIST_FAIL has one bit for each macro, as its row lists. A stuck bit in one macro sets that macro's bit alone.

A pass goes as follows:

#. Stop the producers and let the queues drain with their enables still set, until QSTATUS shows no valid slot in
   any queue. Then write DESC_CTRL of each queue with ``[31]`` (enable) clear, and let the dispatcher take
   the last packets and return all completions.
#. Write BIST_CTRL with ``[0]`` = 1. The start is accepted only while all queues are disabled, no slot is
   valid, all 512 tags are free, the output stage is empty and no BIST runs. The tags in flight are not visible
   in a register, so a start that ends with PSLVERR is tried again later.
#. Poll STATUS until ``[1]`` (busy) is clear. STATUS and the results are answered on the ``pclk`` side without
   wait states. The read that first shows ``[1]`` clear already carries the run's ``[2]`` (done) and ``[3]``
   (pass).
#. Read BIST_FAIL and BIST_CYCLES. With STATUS ``[3]`` they give the last run that ended, read 0 after ``rst_n``
   until a run ends, keep their values through ``presetn``, and are not specified while a run is busy.
#. Write the descriptors again. At the end of a run all queues are cleared and disabled, credits are zero, and
   DESC_CTRL and both owner halves read zero. The first DESC_CTRL write of a queue after BIST adds its whole
   quota to the credit. The round-robin pointers are left as they were.

While BIST runs, the AXI4 slave refuses all bursts with SLVERR, ``cpl_ready`` is low, no packet is granted, and
descriptor and queue registers answer PSLVERR. A completion taken before the start finds its tag free and is
counted in CPL_ERR.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - figure
     - value
     - run
   * - BIST_CYCLES after a pass, release 1.2 RTL and routed netlist without delays
     - 5,122 core cycles, about 6.0 us at 850 MHz
     - probe-1 (RTL), eco2-3 (netlist)
   * - core cycles from the start of the BIST_CTRL write to the STATUS read that shows the pass done, crossing and
       polling included: release 1.2 RTL testbench, and routed netlist without delays
     - 5,179 (limit under 50,000); 5,178 to 5,179 on the netlist
     - eco2-3
   * - stuck bit flagged for its macro alone
     - 20 of 20 macros, RTL and routed netlist
     - rel-7
   * - ``bist`` mode at SS and FF
     - setup +16.2 ps, hold +8.2 ps at FF
     - rel-7

Over and around the block
-------------------------

The block uses every layer from M1 to M9 over its whole outline. Cells use M1, the macros M1 to M4 and signals
M2 to M7. The supply grid has rails on M1 and M2, via stacks through M3 and M4, and straps on M5 to M9, with the
pins on M9. Nothing of the top may be placed
or routed over the block on any of these layers, apart from the bump connections to the M9 supply pins. Filler
cells fill the rows, but the flow adds no metal density fill, and the density of the block's metal has not been
checked against a fill rule.

Signals reach the block only at its pins on the north, south and west edges, on the layers of the pins. Rows,
sites and the M4 and M5 tracks of the block all fall on a 2.16 um grid from its origin, so a copy placed on that
grid keeps its pins on the top's tracks. We have laid out and checked the block in R0 only. Its M4 and M5
tracks start 0.012 um from the die's origin at a pitch of 0.048 um, so a mirrored copy has the pins across the
mirror axis half a pitch off the tracks of the top, if the top counts them the same way.

Our documents set no keep-out outside the die outline. Inside the die, the core leaves 2.16 um without rows on
the east and west and 1.08 um on the north and south, where the pins stand.

Inside the block each macro has a 2 um halo without rows, and the channels between the store macros carry
partial placement blockages. They are inside the outline and need nothing from the top.

Open items
----------

Run rel-7 and the release check of 75962de met every group. The thinnest margins:

.. list-table::
   :header-rows: 1
   :widths: 30 28 14 10 18

   * - item
     - figure
     - limit
     - run
     - state
   * - hold at FF
     - +8.2 ps, between two dispatch hold registers
     - 0 ps
     - rel-7
     - met
   * - setup at SS
     - +16.2 ps, from a store macro's read data to a queue-state eligibility register
     - 0 ps
     - rel-7
     - met
   * - port-register skew at SS
     - 47.1 ps
     - 58.8 ps
     - rel-7
     - met, 11.7 ps left
   * - slew at SS
     - 0.2987 ns
     - 0.32 ns
     - rel-7
     - met, 21.3 ps left
   * - static drop, VSS
     - 1.76%
     - 2%
     - rel-7
     - met, 0.24 points left for the top

Flat timing of a block inside a top can read hold a few picoseconds worse than the block alone; the block's
8.2 ps at FF is the margin that the top has for that and for its own clock alignment to the mean arrival.

What has not been checked or is not signed off:

- The macros. They are the kit's fake memories, with typical-only timing, assumed power and no layout.
- DRC. 47,412 markers in rules that stock blocks also break were not judged (rel-5 and rel-7). Run rel-3 drew
  103 of the die's 512 windows.
- LVS. Only shorts and opens were checked, since the kit has no LVS deck for device extraction.
- Antennas. The kit has no antenna rules, and the router's check found no violation.
- Supply drop. The analysis is static with ideal sources at the assumed bumps, and dynamic drop was not
  analysed.
- Netlist simulations. The scan, BIST and latency simulations of the routed netlist ran without delays.
- Capture in test mode. It has no timing mode in sign-off.
