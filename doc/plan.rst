Design plan
===========

The hqs block is the hardware device-queue scheduler of one GPU compute partition. Shaders and the host write
64-byte dispatch packets into 64 ring queues of eight slots through a 256-bit AXI4 write slave. The block grants
one queue every two cycles, by strict priority over 16 levels and round robin inside a level, when the queue's
reservation credit covers its head packet. The granted packet leaves on a 512-bit valid/ready port to the
workgroup dispatcher, and its completion later returns the credit. Descriptors, status and BIST are reached
over APB. What is seen at the ports and registers is given in the Interface specification.

The block is one flat level in ASAP7. The core clock ``clk`` runs at 850 MHz (1.176 ns) and APB has its own
100 MHz clock ``pclk``, asynchronous to it. We plan about 50,000 standard cells and 20 SRAM macros.

Data flow
---------

A packet takes this path through the block:

- A W beat is taken into one of two 256-bit holding registers of the front end. At a store write edge it is
  written into the four macros of its bank that hold its half of the slot.
- Writing the header half sets the slot's valid bit in queue state. Writing the body half sets the slot's body
  flag. If the slot is the head of its queue and no head count is loaded, the count is loaded from the write data.
- Every queue's eligible bit is registered every cycle. The arbiter takes two cycles to pick one eligible queue.
- The grant reads the slot from the store, the owner word from the descriptors, and takes a free tag, which the
  tracker records with the queue and the count.
- The packet passes a three-entry output stage to the dispatch port.
- A completion returns the tag. The tracker frees it and adds the count back to the queue's credit.

Data runs south to north through the store, and control sits west of it (see Floorplan).

Units
-----

Each unit is one module in its own file under ``rtl/``. Macros, clock gates, synchronizers and reset synchronizers
are instantiated only through wrappers.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - unit
     - file
     - contents
   * - front end
     - ``hqs_axi_front.sv``
     - AW, W and B channels with registered ready, slot and doorbell decode, two 256-bit beat holding
       registers, acceptance checks and SLVERR, the write order of held beats
   * - packet store
     - ``hqs_packet_store.sv``
     - 16 macros in two banks, write and read schedule, bank multiplexer, 512-bit read data register
   * - queue state
     - ``hqs_queue_state.sv``
     - per queue: valid bits, body flags, read and write indices, head count and loaded flag, signed credit,
       credit compare, registered eligible bit, overrun flag
   * - arbiter
     - ``hqs_arbiter.sv``
     - level select over 16 levels, round robin inside a level, one grant every two cycles
   * - dispatch
     - ``hqs_dispatch.sv``
     - grant pipeline, issue count, three-entry output stage, owner, queue and tag attached to the packet
   * - tracker
     - ``hqs_tracker.sv``
     - 512-entry in-flight table in two macros, free-tag bitmap and search, completion queue, credit return,
       dropped-completion count
   * - descriptors
     - ``hqs_descriptors.sv``
     - two 64x64 two-port macros, shadow flops for enable and priority, quota-known flags, quota
       read-modify-write
   * - registers
     - ``hqs_apb_regs.sv``
     - APB slave in ``pclk``, register map, request/acknowledge crossing to ``clk``
   * - BIST
     - ``hqs_mbist.sv``, ``hqs_mbist_collar.sv``
     - March controller, and one collar for each macro with its own data background and compare
   * - wrappers
     - ``hqs_sram_256x64.sv``, ``hqs_sram_256x34.sv``, ``hqs_rf_64x64.sv``, ``hqs_clock_gate.sv``,
       ``hqs_sync.sv``, ``hqs_reset_sync.sv``
     - kit cells and macros

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - use
     - macro
     - count
     - organisation
   * - packet store
     - ``fakeram_256x64`` (1RW)
     - 16
     - bank = slot bit 0, row = {queue, slot[2:1]}, slice m holds packet bytes 8m to 8m+7. Slice 0 holds the
       header word, whose bits [23:0] are the workgroup count.
   * - in-flight tracker
     - ``fakeram7_256x34`` (1RW)
     - 2
     - bank = tag bit 8, row = tag[7:0]. Entry bits [23:0] count, [29:24] queue, [33:30] written as zero and
       not read.
   * - descriptors
     - ``fakeregfile_64x64`` (1R1W)
     - 2
     - entry = queue. Word 0 holds the DESC_CTRL value in [31:0] (quota, priority, enable) with [63:32] zero.
       Word 1 holds the 64-bit owner word sent on ``dsp_owner``.

Consecutive slots of one ring alternate between banks, so the dispatch read of slot k and the read of slot k+1's
header fall in different banks and can share one edge. A header half goes to slices 0 to 3 and a body half to
slices 4 to 7. With ``NUM_QUEUES`` below 64 the upper store and tracker rows stay unused.

The kit's behavioural models write by OR, and its regfile model has the wrong ports, so we write our own models
with the kit's module and pin names. They write correctly, hold read data until the next read, and take a stuck-at
bit from variables of the testbench's package. Every macro is clocked by ``clk``. The descriptor write port is fed
from the core side of the APB crossing, never from ``pclk``.

Store schedule
--------------

Edges of ``clk`` are counted from the end of the core reset, and the first edge after it is even. Even edges
are write edges and odd edges are read edges. A write cycle is the cycle that ends on an even edge.

.. list-table::
   :header-rows: 1
   :widths: 14 34 26 26

   * - edge
     - packet store
     - tracker
     - descriptors
   * - even (write)
     - held beats on disjoint macros are written (the two halves of one slot, or beats in opposite banks)
     - read for a completion
     - APB read or write of word 1
   * - odd (read)
     - dispatch read of one slot (8 macros of one bank) and refill read of slice 0 in the other bank
     - write of a granted tag
     - dispatch read of word 1 (owner)

