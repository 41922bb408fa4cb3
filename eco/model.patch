diff -ruN a/model/hqs_ref.py b/model/hqs_ref.py
--- a/model/hqs_ref.py
+++ b/model/hqs_ref.py
@@ -94,12 +94,6 @@
     def doorbell_ahead(self):
         return (self.doorbell - self.read_index) % 256 > NUM_SLOTS
 
-    def settle_overrun(self):
-        # The flag is evaluated at a doorbell. Whether a read index that passes the doorbell index also sets
-        # it is left open, so the model stops predicting the flag from then on.
-        if self.overrun is False and self.doorbell_ahead():
-            self.overrun = None
-
     @property
     def head_slot(self):
         return self.read_index % NUM_SLOTS
@@ -111,7 +105,7 @@
         return self.header[self.head_slot] & 0xFFFFFF
 
     def eligible(self):
-        return self.enable and self.head_valid() and self.credit >= self.head_count()
+        return self.enable and not self.overrun and self.head_valid() and self.credit >= self.head_count()
 
 
 class Dispatch:
@@ -238,7 +232,6 @@
         state.valid[slot] = False
         state.body_flag[slot] = False
         state.read_index = (state.read_index + 1) % 256
-        state.settle_overrun()
         self.round_robin[state.priority] = queue
         dispatch = Dispatch(len(self.dispatches), queue, state.owner, state.owner_known, data, count)
         self.dispatches.append(dispatch)
@@ -347,8 +340,8 @@
                 raise Undetermined("owner half written while the other half is unknown")
             state.owner = (state.owner & 0xFFFFFFFF) | (data << 32)
         elif kind == "qstatus":
-            state.overrun = False
-            state.settle_overrun()
+            if data & 0xFF == state.doorbell:
+                state.overrun = False
         self.arbitrate()
         return False
 
@@ -396,9 +389,8 @@
                 mask |= 1 << 24
                 value |= 1 << 24
             value |= state.eligible() << 25
-            if state.overrun is not None:
-                mask |= 1 << 26
-                value |= state.overrun << 26
+            mask |= 1 << 26
+            value |= state.overrun << 26
             return value, mask, False
         return state.credit & 0xFFFFFFFF, 0xFFFFFFFF, False
 
@@ -459,6 +451,7 @@
         self.beats = []
         self.next_id = 0
         self.expected_drops = 0
+        self.settled = 0                        # dispatches that a settle step has waited for
 
     # packets
     def packet(self, count, tag_word=None):
@@ -495,7 +488,16 @@
         self.axi(slot_address(queue, slot, 1), [body], **options)
         return self.axi(slot_address(queue, slot, 0), [header], expect=expect, **options)
 
+    # The model grants everything at the step that allows it, but the block still grants once after an
+    # overrunning doorbell's response when the doorbell meets the queue's grants in flight. An overrun is
+    # therefore only rung on a queue whose grants a settle step has seen out, and the timed cases of the
+    # bench hold the block to that window.
     def doorbell(self, queue, index, strobe=0xFFFFFFFF, expect=OKAY):
+        state = self.model.queues[queue]
+        if (index - state.read_index) % 256 > NUM_SLOTS and strobe & 0xFF == 0xFF:
+            if any(d.queue == queue for d in self.model.dispatches[self.settled:]):
+                raise Undetermined("%s: overrunning doorbell of queue %d before its grants settle" %
+                                   (self.name, queue))
         return self.axi(doorbell_address(queue), [(index & 0xFF, strobe)], expect=expect)
 
     # APB
@@ -521,6 +523,7 @@
     def settle(self, cycles=SETTLE_CYCLES):
         self.model.arbitrate()
         self.op(OP_SETTLE, 0, cycles, self.model.accepted_count())
+        self.settled = len(self.model.dispatches)
 
     def ready(self, value):
         self.model.set_ready(value)
@@ -635,17 +638,21 @@
     case.read(qstatus(7))
     case.read(qcredit(7))
 
-    # overrun: set, sticky, cleared by a write, and counted modulo 256
+    # overrun: set, sticky, counted modulo 256, and cleared only by a write of the doorbell index
     case.doorbell(7, 12)
     case.read(qstatus(7))
     case.doorbell(7, 11)
     case.read(qstatus(7))
-    case.write(qstatus(7), 0)
+    case.write(qstatus(7), 12)
+    case.read(qstatus(7))
+    case.write(qstatus(7), 0xFFFFFF0B)
     case.read(qstatus(7))
     case.doorbell(7, 2)
     case.read(qstatus(7))
     case.doorbell(7, 3)
-    case.write(qstatus(7), 0xFFFFFFFF)
+    case.write(qstatus(7), 2)
+    case.read(qstatus(7))
+    case.write(qstatus(7), 3)
     case.read(qstatus(7))
     case.complete_all()
     case.settle()
