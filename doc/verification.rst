Verification
============

The hqs testbench drives the block only through its ports and checks every answer against rules written
from the interface specification, not from the RTL. A Python reference model gives the expected results of the
directed cases, and a scoreboard in the bench applies the same rules to random and timed traffic. The bench
runs in Verilator (``--binary --timing``) as the sign-off bench, twelve runs named by plusargs.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/hqs_tb.sv``
     - top: clocks and resets, the design as ``dut``, port rules in reset, watchdog, the directed-case
       interpreter, the producer of random traffic and the runs
   * - ``tb/hqs_tb_pkg.sv``
     - scoreboard: expected packets per queue, tags in flight, descriptor history, the push and dispatch logs
   * - ``tb/hqs_axi_master.sv``
     - AXI4 write master with independent AW and W queues, gaps, data before address, random ``bready``,
       in-order response check of ``bid`` and ``bresp``
   * - ``tb/hqs_apb_master.sv``
     - APB master in ``pclk``; an access ended by ``presetn`` is reported as abandoned
   * - ``tb/hqs_dispatcher.sv``
     - dispatcher: ``dsp_ready`` patterns, port stability while stalled, automatic completions after a random
       delay in random order, completions on request
   * - ``tb/hqs_fault_pkg.sv``
     - the stuck cell that the macro models read
   * - ``model/hqs_ref.py``
     - reference model and the generator of ``tests/cases/``
   * - ``model/test_hqs_ref.py``
     - the model's own checks (``make model-test``)

Every APB access, BIST pass and directed case runs in one process of its own, and the runs each in theirs; the
tasks that the runs call only post a request. Verilator inlines a task at each of its calls, and without this the
bench becomes one coroutine too large to compile in reasonable time.

``make sim`` builds the bench into ``build/sim/`` and runs every run listed in ``design.json``;
``make model-test`` runs the model's checks, which include a comparison of ``tests/cases/`` with a fresh
generation.

Scoreboard rules
~~~~~~~~~~~~~~~~

Every packet that the bench pushes with an OKAY answer, or whose answer may be either, is entered at the tail of
its queue's expected list. At each accepted dispatch the bench checks:

- the packet is the head of its queue's list, whole (header and body of one push), so it leaves once and in ring
  order;
- ``dsp_owner`` is a value that the queue's owner word held while the packet could have been granted;
- ``dsp_tag`` is not in flight;
- the counts in flight for the queue, this packet included, do not exceed the largest quota that was in force
  while it could have been granted (credit is never overdrawn);
- the queue could have been enabled in that window;
- ``dsp_valid`` stays high and the outputs stay stable until ``dsp_ready``.

A write through APB may take effect anywhere between the start and the end of its access, so the bench keeps a
short history of each queue's quota, enable and owner with that window. A packet's grant lies between the
acceptance of the packet three places earlier (the output stage holds three) and its appearance on the port.

A completion of a tag in flight frees the tag and returns its count. A completion of a free tag must be counted in
CPL_ERR, which the bench reads back at quiet points. In the directed cases the dispatch sequence must also equal
the model's, queue by queue and packet by packet, and the number of packets left at each settling step must equal
the model's.

Reference model
---------------

``model/hqs_ref.py`` models the block at the ports, one transaction at a time: the slot space with valid and body
flags and every SLVERR rule, doorbells and overrun, signed credits with the quota delta and the first write after
a reset or BIST, strict priority with round robin per level, the three-entry output stage, tags and completions,
the register map with every PSLVERR case, BIST start conditions and effects, and the core reset. Between two bench
steps it grants everything that the block would grant, and consecutive grants follow the rule that a queue granted
in one grant slot is not eligible in the next, which is what makes one queue alone take every fourth cycle.

Where the specification leaves an outcome open, the model says so (it raises ``Undetermined``, or masks the bit in a
read), so that a case cannot depend on it. The model's own checks are each run against six deliberately broken
models (no body flag, quota write sets the credit, lowest index first, no grant-slot rule, unsigned credit, old tags
credited after a reset) and each broken model must fail at least one of them.

