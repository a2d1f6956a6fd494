Deliberate fault for the negative check of the CR2 bench: a PIC_SIZE write is acknowledged at once, and is lost when STATUS.idle is 0 in its cycle.

--- a/rtl/lmc_regs.v
+++ b/rtl/lmc_regs.v
@@ -168,7 +168,7 @@
     wire size_wait = port_we & (port_addr == ADDR_PIC_SIZE) & ~idle;
 
     always @(posedge clk) begin
-        core_ack <= core_request_seen & (core_ack | (rst_n & ~size_wait));
+        core_ack <= core_request_seen & (core_ack | rst_n);
     end
 
     wire write_pic_size    = write & (port_addr == ADDR_PIC_SIZE) & idle;
