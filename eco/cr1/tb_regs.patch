CR1, testbench: the regs run expects the new ID, ERR_COUNT cleared by the STATUS error clear, and sweeps an error event through the clear's cycle.

--- a/tb/lmc_tb.sv
+++ b/tb/lmc_tb.sv
@@ -16,7 +16,7 @@
     localparam int RESID_MAX     = 65536;
     localparam int EXPECT_MAX    = 65536;
     localparam int MB_MAX        = 1024;
-    localparam int INJECT_MAX    = 16;
+    localparam int INJECT_MAX    = 32;
     localparam int FILL_PLAN_MAX = 256;
 
     // Register map
@@ -28,7 +28,7 @@
     localparam logic [7:0] REG_FILL_COUNT = 8'h05;
     localparam logic [7:0] REG_SCRATCH    = 8'h06;
 
-    localparam logic [31:0] ID_VALUE       = 32'h4C4D_0100;
+    localparam logic [31:0] ID_VALUE       = 32'h4C4D_0101;
     localparam logic [31:0] PIC_SIZE_RESET = 32'h0870_0F00;
 
     localparam int STATUS_ERR       = 0;
--- a/tb/lmc_tb_runs.svh
+++ b/tb/lmc_tb_runs.svh
@@ -556,6 +556,99 @@
         wait_clk(40);
     endtask
 