The directed cases are generated with a fixed seed into ``tests/cases/NAME_ops.hex`` (the steps),
``NAME_beats.hex`` (write data and strobes) and ``NAME_dispatch.hex`` (the expected packets with queue and owner).
Each step waits for the one before it, so the expected results do not depend on timing.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - four queues at two levels, two-beat bursts at the full push rate, ``dsp_ready`` high, completions after 1
       to 16 cycles, about 12 us; figures ``dispatch_mpps`` and ``push_mpps``; the activity for power
   * - ``split``
     - as ``workload`` with each packet written as a body beat and then a header beat in two single-beat bursts
   * - ``stalls``
     - six queues at three levels, two with tight quotas, random ``dsp_ready`` stalls of 1 to 60 cycles, random
       ``bready``, completions after up to 60 cycles in random order, mixed burst forms; every packet and tag
       exactly once, credits back to quota at the end; then completions held back until all 512 tags are in
       flight, no grant without a free tag, and 34 single tags completed one at a time (at least one in each
       group of 16), each letting exactly one packet out
   * - ``bist``
     - refused starts (tags in flight, a queue enabled, a valid slot), a full pass probed while it runs (SLVERR on
       the slave, PSLVERR on descriptor and queue registers and on a second start, ``cpl_ready`` low, STATUS busy),
       ``bist_cycles``, descriptors and queue state cleared, the same quota written again gives the full credit,
       then one pass with a stuck cell in each of the 20 macro models (BIST_FAIL shows that macro alone), a clean
       pass and traffic
   * - ``credits``
     - counts 60 then 150 against a quota of 200 (pushed one by one and both before the grant), a zero count with a
       negative credit, pushes before enabling and before any descriptor write, a quota lowered while the queue is
       eligible, a quota raised under a waiting packet; a sweep that lands a header in an idle queue against the
       refill of another queue; a disable landing while a queue is granted; quota writes of zero and of single
       bits landing on the grants of a lone queue of zero-count packets, with the credit read after each
   * - ``errors``
     - every SLVERR case with the slot left unchanged, doorbell rules, a full ring, the stale-packet race slowly
       (model) and at full speed in a sweep of 24 timings, repeated and free-tag completions counted in CPL_ERR,
       its clear by any write, and ``wlast`` one beat early or one to five beats late between correct bursts
   * - ``resets``
     - each reset alone in mid-traffic, an access on every port in the first cycle after each reset, both resets
       at 40 ns from a random state (alone and together, nine rounds), a reset in each core cycle of one crossing
       write (for ``rst_n``, ``presetn`` and both), ``rst_n`` with a packet waiting at the port, completions of old
       tags after ``rst_n``, a repeated completion; ``test_mode`` raised inside a core reset, after which the
       owner words read back unchanged
   * - ``latency``
     - idle latency from the last W beat to ``dsp_valid``, 24 packets in both burst forms; one queue alone granted
       every fourth cycle; two queues in one level and a high with a low level granted every second cycle
   * - ``apb``
     - ID, STATUS, every unmapped address and read-only register, descriptor readback, owner halves at the
       dispatch port, QSTATUS fields (doorbell, read index, valid bits, head loaded, eligible, overrun set, held
       and cleared, modulo 256), QCREDIT sign extension, CPL_ERR, queues beyond ``NUM_QUEUES``; a two-beat and
       a split packet through every queue, then its read index and valid bits
   * - ``arbiter``
     - strict priority and round robin from the last granted queue of each level, with wrap, two queues of one
       level, a high queue leaving every second slot to a lower level, a priority change, a disabled queue and a
       queue without credit; all behind a full output stage so that the order is fixed
   * - ``random`` (seeds 1 and 2)
     - eight random queues, random quotas and levels, mixed bursts with gaps and data before address, doorbells,
       random stalls on all three handshakes, and in parallel random descriptor writes (quota, enable, level,
       owner halves), register reads and bursts that every rule refuses; credits, ring state and CPL_ERR at the
       quiet points

