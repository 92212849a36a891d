Release 2.0: INFO.REV reads 3 in the dense derivative

diff -ruN base/rtl/apb_regs.sv full/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -1,6 +1,7 @@
 // APB3 register file on clk_apb: control, status snapshot, kernel window, interrupt.
 // Release 1.1 (INFO.REV = 1) adds CLIP_BINS at 0x02C, and release 1.4
-// (INFO.REV = 2) makes it stop at 0xFFFF.
+// (INFO.REV = 2) makes it stop at 0xFFFF. Release 2.0 (INFO.REV = 3) is the
+// same function laid out in a smaller outline.
 // Every access is decoded in the cycle before the one that completes it, so the
 // response leaves from registers. CTRL goes to the core through the configuration
 // handshake, and a kernel commit holds the access until its handshake is done.
@@ -52,7 +53,7 @@
   localparam logic [3:0] INFO = 4'd10;
   localparam logic [3:0] CLIP_BINS = 4'd11;
   localparam logic [7:0] KERNEL_LAST_WORD = 8'd197;
-  localparam logic [7:0] REV = 8'd2;
+  localparam logic [7:0] REV = 8'd3;
   localparam logic [31:0] INFO_VALUE = {16'h51C0, REV, 8'(LANES)};
 
   localparam logic [1:0] KERNEL_IDLE = 2'd0;