+    // A STATUS error clear meets an error event. Each trial clears ERR_COUNT
+    // and STATUS.err, then writes 1 to STATUS and sends a reserved command
+    // (error 1) timed so that its error event reaches the register file
+    // `offset` clk cycles from the cycle in which the write takes effect;
+    // the next trial moves the event one cycle later. The write takes effect
+    // a fixed number of clk edges after the second rising cfg_clk edge after
+    // cfg_req rises, and the command path has a fixed latency while the block
+    // is idle, so the events step through the write's cycle exactly once.
+    // An event before that cycle is cleared (ERR_COUNT 0, STATUS.err 0); one
+    // in that cycle or after it stays (ERR_COUNT 1, STATUS.err 1, code 1).
+    // The first trial that leaves ERR_COUNT at 1 is therefore the one whose
+    // event falls in the write's own cycle. The bench cannot see that cycle
+    // itself, so it requires both outcomes in the window with one change
+    // between them, and ERR_COUNT equal to STATUS.err in every trial.
+    // CLEAR_EVENT_LATENCY (clk edges from the one at which the command source
+    // takes a new injection to the one at which its error event reaches the
+    // register file) was measured on this design with a wider window; it
+    // only centres the window, and the change falls at offset 0.
+    localparam int CLEAR_SWEEP_FIRST   = -6;
+    localparam int CLEAR_SWEEP_LAST    = 6;
+    localparam int CLEAR_EVENT_LATENCY = 8;
+
+    task automatic clear_trial(input int offset, output logic [31:0] count, output logic [31:0] status);
+        real p2_ns;
+        int  write_edge;
+        int  inject_edge;
+
+        cfg_write(REG_ERR_COUNT, 32'h0000_0000);
+        cfg_write(REG_STATUS, 32'h0000_0001);
+        cfg_expect(REG_ERR_COUNT, 32'd0,         32'hFFFF_FFFF, "ERR_COUNT before a clear trial");
+        cfg_expect(REG_STATUS,    32'h0000_0100, 32'h0000_00F1, "STATUS before a clear trial");
+        if (inject_count >= INJECT_MAX) begin
+            fail("clear sweep: no free injection slot");
+        end
+        inject_at[inject_count]   = cmd_next;
+        inject_data[inject_count] = CMD_RESERVED;
+        fork
+            cfg_write(REG_STATUS, 32'h0000_0001);
+            begin
+                // cfg_req rises at a falling cfg_clk edge; the port registers
+                // it at the next rising edge and starts the access at the one
+                // after (p2). Edges are counted from the first clk edge after
+                // cfg_req rises (edge 0); the write takes effect at the third
+                // clk edge after p2. clk and cfg_clk edges never coincide.
+                @(posedge cfg_req);
+                p2_ns = $realtime + 15.0;
+                @(posedge clk);
+                write_edge  = $rtoi($ceil((p2_ns - $realtime) / period_ns)) + 2;
+                inject_edge = write_edge + offset - CLEAR_EVENT_LATENCY;
+                if (inject_edge < 0) begin
+                    fail($sformatf("clear sweep: offset %0d needs the command before cfg_req rises", offset));
+                end
+                repeat (inject_edge) @(posedge clk);
+                @(negedge clk);
+                inject_count = inject_count + 1;
+            end
+        join
+        wait_commands_taken();
+        cfg_read(REG_ERR_COUNT, count);
+        cfg_read(REG_STATUS, status);
+    endtask
+
+    task automatic run_clear_sweep();
+        logic [31:0] count;
+        logic [31:0] status;
+        int          first_kept;
+        int          last_cleared;
+
+        first_kept   = CLEAR_SWEEP_LAST + 1;
+        last_cleared = CLEAR_SWEEP_FIRST - 1;
+        for (int offset = CLEAR_SWEEP_FIRST; offset <= CLEAR_SWEEP_LAST; offset++) begin
+            clear_trial(offset, count, status);
+            $display("clear sweep: offset %0d, ERR_COUNT %0d, STATUS %h", offset, count, status);
+            if (count == 32'd0 && (status & 32'h0000_00F1) == 32'h0000_0000) begin
+                last_cleared = offset;
+            end
+            else if (count == 32'd1 && (status & 32'h0000_00F1) == 32'h0000_0011) begin
+                if (first_kept > CLEAR_SWEEP_LAST) begin
+                    first_kept = offset;
+                end
+            end
+            else begin
+                fail($sformatf("clear sweep: an error event %0d cycles from a STATUS error clear leaves ERR_COUNT %h and STATUS %h; ERR_COUNT must equal STATUS.err",
+                               offset, count, status));
+            end
+        end
+        if (last_cleared < CLEAR_SWEEP_FIRST || first_kept > CLEAR_SWEEP_LAST || last_cleared + 1 != first_kept) begin
+            fail($sformatf("clear sweep: events cleared up to offset %0d and kept from offset %0d, in a window of %0d to %0d; the window must hold one change",
+                           last_cleared, first_kept, CLEAR_SWEEP_FIRST, CLEAR_SWEEP_LAST));
+        end
+        $display("clear sweep: an error event in the cycle of a STATUS error clear (offset %0d) leaves ERR_COUNT at 1", first_kept);
+    endtask
+
     task automatic run_regs();
         logic [31:0] data;
         logic [31:0] previous;
@@ -621,9 +714,10 @@
         cfg_expect(REG_ERR_COUNT, 32'd2,         32'hFFFF_FFFF, "ERR_COUNT after two errors");
         cfg_write(REG_STATUS, 32'h0000_0000);
         cfg_expect(REG_STATUS,    32'h0000_0181, 32'hFFFF_FFFF, "STATUS.err after writing 0");
+        cfg_expect(REG_ERR_COUNT, 32'd2,         32'hFFFF_FFFF, "ERR_COUNT after writing 0 to STATUS");
         cfg_write(REG_STATUS, 32'h0000_0001);
         cfg_expect(REG_STATUS,    32'h0000_0100, 32'hFFFF_FFFF, "STATUS after clearing err");
-        cfg_expect(REG_ERR_COUNT, 32'd2,         32'hFFFF_FFFF, "ERR_COUNT after clearing STATUS.err");
+        cfg_expect(REG_ERR_COUNT, 32'd0,         32'hFFFF_FFFF, "ERR_COUNT after clearing STATUS.err");
         inject_at[2]   = 0;
         inject_data[2] = CMD_RESERVED;
         inject_count   = 3;
@@ -690,6 +784,9 @@
         cfg_expect(REG_FILL_COUNT, 32'd0, 32'hFFFF_FFFF, "FILL_COUNT after a write");
         cfg_expect(REG_ERR_COUNT,  32'd0, 32'hFFFF_FFFF, "ERR_COUNT after a write");
 
+        // a STATUS error clear and an error event near it
+        run_clear_sweep();
+
         // rst_n low from 2 ns after an acknowledge for 10 ns
         cfg_write(REG_SCRATCH, 32'h6B6B_1E1E);
         fork