Every run has a watchdog (1 ms of simulated time, ``+watchdog_ns`` to change it), and every wait for a response, a
dispatch or a drain has its own limit. The twelve runs took 24.2 s together in Verilator in the last mutants run,
and the time moves by up to a third with the build and the machine's load. About half of it is the BIST run (21
passes, each 5,122 cycles by BIST_CYCLES), and most of the resets run is the sweep across a crossing write (56 core
cycles for each of three resets). The bench judges no output before the first reset has acted, and ``rst_n`` and
``presetn`` fall after time zero so that their asynchronous assertion sees an edge.

Review findings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - finding
     - covered by
   * - R1, three-entry output stage
     - ``workload`` (425 M packets/s with three or more queues), ``stalls`` (every packet and tag once under random
       stalls), ``latency`` (spacing after a full stage)
   * - R2, eligible bit after a refill
     - ``credits`` (60 then 150 against 200, credit never below the head count at a grant), ``latency`` (one queue
       every fourth cycle, two queues every second)
   * - R3, several credit events in one cycle
     - ``credits`` (the refill and header sweep, a push before enabling, a lowered quota), ``random`` (descriptor
       writes meeting grants and completions)
   * - R4, partial strobes
     - ``errors`` (dword and byte strobes refused, slot unchanged), ``random``
   * - R5, single-beat packets at full rate
     - ``split`` (``push_mpps``)
   * - R6, reset behind clock gates
     - ``resets`` (``rst_n`` with a packet waiting at the port)
   * - R7, BIST with work in flight
     - ``bist`` (start refused with tags in flight, traffic after the pass checked against the model)
   * - R8, completions of old tags
     - ``resets`` (old tags in the first cycle after ``rst_n``, a repeated completion), ``errors``

Bounds
~~~~~~

The idle latency, from the edge that accepts the last W beat of a packet pushed to an empty, enabled queue with
enough credit to the edge at which ``dsp_valid`` rises, must be 8 or 9 cycles; which of the two depends on the
store's write phase, and the run pushes at phases that give both.

After a queue is disabled, a packet of that queue may still appear up to six cycles after the edge that loads the
enable register: the registered eligible bit, the level select and the grant register take one edge each, and the
grant reaches ``dsp_valid`` three edges later. The bench takes the edge at which the APB master sees ``pready`` as
the latest edge at which the enable register can have changed.

Figures
-------

``dispatch_mpps`` and ``push_mpps`` come from the ``workload`` run, and ``split`` prints them too. The rings are
first filled while ``dsp_ready`` is low; the window starts 400 cycles after ``dsp_ready`` rises and ends 100 cycles
before the producer stops. Inside it the bench takes the first and the last dispatch (or the last W beat of a packet)
and divides the packets between them by the cycles between them, so the window is made of whole periods. The rate
in packets a cycle is scaled by ``1000 / period_ns``; one packet every two cycles at 1.176 ns gives 425.17.

``bist_cycles`` is counted in core cycles from the start of the BIST_CTRL write to the STATUS read that shows the
pass done, so it includes the crossing and the polling. BIST_CYCLES must read no more than this and no less than
400 cycles below it. It reads 5,122 after every pass, against a ``bist_cycles`` of 5,178 or 5,179 in release 1.2's
bench (run probe-1).

Not checked
-----------

- Values that the interface specification gives and the bench does not check: a BIST_CTRL read (0, without wait
  states or PSLVERR; no run reads BIST_CTRL), a BIST_CTRL write with ``[0]`` = 0 (every write sets it), APB
  addresses with ``paddr[1:0]`` not 0 (no run sends one), the quota and priority read back after ``rst_n`` (the
  checks after a core reset compare only the enable bit), CPL_ERR through a BIST pass (the model leaves it unknown
  after a pass, and no BIST task reads it), and the first round-robin position after ``rst_n`` or BIST (the cases
  grant one queue of each level first). The overrun flag after the read index passes the doorbell index without a
  doorbell is checked from release 1.1's bench on (case ``overrun``).
- An APB access to a core register in the first cycles after ``rst_n`` ends: the interface gives PSLVERR until
  STATUS ``[0]`` reads 1, and the bench checks only that the access completes and that a write answered OKAY took
  effect.
- The wait states of a core register access (at most 5, Design plan, Clocks and crossings): the bench bounds no
  wait state count, and its APB master leaves an idle cycle between transfers, so the fifth wait state, which
  needs a transfer set up right after a core transfer, never occurs in it. Run probe-1 saw at most 4 away from
  resets.
