CR2, RTL: ID reads 0x4C4D0102 (revision field 0x02).

--- a/rtl/lmc_regs.v
+++ b/rtl/lmc_regs.v
@@ -35,7 +35,7 @@
     localparam [7:0] ADDR_FILL_COUNT = 8'h05;
     localparam [7:0] ADDR_SCRATCH    = 8'h06;
 
-    localparam [31:0] BLOCK_ID       = 32'h4C4D0101;
+    localparam [31:0] BLOCK_ID       = 32'h4C4D0102;
     localparam [11:0] RESET_WIDTH    = 12'd1920;
     localparam [12:0] RESET_HEIGHT   = 13'd2160;
 
