deliberate test bug: the STATUS error clear wins over an error event in the same cycle, so ERR_COUNT reads 0 while STATUS.err reads 1.
Applied after the CR1 series by make eco1-bench-negative; the clear sweep of the regs run must fail on it.

--- a/rtl/lmc_regs.v
+++ b/rtl/lmc_regs.v
@@ -237,7 +237,7 @@
             fill_count <= 32'd0;
         end else begin
             if (write_err_count | err_clear) begin
-                err_count <= {31'd0, err_event};
+                err_count <= {31'd0, err_event & ~err_clear};
             end else if (err_event) begin
                 err_count <= err_count + 32'd1;
             end