@@ -1000,6 +1007,10 @@
     case.complete_all()
     case.settle()
 
+    # the end of BIST clears an overrun
+    case.doorbell(3, 30)
+    case.read(qstatus(3))
+
     # a full pass, probed while it runs
     case.bist(probe=True)
     case.read(STATUS)
@@ -1033,7 +1044,113 @@
     return case
 
 
-CASES = (case_apb, case_errors, case_credits, case_arbiter, case_bist)
+def case_overrun():
+    case = Case("overrun", 66)
+
+    # a queue stops at its overrun, and pushes behind it wait for the clear
+    case.configure(20, 0x10000, 5, True, owner=0x2020)
+    for slot in range(4):
+        case.push(20, slot, case.packet(10))
+    case.settle()
+    case.doorbell(20, 4)
+    case.read(qstatus(20))
+    case.doorbell(20, 13)
+    case.read(qstatus(20))
+    for slot in range(4, 7):
+        case.push(20, slot, case.packet(10))
+    case.settle()
+    case.read(qstatus(20))
+
+    # neither an enable write nor a stale index brings it back
+    case.write(desc_ctrl(20), ctrl_word(0x10000, 5, False))
+    case.write(desc_ctrl(20), ctrl_word(0x10000, 5, True))
+    case.settle()
+    case.read(qstatus(20))
+    case.write(qstatus(20), 4)
+    case.settle()
+    case.read(qstatus(20))
+    case.write(qstatus(20), 13)
+    case.settle()
+    case.read(qstatus(20))
+
+    # the read index passing the doorbell index leaves the flag clear
+    for slot in range(7, 16):
+        case.push(20, slot % 8, case.packet(10))
+        if slot % 4 == 3:
+            case.settle()
+    case.settle()
+    case.read(qstatus(20))
+    case.complete_all()
+    case.settle()
+    case.read(qcredit(20))
+
+    # a clear while the queue waits for credit, and credit returned while the flag is set
+    case.configure(21, 100, 5, True, owner=0x2121)
+    case.push(21, 0, case.packet(80))
+    case.push(21, 1, case.packet(50))
+    case.settle()
+    case.doorbell(21, 10)
+    case.read(qstatus(21))
+    case.write(qstatus(21), 10)
+    case.read(qstatus(21))
+    case.read(qcredit(21))
+    case.complete(case.last_dispatches(1)[0].index)
+    case.settle()
+    case.read(qstatus(21))
+    case.doorbell(21, 12)
+    case.push(21, 2, case.packet(60))
+    case.settle()
+    case.complete_all()
+    case.settle()
+    case.read(qcredit(21))
+    case.read(qstatus(21))
+    case.write(qstatus(21), 12)
+    case.settle()
+    case.complete_all()
+    case.settle()
+    case.read(qstatus(21))
+    case.read(qcredit(21))
+
+    # every eligible queue overrun behind a full output stage, then cleared one level after another
+    levels = {30: 12, 31: 9, 32: 7, 33: 3, 34: 0}
+    case.configure(47, 0, 1, True, owner=0x4747)
+    for queue, level in levels.items():
+        case.configure(queue, 0x10000, level, True, owner=0x3000 + queue)
+    case.ready(False)
+    for slot in range(3):
+        case.push(47, slot, case.packet(0))
+    case.settle()
+    for queue in levels:
+        case.push(queue, 0, case.packet(1))
+        case.push(queue, 1, case.packet(1))
+    case.settle()
+    for queue in levels:
+        case.read(qstatus(queue))
+        case.doorbell(queue, 9 + queue)
+    case.ready(True)
+    case.settle()
+    for queue in levels:
+        case.read(qstatus(queue))
+    case.write(qstatus(33), 9 + 33)
+    case.settle()
+    case.ready(False)
+    case.push(47, 3, case.packet(0))
+    case.push(47, 4, case.packet(0))
+    case.push(47, 5, case.packet(0))
+    case.settle()
+    for queue in (34, 32, 30, 31):
+        case.write(qstatus(queue), 9 + queue)
+    case.ready(True)
+    case.settle()
+    case.complete_all()
+    case.settle()
+    for queue in levels:
+        case.read(qstatus(queue))
+        case.read(qcredit(queue))
+    return case
+
+
+CASES = (case_apb, case_errors, case_credits, case_arbiter, case_bist, case_overrun)
 
 
 def generate(folder):
diff -ruN a/model/test_hqs_ref.py b/model/test_hqs_ref.py
--- a/model/test_hqs_ref.py
+++ b/model/test_hqs_ref.py
@@ -134,18 +134,61 @@
     assert order(model) == [9, 9, 9, 1, 2, 1, 2]
 
 