A packet sent as one two-beat burst, and one sent as a body beat and a header beat in two single-beat bursts, are
both written in one write cycle, so the store takes one packet every two cycles either way. A read never meets a
write on one macro, and an APB access to word 1 never meets the dispatch read. Word 0 serves APB alone and is
used at any edge.

Grant pipeline
--------------

Cycle names count from G, the even edge that loads the grant register. Cycle A ends on the odd edge G-1, and
cycle B ends on G.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - cycle
     - ends on
     - work
   * - A
     - G-1
     - Level select. Each level's request is the OR of the registered eligible bits of the queues at that
       priority. The highest non-empty level is registered with its 64-bit request mask and its pointer.
   * - B
     - G
     - Round robin inside that level, starting after the level's pointer. The grant register loads queue q,
       its head slot k and a free tag. At the same edge q's eligible bit and loaded flag clear, slot k's valid
       bit and body flag clear. The read index advances to k+1 and the level's pointer moves to q at G+1; until then
       the level select takes the pointer forwarded from the grant register.
   * - G+1
     - G+1
     - Read edge. Slot k is read from the 8 macros of bank k[0] through the collar multiplexers. Slice 0 of slot
       k+1 is read from the other bank (the refill read). Descriptor word 1 of q is read. The tracker entry of
       the tag is written with q and the count. The debit of q's credit is computed from the registered grant and
       written at G+2.
   * - G+2
     - G+2
     - The bank multiplexer loads the read data register, and the owner word, queue and tag are registered
       beside it. The refill result is written to queue state, and q's eligible bit is loaded through the
       bypass (see Eligibility).
   * - G+3
     - G+3
     - The output register is loaded, and ``dsp_valid`` is high after this edge.

A grant is made at G only if the level select found a queue, fewer than three packets lie between grant and
acceptance, the tracker has a free tag ready, and BIST is not running. Grants load only on even edges, so G+1 is
always a read edge. Grant to ``dsp_valid`` takes 3 cycles against the limit of 5, which leaves one retiming stage
on the north route if placement needs it. BIST logic adds no cycle because its multiplexers sit in the collars on
the macro pins.

The grant at G uses the level select registered at G-1. The level select registers the masked request of the winning level, so the
pointer compare stays out of cycle B. The debit is computed in the cycle after G from the registered grant and
written at G+2 through a credit write-back register, which keeps the credit adder out of cycle B too. After ``rst_n`` every level's pointer stands as if the highest queue had been granted last, so
the first grant in a level goes to its lowest-numbered eligible queue. BIST leaves the pointers as they are.

Eligibility
-----------

Every queue's eligible bit is registered at every edge from registered state:

  eligible = enable and valid[read index] and loaded and (credit >= head count)

This needs 64 compares of a 25-bit signed credit against a 24-bit count. No event-driven recompute is kept, so
grants, completions, head loads and descriptor writes that meet in one cycle cannot leave a stale bit. Two terms
override the equation for one queue at one edge:

- At G the granted queue's bit is cleared. The level select at G+1 therefore never offers it for the grant at
  G+2.
- At G+2 the refilled queue's bit is computed by the same equation, with the refill's loaded flag and count in
  place of the registers (the bypass). The other terms are the registered enable, the registered valid bit of
  slot k+1, and the credit with the pending debit of G applied, together with every completion and quota change
  that reaches the credit register by G+2. The queue can then be granted again at G+4.

One queue alone is therefore granted every fourth cycle (212.5 M packets/s), and two or more queues take every
second cycle (425 M packets/s).

A grant at G is decided from eligible bits registered at G-2, which reflect the state after G-3. Grants, head
loads and completions cannot turn a decided grant wrong, because a grant only affects its own queue, which is
masked as above, and head loads and completions only raise eligibility. A descriptor write can. A write of enable,
priority or quota that takes effect at edge X is seen by every grant from X+3 on, while a grant at X+1 or X+2
completes on the old values. A lowered quota can then leave the credit below zero, and the queue waits until
completions raise it. The credit stays inside its 25 bits because it never falls below minus the largest quota.

Head-count loads
----------------

Queue state loads a queue's head count at an edge when either of two sources applies. The refill hits at G+2
when slot k+1's valid bit is set before that edge, and then loads the count read at G+1. The front end hits when
it writes the header half of the slot at the read index while the loaded flag is clear, and then loads the count
from the write data. Both set the loaded flag. They never apply to one queue at one edge, because a header write
to a valid slot is refused. When the refill misses, its read data are discarded. The table gives each case for
the header of slot k+1, with slot k granted at G.

.. list-table::
   :header-rows: 1
   :widths: 20 30 22 14 14

   * - header of slot k+1 written at
     - refill at G+2
     - front end
     - eligible set at
     - next grant at the earliest
   * - G-2 or before
     - hits, count from the read at G+1
     - no load, slot k was the head
     - G+2 (bypass)
     - G+4
   * - G
     - hits, the macro was written at G before the read at G+1
     - no load, the read index was still k before G
     - G+2 (bypass)
     - G+4
   * - G+2
     - misses, valid was clear before G+2
     - loads from the write data at G+2
     - G+3
     - G+6
   * - H, H >= G+4
     - misses
     - loads at H
     - H+1
     - H+4

A refill of queue q and a front-end load of another queue on one edge both apply. When the refill hits but enable
or credit fail, the count and loaded flag are still written, and the normal equation sets eligible once they hold.

Idle latency
------------

