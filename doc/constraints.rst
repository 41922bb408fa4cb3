Timing constraints
==================

The block has two clocks. ``clk`` runs the core at 1176 ps in functional and BIST mode and at 10 ns in scan
shift. ``pclk`` runs the APB slave at 10 ns in every mode and is asynchronous to ``clk``. Each mode has its own
SDC, and the three share one file per clock and interface. Times are in ps and capacitances in fF, as the kit's
Liberty has them.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``constraints/hqs_func.sdc``
     - functional mode: case analysis on ``scan_en`` and ``test_mode``, then the shared files
   * - ``constraints/hqs_bist.sdc``
     - BIST mode: as functional, with the BIST select also held at 1
   * - ``constraints/hqs_shift.sdc``
     - scan shift: ``clk`` at 10 ns, ``scan_en`` and ``test_mode`` held at 1
   * - ``constraints/hqs_flow.sdc``
     - the implementation flow's mode (see below)
   * - ``constraints/hqs_clocks.sdc``
     - both clocks, their uncertainty and the on-chip variation derates
   * - ``constraints/hqs_ports.sdc``
     - port drivers, loads and delays by interface
   * - ``constraints/hqs_crossings.sdc``
     - the asynchronous resets and the bounds between ``clk`` and ``pclk``

Every SDC is read from the repository's root, since the mode files source the shared ones by relative path.

Clocks and variation
--------------------

Setup uncertainty is 35 ps on ``clk`` and 300 ps on ``pclk``, and hold uncertainty is 8 ps on both. Cells and
nets are derated by 5%, early and late. The three macro kinds have a single typical Liberty view, which the slow
and the fast corner both read, so their cell delays are derated by 10% instead.

Ports
-----

Port delays count from the mean clock arrival at the registers. Before the clock tree is built that is the ideal
clock edge, and afterwards ``at_mean_arrival`` adds the reference pin of the register nearest the mean at every
corner. The budgets are the specification's.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
     - load (fF)
   * - ``axi_*``
     - ``clk``
     - 640
     - 640
     - 10
   * - ``dsp_*``, ``cpl_*``
     - ``clk``
     - 470
     - 470
     - 5
   * - ``apb_*``
     - ``pclk``
     - 4500
     - 4500
     - 10
   * - ``scan_in[14:0]``, ``scan_out[14:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - half the period
     - half the period
     - 10
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 5000
     - 5000
     - 10
   * - ``rst_n``, ``presetn``
     - none
     - bounded, see below
     -
     -

Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R``, a mid-size buffer of the kind that drives a
block port from a neighbouring block or a repeater. The loads follow from the wire to the first gate outside:

* The dispatcher is adjacent, so a dispatch or completion output sees about 20 um of M5 or M6 at 0.17 fF/um
  (the platform's layer capacitance), 3.4 fF, plus one input pin of about 0.5 fF. We round this up to 5 fF.
* The fabric is far, so an AXI4 output drives the wire to the fabric's first repeater, taken as 50 um, 8.6 fF
  with the pin. We use 10 fF.
* APB and the test ports go to a register bridge and to the test controller at a similar distance, 10 fF.

The same drivers and loads stand in ``signoff/hqs.toml`` under ``[[timing.port]]``, and sign-off compares the
two. The scan ports are timed against half the period of their chain's clock, which is 588 ps at the functional
period and 5 ns in shift. Chain 15 holds the ``pclk`` flops, so its two ports are timed on ``pclk``.

Modes and case analysis
-----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk`` (ps)
     - ``scan_en``
     - ``test_mode``
     - BIST select
   * - ``func``
     - 1176
     - 0
     - 0
     - free
   * - ``bist``
     - 1176
     - 0
     - 0
     - 1
   * - ``shift``
     - 10000
     - 1
     - 1
     - free

The BIST select is the register ``u_mbist.bist_active_q``. Its flop has only a QN output, so the case analysis
sits on QN with the opposite value. ``func`` leaves it free: it rises at the edge that starts a run and falls at the
edge that ends it, and the next edge captures through the collar multiplexers of all 20 macros, the arbiter's
grant enable, the front end's write enable and the tracker's ``cpl_ready``. Those single-cycle paths are timed in
``func`` at the core period with extracted parasitics, beside the paths of both select values. ``bist`` holds the
select at 1, which is true only between those two edges.

The flow mode
-------------

The implementation flow reads ``hqs_flow.sdc``, which has the functional clocks and no case analysis at all.
``scan_en``, ``test_mode`` and the BIST select are left free, so one set of repairs meets the functional and
the BIST paths into the macros together, and hold is repaired on the scan chains, whose shift paths exist only
with ``scan_en`` high. The shift paths are short links between neighbouring flops, so their setup at 1176 ps is
no burden. Sign-off then holds each mode by its own case analysis. A free ``scan_en`` also avoids a trap of
OpenSTA, which passes no clock through a clock gate whose test enable is held at 1 and so would leave the gated
registers untimed in the flow.

In the flow mode ``scan_en`` and ``test_mode`` have no external budget (a maximum input delay of 0). The tester
changes them only at the 10 ns shift clock, where shift mode gives them half a period. At the core period
their half-period budget, counted from the mean clock arrival, met the clock gates' test enables early in the
tree and the ``pclk`` registers behind ``test_mode``, and repair would have rebuilt both fan-out trees for a
timing that never occurs (run cts-2).

Exceptions
----------

Each exception has its reason in a comment above it in the SDC. There are three kinds, and no clock groups or
unbounded false paths, since those would remove the bound.

* ``rst_n`` and ``presetn`` are asynchronous. They reach the asynchronous stages of their reset synchronizers,
  and in test mode the synchronous resets directly. They get a ``set_max_delay -ignore_clock_latency`` of
  1176 ps, one core period, which keeps their spread within a cycle, and their hold check is cut because
  release is synchronized inside the block.
* Paths from ``pclk`` to ``clk`` are the APB request, its held address and data, and the BIST start. The
  request passes a two-flop synchronizer and the held data is sampled only after it, at least one ``clk`` period
  after the request was first captured. A bound of 1176 ps on the data therefore settles it before it is
  sampled. Hold is cut, since the clocks have no phase relation.
* Paths from ``clk`` to ``pclk`` are the acknowledge, the held read data and the BIST results, under the same
  handshake. The ``pclk`` side samples them at least one 10 ns period after its synchronizer captures the
  acknowledge, so the same 1176 ps bound has ample room, and it keeps these routes as short as the core's.

The bounds use ``-ignore_clock_latency`` so that they measure the data path alone, from the launching edge.
