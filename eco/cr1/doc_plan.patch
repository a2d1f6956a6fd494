CR1, specification: the revisions with CR1 and what they change.

--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -26,6 +26,14 @@
 document ("luma_mc interface"); this document gives the function, the
 schedule, the pipeline, the memories and the physical plan.
 
+This text is that of the revisions with change request CR1: eco1 on
+the base and revb_eco1 on revision B. Their ID register reads
+0x4C4D0101 (revision field 0x01, where the base and revision B read
+0x00), and a STATUS write with bit 0 set clears ERR_COUNT as well as
+STATUS.err; an error event in the cycle of that write leaves ERR_COUNT
+at 1, as it does for a write to ERR_COUNT ("luma_mc interface",
+sections 6.2 and 6.3). The rest of the function is that of the base.
+
 1.1 Units
 ---------
 