+def ring(model, queue, index):
+    assert model.axi_write(ref.doorbell_address(queue), 0, 5, ref.INCR, [(index, FULL)]) == ref.OKAY
+
+
+def overrun_flag(model, queue):
+    value, mask, _ = model.apb_read(ref.qstatus(queue))
+    assert mask >> 26 & 1
+    return value >> 26 & 1
+
+
 def check_overrun(make):
     model = make()
     enable(model, 3, 1000, on=False)
-    model.axi_write(ref.doorbell_address(3), 0, 5, ref.INCR, [(8, FULL)])
-    assert not (model.apb_read(ref.qstatus(3))[0] >> 26) & 1
-    model.axi_write(ref.doorbell_address(3), 0, 5, ref.INCR, [(9, FULL)])
-    assert (model.apb_read(ref.qstatus(3))[0] >> 26) & 1
-    model.axi_write(ref.doorbell_address(3), 0, 5, ref.INCR, [(1, FULL)])
-    assert (model.apb_read(ref.qstatus(3))[0] >> 26) & 1
+    ring(model, 3, 8)
+    assert not overrun_flag(model, 3)
+    ring(model, 3, 9)
+    assert overrun_flag(model, 3)
+    ring(model, 3, 1)
+    assert overrun_flag(model, 3)
     model.apb_write(ref.qstatus(3), 0)
-    value, mask, _ = model.apb_read(ref.qstatus(3))
-    assert mask >> 26 & 1 and not value >> 26 & 1 and value & 0xFF == 1
+    assert overrun_flag(model, 3)
+    model.apb_write(ref.qstatus(3), 0x501)
+    assert not overrun_flag(model, 3)
+    assert model.apb_read(ref.qstatus(3))[0] & 0xFF == 1
+
+
+def check_overrun_stops_queue(make):
+    model = make()
+    enable(model, 3, 1000)
+    push(model, 3, 0, packet(1))
+    push(model, 3, 1, packet(1))
+    ring(model, 3, 11)
+    push(model, 3, 2, packet(1))
+    enable(model, 3, 1000)
+    model.apb_write(ref.qstatus(3), 10)
+    model.set_ready(True)
+    assert order(model) == [3, 3]
+    assert not model.apb_read(ref.qstatus(3))[0] >> 25 & 1
+    model.apb_write(ref.qstatus(3), 11)
+    assert order(model) == [3, 3, 3]
+    for slot in range(3, 14):
+        push(model, 3, slot % 8, packet(1))
+    assert len(order(model)) == 14
+    assert not overrun_flag(model, 3)
+
+
+def check_overrun_cleared(make):
+    model = make()
+    enable(model, 4, 100, on=False)
+    ring(model, 4, 9)
+    assert model.bist_start()
+    assert not overrun_flag(model, 4)
+    ring(model, 4, 20)
+    model.reset_core()
+    assert not overrun_flag(model, 4)
 
 
 def check_bist(make):
@@ -195,7 +238,8 @@
 
 
 CHECKS = (check_write_rules, check_stale_race, check_credit_sequence, check_zero_count, check_arbitration,
-          check_single_queue_slot, check_overrun, check_bist, check_reset, check_registers)
+          check_single_queue_slot, check_overrun, check_overrun_stops_queue, check_overrun_cleared, check_bist,
+          check_reset, check_registers)
 
 
 # BROKEN MODELS, each missing one rule of the specification
@@ -244,7 +288,34 @@
             dispatch.in_flight = True
 
 
-BROKEN = (NoBodyFlag, QuotaSetsCredit, LowestIndexFirst, NoGrantSlot, UnsignedCredit, OldTagsCredited)
+class OverrunIgnored(ref.HqsModel):
+    def arbitrate(self):
+        flags = [queue.overrun for queue in self.queues]
+        for queue in self.queues:
+            queue.overrun = False
+        super().arbitrate()
+        for queue, flag in zip(self.queues, flags):
+            queue.overrun = flag
+
+
+class ClearWithoutIndex(ref.HqsModel):
+    def apb_write(self, addr, data):
+        kind, queue = self.queue_register(addr)
+        if kind == "qstatus" and queue < self.nq:
+            data = (data & ~0xFF) | self.queues[queue].doorbell
+        return super().apb_write(addr, data)
+
+
+class ReadIndexSetsOverrun(ref.HqsModel):
+    def grant(self, queue):
+        dispatch = super().grant(queue)
+        state = self.queues[queue]
+        state.overrun = state.overrun or state.doorbell_ahead()
+        return dispatch
+
+
+BROKEN = (NoBodyFlag, QuotaSetsCredit, LowestIndexFirst, NoGrantSlot, UnsignedCredit, OldTagsCredited,
+          OverrunIgnored, ClearWithoutIndex, ReadIndexSetsOverrun)
 
 
 class ModelTest(unittest.TestCase):
