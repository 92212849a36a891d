Release 1.4: CLIP_BINS stops at 0xFFFF and INFO.REV reads 2

The change to release 1.1's patched RTL, reference model and bench. make
sat-src applies eco/clip_bins.patch and then this patch (patch -p1, without
fuzz) to a copy under build/sat/src, and writes the copy's symbol cases with
its own tests/cases/gen_cases.py. The layout takes the change in metal from
eco/clip_sat.tsv; rtl/, tb/, model/ and tests/ of the checkout stay as
release 1.0 froze them.

diff -ruN base/model/sic_model.py full/model/sic_model.py
--- a/model/sic_model.py
+++ b/model/sic_model.py
@@ -130,6 +130,33 @@
             for (rx_real, rx_imag), (y_real, y_imag) in zip(rx, estimate)]
 
 
+# CLIP_BINS, which stops at 0xFFFF until the next core reset
+
+CLIP_LIMIT = 0xFFFF
+
+
+def clip_count(taken):
+    """CLIP_BINS after `taken` clipped bins since the last core reset."""
+    if taken < 0:
+        raise ValueError(f"{taken} clipped bins")
+    return min(taken, CLIP_LIMIT)
+
+
+def clip_beat(count, flags):
+    """Count and flags kept when a beat with flags (bin 0, bin 1) is taken.
+
+    The flags are cut to the room below the limit, and where one of two must
+    go, bin 0's flag is the one kept.
+    """
+    room = CLIP_LIMIT - count
+    first, second = flags
+    if room <= 0:
+        return count, (0, 0)
+    if room == 1 and first and second:
+        return count + 1, (1, 0)
+    return count + first + second, (first, second)
+
+
 def symbol(rx, obs, ref, lkg, weights, cancel=True, counts=None):
     check_bins(rx, RX_BINS, "rx")
     check_bins(obs, TONES, "obs")
diff -ruN base/rtl/apb_regs.sv full/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -1,5 +1,6 @@
 // APB3 register file on clk_apb: control, status snapshot, kernel window, interrupt.
-// Release 1.1 (INFO.REV = 1) adds CLIP_BINS at 0x02C.
+// Release 1.1 (INFO.REV = 1) adds CLIP_BINS at 0x02C, and release 1.4
+// (INFO.REV = 2) makes it stop at 0xFFFF.
 // Every access is decoded in the cycle before the one that completes it, so the
 // response leaves from registers. CTRL goes to the core through the configuration
 // handshake, and a kernel commit holds the access until its handshake is done.
@@ -51,7 +52,7 @@
   localparam logic [3:0] INFO = 4'd10;
   localparam logic [3:0] CLIP_BINS = 4'd11;
   localparam logic [7:0] KERNEL_LAST_WORD = 8'd197;
-  localparam logic [7:0] REV = 8'd1;
+  localparam logic [7:0] REV = 8'd2;
   localparam logic [31:0] INFO_VALUE = {16'h51C0, REV, 8'(LANES)};
 
   localparam logic [1:0] KERNEL_IDLE = 2'd0;
diff -ruN base/rtl/canceller_out.sv full/rtl/canceller_out.sv
--- a/rtl/canceller_out.sv
+++ b/rtl/canceller_out.sv
@@ -6,7 +6,8 @@
 // registers and the producer sees a registered ready. Each bin of a pair has
 // a clamp flag, set when its subtraction saturated in I or in Q; the flags
 // travel with the pair, and the clipped-bin count adds them when the port
