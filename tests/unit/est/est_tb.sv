// Unit testbench of obsref_buf and estimator
`timescale 1ns/1ps

module est_tb;

  localparam int TONES = 480;
  localparam int LAGS = 33;
  localparam int CYCLE_LIMIT = 8000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic         obs_wr_valid = 1'b0;
  logic         obs_wr_buf = 1'b0;
  logic         obs_wr_first = 1'b0;
  logic [31:0]  obs_wr_bin = '0;
  logic         ref_wr_valid = 1'b0;
  logic         ref_wr_buf = 1'b0;
  logic         ref_wr_first = 1'b0;
  logic [63:0]  ref_wr_data = '0;

  logic         est_start = 1'b0;
  logic         est_buf = 1'b0;
  logic [1:0]   est_slot = '0;
  logic         est_busy;
  logic         est_done;
  logic [15:0]  est_cycles;

  logic         ob_rd_en;
  logic         ob_rd_buf;
  logic [7:0]   ob_rd_addr;
  logic [127:0] ob_rd_data;
  logic [39:0]  ob_rd_energy;

  logic         tap_we;
  logic [6:0]   tap_waddr;
  logic [63:0]  tap_wdata;

  // The bench takes the read port while the estimator is idle
  logic         bench_read = 1'b0;
  logic         bench_rd_en = 1'b0;
  logic         bench_rd_buf = 1'b0;
  logic [7:0]   bench_rd_addr = '0;
  logic         rd_en;
  logic         rd_buf;
  logic [7:0]   rd_addr;
  logic [127:0] rd_data;

  assign rd_en = bench_read ? bench_rd_en : ob_rd_en;
  assign rd_buf = bench_read ? bench_rd_buf : ob_rd_buf;
  assign rd_addr = bench_read ? bench_rd_addr : ob_rd_addr;
  assign ob_rd_data = rd_data;

  obsref_buf u_obsref (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .obs_wr_valid (obs_wr_valid),
    .obs_wr_buf   (obs_wr_buf),
    .obs_wr_first (obs_wr_first),
    .obs_wr_bin   (obs_wr_bin),
    .ref_wr_valid (ref_wr_valid),
    .ref_wr_buf   (ref_wr_buf),
    .ref_wr_first (ref_wr_first),
    .ref_wr_data  (ref_wr_data),
    .rd_en        (rd_en),
    .rd_buf       (rd_buf),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .rd_energy    (ob_rd_energy)
  );

  estimator u_est (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .est_start    (est_start),
    .est_buf      (est_buf),
    .est_slot     (est_slot),
    .est_busy     (est_busy),
    .est_done     (est_done),
    .est_cycles   (est_cycles),
    .ob_rd_en     (ob_rd_en),
    .ob_rd_buf    (ob_rd_buf),
    .ob_rd_addr   (ob_rd_addr),
    .ob_rd_data   (ob_rd_data),
    .ob_rd_energy (ob_rd_energy),
    .tap_we       (tap_we),
    .tap_waddr    (tap_waddr),
    .tap_wdata    (tap_wdata)
  );

  // Symbols held by the bench, bin = {Q, I}
  logic [31:0] obs_bins [2][TONES];
  logic [31:0] ref_bins [2][TONES];

  int passed = 0;
  int failed = 0;
  int cycle;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  function automatic logic [31:0] make_bin(input int re, input int im);
    logic [15:0] re16;
    logic [15:0] im16;
    re16 = 16'(re);
    im16 = 16'(im);
    return {im16, re16};
  endfunction

  function automatic int bin_re(input logic [31:0] b);
    return int'($signed(b[15:0]));
  endfunction

  function automatic int bin_im(input logic [31:0] b);
    return int'($signed(b[31:16]));
  endfunction

  function automatic int clamp16(input longint v);
    if (v > 32767) begin
      return 32767;
    end
    if (v < -32768) begin
      return -32768;
    end
    return int'(v);
  endfunction

  // Stimulus patterns
  function automatic int random16();
    return int'($signed(16'($urandom())));
  endfunction

  task automatic fill_random(input int b);
    for (int i = 0; i < TONES; i++) begin
      obs_bins[b][i] = make_bin(random16(), random16());
      ref_bins[b][i] = make_bin(random16(), random16());
    end
  endtask

  // Reference of 16-QAM points, observation through a five-tap phase-noise kernel
  task automatic fill_phase_noise(input int b);
    int kernel_re [5];
    int kernel_im [5];
    int levels [4];
    longint acc_re;
    longint acc_im;
    kernel_re = '{-120, -600, 15000, 800, 150};
    kernel_im = '{60, 700, 3000, -500, 90};
    levels = '{-7800, -2600, 2600, 7800};
    for (int i = 0; i < TONES; i++) begin
      ref_bins[b][i] = make_bin(levels[$urandom_range(3)], levels[$urandom_range(3)]);
    end
    for (int i = 0; i < TONES; i++) begin
      acc_re = 0;
      acc_im = 0;
      for (int d = -2; d <= 2; d++) begin
        if (i - d >= 0 && i - d < TONES) begin
          acc_re += longint'(kernel_re[d+2]) * bin_re(ref_bins[b][i-d]) - longint'(kernel_im[d+2]) * bin_im(ref_bins[b][i-d]);
          acc_im += longint'(kernel_re[d+2]) * bin_im(ref_bins[b][i-d]) + longint'(kernel_im[d+2]) * bin_re(ref_bins[b][i-d]);
        end
      end
      obs_bins[b][i] = make_bin(clamp16(((acc_re + 8192) >>> 14) + int'($urandom_range(16)) - 8),
                                clamp16(((acc_im + 8192) >>> 14) + int'($urandom_range(16)) - 8));
    end
  endtask

  task automatic fill_zero_energy(input int b);
    for (int i = 0; i < TONES; i++) begin
      obs_bins[b][i] = make_bin(random16(), random16());
      ref_bins[b][i] = '0;
    end
  endtask

  // Every value at -32768 or 32767
  task automatic fill_full_scale(input int b);
    int extremes [2];
    extremes = '{-32768, 32767};
    for (int i = 0; i < TONES; i++) begin
      obs_bins[b][i] = make_bin(extremes[$urandom() >> 31], extremes[$urandom() >> 31]);
      ref_bins[b][i] = make_bin(extremes[$urandom() >> 31], extremes[$urandom() >> 31]);
    end
  endtask

  // Every value at -32768: the largest energy and the largest correlation
  task automatic fill_most_negative(input int b);
    for (int i = 0; i < TONES; i++) begin
      obs_bins[b][i] = make_bin(-32768, -32768);
      ref_bins[b][i] = make_bin(-32768, -32768);
    end
  endtask

  // One reference bin of (1, 0): E = 1, the largest shift, and saturated taps
  task automatic fill_unit_energy(input int b);
    int extremes [2];
    extremes = '{-32768, 32767};
    for (int i = 0; i < TONES; i++) begin
      obs_bins[b][i] = make_bin(extremes[$urandom() >> 31], random16());
      ref_bins[b][i] = '0;
    end
    ref_bins[b][200] = make_bin(1, 0);
    obs_bins[b][210] = make_bin(3, -2);
  endtask

  // Observation = gain * reference: taps at the edge of the Q1.14 range
  task automatic fill_gain(input int b, input int gain);
    int re;
    int im;
    for (int i = 0; i < TONES; i++) begin
      re = int'($signed(15'($urandom())));
      im = int'($signed(15'($urandom())));
      ref_bins[b][i] = make_bin(re, im);
      obs_bins[b][i] = make_bin(clamp16(gain * re), clamp16(gain * im));
    end
  endtask

  // Expected energy, correlation and taps, straight from the formulas
  longint expected_energy;
  logic [31:0] expected_taps [LAGS];

  task automatic compute_expected(input int b);
    longint corr_re;
    longint corr_im;
    int shift;
    longint unsigned normalized;
    longint unsigned recip;
    logic signed [127:0] product;
    logic signed [127:0] rounded;
    int tap_re;
    int tap_im;

    expected_energy = 0;
    for (int i = 0; i < TONES; i++) begin
      expected_energy += longint'(bin_re(ref_bins[b][i])) * bin_re(ref_bins[b][i])
                       + longint'(bin_im(ref_bins[b][i])) * bin_im(ref_bins[b][i]);
    end

    shift = 0;
    if (expected_energy != 0) begin
      while (((expected_energy << shift) & (64'd1 << 39)) == 0) begin
        shift++;
      end
    end
    normalized = longint'(expected_energy) << shift;
    recip = (normalized == 0) ? 0 : ((64'd1 << 63) - 1) / normalized;

    for (int t = 0; t < LAGS; t++) begin
      int k;
      k = t - 16;
      corr_re = 0;
      corr_im = 0;
      for (int i = 0; i < TONES; i++) begin
        if (i - k >= 0 && i - k < TONES) begin
          corr_re += longint'(bin_re(obs_bins[b][i])) * bin_re(ref_bins[b][i-k])
                   + longint'(bin_im(obs_bins[b][i])) * bin_im(ref_bins[b][i-k]);
          corr_im += longint'(bin_im(obs_bins[b][i])) * bin_re(ref_bins[b][i-k])
                   - longint'(bin_re(obs_bins[b][i])) * bin_im(ref_bins[b][i-k]);
        end
      end
      if (expected_energy == 0) begin
        tap_re = 0;
        tap_im = 0;
      end else begin
        product = 128'(corr_re) * 128'(recip);
        rounded = (product + (128'sd1 <<< (48 - shift))) >>> (49 - shift);
        tap_re = rounded > 32767 ? 32767 : rounded < -32768 ? -32768 : int'(rounded);
        product = 128'(corr_im) * 128'(recip);
        rounded = (product + (128'sd1 <<< (48 - shift))) >>> (49 - shift);
        tap_im = rounded > 32767 ? 32767 : rounded < -32768 ? -32768 : int'(rounded);
      end
      expected_taps[t] = make_bin(tap_re, tap_im);
    end
  endtask

  // Reads from the bench of buffer 1 while buffer 0 is written, armed for the
  // next whole symbol
  logic hammer_armed = 1'b0;
  int   hammer_from = 0;
  int   hammer_to = 0;

  // Stream drivers, with idle cycles between beats at the given percentage.
  // Inputs change just after the falling edge.
  task automatic send_obs(input int b, input int beats, input int idle_pct);
    for (int n = 0; n < beats; n++) begin
      if (hammer_armed && beats == TONES && n == 100) begin
        hammer_armed = 1'b0;
        hammer_from = cycle;
        hammer_to = cycle + 250;
      end
      while ($urandom_range(99) < idle_pct) begin
        @(negedge clk);
      end
      obs_wr_valid = 1'b1;
      obs_wr_buf = 1'(b);
      obs_wr_first = n == 0;
      obs_wr_bin = n < TONES ? obs_bins[b][n] : $urandom();
      @(negedge clk);
      obs_wr_valid = 1'b0;
    end
  endtask

  task automatic send_ref(input int b, input int beats, input int idle_pct);
    for (int n = 0; n < beats; n++) begin
      while ($urandom_range(99) < idle_pct) begin
        @(negedge clk);
      end
      ref_wr_valid = 1'b1;
      ref_wr_buf = 1'(b);
      ref_wr_first = n == 0;
      ref_wr_data = n < TONES / 2 ? {ref_bins[b][2*n+1], ref_bins[b][2*n]} : {$urandom(), $urandom()};
      @(negedge clk);
      ref_wr_valid = 1'b0;
    end
  endtask

  // A symbol of random bins long enough to fill the unused words, a cut
  // one, then the whole symbol, on both streams at once
  task automatic write_symbol(input int b, input int obs_idle, input int ref_idle);
    logic [31:0] saved_obs [TONES];
    logic [31:0] saved_ref [TONES];
    saved_obs = obs_bins[b];
    saved_ref = ref_bins[b];
    for (int i = 0; i < TONES; i++) begin
      obs_bins[b][i] = $urandom();
      ref_bins[b][i] = $urandom();
    end
    fork
      send_obs(b, 512, obs_idle);
      send_ref(b, 256, ref_idle);
    join
    fork
      send_obs(b, 37, obs_idle);
      send_ref(b, 51, ref_idle);
    join
    obs_bins[b] = saved_obs;
    ref_bins[b] = saved_ref;
    fork
      send_obs(b, TONES, obs_idle);
      send_ref(b, TONES / 2, ref_idle);
    join
    repeat (4) @(negedge clk);
  endtask

  // Every word of buffer b read back through the port
  task automatic read_back(input int b, input string name);
    int wrong;
    logic [127:0] expected;
    wrong = 0;
    bench_read = 1'b1;
    for (int w = 0; w < 240; w++) begin
      bench_rd_en = 1'b1;
      bench_rd_buf = 1'(b);
      bench_rd_addr = w < 120 ? 8'(w) : 8'(w + 8);
      @(negedge clk);
      bench_rd_en = 1'b0;
      if (w < 120) begin
        expected = {obs_bins[b][4*w+3], obs_bins[b][4*w+2], obs_bins[b][4*w+1], obs_bins[b][4*w]};
      end else begin
        expected = {ref_bins[b][4*w-477], ref_bins[b][4*w-478], ref_bins[b][4*w-479], ref_bins[b][4*w-480]};
      end
      if (rd_data !== expected) begin
        wrong++;
      end
    end
    bench_read = 1'b0;
    check(wrong == 0, $sformatf("%s: %0d words of buffer %0d differ", name, wrong, b));
  endtask

  always @(negedge clk) begin
    if (cycle >= hammer_from && cycle <= hammer_to) begin
      bench_read <= cycle < hammer_to;
      bench_rd_en <= cycle < hammer_to;
      bench_rd_buf <= 1'b1;
      bench_rd_addr <= 8'($urandom());
    end
  end

  // Edges of the estimator's gated clock
  int estimator_edges = 0;
  int idle_edges;

  always @(posedge u_est.gclk) begin
    estimator_edges <= estimator_edges + 1;
  end

  // Tap memory as seen through the write port
  logic [63:0] tap_mem [128];
  int          tap_writes [128];
  int          write_count;
  int          start_cycle;
  int          last_write_cycle;
  int          done_count;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tap_we) begin
      tap_mem[tap_waddr] <= tap_wdata;
      tap_writes[tap_waddr] <= tap_writes[tap_waddr] + 1;
      write_count <= write_count + 1;
      last_write_cycle <= cycle;
    end
    if (est_start) begin
      start_cycle <= cycle;
    end
    if (est_done) begin
      done_count <= done_count + 1;
    end
  end

  // Case n estimates the pattern that case n - 1 wrote
  string case_names [9] = '{"random", "phase noise", "zero energy", "full scale", "most negative",
                            "unit energy", "gain of two", "gain of minus two", "random again"};

  // One estimate of buffer b into slot s, with the other buffer written meanwhile
  task automatic estimate(input int b, input int slot, input string name, input int next_pattern);
    int measured;
    int wrong;
    int base;

    compute_expected(b);

    for (int w = 0; w < 128; w++) begin
      tap_writes[w] = 0;
    end
    write_count = 0;
    done_count = 0;

    @(negedge clk);
    check(!est_busy, $sformatf("%s: busy before the start", name));
    est_start = 1'b1;
    est_buf = 1'(b);
    est_slot = 2'(slot);
    @(negedge clk);
    est_start = 1'b0;
    est_buf = 1'(1 - b);
    est_slot = 2'(slot + 1);
    check(est_busy, $sformatf("%s: busy after the start", name));
    @(negedge clk);
    check(ob_rd_buf == 1'(b) && ob_rd_energy == 40'(expected_energy),
          $sformatf("%s: energy of buffer %0d is %0d, expected %0d", name, ob_rd_buf, ob_rd_energy, expected_energy));

    case (next_pattern)
      1: fill_phase_noise(1 - b);
      2: fill_zero_energy(1 - b);
      3: fill_full_scale(1 - b);
      4: fill_most_negative(1 - b);
      5: fill_unit_energy(1 - b);
      6: fill_gain(1 - b, 2);
      7: fill_gain(1 - b, -2);
      default: fill_random(1 - b);
    endcase
    write_symbol(1 - b, 20, 60);
    while (done_count == 0 && cycle - start_cycle < 2 * CYCLE_LIMIT) begin
      @(negedge clk);
    end
    check(done_count != 0, $sformatf("%s: no est_done within %0d cycles", name, 2 * CYCLE_LIMIT));

    @(negedge clk);
    measured = last_write_cycle - start_cycle;
    base = 40 * slot;
    wrong = 0;
    for (int t = 0; t < LAGS; t++) begin
      if (tap_mem[base + t] != {32'd0, expected_taps[t]}) begin
        if (wrong < 4) begin
          $display("  %s: tap %0d is (%0d, %0d), expected (%0d, %0d)", name, t,
                   bin_re(tap_mem[base+t][31:0]), bin_im(tap_mem[base+t][31:0]),
                   bin_re(expected_taps[t]), bin_im(expected_taps[t]));
        end
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d taps differ", name, wrong));
    check(write_count == LAGS, $sformatf("%s: %0d tap writes", name, write_count));
    wrong = 0;
    for (int w = 0; w < 128; w++) begin
      if (tap_writes[w] != ((w >= base && w < base + LAGS) ? 1 : 0)) begin
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: tap writes outside words %0d to %0d, or repeated", name, base, base + LAGS - 1));
    check(done_count == 1 && !est_busy, $sformatf("%s: est_done pulses %0d, busy %0b", name, done_count, est_busy));
    check(int'(est_cycles) == measured, $sformatf("%s: EST_CYCLES %0d, measured %0d", name, est_cycles, measured));
    check(measured <= CYCLE_LIMIT, $sformatf("%s: %0d cycles, limit %0d", name, measured, CYCLE_LIMIT));
    $display("%s: E = %0d, %0d cycles, tap 16 = (%0d, %0d)", name, expected_energy, measured,
             bin_re(expected_taps[16]), bin_im(expected_taps[16]));
    idle_edges = estimator_edges;
    read_back(1 - b, {name, ", other buffer"});
    check(estimator_edges == idle_edges, $sformatf("%s: estimator clock ran %0d edges while idle", name, estimator_edges - idle_edges));
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle = 0;

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    // Only a four-state simulator can see this fail
    check(!$isunknown({est_busy, est_done, est_cycles, ob_rd_en, ob_rd_buf,
                       ob_rd_addr, ob_rd_energy, tap_we, tap_waddr, tap_wdata}),
          "control outputs known after reset");

    // Buffer 0 alone, then each estimate overlaps the writes of the next
    // pattern into the other buffer
    fill_random(0);
    hammer_armed = 1'b1;
    write_symbol(0, 0, 0);
    read_back(0, "written under reads of the other buffer");
    for (int n = 0; n < 9; n++) begin
      estimate(n % 2, n % 3, case_names[n], n + 1);
    end

    $display("est_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "est_tb failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
