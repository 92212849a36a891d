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
diff -ruN base/tb/README.rst full/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -139,14 +139,15 @@
 -------------------
 
 CLIP_BINS (0x02C) counts the bins taken on ul whose subtraction clamped in I
-or in Q, since the last core reset. From release 1.4 on (INFO.REV = 2) the
-count stops at 0xFFFF and stays there until the next core reset, so it
-reads min(0xFFFF, bins taken). Each case holds, for every weight set, a
-flag per bin from the model (``clip_a.hex`` to ``clip_c.hex``). When ul
-takes a beat of a cancelled symbol, the scoreboard adds the flags of its two
-bins to its count of bins taken, and a core reset clears it. Every change of
-min(0xFFFF, bins taken) is kept with its time, so that a read can be judged
-against what the counter held while the returned snapshot was taken.
+or in Q, since the last core reset. In releases 1.4 (INFO.REV = 2) and 2.0
+(INFO.REV = 3) the count stops at 0xFFFF and stays there until the next core
+reset, so it reads min(0xFFFF, bins taken). Each case holds, for every
+weight set, a flag per bin from the model (``clip_a.hex`` to
+``clip_c.hex``). When ul takes a beat of a cancelled symbol, the scoreboard
+adds the flags of its two bins to its count of bins taken, and a core reset
+clears it. Every change of min(0xFFFF, bins taken) is kept with its time, so
+that a read can be judged against what the counter held while the returned
+snapshot was taken.
 
 A read is decoded at the clk_apb edge before the one that ends it, and
 returns a snapshot that the core took earlier. The snapshot reaches the APB
@@ -278,7 +279,7 @@
        random ul_tready and the 6 us and 25 us holds, in which the count
        must be exactly 0 and then 516.
    * - ``test=kernel``
-     - INFO.REV = 2, 0x02C reads without PSLVERR, a write to it gets
+     - INFO.REV = 3, 0x02C reads without PSLVERR, a write to it gets
        PSLVERR and changes nothing, and 0x030 is the first unmapped
        address. In the clipping phase CLIP_BINS is read every 1 us (about
        1,800 reads in all). In the first climb ul_tready is held low for
@@ -362,6 +363,11 @@
 The cover points follow the bench's own count, so they were hit in every
 one of these copies and catch none of the faults. The reads do.
 
+The release 2.0 bench differs from release 1.4's only in the INFO.REV that
+it expects (3). On a copy of the release 2.0 RTL with INFO.REV = 2 (the
+planted fault dense_rev_two) all twelve runs fail at their first INFO read,
+which gives 0x51C00206.
+
 With the release 1.1 checks the twelve runs took 20.7 s of simulation
 together in sign-off run b2, against 16.8 s for the release 1.0 bench on
 the release 1.0 RTL (run b10). The clipping phase of release 1.1 took
diff -ruN base/tb/sic_tb_pkg.sv full/tb/sic_tb_pkg.sv
--- a/tb/sic_tb_pkg.sv
+++ b/tb/sic_tb_pkg.sv
@@ -74,7 +74,7 @@
   localparam int CORE_RESET  = 2;
   localparam int IRQ_SYMBOL  = 0;
   localparam int IRQ_ERROR   = 1;
-  localparam logic [7:0] REV = 8'd2;
+  localparam logic [7:0] REV = 8'd3;
 
   typedef enum int {
     CANCELLED,    // cleaned bins, ul_tuser[0] = 1