- A reset is applied at the third edge after its pin falls, or the fourth (Interface specification, Resets), so
  the bench requires every port to be idle from the fifth edge inside a reset on. Transfers in the edges before
  are allowed either way.
- CPL_ERR saturation: reaching 65535 takes 65,536 dropped completions, a fifth of the bench's time budget, so
  only the count and its clear are checked.
- Four-state behaviour: Verilator has two states, so unknown outputs are caught only by the separate Icarus run
  on the synthesized netlist. The RTL itself does not elaborate in Icarus (casts in the descriptor unit).
- Scan and the exact grant cycles inside the block. ``test_mode`` is raised only inside a core reset, where the
  outcome is fixed: the macros' enables are held low (Design plan, Scan) and the owner word keeps its value
  through ``rst_n`` (Interface specification, APB registers).

Release 1.1
-----------

Release 1.1's bench is this bench with ``eco/tb.patch``, and its model this model with ``eco/model.patch``, both
applied to copies by ``make eco1-sources``; the cases of the copy are generated again from the patched model. The
model predicts the overrun flag exactly (set only by a doorbell, cleared by ``rst_n``, the end of BIST or a QSTATUS
write that carries the doorbell index) and grants no flagged queue; the generated case ``overrun`` walks the stop,
stale and current clears, a clear while the queue waits for credit, enable writes while flagged and every eligible
queue overrun. The directed cases sit in the existing runs, so the bench keeps twelve:

- ``latency``: one queue alone at its level and two alternating in one level, each with a full ring and a producer
  that keeps pushing, eight timed rounds each; every round counts the grants after the overrunning doorbell's
  response (at most one) and takes the latest ``dsp_valid`` (``FIGURE overrun_window_cycles``, at most 4), half of
  the rounds with the doorbell meeting a grant and half meeting a refill; every eligible queue overrun under
  full-rate traffic.
- ``apb``: the flag on all 48 queues, stale clears that leave it and current clears that clear it, and a clear
  racing a doorbell at every core cycle of the write.
- ``bist`` and ``resets``: the end of BIST and ``rst_n`` clear the flag; an overrunning doorbell in the first cycle
  after the core reset; the first access after ``presetn`` is the clearing write of a queue stopped in mid-traffic.

The assertion ``clear_inputs_stable`` in the patched queue state checks in every run that the clear's queue and
data did not move in the cycle before a clear, which the two-cycle constraint of ``constraints/hqs_eco1.sdc``
rests on. Four variants of the new logic (``eco/variants/``: the refill branch with the raw enable, the stop stuck
at 0, a clear that wins over the doorbell, a clear without the index compare) are sign-off faults that must fail
the bench; each does. None of the sign-off draw's mutants lands on the new logic.

Release 1.2
-----------

Release 1.2's bench is release 1.1's with ``eco/eco2/tb.patch``, applied by ``make eco2-sources`` after
``eco/eco2/rtl.patch``. The ``bist`` run goes on after its BIST cases with the tests below (task ``run_status``),
so the bench keeps twelve runs, about 21 s together. Before each BIST start the bench puts a ``pclk`` rising edge half a core period after a core rising edge, so every pass meets the crossings
in the same way and the sweeps below repeat exactly.

- STATUS after a run: three rounds of a good pass right after ``rst_n``, a failing pass (a stuck bit in packet
  store bank 1, slice 6, BIST_FAIL bit 14) and a good pass, with polling from 5,000 cycles after the start plus 0,
  1 or 2 ``pclk`` cycles, so that reads land on every ``pclk`` edge near the end of a pass. A read right after the
  start write has ``[1:0]`` = 11; the first read with ``[1]`` clear is exactly 0xD or 0x5 for that pass, and
  BIST_FAIL and BIST_CYCLES read right after it give that pass's results. The test fails if a pass ended before
  its first poll.
- STATUS across ``rst_n``: after a good pass, ``rst_n`` falls while STATUS is read back to back, one ``pclk``
  cycle later in each round; the reads must go 0xD, 0x0, 0x1 with nothing else, and BIST_FAIL and BIST_CYCLES read
  0 after it.
