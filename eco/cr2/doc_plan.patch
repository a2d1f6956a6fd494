CR2, specification: the paragraph of section 1 that names the revisions gives CR2 and the revision field 0x02.

--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -26,13 +26,17 @@
 document ("luma_mc interface"); this document gives the function, the
 schedule, the pipeline, the memories and the physical plan.
 
-This text is that of the revisions with change request CR1: eco1 on
-the base and revb_eco1 on revision B. Their ID register reads
-0x4C4D0101 (revision field 0x01, where the base and revision B read
-0x00), and a STATUS write with bit 0 set clears ERR_COUNT as well as
+This text is that of the revisions with change requests CR1 and CR2.
+Their ID register reads 0x4C4D0102 (revision field 0x02, where the
+revisions with CR1 alone read 0x01 and the base and revision B read
+0x00). CR1: a STATUS write with bit 0 set clears ERR_COUNT as well as
 STATUS.err; an error event in the cycle of that write leaves ERR_COUNT
-at 1, as it does for a write to ERR_COUNT ("luma_mc interface",
-sections 6.2 and 6.3). The rest of the function is that of the base.
+at 1, as it does for a write to ERR_COUNT. CR2: a PIC_SIZE write takes
+effect only in a clk cycle in which STATUS.idle is 1, and its
+acknowledge waits for that cycle, so that every command uses one
+picture size from its check step to its last strip ("luma_mc
+interface", sections 6.2 and 6.3). The rest of the function is that of
+the base.
 
 1.1 Units
 ---------