The idle latency runs from the edge E that accepts the last W beat of a packet to the edge at which
``dsp_valid`` rises. It holds for a packet pushed to an empty, enabled queue whose credit covers the count, with
its address accepted no later than E, no other queue eligible, the output stage empty and a free tag.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - event
   * - E
     - last W beat accepted into a holding register
   * - W
     - first even edge after E (E+1 or E+2): header written, valid bit set, head count loaded from the write
       data
   * - W+1
     - eligible bit set
   * - W+3
     - the level select that the grant uses registers the queue (the select registered at W+2 serves no
       grant, since W+3 is odd)
   * - W+4 = G
     - grant
   * - G+3 = W+7
     - ``dsp_valid`` high

The latency is therefore 8 cycles when E is odd and 9 when E is even. The parity is not visible at the ports,
so the testbench accepts 8 or 9 and asserts no other value.

Output stage
------------

The output stage has three entries of 591 bits each (512 data, 64 owner, 6 queue, 9 tag): the read data
register with its side-band, the output register that drives the ports, and one hold register. Packets keep
grant order. The output register loads when it is empty or accepted at that edge, from the hold register if that
is full and otherwise from the read data register. A packet in the read data register moves to the hold register
when the output register is full and not accepted and the hold register is empty. Otherwise it waits, which the
issue count below makes safe, because the read data register is always empty when a packet arrives.

An issue count register counts packets between grant and acceptance. It rises at each grant and falls at each
edge where ``dsp_valid`` and ``dsp_ready`` are both high, and a grant needs a count below three. With
``dsp_ready`` high, a packet granted at G is accepted at G+4 and the count is 2 at every grant decision, so
grants come every second cycle. When ``dsp_ready`` falls, at most three packets exist and each has an entry, so
nothing is lost.

Two entries fail in one of two ways. Counting all packets between grant and acceptance, a grant at G frees its
place only at G+4, so the next but one grant waits until G+6. Grants then fall at G, G+2, G+6, G+8, which is
283 M packets/s. Counting only what the two registers hold lets a grant at G+4 land on a full read data register
at G+6 when ``dsp_ready`` falls at G+4, and the packet, its tag and its credit are lost.

``dsp_ready`` is the one input that acts in its own cycle. It drives the clock-gate enable of the output register
and the few flops of the valid flags and the issue count, never a data multiplexer. The hold register loads its
data from the read data register without it, and only its valid flag depends on ``dsp_ready``.

Slot writes and the body flag
-----------------------------

The front end decides on each held beat in the write cycle in which it would be written, from registered valid
bits and body flags. A beat is refused if its slot's valid bit is set in that cycle, so a push that races the pop
of its slot is refused even when the pop happens at the edge that ends the cycle. A pop and a push of one slot
therefore never meet in a macro. The macros have no write mask, so a slot beat must strobe all 32 bytes.

Each slot has a body-written flag. A body write sets it, and the pop clears it. A header half written alone is
refused unless the flag is set or the slot's body half is written in the same write cycle. The two beats of a
two-beat burst are written in one write cycle and are accepted or refused as a whole.

The flag closes a stale-packet race. With the ring full and slot 0 holding P0, a body write of P8 hits the valid
slot and is refused. The grant of P0 then clears the valid bit, and without the flag P8's header would land and
P8 would leave with P0's body. A two-beat burst with a partial body strobe would fail the same way if its beats
were refused separately.

Doorbells record the producer's write index for readback and overrun detection, and do not affect eligibility.
The overrun flag is evaluated only at the edge that records a doorbell, against the read index before that edge.

Tags and completions
--------------------

The tracker registers a free tag at every edge, found by a search over the 512-bit free-tag bitmap. The bitmap
changes only at even edges, so the tag registered at G-1 is still free at G. A grant takes it and clears its bit.
Which free tag is given is not specified. The entry is written at G+1, an odd edge.

An accepted completion passes an input register into a four-entry completion queue. Its head is processed at an
even edge R. At R the tag's bit is checked, the entry is read from the tracker macro, and the tag is freed. The
count reaches the queue's credit at R+3. Returns and quota changes use the credit port in write cycles and
debits use it in read cycles, so a return and a debit never meet. A completion whose tag is free at R is dropped and counted in CPL_ERR, so a
duplicate completion is dropped and a completion for a tag from before ``rst_n`` is dropped too. ``cpl_ready`` is
registered and falls early enough that no accepted completion finds the queue full.

The credit counter takes every change at an edge together, a debit or a return with a quota change.

Descriptors and credit
----------------------

Enable and priority are needed every cycle by eligibility and the level select, so each queue keeps them in 5
shadow flops. The quota is kept only in descriptor word 0. A DESC_CTRL write is a read-modify-write on the core
side. The old word 0 is read at one edge and the new word written at the next. One edge later the shadows, the
quota-known flag and the credit change together, the credit by the new quota less the old. The flag is cleared by
``rst_n`` and at the end of BIST, and set by the first DESC_CTRL write after that. While it is clear, the old quota
counts as zero, so the first write adds the whole quota. A DESC_CTRL read returns enable and priority from the
shadows, and the quota from word 0 when the flag is set, else zero.

Shadow quota flops would cost 24 flops a queue, 1,536 in all. The flop count below comes to about 9,560 on
``clk`` against 10,500 scan places, and 1,536 more would overrun it by about 600.

OWNER_LO and OWNER_HI write one half of word 1 under the regfile's bit mask. Word 1 is not reset. It keeps its value
through ``rst_n``, reads zero after BIST, and is undefined after power-up and after a BIST run that ``rst_n`` cuts
short, until written. A packet carries the owner word as read at G+1.

Clocks and crossings
--------------------

