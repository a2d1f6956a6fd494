CR1, RTL: a STATUS write with bit 0 set also clears ERR_COUNT; an error event in the same cycle leaves it at 1.

--- a/rtl/lmc_regs.v
+++ b/rtl/lmc_regs.v
@@ -225,6 +225,7 @@
 
     // Counters
     // A clear and an increment in one cycle leave the counter at 1.
+    // The STATUS error clear clears ERR_COUNT too.
     reg [31:0] err_count;
     reg [31:0] beat_count;
     reg [31:0] fill_count;
@@ -235,7 +236,7 @@
             beat_count <= 32'd0;
             fill_count <= 32'd0;
         end else begin
-            if (write_err_count) begin
+            if (write_err_count | err_clear) begin
                 err_count <= {31'd0, err_event};
             end else if (err_event) begin
                 err_count <= err_count + 32'd1;
