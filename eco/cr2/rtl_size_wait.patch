CR2, RTL: a PIC_SIZE write takes effect, and is acknowledged, only in a clk cycle in which STATUS.idle is 1.

--- a/rtl/lmc_regs.v
+++ b/rtl/lmc_regs.v
@@ -159,11 +159,19 @@
     wire access = core_request_seen & ~core_ack & rst_n;
     wire write  = access & port_we;
 
+    // A PIC_SIZE write waits, unacknowledged, for a cycle in which idle
+    // (STATUS.idle) is 1 (interface, section 6.2). The sequencer then held
+    // no command in the cycle before; a command taken from the queue from
+    // this cycle on reads the picture limits in its check step's clamp, at
+    // least four cycles later, when they hold the new size (lmc_seq
+    // registers them one cycle after this file).
+    wire size_wait = port_we & (port_addr == ADDR_PIC_SIZE) & ~idle;
+
     always @(posedge clk) begin
-        core_ack <= core_request_seen & (core_ack | rst_n);
+        core_ack <= core_request_seen & (core_ack | (rst_n & ~size_wait));
     end
 
-    wire write_pic_size    = write & (port_addr == ADDR_PIC_SIZE);
+    wire write_pic_size    = write & (port_addr == ADDR_PIC_SIZE) & idle;
     wire write_status      = write & (port_addr == ADDR_STATUS);
     wire write_err_count   = write & (port_addr == ADDR_ERR_COUNT);
     wire write_beat_count  = write & (port_addr == ADDR_BEAT_COUNT);