``clk`` and ``pclk`` are asynchronous. Every APB access to core state crosses by a four-phase request and
acknowledge. The ``pclk`` side sets the request and holds the address, write flag and write data stable. The core
side sees the request through a two-flop synchronizer, performs the access, holds the read data and error flag
stable, and raises the acknowledge. The ``pclk`` side sees it through a two-flop synchronizer, ends the transfer,
and drops the request. The core drops the acknowledge when it sees the request low. The request rises again only
after the ``pclk`` side has seen the acknowledge low. The core takes a request only after it has seen the
request low once since its reset ended.

The BIST start crosses the same way as a write of BIST_CTRL. The BIST results (fail bits, cycle count, pass) are
loaded in the core only at the edge that ends a run, while the busy flag is still set, and are held until the end
of the next run. The done flag, the busy flag and the core's reset state reach ``pclk`` through two-flop
synchronizers. The ``pclk`` side reads the results as held data only while its synchronized done flag is set and
its synchronized busy flag is clear, so they need no synchronizer.

A core register access ends within 5 wait states when no reset acts during it. Counted from the ``pclk`` edge that
ends the setup phase and raises the request, the core's synchronizer passes the request by the third core edge and
the access starts at the fourth. The longest access, a DESC_CTRL write (word 0 read, the quota difference, the word 0
write, which waits for a read cycle, and the commit), raises the acknowledge at most 9 core edges later: 13 core
periods, 15.3 ns, before the second ``pclk`` edge. The ``pclk`` synchronizer passes the acknowledge by the third
``pclk`` edge, a sampling miss included, and ``apb_pready`` is registered at the fourth: 4 wait states. A transfer
set up in the cycle right after a core transfer ended still sees that transfer's acknowledge at its setup edge, and
raises its request one edge later: 5. The bench's APB master leaves an idle cycle between transfers, so run probe-1
saw at most 4 in 3,046 core register accesses away from resets, and 6 where the setup phase came before the APB slave
ran again after ``presetn``. The registers that ``pclk`` answers alone (ID, STATUS, BIST_FAIL, BIST_CYCLES, and
BIST_CTRL reads) add none; a BIST_CTRL read returns 0 without PSLVERR, also while the core is in reset, and only
BIST_CTRL writes cross to the core.

Resets
------