- The first read after ``presetn``: STATUS, BIST_FAIL and BIST_CYCLES, each the first access after its own
  ``presetn`` pulse of 40 to 80 ns with the read on the bus as ``presetn`` rises, give the last pass's results.
- An OWNER_LO read cut by ``rst_n`` 8 to 20 core cycles after its setup phase, in two ``pclk`` phases (26 reads):
  each ends with the written word or with PSLVERR, at least one ends without PSLVERR, and a later read gives the
  word.

On release 1.1's RTL with this bench every part of these tests fails, each in a run of its own.
Five variants of the change (``eco/eco2/variants/``: STATUS ``[1]`` from the synchronized busy flag alone, STATUS
``[3:2]`` unmasked while the core is seen in reset, the response gate and the BIST result gate opened by the core's
reset, the result copy cleared by ``presetn``) are sign-off faults that must fail the bench.

Surviving mutants
-----------------

Mutants are drawn and run with the sign-off command alone:

``signoff run signoff/hqs.toml --only design,bench,coverage,mutants -j 4 --out build/mutants/run3``

Before the tests below were added, the same draw left seven survivors, and 26 of 30 were caught over all
modules and 17 of 20 in control logic, which passed the bars. A survivor gets a better test, never a change to the
RTL. Each test was run against its mutant, and the clean design passes it.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - mutant
     - what it changes
     - caught by
   * - ``hqs_tracker``: ``head_tag[3]`` stuck at 0 in the release decode of tag 225 (group 14)
     - completing tag 233 also frees tag 225 while it is in flight
     - ``stalls``: tag 233 completed alone with all others in flight, so tag 225 is issued twice
   * - ``hqs_tracker``: bit 0 of the free-bit index of group 30 stuck at 0
     - with tags 481, 483 or 485 the lowest free one, the search returns a busy tag
     - ``stalls``: tags 481 and 485 completed alone
   * - ``hqs_tracker``: the allocation term of group 17's clock-gate enable stuck at 0
     - tags 272 to 287 are not marked busy when issued
     - ``stalls``: the fill to 512 tags issues tag 272 twice
   * - ``hqs_rf_64x64``: ``wen_in`` of the owner macro stuck at 1 behind its gated clock
     - in ``test_mode`` the free-running write clock writes the crossing's held address and data (queue 0, low
       half, zero during a reset)
     - ``resets``: ``test_mode`` inside a core reset, owner words of queues 0 and 5 read back
   * - ``hqs_pkg``: the propagate term of bits 6 to 9 stuck at 0 in the prefix tree of the adder that forwards
       a quota result to a debit
     - a debit in the cycle after a quota write loses a carry that starts in bits 2 to 5 and runs through bits
       6 to 9
     - ``credits``: single-bit quotas written while a lone queue of zero-count packets is granted
   * - ``hqs_queue_state``: queue 13's slot-flag clock-gate enable with its pop and lane-0 terms inverted
     - a pop of queue 13 leaves the valid bit of the popped slot set
     - ``apb``: a packet of each form through every queue, then its valid bits
   * - ``hqs_reset_sync`` of the core: the pin inverted in the ``test_mode`` bypass (set aside before, as it
       shows only when ``test_mode`` rises)
     - the core leaves reset while ``rst_n`` is low and ``test_mode`` is high
     - ``resets``: the same ``test_mode`` case, whose ports must stay idle inside the reset

After the tests, the run caught 30 of 30 over all modules and 19 of 20 in control logic. The twelve runs took
24.2 s together (23.0 s before), line coverage was 99.2% and branch coverage 99.1%, since the ``test_mode`` arm of
the reset synchronizer is now reached.

That run left one survivor in ``hqs_axi_front``: ``w_pos == 2'd2`` stuck at 0, so the W beat counter wraps at
the fifth beat of a burst instead of holding at 2. The ``errors`` run now sends bursts whose ``wlast`` comes up to
five beats late, which the slave must refuse, and the mutant answers one of them OKAY and writes it. The function
run on commit dc4a3a4 (``--out build/signoff-parts/function``) caught 30 of 30 over all modules and 20 of 20 in
control logic, with coverage and the bench passing.
