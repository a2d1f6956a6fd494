CR2, testbench: every run that reads ID expects 0x4C4D0102.

--- a/tb/lmc_tb.sv
+++ b/tb/lmc_tb.sv
@@ -28,7 +28,7 @@
     localparam logic [7:0] REG_FILL_COUNT = 8'h05;
     localparam logic [7:0] REG_SCRATCH    = 8'h06;
 
-    localparam logic [31:0] ID_VALUE       = 32'h4C4D_0101;
+    localparam logic [31:0] ID_VALUE       = 32'h4C4D_0102;
     localparam logic [31:0] PIC_SIZE_RESET = 32'h0870_0F00;
 
     localparam int STATUS_ERR       = 0;
