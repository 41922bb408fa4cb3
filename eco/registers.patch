diff -ruN a/doc/registers.csv b/doc/registers.csv
--- a/doc/registers.csv
+++ b/doc/registers.csv
@@ -8,5 +8,5 @@
 0x400 + 16q,DESC_CTRL,RW,core,0x0,"[23:0] credit quota, [27:24] priority, [31] enable. The quota reads 0 until the first write after rst_n or BIST."
 0x408 + 16q,OWNER_LO,RW,core,not reset,owner word [31:0]
 0x40C + 16q,OWNER_HI,RW,core,not reset,owner word [63:32]
-0x800 + 4q,QSTATUS,"RO, a write clears overrun",core,0x0,"[7:0] doorbell write index, [15:8] read index, [23:16] valid bits, [24] head loaded, 0 while the slot at the read index is not valid, [25] eligible, [26] overrun"
+0x800 + 4q,QSTATUS,"RO, a write with data [7:0] equal to the doorbell write index clears overrun",core,0x0,"[7:0] doorbell write index, [15:8] read index, [23:16] valid bits, [24] head loaded, 0 while the slot at the read index is not valid, [25] eligible, [26] overrun"
 0xA00 + 4q,QCREDIT,RO,core,0x0,"credit, sign-extended"