-// accepts the beat.
+// accepts the beat. The count stops at 0xFFFF: a beat's flags are cut to the
+// room that the count has left.
 module canceller_out #(
   parameter int LANES = 4
 ) (
@@ -214,7 +215,24 @@
     end
   end
 
-  // clipped bins accepted by the port, wrapping at 16 bits; ul_tready only
+  // Room left below 0xFFFF once the accepted flags are counted. When a flag
+  // must be cut, bin 0's flag is the one kept. The flags are trimmed before
+  // they meet ul_tvalid and ul_tready, so that neither the handshake nor the
+  // adder gains a gate.
+  logic [15:0] clip_room;
+  logic [1:0]  trimmed_clip;
+
+  assign clip_room = 16'hFFFF - clip_bins - 16'(accepted_clip[0]) - 16'(accepted_clip[1]);
+
+  always_comb begin
+    trimmed_clip = port_clip;
+    if (clip_room == 16'd0)
+      trimmed_clip = 2'b00;
+    else if (clip_room == 16'd1 && port_clip == 2'b11)
+      trimmed_clip = 2'b01;
+  end
+
+  // clipped bins accepted by the port, stopping at 0xFFFF; ul_tready only
   // reaches the register of the accepted flags, and the count follows a
   // cycle later
   always_ff @(posedge clk) begin
@@ -222,7 +240,7 @@
       accepted_clip <= 2'd0;
       clip_bins <= 16'd0;
     end else begin
-      accepted_clip <= (ul_tvalid && ul_tready) ? port_clip : 2'd0;
+      accepted_clip <= (ul_tvalid && ul_tready) ? trimmed_clip : 2'd0;
       clip_bins <= clip_bins + 16'(accepted_clip[0]) + 16'(accepted_clip[1]);
     end
   end
diff -ruN base/tb/README.rst full/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,7 +7,9 @@
 clk_core, two bins a beat, each with the symbol index modulo 16 in tuser.
 An APB3 master on clk_apb reads and writes the registers and checks
 PSLVERR and wait states. The uplink sink sets ul_tready always high, at
-random, or low over a window.
+random, or low over a window. It changes ul_tready at the falling edge of
+clk_core, so that a test can hold a beat that it saw offered after the
+rising edge.
 
 The scoreboard expects symbols in the order of their first receive beats.
 Each one is marked cancelled, uncancelled or dropped when the test queues
@@ -72,8 +74,8 @@
        refused and the output keeps weights a; disabled with the receive
        stream running, IDLE sets and weights b load without a refusal; the
        first symbol after EN uses weights b. SYMBOL interrupt, its mask and
-       its clear. Last, the clipping phase under weight set C (see
-       Clipped-bin counter).
+       its clear. Last, the clipping phase under weight set C, with the
+       count at its limit (see Clipped-bin counter).
      - R5, S6
    * - ``test=reset_core``
      - Core reset alone mid-symbol after one and after two CTRL writes:
@@ -137,12 +139,14 @@
 -------------------
 
 CLIP_BINS (0x02C) counts the bins taken on ul whose subtraction clamped in I
-or in Q, since the last core reset. Each case holds, for every weight set, a
+or in Q, since the last core reset. From release 1.4 on (INFO.REV = 2) the
+count stops at 0xFFFF and stays there until the next core reset, so it
+reads min(0xFFFF, bins taken). Each case holds, for every weight set, a
 flag per bin from the model (``clip_a.hex`` to ``clip_c.hex``). When ul
 takes a beat of a cancelled symbol, the scoreboard adds the flags of its two
-bins, and a core reset clears the count. Every change is kept with its
-time, so that a read can be judged against what the counter held while the
-returned snapshot was taken.
+bins to its count of bins taken, and a core reset clears it. Every change of
+min(0xFFFF, bins taken) is kept with its time, so that a read can be judged
+against what the counter held while the returned snapshot was taken.
 
 A read is decoded at the clk_apb edge before the one that ends it, and
 returns a snapshot that the core took earlier. The snapshot reaches the APB
@@ -169,14 +173,96 @@
 
 Weight set C (every weight at -32768) clips every bin of case c6, a third
 in I only, a third in Q only and a third in both. ``test=kernel`` ends with
-a clipping phase under set C: one symbol of c2 (611 clipped bins, 139 beats
-with one clipped bin) and then 83 of c6, back to back. With the 1,589 bins
-that the run counted before, the count passes 32,768 in the 39th c6 symbol
-and wraps in the 80th, ending at 67,936, which reads 2,400. Every bit of
-the counter therefore rises and falls. The phase is not part of
-``test=workload``, whose power window is unchanged (``FIGURE
+a clipping phase under set C in three climbs to the limit, each from 0
+after a core reset except the first. The first climb plays one symbol of c2
+(611 clipped bins, 139 beats with one clipped bin), 83 of c6 and one more
+of c2, back to back. With the 1,589 bins that the run counted before, the
+count passes 32,768 in the 39th c6 symbol and reaches 0xFFFF in beat 383 of
+the 80th. By the end of the 83rd c6 symbol 67,936 bins have been taken,
+which a wrapping counter would show as 2,400. Every bit of the counter
+therefore rises, and falls again at the core reset that follows. The phase
+is not part of ``test=workload``, whose power window is unchanged (``FIGURE
 power_from_ns`` 20701, ``power_to_ns`` 77315 in sign-off run b2).
 
+The counter cuts a beat's flags only in two states of S, the count plus the
+flags accepted in the cycle before. At S = 0xFFFE a beat of two clipped
+bins adds one and a beat of one passes, and at S = 0xFFFF every beat adds
+none. The bench steers the count into these states from its own count of the
+beats taken. A quarter cycle after each rising edge of clk_core it compares
+that count and the clipped bins of the beat that waits on ul with the state
+it wants. When they match, the sink drops ul_tready at the falling edge, so
+the count sits at the state while two exact reads are made. It then lets
+exactly that one beat through and makes two more exact reads, except in the
+third climb, where ul_tready stays high after the first two. The cases are
+these:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 28 50
+
+   * - Climb
+     - State and beat
+     - Where
+   * - first
+     - 0xFFFE, two bins
+     - beat 383 of the 80th c6 symbol, cut to one
+   * - first
+     - 0xFFFF, two bins
+     - the next c6 beat, cut to none
+   * - first
+     - 0xFFFF, one bin
+     - the first beat of one clipped bin in the last c2 symbol, cut to
+       none
+   * - second
+     - 0xFFFE, one bin
+     - 82 c6 symbols give 64,944 and beats 0 to 384 of c2 give 65,534, so
+       beat 385 of c2 (one bin) meets 0xFFFE and passes
+   * - third
+     - 65,532, two bins
+     - in the 83rd c6 symbol ul_tready is held low until the output stage
+       is full and then released, so the next two beats meet 0xFFFE and
+       0xFFFF in the cycle after the beat before them was taken, while its
+       flags are still to be added
+
+Each climb ends with an exact read of 0xFFFF once ul has rested, which
+fails if the count wrapped or stopped short. The core reset before the
+second and the third climb comes with the count at 0xFFFF. A read in the
+first clk_apb cycle after it must still give 0xFFFF, and the read after the
+first new snapshot must give 0. After the third climb an APB reset alone
+must read 0 in its first cycle and 0xFFFF once a snapshot has come.
+
+Cover points in the top of the bench count the beats that met each case.
+They use only the ports and the scoreboard, which records for every beat
+that ul takes its clipped bins, the bench's count before it and what the
+beat at the edge before added. The count before a beat includes the flags
+of a beat taken at the edge before, which the design adds a cycle late, so
+it equals the S that the beat meets. ``test=kernel`` prints the seven counts
+and fails when one of them is 0:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 60
+
+   * - Cover point
+     - Counts a beat taken
+   * - 0xFFFE, two bins
+     - with ul_tready low at the edge before, S = 0xFFFE, two clipped bins
+   * - 0xFFFE, one bin
+     - as above with one clipped bin
+   * - 0xFFFF, one bin
+     - as above at S = 0xFFFF
+   * - 0xFFFF, two bins
+     - as above at S = 0xFFFF with two clipped bins
+   * - 0xFFFE, flags pending
+     - right after a beat that added to the count, S = 0xFFFE and at least
+       one clipped bin
+   * - 0xFFFF, flags pending
+     - right after a beat that added to the count, S = 0xFFFF and at least
+       one clipped bin
+   * - restart from 0
+     - the first clipped beat after a core reset that found the count at
+       0xFFFF, joining a count of 0
+
 .. list-table::
    :header-rows: 1
    :widths: 18 82
@@ -185,20 +271,22 @@
      - CLIP_BINS checks
    * - every run
      - At the end, once ul has rested for 80 ns, CLIP_BINS must equal the
-       model's count modulo 2^16. Every counter check also reads it.
+       model's count, which stops at 0xFFFF. Every counter check also reads
+       it.
    * - ``test=backpressure``
      - Read every 200 ns through the run (about 380 reads), through the
        random ul_tready and the 6 us and 25 us holds, in which the count
        must be exactly 0 and then 516.
    * - ``test=kernel``
-     - INFO.REV = 1, 0x02C reads without PSLVERR, a write to it gets
+     - INFO.REV = 2, 0x02C reads without PSLVERR, a write to it gets
        PSLVERR and changes nothing, and 0x030 is the first unmapped
-       address. In the clipping phase CLIP_BINS is read every 1 us (600
-       reads). ul_tready is held low for 2 us from beat 392 of one c6
-       symbol, so that its last pairs wait in the output stage, and for
-       2 us from beat 200 of another, each hold with four exact reads. It
-       is random (70%) over ten symbols. SYM_OUT, SYM_CANCELLED and the
-       error counters are checked after the phase.
+       address. In the clipping phase CLIP_BINS is read every 1 us (about
+       1,800 reads in all). In the first climb ul_tready is held low for
+       2 us from beat 392 of one c6 symbol, so that its last pairs wait in
+       the output stage, and for 2 us from beat 200 of another, each hold
+       with four exact reads. It is random (70%) over ten symbols. The
+       limit cases above add 18 exact reads, and SYM_OUT, SYM_CANCELLED and
+       the error counters are checked after each climb.
    * - ``test=reset_core``
      - After each core reset case, symbol 8 (c2) is held on ul from beat
        200 for 3 us. Reads in the hold must give the 266 clipped bins
@@ -218,8 +306,10 @@
        the 24 resets of the FIFO transfers and the core reset of ``cut``.
        The count is 0 at each of them.
 
-The checks were seen to fail on scratch copies of the release 1.1 RTL, each
-with one fault, all twelve runs each:
+With the release 1.1 bench, which expected the count to wrap, the checks
+were seen to fail on scratch copies of the release 1.1 RTL, each with one
+fault, all twelve runs each. These faults were not run again with the
+release 1.4 bench:
 
 .. list-table::
    :header-rows: 1
@@ -246,12 +336,39 @@
      - ``reset_core`` fails in the first cycle after the reset (reads 0
        against 266).
 
-With these checks the twelve runs took 20.7 s of simulation together in
-sign-off run b2, against 16.8 s for the release 1.0 bench on the release
-1.0 RTL (run b10). The clipping phase takes ``test=kernel`` from 1.0 s to
-6.3 s, and the extra symbols of ``test=reset_core`` take it from 0.7 s to
-1.0 s. The other ten runs add only reads, and their times moved by at most
-0.5 s either way between the two sign-off runs.
+The release 1.4 bench was seen to fail on scratch copies of the release
+1.4 RTL, each with one fault, all twelve runs each:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 35 65
+
+   * - Fault in the copy
+     - Result
+   * - no trim, so the count wraps as in release 1.3
+     - ``kernel`` fails. After 0xFFFE met by a beat of two CLIP_BINS reads
+       0 against 65,535, and after the first climb 3,011 against 65,535.
+   * - room counted below 0xFFFE, so the count stops at 0xFFFE
+     - ``kernel`` fails. Every read after the first climb reaches 0xFFFE
+       gives 65,534 against 65,535.
+   * - INFO.REV = 1
+     - all twelve runs fail at the defaults after the first reset.
+   * - room taken from the count alone, without the accepted flags not
+       yet added
+     - ``kernel`` fails in the third climb, where the burst carries the
+       count past 0xFFFF (reads 169 in traffic and 199 at rest against
+       65,535). Without the third climb this fault passed every run.
+
+The cover points follow the bench's own count, so they were hit in every
+one of these copies and catch none of the faults. The reads do.
+
+With the release 1.1 checks the twelve runs took 20.7 s of simulation
+together in sign-off run b2, against 16.8 s for the release 1.0 bench on
+the release 1.0 RTL (run b10). The clipping phase of release 1.1 took
+``test=kernel`` from 1.0 s to 6.3 s, and the extra symbols of
+``test=reset_core`` took it from 0.7 s to 1.0 s. The other ten runs added
+only reads, and their times moved by at most 0.5 s either way between the
+two sign-off runs.
 
 Running
 -------
@@ -285,6 +402,15 @@
 
 The bench leaves these weaknesses in its CLIP_BINS checks:
 
+* Which flag of a beat of two is kept at 0xFFFE is not seen at the ports,
+  so a counter that kept bin 1's flag would pass. Only the count is
+  checked.
+* The two states that cut a beat are met only by the five cases in the
+  table above, in ``test=kernel``, whose three climbs take 251 symbols of
+  set C. None of them falls under random ul_tready.
+* The cover points show that the stimulus brought the bench's count to each
+  state. That the design's own count was there too is shown only by the
+  exact reads around each case.
 * A counter that counts pairs when they are formed shows only where clipped
   pairs wait behind a low ul_tready: the two holds of the clipping phase
   and the hold in ``test=reset_core``. The long holds of
@@ -296,7 +422,7 @@
   ``reset_min`` read a nonzero count across a reset.
 * The 80 ns age is the bench's own bound, taken from the structure of the
   status handshake. The interface gives only "a few clk_apb cycles".
-* The wrap is reached only in ``test=kernel``.
+* The limit is reached only in ``test=kernel``.
 
 The two control mutants that survived run mut4 (numbers 97 and 100 of that
 draw) are gone with the logic that they changed. In mut5 those numbers name
diff -ruN base/tb/sic_tb.sv full/tb/sic_tb.sv
--- a/tb/sic_tb.sv
+++ b/tb/sic_tb.sv
@@ -255,6 +255,47 @@
     .irq           (irq)
   );
 
+  // Cover points of CLIP_BINS at its limit, taken from the bench's own count
+  // at each beat that ul takes. The first four need ul_tready low at the edge
+  // before, so the count sat at the state while the beat waited. In the next
+  // two the beat follows one whose flags the design has not yet added.
+  int cover_fffe_two = 0;
+  int cover_fffe_one = 0;
+  int cover_ffff_one = 0;
+  int cover_ffff_two = 0;
+  int cover_fffe_pending = 0;
+  int cover_ffff_pending = 0;
+  int cover_restart = 0;
+
+  always @(u_checker.beat_taken) begin
+    int count;
+    int clips;
+
+    count = u_checker.beat_count;
+    clips = u_checker.beat_clips;
+    if (u_checker.beat_after_stall) begin
+      if (count == CLIP_LIMIT - 1 && clips == 2)
+        cover_fffe_two++;
+      if (count == CLIP_LIMIT - 1 && clips == 1)
+        cover_fffe_one++;
+      if (count == CLIP_LIMIT && clips == 1)
+        cover_ffff_one++;
+      if (count == CLIP_LIMIT && clips == 2)
+        cover_ffff_two++;
+    end
+
+    if (u_checker.beat_pending > 0 && clips > 0) begin
+      if (count == CLIP_LIMIT - 1)
+        cover_fffe_pending++;
+      if (count == CLIP_LIMIT)
+        cover_ffff_pending++;
+    end
+
+    // first clipped beat after a core reset that found the count at its limit
+    if (u_checker.reset_at_limit && count == 0 && clips > 0)
+      cover_restart++;
+  end
+
   // Tests
 
   `include "sic_tests.svh"
@@ -267,7 +308,7 @@
     case (name)
       "workload":       return 400.0;
       "backpressure":   return 300.0;
-      "kernel":         return 1200.0;
+      "kernel":         return 2800.0;
       "reset_core":     return 300.0;
       "reset_fe_apb":   return 500.0;
       "reset_lead":     return 450.0;
diff -ruN base/tb/sic_tb_pkg.sv full/tb/sic_tb_pkg.sv
--- a/tb/sic_tb_pkg.sv
+++ b/tb/sic_tb_pkg.sv
@@ -18,7 +18,10 @@
   localparam int CASE_FOLDERS = 7;
   localparam int CLIP_CASE    = 6;
   localparam int FULL_SCALE   = 2;
-  localparam int CLIP_SYMBOLS = 84;
+  localparam int CLIP_SYMBOLS = 85;
+
+  // CLIP_BINS stops here and stays until the next core reset
+  localparam int CLIP_LIMIT = 65535;
 
   // cycle budget in clk_core cycles
   localparam int SYMBOL_CYCLES     = 10034;
@@ -71,7 +74,7 @@
   localparam int CORE_RESET  = 2;
   localparam int IRQ_SYMBOL  = 0;
   localparam int IRQ_ERROR   = 1;
-  localparam logic [7:0] REV = 8'd1;
+  localparam logic [7:0] REV = 8'd2;
 
   typedef enum int {
     CANCELLED,    // cleaned bins, ul_tuser[0] = 1
diff -ruN base/tb/sic_tests.svh full/tb/sic_tests.svh
--- a/tb/sic_tests.svh
+++ b/tb/sic_tests.svh
@@ -270,8 +270,25 @@
       if (!exact)
         fail($sformatf("%s: ul took a beat during the hold, so CLIP_BINS was not read at rest", what));
     end
-    note($sformatf("CLIP_BINS with ul_tready held low %s: %0d, the model's count of clipped bins taken", what,
-                   u_checker.clipped_bins % 65536));
+    note($sformatf("CLIP_BINS with ul_tready held low %s: %0d, as the model counts with the stop at 0xFFFF", what,
+                   u_checker.clip_level()));
+  endtask
+
+  // One exact read once ul has rested for a snapshot's age.
+  task automatic expect_clip_at_rest(int expected, string what);
+    logic [31:0] value;
+    int          values[$];
+    bit          exact;
+
+    wait_until(u_checker.last_beat_time + SNAPSHOT_AGE_NS + 2 * APB_PERIOD_NS);
+    reg_read(CLIP_BINS, value);
+    clip_window($realtime - APB_PERIOD_NS, values);
+    if (values.size() > 0 && values[0] != expected)
+      fail($sformatf("%s: the bench counts %0d, expected %0d", what, values[0], expected));
+    exact = judge_clip(value, values, what);
+    if (!exact)
+      fail($sformatf("%s: CLIP_BINS was not read at rest", what));
+    note($sformatf("CLIP_BINS %s: %0d", what, value[15:0]));
   endtask
 
   // CLIP_BINS read from a process of its own until told to stop
@@ -308,8 +325,8 @@
     read_clip("at the end of the run", exact);
     if (!exact)
       fail("ul still took beats at the end of the run");
-    note($sformatf("CLIP_BINS at the end: model %0d clipped bins taken since the last core reset (%0d modulo 2^16); %0d reads checked, %0d of them at rest",
-                   u_checker.clipped_bins, u_checker.clipped_bins % 65536, clip_reads, clip_exact));
+    note($sformatf("CLIP_BINS at the end: model %0d clipped bins taken since the last core reset (%0d with the stop at 0xFFFF); %0d reads checked, %0d of them at rest",
+                   u_checker.clipped_bins, u_checker.clip_level(), clip_reads, clip_exact));
   endtask
 
   // Resets
@@ -794,12 +811,16 @@
       fail("IRQ_STATUS.ERROR set in a run without errors");
 
     clipping(fed.size(), cancelled);
+    clip_restart(fed.size() + CLIP_SYMBOLS);
+    report_clip_covers();
   endtask
 
-  // Clipping phase: weight set C clips every bin of c6, so the counter passes
-  // 2^15 after 42 of them and wraps after 83. One c2 symbol first gives beats
-  // with one clipped bin. ul_tready is held low once with the last pairs of a
-  // symbol waiting and once in mid-symbol, and later set at random.
+  // Clipping phase: weight set C clips every bin of c6. One c2 symbol first
+  // gives beats with one clipped bin, and with the 1,589 bins counted before,
+  // the count passes 2^15 in the 39th c6 symbol and reaches 0xFFFF in the
+  // 80th. ul_tready is held low once with the last pairs of a symbol waiting
+  // and once in mid-symbol, and later set at random. A last c2 symbol gives a
+  // beat of one clipped bin at the limit.
 
   task automatic wait_beat(bench_symbol symbol, int beat, real limit_us, string what);
     realtime limit = $realtime + limit_us * 1000.0;
@@ -812,6 +833,70 @@
     end
   endtask
 
+  // The count meets its limit in a chosen beat. Once the bench's count is at
+  // the state with a beat of the given number of clipped bins waiting on ul,
+  // ul_tready is held low and CLIP_BINS read at rest, then that one beat is
+  // let through and CLIP_BINS read at rest again. With burst set, ul_tready
+  // is released for good after the reads instead, so that the beats waiting
+  // in the output stage follow each other in consecutive cycles. Each
+  // decision is taken a quarter cycle after a rising edge, once the checker
+  // has counted the beat of that edge, and the sink acts on it at the falling
+  // edge.
+  task automatic meet_clip_state(int state, int kind, real limit_us, string what, bit burst = 0);
+    realtime limit = $realtime + limit_us * 1000.0;
+    string   digits = $sformatf("%04h", state);
+    string   name = {"0x", digits.toupper(), " met by a beat of ", choose(kind == 1, "one", "two"), " clipped ",
+                     choose(kind == 1, "bin", "bins")};
+    int      level;
+    int      offered;
+    int      beats;
+
+    // far from the state, in steps of a few beats
+    while (u_checker.clip_level() < state - 256 && $realtime < limit)
+      #(50.0);
+
+    forever begin
+      @(posedge clk_core);
+      #(core_period_ns / 4.0);
+      level = u_checker.clip_level();
+      offered = u_checker.offered_clips();
+      if (level == state && offered == kind)
+        break;
+
+      // below the limit, a beat that leaves the state or jumps over it ends the case
+      if (level > state || (state < CLIP_LIMIT && offered > 0 && level + offered > state)) begin
+        fail($sformatf("%s: %s missed, the count is %0d with a beat of %0d clipped bins waiting", what, name,
+                       level, offered));
+        return;
+      end
+      if ($realtime > limit) begin
+        fail($sformatf("%s: %s not reached in %0.0f us, the count is %0d", what, name, limit_us, level));
+        return;
+      end
+    end
+
+    u_sink.hold = 1;
+    clip_during_hold(2, $sformatf("at %s", name));
+    if (burst) begin
+      u_sink.hold = 0;
+      note($sformatf("%s: ul_tready released at %0d", what, state));
+      return;
+    end
+    beats = u_checker.ul_beats;
+    @(posedge clk_core);
+    #(core_period_ns / 4.0);
+    u_sink.hold = 0;
+    @(posedge clk_core);
+    #(core_period_ns / 4.0);
+    u_sink.hold = 1;
+    if (u_checker.ul_beats != beats + 1)
+      fail($sformatf("%s: ul took %0d beats when released at %s, expected 1", what, u_checker.ul_beats - beats,
+                     name));
+    clip_during_hold(2, $sformatf("after %s", name));
+    note($sformatf("%s: %s, then %0d", what, name, u_checker.clip_level()));
+    u_sink.hold = 0;
+  endtask
+
   task automatic clipping(int first, int cancelled);
     bench_symbol symbols[$];
     realtime     start;
@@ -825,7 +910,8 @@
 
     start = $realtime;
     for (int n = 0; n < CLIP_SYMBOLS; n++) begin
-      bench_symbol symbol = u_cases.make_symbol(first + n, n == 0 ? 2 : CLIP_CASE, FULL_SCALE, CANCELLED);
+      int          case_id = (n == 0 || n == CLIP_SYMBOLS - 1) ? 2 : CLIP_CASE;
+      bench_symbol symbol = u_cases.make_symbol(first + n, case_id, FULL_SCALE, CANCELLED);
       void'(send(RX, symbol, start));
       void'(send(OBS, symbol, start));
       void'(send(REF, symbol, start + cycles(TX_LAG_CYCLES)));
@@ -848,16 +934,95 @@
     wait_left(symbols[50], 100.0, "clipping");
     u_sink.ready_percent = 100;
 
+    // 0xFFFE at beat 383 of the 80th c6 symbol, then 0xFFFF, and a beat of
+    // one clipped bin from the last c2 symbol
+    meet_clip_state(CLIP_LIMIT - 1, 2, 400.0, "clipping");
+    meet_clip_state(CLIP_LIMIT, 2, 10.0, "clipping");
+    meet_clip_state(CLIP_LIMIT, 1, 100.0, "clipping");
+
     drain(400.0, "clipping");
     stop_clip_watch();
     total = u_checker.clipped_bins;
-    note($sformatf("clipping phase: %0d clipped bins taken, counter from %0d to %0d (%0d modulo 2^16)",
-                   total - counted, counted, total, total % 65536));
-    if (total < 65536)
-      fail($sformatf("the clipping phase left the count at %0d, so the counter never wrapped", total));
+    note($sformatf("clipping phase: %0d clipped bins taken, from %0d to %0d, so the counter stops at %0d",
+                   total - counted, counted, total, u_checker.clip_level()));
+    if (total <= CLIP_LIMIT)
+      fail($sformatf("the clipping phase took only %0d clipped bins, so the count never reached its limit", total));
+    expect_clip_at_rest(CLIP_LIMIT, $sformatf("after %0d clipped bins (%0d if it wrapped)", total, total % 65536));
     expect_counters("after the clipping phase", first + CLIP_SYMBOLS, cancelled + CLIP_SYMBOLS, 0, 0, 0, 0);
   endtask
 
+  // A core reset with the count at its limit: the first read after it must
+  // return the count from before it, and the read after the next snapshot 0.
+  // Symbols of c6 and then of c2 follow back to back.
+  task automatic restart_climb(int first, int c6_symbols, int c2_symbols, string what);
+    realtime start;
+
+    pulse_core(200.0);
+    first_clip_read(1, 0, {"a core reset at the limit, ", what});
+    wait_status(CORE_RESET, 0, 3000.0, {"after a core reset at the limit, ", what});
+    wait_status(CFG_PENDING, 0, 2000.0, {"after a core reset at the limit, ", what});
+    wait_until(core_reset_to + SNAPSHOT_AGE_NS + APB_PERIOD_NS);
+    expect_clip_at_rest(0, {"after the first snapshot since a core reset at the limit, ", what});
+
+    start = $realtime + 100.0;
+    for (int n = 0; n < c6_symbols + c2_symbols; n++) begin
+      int          case_id = (n < c6_symbols) ? CLIP_CASE : 2;
+      bench_symbol symbol = u_cases.make_symbol(first + n, case_id, FULL_SCALE, CANCELLED);
+      void'(send(RX, symbol, start));
+      void'(send(OBS, symbol, start));
+      void'(send(REF, symbol, start + cycles(TX_LAG_CYCLES)));
+      void'(send(LKG, symbol, start + cycles(TX_LAG_CYCLES)));
+    end
+    start_clip_watch(1000.0);
+  endtask
+
+  task automatic finish_climb(int symbols, string what);
+    drain(400.0, what);
+    stop_clip_watch();
+    note($sformatf("%s: %0d clipped bins taken since the core reset, so the counter stops at %0d", what,
+                   u_checker.clipped_bins, u_checker.clip_level()));
+    expect_clip_at_rest(CLIP_LIMIT, {"after the ", what});
+    expect_counters({"after the ", what}, symbols, symbols, 0, 0, 0, 0);
+  endtask
+
+  // Two more climbs from 0, each after a core reset at the limit. In the
+  // second, 82 symbols of c6 bring the count to 64,944 and beats 0 to 384 of
+  // c2 to 65,534, so that beat 385 of c2, with one clipped bin, meets 0xFFFE.
+  // In the third, ul_tready is held low at 65,532 in the 83rd c6 symbol until
+  // the output stage is full, and the beats that follow the release meet
+  // 0xFFFE and 0xFFFF in the cycle after the beat before them was taken.
+  // Last, an APB reset alone at the limit.
+  task automatic clip_restart(int first);
+    restart_climb(first, 82, 1, "second climb");
+    meet_clip_state(CLIP_LIMIT - 1, 1, 900.0, "second climb");
+    finish_climb(83, "second climb");
+
+    restart_climb(first + 83, 83, 0, "third climb");
+    meet_clip_state(CLIP_LIMIT - 3, 2, 900.0, "third climb", 1);
+    finish_climb(83, "third climb");
+
+    pulse_apb(APB_RESET_MIN_NS);
+    first_clip_read(0, 1, "an APB reset at the limit");
+    wait_status(CFG_PENDING, 0, 2000.0, "after an APB reset at the limit");
+    expect_clip_at_rest(CLIP_LIMIT, "after an APB reset at the limit");
+  endtask
+
+  function automatic void check_cover(int hits, string what);
+    note($sformatf("cover %s: %0d", what, hits));
+    if (hits == 0)
+      fail($sformatf("cover %s never hit", what));
+  endfunction
+
+  function automatic void report_clip_covers();
+    check_cover(cover_fffe_two, "0xFFFE met by a beat of two clipped bins, cut to one");
+    check_cover(cover_fffe_one, "0xFFFE met by a beat of one clipped bin, taken");
+    check_cover(cover_ffff_one, "0xFFFF met by a beat of one clipped bin, cut to none");
+    check_cover(cover_ffff_two, "0xFFFF met by a beat of two clipped bins, cut to none");
+    check_cover(cover_fffe_pending, "0xFFFE met with the flags of the beat before still to add");
+    check_cover(cover_ffff_pending, "0xFFFF met with the flags of the beat before still to add");
+    check_cover(cover_restart, "count from 0 after a core reset at 0xFFFF");
+  endfunction
+
   // Each reset alone after an odd and an even number of configuration writes
 
   // Fresh start for each case, so every handshake toggle begins at zero.
diff -ruN base/tb/ul_checker.sv full/tb/ul_checker.sv
--- a/tb/ul_checker.sv
+++ b/tb/ul_checker.sv
@@ -20,17 +20,32 @@
   logic [4:0]  current_user;
   int          mismatches = 0;
 
-  // counts since the last core reset, as the counters see them
+  // counts since the last core reset; clipped_bins counts every clipped bin
+  // taken, past the limit of CLIP_BINS too
   int symbols_out = 0;
   int symbols_cancelled = 0;
   int clipped_bins = 0;
 
-  // Every change of clipped_bins with its time, core resets included, so that
-  // a read can be judged against what the counter held over a snapshot's age.
+  // Every change of the counter's value, min(CLIP_LIMIT, clipped_bins), with
+  // its time, core resets included, so that a read can be judged against what
+  // the counter held over a snapshot's age.
   realtime clip_time[$] = '{0.0};
   int      clip_count[$] = '{0};
   realtime last_beat_time = 0;
 
+  // What the clipped-bin counter meets at each beat taken, for the cover
+  // points. beat_count is the bench's count before the beat, which holds the
+  // flags of a beat taken at the edge before, so it equals the design's count
+  // plus the flags that it has accepted and not yet added.
+  event beat_taken;
+  int   beat_count = 0;
+  int   beat_clips = 0;
+  int   beat_pending = 0;
+  bit   beat_after_stall = 0;
+  bit   reset_at_limit = 0;
+  int   added = 0;
+  int   last_added = 0;
+
   int symbols_seen = 0;
   int worst_latency = 0;
   int ul_beats = 0;
@@ -65,16 +80,34 @@
     clip_count.push_back(0);
   endfunction
 
-  // Every value of clipped_bins from time first to time last, modulo 2^16.
+  // what CLIP_BINS holds now, by the bench's count
+  function automatic int clip_level();
+    return (clipped_bins > CLIP_LIMIT) ? CLIP_LIMIT : clipped_bins;
+  endfunction
+
+  // Every value of the counter from time first to time last.
   function automatic void clip_values(realtime first, realtime last, ref int values[$]);
     for (int i = clip_time.size() - 1; i >= 0; i--) begin
       if (clip_time[i] <= last)
-        values.push_back(clip_count[i] % 65536);
+        values.push_back(clip_count[i]);
       if (clip_time[i] <= first)
         break;
     end
   endfunction
 
+  // Clipped bins of the beat that waits on ul, or -1 when there is none. A
+  // first beat belongs to the symbol that match() would pick for its index.
+  function automatic int offered_clips();
+    if (!rst_core_n || tvalid !== 1'b1)
+      return -1;
+    if (beat > 0)
+      return (current != null && current.ul_cancelled) ? current.clips[beat] : 0;
+    foreach (expected[i])
+      if (expected[i].outcome != DROPPED && expected[i].index == tuser[4:1])
+        return tuser[0] ? expected[i].clips[0] : 0;
+    return 0;
+  endfunction
+
   // The symbol whose first beat carries this index. Entries expected to be
   // dropped are passed over; a symbol that had to leave before it is missing.
   function automatic bench_symbol match(int index);
@@ -148,6 +181,7 @@
         fail("ul beat changed while ul_tready was low");
     end
 
+    added = 0;
     if (rst_core_n && tvalid === 1'b1 && tready) begin
       ul_beats++;
       last_beat_time = $realtime;
@@ -169,6 +203,11 @@
         fail($sformatf("ul_tuser changed from 0x%02h to 0x%02h at beat %0d", current_user, tuser, beat));
       end
 
+      beat_count = clip_level();
+      beat_clips = (current != null && current.ul_cancelled) ? current.clips[beat] : 0;
+      beat_pending = last_added;
+      beat_after_stall = (last_ready === 1'b0);
+
       if (current != null) begin
         logic [63:0] want;
         want = current.ul_cancelled ? current.cleaned[beat] : current.received[beat];
@@ -179,11 +218,16 @@
         end
         if (current.ul_cancelled && current.clips[beat] > 0) begin
           clipped_bins += current.clips[beat];
-          clip_time.push_back($realtime);
-          clip_count.push_back(clipped_bins);
+          if (clip_level() != clip_count[$]) begin
+            clip_time.push_back($realtime);
+            clip_count.push_back(clip_level());
+          end
         end
       end
 
+      added = clip_level() - beat_count;
+      -> beat_taken;
+
       if (tlast !== (beat == UL_BEATS - 1))
         fail($sformatf("ul_tlast is %b at beat %0d of a symbol", tlast, beat));
 
@@ -203,6 +247,7 @@
     last_tlast = tlast;
     last_user = tuser;
     last_reset_n = rst_core_n;
+    last_added = added;
   end
 
   // A core reset drops every symbol in flight and clears the counters.
@@ -215,6 +260,7 @@
     foreach (expected[i])
       if (expected[i].rx_started && !expected[i].ul_done)
         expected[i].outcome = DROPPED;
+    reset_at_limit = (clip_level() == CLIP_LIMIT);
     clear_counts();
   end
 
diff -ruN base/tb/ul_sink.sv full/tb/ul_sink.sv
--- a/tb/ul_sink.sv
+++ b/tb/ul_sink.sv
@@ -15,6 +15,12 @@
   // waits for tready first hangs here.
   bit      after_valid = 0;
 
+  // Set by a test between a rising and a falling edge to hold the beat on ul
+  // at the next rising edge.
+  bit      hold = 0;
+
+  logic    ready = 0;
+
   initial
     tready = 0;
 
@@ -25,13 +31,18 @@
 
   always @(posedge clk) begin
     if ($realtime >= stall_from && $realtime < stall_to)
-      tready <= 0;
+      ready <= 0;
     else if (after_valid)
-      tready <= (tvalid === 1'b1) && !tready;
+      ready <= (tvalid === 1'b1) && !tready;
     else if (ready_percent >= 100)
-      tready <= 1;
+      ready <= 1;
     else
-      tready <= ($urandom_range(99) < ready_percent);
+      ready <= ($urandom_range(99) < ready_percent);
   end
 
+  // tready follows half a cycle later, so that a hold set after a rising
+  // edge has settled still acts on the next one
+  always @(negedge clk)
+    tready = ready && !hold;
+
 endmodule
diff -ruN base/tests/model/test_model.py full/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -250,6 +250,79 @@
     assert rx_clips == [0] * model.RX_BINS
 
 
+# CLIP_BINS at its limit
+
+def test_clip_count_below_at_and_past_the_limit():
+    assert model.CLIP_LIMIT == 0xFFFF
+    for taken in (0, 1, 792, 32768, 0xFFFE):
+        assert model.clip_count(taken) == taken
+    assert model.clip_count(0xFFFF) == 0xFFFF
+    for taken in (0x10000, 0x10001, 2 * 0x10000, 67936):
+        assert model.clip_count(taken) == 0xFFFF
+    with pytest.raises(ValueError):
+        model.clip_count(-1)
+
+
+def test_clip_beat_at_the_last_two_states():
+    # below the limit every flag is counted
+    assert model.clip_beat(0xFFFC, (1, 1)) == (0xFFFE, (1, 1))
+    assert model.clip_beat(0xFFFD, (1, 1)) == (0xFFFF, (1, 1))
+    assert model.clip_beat(0xFFFD, (0, 1)) == (0xFFFE, (0, 1))
+    # one short: two flags are cut to bin 0's, one passes
+    assert model.clip_beat(0xFFFE, (1, 1)) == (0xFFFF, (1, 0))
+    assert model.clip_beat(0xFFFE, (1, 0)) == (0xFFFF, (1, 0))
+    assert model.clip_beat(0xFFFE, (0, 1)) == (0xFFFF, (0, 1))
+    assert model.clip_beat(0xFFFE, (0, 0)) == (0xFFFE, (0, 0))
+    # at the limit every beat is cut to none
+    for flags in ((0, 0), (1, 0), (0, 1), (1, 1)):
+        assert model.clip_beat(0xFFFF, flags) == (0xFFFF, (0, 0))
+
+
+def test_clip_beats_follow_clip_count():
+    rng = random.Random(15)
+    for start in (0, 0xFF00, 0xFFF0):
+        count = start
+        taken = start
+        for _ in range(400):
+            flags = (rng.randint(0, 1), rng.randint(0, 1))
+            count, kept = model.clip_beat(count, flags)
+            taken += sum(flags)
+            assert sum(kept) <= sum(flags)
+            assert count == model.clip_count(taken)
+
+
+def test_clipping_phase_stops_at_the_limit():
+    # the bench's clipping phase: 1,589 bins before it, c2, 83 c6 and c2 under set C
+    cases = ROOT / "tests" / "cases"
+    clips = {name: model.read_hex(cases / name / "clip_c.hex") for name in ("c2", "c6")}
+    assert sum(clips["c2"]) == 611 and sum(clips["c6"]) == model.RX_BINS
+    count = 1589
+    taken = 1589
+    reached = None
+    for number, name in enumerate(["c2"] + ["c6"] * 83 + ["c2"]):
+        for beat in range(model.RX_BINS // 2):
+            flags = (clips[name][2 * beat], clips[name][2 * beat + 1])
+            count, _ = model.clip_beat(count, flags)
+            taken += sum(flags)
+            if reached is None and count == model.CLIP_LIMIT:
+                reached = (number, beat)
+    # the count reaches 0xFFFF in beat 383 of the 80th c6 symbol
+    assert reached == (80, 383)
+    assert taken == 67936 + 611
+    assert count == model.clip_count(taken) == 0xFFFF
+    assert taken % 0x10000 == 3011
+
+
+def test_second_climb_meets_0xfffe_with_one_bin():
+    # after a core reset, 82 c6 symbols and c2 under set C
+    cases = ROOT / "tests" / "cases"
+    c2 = model.read_hex(cases / "c2" / "clip_c.hex")
+    count = model.clip_count(82 * model.RX_BINS + sum(c2[:2 * 385]))
+    assert count == 0xFFFE
+    assert (c2[770], c2[771]) == (0, 1)
+    assert model.clip_beat(count, (0, 1)) == (0xFFFF, (0, 1))
+
+
 # Zero energy and an uncancelled symbol
 
 def test_zero_energy():