Each domain has its own reset synchronizer. Two flops with asynchronous clear are followed by two plain flops,
and only the second plain flop drives synchronous resets and clock-gate enables. No other flop has an
asynchronous reset, so every other flop can be a scan flop (the kit's scan flop has none). An asynchronously
asserted reset that reaches flops as data has no setup relation to the clock edge. A ``presetn`` that fell just
before the launching edge could then let the request flop load 1 while the address and data flops load 0, and the
core would write zeros to address 0. The two plain flops remove that case. The clock-gate wrapper ORs the reset
into its enable, so a gated register with a reset value is reset even while its enable is low.

A reset is applied at the third edge of its clock after the pin falls (the fourth if the fall meets the first
plain flop's sampling window). It is released so that the logic runs again from the fifth edge after the pin
rises (the sixth if the rise meets the window). While a domain is in reset its ports accept nothing, as the
Interface specification, section Resets, gives. Both clocks must run while a reset is held.

Each reset must be held low for at least 40 ns (four ``pclk`` periods). The binding case is ``rst_n`` alone during
an APB access to the core. The core's acknowledge is cleared, so the ``pclk`` side must see the core in reset, end
the transfer with PSLVERR, and drop its request before the core samples the request again. With a shorter reset
the ``pclk`` side could miss it and wait for an acknowledge that the core, now waiting for the request to fall,
never gives. For ``presetn`` alone the core must see the request fall and drop its acknowledge before the
``pclk`` side looks at the acknowledge again.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - ``rst_n``
     - ``presetn``
   * - pin falls until the reset is applied (fourth edge at worst)
     - 4.7 ns
     - 40 ns
   * - other side's two-flop synchronizer and the edge that acts on it (three periods of its clock)
     - 30 ns
     - 3.5 ns
   * - less the release delay until the domain samples its synchronizer again (two edges after the pin rises)
     - -2.4 ns
     - -20 ns
   * - pin low at least
     - 32.3 ns
     - 23.5 ns

We require 40 ns for both resets, which covers ``rst_n`` with about 8 ns to spare, and lets the testbench and
integration use one figure. Every pipeline is cleared by one edge of synchronous reset, and a reset lasts at least
two edges inside its domain, so the pipelines add nothing to the minimum.

The macros are not reset. ``rst_n`` alone clears all core state. Tags issued before it are free again
afterwards, so the dispatcher must be reset with ``rst_n``. The integration notes repeat this.

In ``test_mode`` each synchronizer passes its pin straight to its output, so the tester controls the reset in
capture.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``clk`` 1.176 ns, ``pclk`` 10 ns
     - ``scan_en`` 0, ``test_mode`` 0; the BIST select register is free
   * - ``bist``
     - as ``func``
     - ``scan_en`` 0, ``test_mode`` 0, BIST select register output 1
   * - ``shift``
     - ``clk`` and ``pclk`` 10 ns
     - ``scan_en`` 1, ``test_mode`` 1

The BIST select register (``bist_active_q`` in ``hqs_mbist``) drives every collar multiplexer. ``func`` times
the paths of both of its values and the paths that start at the register itself, which it takes at the start and
the end of every run. In ``bist`` the functional inputs of the macros are unused.

Scan
----

We stitch 16 chains of at most 700 flops by location after placement. The ``pclk`` flops form their own chain,
so the ``clk`` flops have 15 chains, 10,500 places, for about 9,560 flops (about 640 a chain). No chain ends on a
synchronizer's first stage. The asynchronous stages of the two reset synchronizers are the only flops left out of
the chains. The kit's scan flop has only an inverted output, so the chains invert, and the scan shift simulation
allows for it.

In ``test_mode`` the macros' chip enables are held low. ``scan_en`` drives the test enable of every clock gate, so
in shift every gate passes the clock.

BIST
----

BIST is a maintenance operation. A start is accepted only while every queue is disabled, no slot is valid, all 512
tags are free, the output stage is empty, and no BIST is running. Otherwise the APB write ends with PSLVERR. While
BIST runs, the front end refuses every burst with SLVERR and writes nothing, ``cpl_ready`` is low, no grant is
made, and descriptor and queue registers answer PSLVERR. A completion taken before the start finds its tag free
and is dropped and counted. At the end, queue state, the tag bitmap, the shadows and the quota-known flags are
cleared, and the descriptors must be written again.

The controller runs March C- on all 20 macros at once at the core clock:

  ⇕(w0) ⇑(r0, w1) ⇑(r1, w0) ⇓(r0, w1) ⇓(r1, w0) ⇕(r0)

It runs twice, first with a checkerboard background (bit i xor row bit 0) and last with solid zero, so every
macro holds zero afterwards. The controller broadcasts a narrow command bus (access, write, address, background,
invert, compare, clear). Each collar makes its own data and compares its own read data next to its macro, and
keeps a sticky fail flag, so no 64-bit BIST bus crosses the floorplan and a fault in one macro sets only that
macro's bit. The 64-word regfiles ignore addresses with bits [7:6] not zero, which keeps the March order for them.
On a regfile, writes use the write port and reads the read port.

A pass takes 10 operations on each of 256 addresses for each of 2 backgrounds, 5,120 cycles, and BIST_CYCLES reads
5,122 after every pass (run probe-1), against the limit of 50,000. The testbench's ``FIGURE bist_cycles`` counts
core cycles from the start of the BIST_CTRL write to the STATUS read that shows the pass done, so it adds the
crossing and the polling: 5,179 in release 1.2's bench (run eco2-3).

Floorplan
---------

The outline is a 2:1 rectangle at 56% utilization, counting halos. The macros with 2 um halos take 17,230 um2
(see Sizes and margins), and we estimate 9,000 um2 of cells after scan, clock tree and repair. The core is
therefore (17,230 + 9,000) / 0.56 = 46,840 um2, about 306 by 153 um. The outline is fixed at RTL freeze from the
measured cell area.

- Data flows south to north through the east 190 um (62%) of the core, which is the store's width with halos.
  The 16 store macros stand in two rows, bank 0 low and bank 1 high, with slice m of both banks in one column.
- Columns are mirrored in pairs, so that their pin edges face a shared 10 um channel for the collars and the
  macro input fan-out. Slice 0 (the header) is the west-most column, nearest to queue state, which the refill
  read feeds.
- A macro's read outputs lie on the lower 18 um of its pin edge. Bank 0 is flipped about the x axis, so both
  banks' read outputs face the 20 um middle channel, which holds the bank multiplexer and the read data register.
- The front end's holding registers and write-data fan-out sit in a 20 um strip along the south edge under the
  store. The output and hold registers sit in a 21 um strip along the north edge.
- Queue state, arbiter, tracker, descriptors, APB and the BIST controller fill the west 116 um. The descriptor
  macros lie on the west edge next to the APB pins, and the tracker macros in the north-west corner next to the
  completion pins. Each of these two pairs is also mirrored to face a shared 10 um channel.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - store band (south to north)
     - height
     - y of the band in the core
   * - south strip (front end)
     - 20 um
     - 0 to 20
   * - bank 0 row, halos included
     - 46 um
     - 20 to 66 (macros 22 to 64)
   * - middle channel
     - 20 um
     - 66 to 86
   * - bank 1 row, halos included
     - 46 um
     - 86 to 132 (macros 88 to 130)
   * - north strip (output stage)
     - 21 um
     - 132 to 153

A column pair is 2 + 16.72 + 10 + 16.72 + 2 = 47.44 um wide, and four pairs make 189.76 um. Pair j starts at
x = 116.24 + 47.44j, so its west macro lies at x = 118.24 + 47.44j and its east macro at x = 144.96 + 47.44j.

Macros take only R0, MX, MY and R180, which keep their M4 pins on horizontal tracks. The floorplan check in CI
holds each macro to this table.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - macros
     - orientation
     - pin edge and read outputs
   * - store bank 0, slices 0, 2, 4, 6 (west of a pair)
     - R180
     - east, at the top
   * - store bank 0, slices 1, 3, 5, 7 (east of a pair)
     - MX
     - west, at the top
   * - store bank 1, slices 0, 2, 4, 6
     - MY
     - east, at the bottom
   * - store bank 1, slices 1, 3, 5, 7
     - R0
     - west, at the bottom
   * - tracker bank 0, descriptor word 0 (on the west edge)
     - MY
     - east
   * - tracker bank 1, descriptor word 1
     - R0
     - west

The descriptor pair stands at y 60 to 88 with word 0 at x 2 and word 1 at x 20.36. The tracker pair stands at
y 109 to 151 with bank 0 at x 2 and bank 1 at x 20.93.

.. list-table::
   :header-rows: 1
   :widths: 12 46 10 32

   * - edge
     - ports
     - layer
     - place
   * - south
     - ``axi_wdata``
     - M5
     - under the store, in lane order
   * - south
     - ``axi_aw*``, ``axi_b*``, ``axi_wstrb``, ``axi_wvalid``, ``axi_wready``, ``axi_wlast``
     - M5
     - west of the write data
   * - north
     - ``dsp_data``
     - M5
     - above the store, bytes 8m to 8m+7 above slice m's column
   * - north
     - ``dsp_valid``, ``dsp_ready``, ``dsp_queue``, ``dsp_owner``, ``dsp_tag``
     - M5
     - west of ``dsp_data``
   * - north
     - ``cpl_*``
     - M5
     - above the tracker
   * - west
     - ``pclk``, ``presetn``, ``apb_*``
     - M4
     - next to the descriptor macros
   * - west
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M4
     - south of the APB pins

Signals use M1 to M7. M8 and M9 carry power only.

Power and clock tree
--------------------

The grid has M1 and M2 followpin rails, M5 and M6 straps, and an M7, M8 and M9 mesh, with the block's supply
pins on M9. Each macro gets M5 straps over its M4 supply pins. The store draws about 1.4 W/mm2 from its macros
alone (16 x 1.8 mW over 190 by 108 um), so the M8 and M9 straps are widest over the store. We start from
0.544 um straps on M7 and 1.6 um on M8 and M9 over the control area, doubled on M8 and M9 over the store, and
the first drop analysis sets the final widths.

For static IR drop we assume the GPU's bumps stand 50 um apart on each rail, and model each bump as points on the
M9 straps under a 16 um pad, not as one point and not as whole straps. The limit is 2% per rail, and a first drop
analysis is run on the floorplan with the grid before placement work goes far. At 1.6 W/mm2 with bumps 50 um
apart, the sign-off tool's notes (signoff help, section closing) give 2.7% for one source point a bump and 1.3%
for points under a 16 um pad. Scaled to the store's 1.4 W/mm2 we expect about 1.1% from the feed, before the
block's own grid adds its share. That is an estimate until the first analysis.

Each macro's clock is gated to its access cycles inside its wrapper. Sign-off adds each macro view's own clock
energy (2.7 pJ a cycle, 2.3 mW at 850 MHz if clocked every cycle) to the 1.8 mW per store macro and 1.0 mW per
other macro, so the analysis is conservative by that much.

The ``clk`` tree is built from the pin on the west edge. Each macro's clock pin is the only load of the clock gate
in its wrapper, so the tree builder balances the macros through those gates together with every other gated
register group, and the macros and their registers see one latency. The 22 macro clock gates are ICGx4, because
an ICGx1 gives the 25 fF clock pin 400 ps of slew. Every register group of eight or more bits has a clock gate
(the kit's ICG). The ``pclk`` tree serves only the APB slave and its side of the crossing.

Strap pitch
~~~~~~~~~~~

Each strap layer's pitch is set by two costs: the drop that a wider pitch adds, and the routing that each strap
blocks. The M1 and M2 rails follow the rows. Every M5 strap takes the rails of its net up through a V2, M3, V3,
M4 and V4 stack at every second row, so over the cells each M5 strap leaves a column of M3 and M4 pads every
0.54 um. M6 and the layers above reach the rails only through M5, so they add no pads on the pin layers.

The router's markers after route-3's second pass show that cost: 481 of its 3,132 markers were on M3 against a
supply shape, 415 of them metal spacing, and M3 carries supply shapes only in those stacks (run pdn-1). The M8
and M9 widths were set before by the store's current (above).

The drop was estimated on the frozen outline's floorplan for five grids, with ``make ir-estimate``: the macros
at the plan's powers and the cells' estimate spread over the taps, fed at the bumps of ``make power-sources``.
The estimate read 1.29% on VSS for route-3's grid, where the sign-off analysis of the routed block (run eco-2)
read 1.74%, so a grid is kept only if its estimate stays near route-3's.

.. list-table::
   :header-rows: 1

   * - grid (pdn-1)
     - VDD
     - VSS
     - worst macro, VSS
     - worst cell, VSS
   * - M5 and M6 at 5.4 um (route-3, the platform's own pitches)
     - 0.70%
     - 1.29%
     - 9.03 mV
     - 6.66 mV
   * - M5 and M6 at 10.8 um
     - 2.24%
     - 2.20%
     - 15.39 mV
     - 8.75 mV
   * - both at 10.8 um, each macro with its own M5 straps at 5.4 um
     - 1.71%
     - 1.66%
     - 11.62 mV
     - 9.10 mV
   * - M5 at 10.8 um, M6 at 5.4 um
     - 1.42%
     - 1.75%
     - 12.27 mV
     - 7.13 mV
   * - M5 at 10.8 um, M6 at 5.4 um, each macro with its own M5 straps at 5.4 um (chosen)
     - 1.10%
     - 1.29%
     - 9.06 mV
     - 7.18 mV

The worst drop is at the macros on the west edge in every grid, and the macros draw most of the current, so
they keep M5 straps at 5.4 um over themselves, where no cell pin lies below. M6 stays at 5.4 um, which costs no
pin-layer pads. Over the cells M5 goes to 10.8 um, which halves the stacks; the worst cell drop rises by 0.5 mV
and the VSS estimate stays at route-3's 1.29%. M7, M8 and M9 stay at 10.8 um.

Sizes and margins
-----------------

Area
~~~~

The kit's LEF gives the macro sizes: 16.72 by 42 um for ``fakeram_256x64``, 8.93 by 42 um for
``fakeram7_256x34`` and 8.36 by 28 um for ``fakeregfile_64x64``. A 2 um halo adds 4 um to each side length.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - computation
     - um2
   * - store macros with 2 um halos
     - 16 x 20.72 x 46
     - 15,249.9
   * - tracker macros with halos
     - 2 x 12.93 x 46
     - 1,189.6
   * - descriptor macros with halos
     - 2 x 12.36 x 32
     - 791.0
   * - macros in all
     -
     - 17,230.5
   * - cells after scan, tree and repair (estimate)
     -
     - 9,000
   * - core at 56%
     - 26,230 / 0.56
     - 46,840 (306 x 153 um)

Flops
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 56 12 10

   * - unit
     - contents
     - flops
     - clock
   * - queue state
     - per queue 84: valid 8, body flags 8, read index 8, write index 8, head count 24, loaded 1, credit 25,
       eligible 1, overrun 1, for 64 queues, plus the refill stage 27 and status readback 64
     - 5,470
     - ``clk``
   * - arbiter
     - 16 round-robin pointers of 6 bits, registered level, pointer and 64-bit mask, grant register with its
       one-hot copy
     - 240
     - ``clk``
   * - descriptors
     - shadows 5 per queue, quota-known flag per queue, read-modify-write state and read data
     - 460
     - ``clk``
   * - tracker
     - free-tag bitmap 512, ready tag, completion input and queue, lookup and return stages, CPL_ERR
     - 630
     - ``clk``
   * - front end
     - two 256-bit beats with strobes and addresses, address and response queues, doorbell
     - 750
     - ``clk``
   * - packet store
     - read data register 512 and its control
     - 515
     - ``clk``
   * - dispatch
     - grant pipeline, issue count, read data side-band 79, output and hold registers of 591, valid flags
     - 1,280
     - ``clk``
   * - APB crossing, core side
     - request synchronizer, held read data, access state
     - 45
     - ``clk``
   * - BIST
     - controller with its command bus and results, 20 collars
     - 160
     - ``clk``
   * - reset synchronizer, edge parity
     -
     - 5
     - ``clk``
   * - total on ``clk``
     - against 15 chains of 700 = 10,500
     - 9,560
     -
   * - APB slave, crossing, reset synchronizer
     - against one chain of 700
     - 100
     - ``pclk``

The ``clk`` flops fill 91% of their places. Shadow quota flops would add 1,536 and need 11,100, which is why the
quota stays in the macro.

Timing
~~~~~~

These are estimates at SS before synthesis, counting about 30 ps a logic level, 50 ps clock-to-output and 25 ps
setup for a flop. The macro figures come from the fakeram Liberty, a typical-only model: clock-to-output 218 ps
(240 ps with the 10% derate that sign-off puts on a typical-only view), setup 50 ps and hold 50 ps at every
corner. The cycle is 1.176 ns less 35 ps of uncertainty, 1.141 ns.

.. list-table::
   :header-rows: 1
   :widths: 26 54 10 10

   * - path
     - parts
     - ps
     - slack
   * - eligible compare
     - flop 50, 25-bit compare 270, enable, valid and loaded 60, setup 25
     - 405
     - 736
   * - refill bypass
     - macro 240, route to queue state 60, compare 270, terms 30, load select 30, setup 25 (the granted
       queue's credit is registered at G+1)
     - 655
     - 486
   * - level select
     - flop 50, wire 50, 64-input OR for each level 150, 16-level priority 120, pointer select 120, setup 25
     - 515
     - 626
   * - round robin (cycle B)
     - flop 50, pointer mask 90, find-first of 64 with wrap 210, fan-out to 64 queues 100, valid, loaded and
       eligible clears 60, setup 25
     - 535
     - 606
   * - credit debit (G+1)
     - flop 50, credit select of the granted queue 180, 25-bit add with the quota term 300, fan-out 100,
       setup 25
     - 655
     - 486
   * - 512-bit read convergence
     - macro 240, route in the channel 20, bank multiplexer 30, setup 25
     - 315
     - 826
   * - store address and write data
     - flop 50, fan-out to 8 macros 100, collar multiplexer 30, macro setup 50
     - 230
     - 911

No path is expected to be tight at this level of estimate. The refill bypass and the credit debit are the
longest, and both start at a register or a macro output and end at queue state in the west.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - left inside
     - use
   * - ``axi_*``
     - 1,176 - 640 - 35 = 501 ps
     - inputs go straight into registers in the south strip, outputs come straight from registers
   * - ``dsp_*``, ``cpl_*``
     - 1,176 - 470 - 35 = 671 ps
     - ``dsp_ready`` reaches one clock-gate enable and a few control flops, the rest is registered at the pins
   * - ``apb_*``
     - 10,000 - 4,500 - 300 = 5,200 ps
     - registered at the pins in ``pclk``

Rates and latencies
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - plan
     - limit
   * - dispatch, two or more queues
     - 0.5 packet a cycle, 425 M packets/s
     - 425 M packets/s
   * - push
     - one packet every two cycles, 425 M packets/s
     - 425 M packets/s
   * - grant to ``dsp_valid``
     - 3 cycles
     - 5
   * - idle push to ``dsp_valid``
     - 8 or 9 cycles
     -
   * - BIST pass
     - about 5,200 cycles
     - under 50,000
   * - cells
     - about 50,000 at ``NUM_QUEUES`` 64
     - 100,000
   * - flops on ``clk``
     - about 9,560
     - 10,500

Sizing parameter
----------------

``NUM_QUEUES`` is the one sizing parameter. It may lie between 48 and 64, and it was planned at 64. It is set once, after
the first synthesis, to the value whose cell count comes nearest 50,000. Everything else stays at full size. We
estimate about 550 cells a queue (its 84 flops, the compare, the credit adder, the valid and index logic), so 48
queues would save about 8,800 cells. The queue index stays 6 bits, unused store and tracker rows stay empty, and
throughput is unchanged.

Measured at the first synthesis (runs ``place-1`` and ``synth-sweep``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - estimate
     - at 64 queues
     - at 48 queues
   * - cells
     - 50,000
     - 62,101
     - 54,810
   * - flops on ``clk``
     - 9,560
     - 9,515
     - 8,110
   * - flops on ``pclk``
     - 100
     - 129
     - 129

Each queue costs about 455 cells, so no value from 48 to 64 reaches the estimate, and ``NUM_QUEUES`` is set to 48,
the value nearest it. The upper 16 queues' store rows stay unused.

Verification
------------

The specification and a Python reference model come before the RTL. Two Murphi models (``make model``) check the
ring protocol at 2 queues of 2 slots. One covers the messages (slot writes, header, doorbell, grant, completion,
descriptor writes, BIST and resets). The other covers the two-phase pipeline cycle by cycle with its refill and
bypass. They check that no stale packet or stale head count is dispatched, that each packet goes once and in ring
order, that credits are conserved through descriptor writes and resets, that nothing deadlocks, and that two full
rings give a grant every second cycle.

The testbench is written from the specification, independently of the RTL. Its runs are these:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - covers
   * - workload
     - sustained traffic over three or more queues with ``dsp_ready`` high, prints ``FIGURE dispatch_mpps`` and
       ``FIGURE push_mpps``, including header-last single beats, and gives the activity for power
   * - stalls
     - random ``dsp_ready`` stalls, with a scoreboard that sees every packet and tag exactly once
   * - bist
     - a full pass with ``FIGURE bist_cycles``, a stuck-at bit in each macro in turn, a start refused with work in
       flight, and traffic after a pass
   * - credits
     - counts 60 then 150 on quota 200, quota changes while eligible, a disable while granted, a refill and a
       head load of another queue on one edge
   * - errors
     - every SLVERR case, partial strobes, a refused body write followed by a header, duplicate and free-tag
       completions
   * - resets
     - each reset alone in mid-traffic and in each cycle of an APB transfer, both together, at the minimum
       length, and an access in the first cycle after each reset ends
   * - latency
     - idle push to ``dsp_valid`` of 8 or 9 cycles, one queue alone every fourth cycle
   * - apb
     - the register map, PSLVERR rules and readback

Status
------

The RTL is frozen at commit 72855b3. The clock tree and global route met setup and hold on it at the flow's
estimates (runs cts-2 and grt-1), the bench and its mutants pass, and no report has called for an RTL change
since. A later RTL change needs a reason from a report, a review or a failing test.

The outline follows from the cell area after the tree, repair and global route of grt-1: 8,882 um2 of cells,
183 um2 of taps and 17,231 um2 of macros with their halos. A 2:1 core on the 2.16 um grid at 56% utilization
counting halos is 306.72 x 153.36 um, which the store's width also needs, and the die is 311.04 x 155.52 um
(48,373 um2). The layouts so far were made on a core of 311.04 x 155.52 um (54.4% with halos), from the
synthesis estimate. The derived outline reached global route with no overflow and setup and hold met at the
flow's estimates (run outline-1, 55.1% counting halos). The first routed layout and its whole sign-off run (run
route-2) found no reason for an RTL change: its 15 ps setup miss, on the quota logic, came with the parasitics
of an unfinished route where global route had met setup, and its other misses come from that route and the
clock tree. The complete route (run route-3) kept the same 16 ps miss on the same path, which the ECO round's
resizing covers before routing (+11.7 ps at the flow's extraction, which matched sign-off's to 0.01 ps on this
layout), so it too calls for no RTL change. Flavor swaps on that route closed setup (+11.5 ps, run eco-1), and a
buffer on the one wire-bound net over its slew limit, with only its nets routed again, took the block to SIGNOFF
PASS in all three modes (run eco-2), all without an RTL change.

The outline is now frozen in the flow: the 306.72 x 153.36 um core in the 311.04 x 155.52 um die is the flow's
default, no longer derived again from each synthesis, and the floorplan check holds the die and the core to it.
The release is one ``make signoff`` from a clean checkout on that outline, with the strap pitch of section Strap
pitch, placement at a density of 0.38, margins on slew, capacitance and setup before routing, and the flavor-swap
round as its only post-route ECO (run rel-1). From a clean checkout of commit 4d48130 that chain, with the tree's
registers kept off its upper levels and a hold margin of 30 ps, met every class but one (run rel-3): the slew at
the scan-enable pins of one leaf net, 0.39 ns at SS against 0.32, whose route strings its far pins along a
chain. With leaves of at most 24 flops on the scan-enable tree and the hold margin aimed at the macros, the chain
from a clean checkout of commit bd1c390 (run rel-4) met that slew, and failed on the slew at the sinks of another
large net (0.3516 ns at FF, a BUFx10 to 103 pins) and on hold at a few write-data port registers (-4.46 ps at
TT), which the post-route round left short while it brought them inside the port-register skew window. A fanout
limit of 32 in the flow's SDC and delay buffers ahead of clock gates with early port registers at the tree stage
address both before routing. With both, and a hold step in the post-route round that makes cells on paths under
the hold margin one flavor slower where setup allows, the chain from a clean checkout of commit acda940 (run
rel-5, the round's step pulled in from 2bd34dc before the round ran) met every slew, capacitance, setup and hold
item: setup +16.2 ps, hold +8.2 ps at FF, slew 0.2987 ns. Its sign-off failed only on the two pending rows left
from rel-4; with them removed, the same sign-off on the same build gave SIGNOFF PASS in all three modes.
The release run (``make release``, ``signoff run --release`` on that layout at commit 7b405c7) gave SIGNOFF PASS
with 28 groups, the record group 18 of 18 against the committed record: release 1.0 is commit 7b405c7. One
``make signoff`` from a clean checkout of commit 898e1c5 (run rel-7) then rebuilt the same layout (the same final
DEF and netlist) and gave SIGNOFF PASS by itself, writing the committed record line for line, in 4 h 18 min
against the 5 h aimed at. The figures above this section are the plan's estimates, and the measured ones are in
the run records.
