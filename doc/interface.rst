Interface specification
=======================

The hqs block takes 64-byte dispatch packets on a 256-bit AXI4 write slave, keeps them in 64 ring queues of eight
slots, and sends one packet at a time to the workgroup dispatcher on a 512-bit valid/ready port. Completions
return the reservation credit of a dispatched packet. Descriptors, status and BIST are reached over APB. This note
gives everything that is seen at the ports and registers. ``NUM_QUEUES`` (``NQ``) is 48, read from the ID register. The design
behind it is given in the Design plan.

This note describes release 1.2, which is release 1.1 with repairs of its BIST status, of register reads cut by a
core reset and of the first read after the APB reset. Release 1.1 is an engineering change of release 1.0 in which
a doorbell overrun stops its queue. What release 1.1 changed is marked "changed in release 1.1" with the behaviour
of release 1.0 beside it, and everything else holds for every release.

Ports
-----

Every output is driven from a register. Every input except ``dsp_ready`` is registered before logic deeper than a
few gates.

.. list-table::
   :header-rows: 1
   :widths: 28 8 7 8 49

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``. It may stop between APB accesses while no reset is held.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     -
     -
     - ``clk``
     - AXI4 write slave: ``awid[7:0]``, ``awaddr[15:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``,
       ``awvalid``, ``awready``, ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``, ``wvalid``, ``wready``,
       ``bid[7:0]``, ``bresp[1:0]``, ``bvalid``, ``bready``
   * - ``dsp_valid``, ``dsp_ready``
     - out, in
     - 1
     - ``clk``
     - dispatch handshake
   * - ``dsp_data``
     - out
     - 512
     - ``clk``
     - the packet, byte i on ``[8i+7:8i]``
   * - ``dsp_queue``
     - out
     - 6
     - ``clk``
     - queue the packet came from
   * - ``dsp_owner``
     - out
     - 64
     - ``clk``
     - owner word of that queue's descriptor, as it stood when the packet was granted
   * - ``dsp_tag``
     - out
     - 9
     - ``clk``
     - in-flight tag, which the completion returns
   * - ``cpl_valid``, ``cpl_ready``
     - in, out
     - 1
     - ``clk``
     - completion handshake
   * - ``cpl_data``
     - in
     - 32
     - ``clk``
     - ``[8:0]`` tag, ``[31:9]`` reserved and ignored
   * - ``apb_*``
     -
     -
     - ``pclk``
     - APB slave: ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``,
       ``pready``, ``pslverr``
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     -
     -
     -
     - scan, with ``scan_en`` and ``test_mode`` at 0 in functional use

Packets
-------

A packet is 64 bytes, and bytes 0 to 7 are its header. Bytes 0 to 2 (``header[23:0]``) are the workgroup count,
which is the credit the packet holds while it is in flight. A count of zero is legal: it debits nothing, but it
waits like any head packet while the credit is below zero. All other bytes are carried unchanged.

AXI4 write slave
----------------

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``awaddr``
     - target
   * - ``[15]`` = 0
     - slot space: queue ``[14:9]``, slot ``[8:6]``, half ``[5]`` (0 is the header half, bytes 0 to 31, and 1 the
       body half, bytes 32 to 63). ``[4:0]`` must be 0.
   * - ``[15]`` = 1
     - doorbell of queue ``[11:6]``. ``[14:12]`` and ``[5:0]`` must be 0.

Bursts
~~~~~~

A burst is one beat (``awlen`` 0) or two beats (``awlen`` 1) of 32 bytes (``awsize`` 5). A two-beat burst must be
INCR and start at the header half of a slot, so it carries the header half first and the body half second. Its two
beats are written in the same store write cycle. A single beat may address either half, with any burst type.
Write data may arrive before, with or after its address. The write data of a burst ends at ``wlast``, and the
next beat belongs to the next address.

A slot beat must strobe all 32 bytes, because the store macros have no write mask. A doorbell is one beat whose
``wdata[7:0]`` is the producer's write index (packets pushed, modulo 256). Its ``wstrb[7:0]`` must be all ones, and
its other strobes are ignored.

Acceptance
~~~~~~~~~~

A burst is refused with ``bresp`` SLVERR (2) and writes nothing when any of these holds:

- ``awlen`` is above 1, ``awsize`` is not 5, or a two-beat burst is not INCR, does not start at a header half, or
  addresses the doorbell space.
- An address bit that must be 0 is not, or the queue is ``NQ`` or higher.
- A slot beat has a strobe low, or a doorbell beat has ``wstrb[7:0]`` not all ones.
- ``wlast`` does not come with beat ``awlen`` of the burst, early or late.
- The slot's valid bit is set during the store write cycle in which the beat would be written. A push that races
  the pop of the same slot is therefore refused even when the pop happens at that edge.
- A header half is written alone while the slot's body flag is clear. The body flag is set when the slot's body
  half is written and cleared when the slot is popped.
- BIST is running.

A two-beat burst is accepted or refused as a whole. If either beat fails a check, neither is written. Otherwise
``bresp`` is OKAY (0). ``bid`` is the burst's ``awid``, and responses are returned in the order in which the
addresses were accepted.

A slot's valid bit is set when its header half is written and cleared when the slot is granted. A producer
therefore writes the body half first and the header half last, or both in one two-beat burst. Since the body flag
is cleared at the pop, a header can never be dispatched with a body written before the slot's previous pop. A
header half and then the body half of the same slot in two single-beat bursts are written together in one write
cycle, or the header is refused; which applies depends on the write cycle's phase.

A slot beat is written, and a header sets the valid bit, no later than the edge at which its response is taken.

Rate
~~~~

The slave accepts one W beat every cycle and one address every cycle in steady state. Packets are therefore pushed
at one every two cycles (425 M packets/s), as two-beat bursts or as a body beat and a header beat in two single-beat
bursts. ``axi_awready`` and ``axi_wready`` fall only when the holding registers or the response queue are full (for
example while ``axi_bready`` is low).

Doorbells
~~~~~~~~~

A doorbell records the queue's write index. If the doorbell index is more than 8 ahead of the queue's read index
(modulo 256) at the doorbell, the queue's overrun flag is set. A read index that moves later does not set it, and
a later doorbell that is not ahead does not clear it. A refused doorbell has no effect. Software reads the indices
and the flag in QSTATUS.

Changed in release 1.1: a queue whose overrun flag is set is not granted (section Overrun). In release 1.0 a
doorbell had no effect on eligibility.

Queues and arbitration
----------------------

A queue is eligible when it is enabled, its overrun flag is clear (changed in release 1.1), the slot at its read
pointer is valid, the head packet's count is loaded, and its credit is at least the head count. Eligibility is
evaluated every cycle from registered state. The arbiter grants at most one eligible queue every two cycles. The
highest priority level (15 is highest) that has an eligible queue wins, and inside a level the queues are served
round robin, starting after the queue last granted in that level. After ``rst_n`` the first grant in a level goes
to its lowest-numbered eligible queue. A grant debits the head count from the queue's credit, clears the slot's
valid bit and body flag, and advances the read pointer. One queue alone can be granted every fourth cycle, and two
or more eligible queues are granted every second cycle.

Credit is a signed 25-bit counter. It is set by the quota and changed by grants (minus the count), completions
(plus the count) and quota writes (plus the new quota less the old). The first quota write after ``rst_n`` or after
BIST adds the whole new quota. Credit may stand below zero after a quota is lowered, and the queue then waits until
completions raise it.

Overrun
~~~~~~~

Changed in release 1.1. A queue whose overrun flag (QSTATUS ``[26]``) is set is not granted. A producer whose
doorbell ran more than eight packets ahead of the ring has lost track of it, so software must see the flag before
the queue is served again. The flag stops every grant of the queue, the one that would follow the refill of its
next head packet included. Pushes and doorbells to the queue are taken under the usual rules while it is stopped.
In release 1.0 the flag was reported in QSTATUS only and did not stop the queue.

The flag is set only by a doorbell (section Doorbells). It is cleared by any of these:

- A QSTATUS write of the queue whose ``pwdata[7:0]`` equals the queue's doorbell index (QSTATUS ``[7:0]``) at the
  core edge at which the write takes effect. The other data bits are ignored. A write with another index leaves
  the flag as it is and completes without PSLVERR. Changed in release 1.1: in release 1.0 every QSTATUS write
  cleared the flag.
- ``rst_n``.
- The end of BIST.

An overrunning doorbell at the same edge as a clearing write wins, and the flag stays set.

Software clears the flag by reading QSTATUS and writing back the doorbell index that it read. If another
overrunning doorbell lands between that read and the write, the index has moved, the write has no effect and the
flag stays set, so the queue is never served again unseen. A doorbell that moves the index without overrunning
defeats the write in the same way, so software reads QSTATUS again after the write and repeats the two steps while
the flag is set. A doorbell that repeats the index that software read does not move it, and the write then clears
the flag. Once the flag is clear, the queue is eligible again in the
next cycle if the other conditions hold, and it can be granted from the third core edge after the clear, which
may come before the write completes on APB.

One grant can follow the doorbell's response, because eligibility is registered. The window is counted from the
edge at which the response of an accepted overrunning doorbell is taken (``axi_bvalid`` and ``axi_bready`` high),
called R here:

- The flag is set at R or before, so a QSTATUS read started after the response shows it.
- At most one packet of the queue is granted after R, and only at R+1.
- With ``dsp_ready`` high, a packet reaches the port 3 cycles after its grant, so at most one packet of the queue
  appears on the port after R, at R+4 at the latest.

The window follows from the pipeline. The front end decides a doorbell beat at an edge D, at the start of a store
write cycle. Its response enters the response queue at D+1, so R is D+2 at the earliest, and the doorbell reaches
the queue state at D+2, where it sets the flag. Grants fall only at the edges that end a write cycle (D+1, D+3 and
so on), and a grant at G uses the eligible bits registered at G-2. The bits registered at D+1 were computed
without the flag, so a grant at D+3 is still possible, and from D+5 on the queue is not granted. A grant clears
the queue's eligible bit until the refill two cycles later, so the queue is never granted at both D+1 and D+3.

Dispatch
--------

A granted packet appears on ``dsp_data`` with its queue, owner word and tag. ``dsp_valid`` stays high and the
outputs stay stable until ``dsp_ready`` is high at a clock edge. Packets leave in grant order. Up to three granted
packets can wait between the grant and the port, so dispatch runs at one packet every two cycles while
``dsp_ready`` stays high.

The idle latency is 8 or 9 cycles, from the edge that accepts the last W beat of a packet to the edge at which
``dsp_valid`` rises. It holds for a packet pushed to an empty, enabled queue whose credit covers its count, with
its address accepted no later than that beat, no other queue eligible, no packet waiting for the port and a free
tag. Which of the two values applies depends on the phase of the store's write cycle, which is not seen at the
ports. Grant to ``dsp_valid`` takes 3 cycles (limit 5).

Tags and completions
--------------------

Each dispatched packet holds one of 512 tags until its completion returns. Which free tag a packet gets is not
specified. The block grants only while a free tag exists. A completion frees its tag and returns the packet's
count to its queue's credit. A completion whose tag is free is dropped and counted in CPL_ERR. ``cpl_ready`` is low
in reset, during BIST, and while the completion queue is full.

APB registers
-------------

APB accesses are 32 bits wide, and ``paddr[1:0]`` must be 0. Bits that the table does not name read 0, and writes to
them are ignored. Registers of the core domain are reached through the clock crossing and add wait states: a core
register access ends within 5 wait states when no reset is applied during it. One whose setup phase comes before the
APB slave runs again after ``presetn`` (section Resets) also waits for that. The registers that ``pclk`` answers
alone (ID, STATUS, BIST_FAIL, BIST_CYCLES, and BIST_CTRL reads) add none. An access ends with ``apb_pslverr`` and has
no effect when any of these holds:

- The address is unmapped or has ``paddr[1:0]`` not 0.
- It writes a read-only register other than QSTATUS.
- It reaches a core register while the core is in reset.
- It reaches a queue register of a queue ``NQ`` or higher.
- It reaches a descriptor or queue register while BIST is running.

The register map is kept in one table, which the integration notes include as well. The reset column gives
the value read after ``rst_n``.

.. csv-table::
   :file: registers.csv
   :header-rows: 1
   :widths: 11 11 10 7 10 51

Changed in release 1.1: a QSTATUS write clears the overrun flag only when its ``[7:0]`` equals the queue's
doorbell index (section Overrun). In release 1.0 every QSTATUS write cleared it.

STATUS ``[1]`` is set from the end of the BIST_CTRL write that starts a run until that run's results stand in
BIST_FAIL and BIST_CYCLES. It clears at the ``pclk`` edge at which STATUS ``[2]`` and ``[3]``, BIST_FAIL and
BIST_CYCLES take the run's results, so the first read that shows ``[1]`` clear shows that run's results.
BIST_FAIL, BIST_CYCLES and STATUS ``[3]`` read 0 until a run has ended after the core's last reset, and then give
the results of the last run that ended. While STATUS ``[1]`` is set their value is not specified. STATUS ``[3:1]``
read 0 in every read in which ``[0]`` reads 0. The owner word is not reset. It keeps its value through ``rst_n``,
reads zero after BIST, and is undefined after power-up and after a BIST run that ``rst_n`` cuts short, until
written.

BIST
----

BIST runs March C- with a checkerboard and then a solid data background on all 20 macros at once at the core clock.
A full pass takes 5,122 core cycles, which BIST_CYCLES reads after it. While it runs, writes on the AXI4 slave are
refused, ``cpl_ready`` is low and no packet is granted. When it ends, every queue is cleared and disabled, credits
are zero and the descriptors read zero, and software writes the descriptors again. CPL_ERR keeps its count through
BIST.

BIST_FAIL has one bit for each macro, and the register table gives the macro of each bit.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a write to a slot whose valid bit is set
     - refused with SLVERR, nothing written
   * - a push racing the pop of the same slot
     - refused with SLVERR even when the pop happens at the edge that ends the write cycle, so the producer
       writes the slot again after QSTATUS shows the read index past it
   * - two bursts to the same half of a slot that is not valid
     - both written, in the order in which their addresses were accepted
   * - a doorbell and a grant of one queue in one cycle
     - both apply, and the overrun check uses the read index from before the grant
   * - an overrunning doorbell and a grant or refill of the queue in one cycle (changed in release 1.1)
     - the grant stands and its packet is dispatched. A refill that takes effect after the flag is set leaves the
       queue not eligible, and one that takes effect before may lead to one more grant. Either way the window of
       section Overrun holds: at most one grant after the response, at the next edge.
   * - a clearing QSTATUS write and an overrunning doorbell of the queue at one edge (changed in release 1.1)
     - the doorbell wins. The flag stays set and QSTATUS ``[7:0]`` shows the new index, which the next clear must
       carry.
   * - a clearing QSTATUS write and a doorbell that does not overrun at one edge (changed in release 1.1)
     - the write is compared with the doorbell index held before that edge, and the doorbell then records its
       index
   * - a QSTATUS write with a stale index (changed in release 1.1)
     - no effect on the flag, and the write completes without PSLVERR. Software reads QSTATUS again and clears
       with the index that it shows. In release 1.0 the write cleared the flag.
   * - a clearing QSTATUS write while the queue waits for credit (changed in release 1.1)
     - the flag is cleared, and the queue becomes eligible when completions or a quota write bring its credit up
       to the head count, as for a queue that never overran
   * - a DESC_CTRL write that sets the enable while the flag is set (changed in release 1.1)
     - the enable is stored, and the queue stays not eligible (QSTATUS ``[25]`` reads 0) until the flag is
       cleared. No descriptor write clears the flag.
   * - every eligible queue overruns (changed in release 1.1)
     - no packet is granted after each queue's window, and the dispatch port runs empty. Completions still return
       credit, and pushes and doorbells are still taken, so a full ring refuses further slot writes with SLVERR.
       Grants resume at the first clear. BIST cannot start while a stopped queue holds a valid slot.
   * - a completion and a grant of one queue in one cycle
     - both apply, and the credit changes by the returned count less the granted count
   * - a completion and a quota write of one queue
     - both apply
   * - a descriptor write while the queue is eligible
     - eligibility is re-evaluated in the next cycle from the new state, and grants already made complete. Every
       grant after the APB write completes uses the new enable, priority and quota.
   * - an owner write and a grant of the queue
     - a packet granted after the APB write completes carries the new word. For a grant during the write the
       order is free. A packet granted between the writes of the two halves carries one new half and one old.
   * - two completions of one tag
     - the first returns the credit and the second is dropped and counted, unless the tag was issued again in
       between, when the second completes the new packet
   * - an APB access and BIST on one macro
     - descriptor and queue register accesses end with PSLVERR while BIST runs
   * - a BIST start and AXI4 writes in flight
     - a burst written before the start takes effect may make the start fail with PSLVERR, and one written after
       is refused with SLVERR. The order is free.
   * - a completion and a BIST start
     - a completion taken before the start finds its tag free and is dropped and counted, and none is taken
       during BIST
   * - a QSTATUS, QCREDIT or descriptor read and traffic
     - the value is taken at one core edge during the access, and its order against events at that time is free
   * - grants of queues in one level
     - round robin as above, and the choice of free tag is free
   * - a reset of one domain alone
     - see Resets

Resets
------

Both reset pins are asynchronous and may fall at any time. A reset is applied at the third edge of its own clock
after the pin falls, or the fourth when the fall meets the sampling window of an edge. The domain runs again from
the fifth edge after the pin rises, or the sixth, so ready outputs rise at that edge at the earliest. Transfers
accepted before the reset is applied are lost with the domain's state. Both clocks must run while a reset is held.
Each reset must be held low for at least 40 ns (four ``pclk`` periods). At power-up both resets must be applied:
STATUS and the BIST results are cleared by ``rst_n`` alone.

- ``rst_n`` alone clears all core state: queues, credits, enables, tags, the output stage, the completion queue,
  CPL_ERR and the BIST results. ``dsp_valid`` falls, and ``axi_awready``, ``axi_wready`` and ``cpl_ready`` are low
  while the core is in reset. APB accesses to core registers end with PSLVERR while the core is in reset. An
  access in flight when the reset is applied either completes normally or ends with PSLVERR, and in the second
  case an owner write may or may not have taken effect. A descriptor write that completes normally landed before
  the reset, so DESC_CTRL reads as reset and the owner word holds the new value. After ``rst_n``, core register
  accesses end with PSLVERR until STATUS ``[0]`` reads 1. The dispatcher must be reset with ``rst_n``, because tags
  issued before the reset are free again afterwards.
- ``presetn`` alone clears the APB slave and its side of the crossing, and ``apb_pready`` is low while it is held.
  A core access in flight is abandoned, and a write may or may not have taken effect. The core keeps dispatching.
  STATUS and the copy of the BIST results that BIST_FAIL and BIST_CYCLES read are not cleared: they keep their
  values, follow the core as before while ``presetn`` is held (a run that ends then is taken up), and a read in
  the first cycle after ``presetn`` rises gives them as a read before it would.
