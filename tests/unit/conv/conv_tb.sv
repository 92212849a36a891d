// Unit testbench of the convolution path: ring, shaper, array and output
`timescale 1ns/1ps

module conv_tb #(
  parameter int LANES = 4
);

  localparam int STEPS = 792 / LANES;
  localparam int CANCEL_BUDGET = 792 * 33 / LANES + 64;
  localparam int PASS_BUDGET = 396 + 64;

  // clock, reset, counters
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_en = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always #0.444 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // sequencer side
  logic         rx_wr_valid = 1'b0;
  logic [1:0]   rx_wr_slot = 2'd0;
  logic         rx_wr_first = 1'b0;
  logic [31:0]  rx_wr_bin = '0;
  logic         lkg_wr_valid = 1'b0;
  logic [1:0]   lkg_wr_slot = 2'd0;
  logic         lkg_wr_first = 1'b0;
  logic [63:0]  lkg_wr_data = '0;
  logic         job_start = 1'b0;
  logic [1:0]   job_slot = 2'd0;
  logic         job_cancel = 1'b0;
  logic [3:0]   job_index = 4'd0;
  logic         job_busy;
  logic         job_done;

  // estimator and register side
  logic         tap_we = 1'b0;
  logic [6:0]   tap_waddr = '0;
  logic [63:0]  tap_wdata = '0;
  logic         kw_valid = 1'b0;
  logic [7:0]   kw_addr = '0;
  logic [63:0]  kw_data = '0;

  // uplink
  logic         ul_tvalid;
  logic         ul_tready = 1'b1;
  logic [63:0]  ul_tdata;
  logic         ul_tlast;
  logic [4:0]   ul_tuser;

  // convolution path, wired as at the top level
  logic                  run_start;
  logic [1:0]            run_slot;
  logic                  run_cancel;
  logic [3:0]            run_index;
  logic                  lkg_word_valid;
  logic                  lkg_word_ready;
  logic [255:0]          lkg_word;
  logic                  rx_word_valid;
  logic                  rx_word_ready;
  logic [255:0]          rx_word;
  logic                  out_done;
  logic                  tap_issue;
  logic [5:0]            tap_index;
  logic [4:0]            tap_group;
  logic [LANES*24-1:0]   shaped_tap;
  logic                  est_valid;
  logic [LANES*32-1:0]   est_bins;
  logic                  est_free;
  logic                  tap_re;
  logic [6:0]            tap_raddr;
  logic [63:0]           tap_rdata;
  logic                  km_ce;
  logic                  km_we;
  logic [7:0]            km_addr;
  logic [63:0]           km_wdata;
  logic [63:0]           km_rdata;

  ring_ctrl u_ring (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .rx_wr_valid    (rx_wr_valid),
    .rx_wr_slot     (rx_wr_slot),
    .rx_wr_first    (rx_wr_first),
    .rx_wr_bin      (rx_wr_bin),
    .lkg_wr_valid   (lkg_wr_valid),
    .lkg_wr_slot    (lkg_wr_slot),
    .lkg_wr_first   (lkg_wr_first),
    .lkg_wr_data    (lkg_wr_data),
    .job_start      (job_start),
    .job_slot       (job_slot),
    .job_cancel     (job_cancel),
    .job_index      (job_index),
    .job_busy       (job_busy),
    .job_done       (job_done),
    .run_start      (run_start),
    .run_slot       (run_slot),
    .run_cancel     (run_cancel),
    .run_index      (run_index),
    .lkg_word_valid (lkg_word_valid),
    .lkg_word_ready (lkg_word_ready),
    .lkg_word       (lkg_word),
    .rx_word_valid  (rx_word_valid),
    .rx_word_ready  (rx_word_ready),
    .rx_word        (rx_word),
    .out_done       (out_done)
  );

  tap_shaper #(.LANES(LANES)) u_shaper (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .run_slot   (run_slot),
    .tap_issue  (tap_issue),
    .tap_index  (tap_index),
    .tap_group  (tap_group),
    .tap_re     (tap_re),
    .tap_raddr  (tap_raddr),
    .tap_rdata  (tap_rdata),
    .km_ce      (km_ce),
    .km_we      (km_we),
    .km_addr    (km_addr),
    .km_wdata   (km_wdata),
    .km_rdata   (km_rdata),
    .kw_valid   (kw_valid),
    .kw_addr    (kw_addr),
    .kw_data    (kw_data),
    .shaped_tap (shaped_tap)
  );

  conv_array #(.LANES(LANES)) u_conv (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .run_start      (run_start),
    .run_cancel     (run_cancel),
    .lkg_word_valid (lkg_word_valid),
    .lkg_word_ready (lkg_word_ready),
    .lkg_word       (lkg_word),
    .tap_issue      (tap_issue),
    .tap_index      (tap_index),
    .tap_group      (tap_group),
    .shaped_tap     (shaped_tap),
    .est_valid      (est_valid),
    .est_bins       (est_bins),
    .est_free       (est_free)
  );

  canceller_out #(.LANES(LANES)) u_out (
    .clk           (clk),
    .rst           (rst),
    .run_start     (run_start),
    .run_cancel    (run_cancel),
    .run_index     (run_index),
    .rx_word_valid (rx_word_valid),
    .rx_word_ready (rx_word_ready),
    .rx_word       (rx_word),
    .est_valid     (est_valid),
    .est_bins      (est_bins),
    .est_free      (est_free),
    .ul_tvalid     (ul_tvalid),
    .ul_tready     (ul_tready),
    .ul_tdata      (ul_tdata),
    .ul_tlast      (ul_tlast),
    .ul_tuser      (ul_tuser),
    .out_done      (out_done)
  );

  rf_128x64 u_tap_mem (
    .wclk  (clk),
    .we    (tap_we),
    .waddr (tap_waddr),
    .wdata (tap_wdata),
    .rclk  (clk),
    .re    (tap_re),
    .raddr (tap_raddr),
    .rdata (tap_rdata)
  );

  sram_256x64 u_kernel_mem (
    .clk   (clk),
    .ce    (km_ce),
    .we    (km_we),
    .addr  (km_addr),
    .wdata (km_wdata),
    .rdata (km_rdata)
  );

  function automatic void fail(string message);
    if (errors < 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
    errors++;
  endfunction

  // reference copies of what was loaded
  logic [31:0] ref_rx [3][792];
  logic [31:0] ref_lkg [3][824];
  logic [31:0] ref_tap [3][33];
  logic [15:0] ref_weight [22][33];
  logic [63:0] expected [396];
  int          clamped_taps;
  int          clamped_sums;
  int          clamped_estimates;
  int          clamped_outputs;

  // reference arithmetic, written from the formulas
  function automatic longint saturate(longint value, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) begin
      return top;
    end
    if (value < -top - 1) begin
      return -top - 1;
    end
    return value;
  endfunction

  function automatic longint half(logic [31:0] bin, bit high);
    return high ? longint'($signed(bin[31:16])) : longint'($signed(bin[15:0]));
  endfunction

  task automatic build_expected(int slot, bit cancel);
    longint shaped_i [33];
    longint shaped_q [33];
    longint acc_i;
    longint acc_q;
    longint product_i;
    longint product_q;
    longint leak_i;
    longint leak_q;
    longint weight;
    longint est_i;
    longint est_q;
    longint out_i [2];
    longint out_q [2];
    int group;
    clamped_taps = 0;
    clamped_sums = 0;
    clamped_estimates = 0;
    clamped_outputs = 0;
    for (int beat = 0; beat < 396; beat++) begin
      for (int k = 0; k < 2; k++) begin
        int m;
        m = 2 * beat + k;
        est_i = 0;
        est_q = 0;
        if (cancel) begin
          group = m / 36;
          for (int t = 0; t < 33; t++) begin
            weight = longint'($signed(ref_weight[group][t]));
            shaped_i[t] = saturate((half(ref_tap[slot][t], 0) * weight + (longint'(1) <<< 17)) >>> 18, 12);
            shaped_q[t] = saturate((half(ref_tap[slot][t], 1) * weight + (longint'(1) <<< 17)) >>> 18, 12);
            clamped_taps += int'(shaped_i[t] != (half(ref_tap[slot][t], 0) * weight + (longint'(1) <<< 17)) >>> 18);
          end
          acc_i = 0;
          acc_q = 0;
          for (int t = 0; t < 33; t++) begin
            leak_i = half(ref_lkg[slot][m + 32 - t], 0);
            leak_q = half(ref_lkg[slot][m + 32 - t], 1);
            product_i = shaped_i[t] * leak_i - shaped_q[t] * leak_q;
            product_q = shaped_i[t] * leak_q + shaped_q[t] * leak_i;
            clamped_sums += int'(saturate(acc_i + product_i, 30) != acc_i + product_i);
            acc_i = saturate(acc_i + product_i, 30);
            acc_q = saturate(acc_q + product_q, 30);
          end
          est_i = saturate((acc_i + 512) >>> 10, 16);
          clamped_estimates += int'(est_i != (acc_i + 512) >>> 10);
          est_q = saturate((acc_q + 512) >>> 10, 16);
        end
        out_i[k] = saturate(half(ref_rx[slot][m], 0) - est_i, 16);
        clamped_outputs += int'(out_i[k] != half(ref_rx[slot][m], 0) - est_i);
        out_q[k] = saturate(half(ref_rx[slot][m], 1) - est_q, 16);
      end
      expected[beat] = {out_q[1][15:0], out_i[1][15:0], out_q[0][15:0], out_i[0][15:0]};
    end
  endtask

  // stimulus data
  function automatic logic [31:0] random_bin(int kind);
    logic [15:0] value_i;
    logic [15:0] value_q;
    case (kind)
      1: begin
        value_i = ($urandom_range(0, 1) == 1) ? 16'h7FFF : 16'h8000;
        value_q = ($urandom_range(0, 1) == 1) ? 16'h7FFF : 16'h8000;
      end
      2: begin
        value_i = 16'($urandom_range(0, 2047)) - 16'd1024;
        value_q = 16'($urandom_range(0, 2047)) - 16'd1024;
      end
      default: begin
        value_i = 16'($urandom);
        value_q = 16'($urandom);
      end
    endcase
    return {value_q, value_i};
  endfunction

  task automatic fill_slot(int slot, int kind);
    for (int m = 0; m < 792; m++) begin
      ref_rx[slot][m] = random_bin(kind == 1 ? 1 : 0);
    end
    for (int b = 0; b < 824; b++) begin
      ref_lkg[slot][b] = random_bin(kind);
    end
    for (int t = 0; t < 33; t++) begin
      ref_tap[slot][t] = random_bin(kind);
    end
  endtask

  task automatic fill_kernel(int kind);
    for (int g = 0; g < 22; g++) begin
      for (int t = 0; t < 33; t++) begin
        if (kind == 1) begin
          ref_weight[g][t] = ($urandom_range(0, 1) == 1) ? 16'h7FFF : 16'h8000;
        end else begin
          ref_weight[g][t] = 16'($urandom);
        end
      end
    end
  endtask

  // drivers
  int gap_percent = 30;

  // Inputs change a little after the clock edge. The simulator otherwise
  // lets a gated flop see a value that the testbench drives at the edge.
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      tick();
    end
  endtask

  task automatic write_kernel();
    for (int g = 0; g < 22; g++) begin
      for (int w = 0; w < 9; w++) begin
        logic [63:0] word;
        word = '0;
        for (int k = 0; k < 4; k++) begin
          if (4 * w + k < 33) begin
            word[16*k +: 16] = ref_weight[g][4 * w + k];
          end
        end
        kw_valid = 1'b1;
        kw_addr = 8'(9 * g + w);
        kw_data = word;
        tick();
        kw_valid = 1'b0;
        kw_data = 64'($urandom);
        idle_cycles($urandom_range(0, 1) * $urandom_range(1, 3));
      end
    end
  endtask

  task automatic write_taps(int slot);
    for (int t = 0; t < 33; t++) begin
      tick();
      tap_we = 1'b1;
      tap_waddr = 7'(40 * slot + t);
      tap_wdata = {32'($urandom), ref_tap[slot][t]};
    end
    tick();
    tap_we = 1'b0;
  endtask

  // A cut symbol of a few beats goes first when asked, to check that the
  // first beat of the next symbol restarts the packing.
  task automatic send_rx(int slot, int cut);
    int total;
    total = cut + 792;
    for (int n = 0; n < total; n++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        tick();
      end
      rx_wr_valid = 1'b1;
      rx_wr_slot = 2'(slot);
      rx_wr_first = (n == 0) || (n == cut);
      rx_wr_bin = (n < cut) ? 32'($urandom) : ref_rx[slot][n - cut];
      tick();
      rx_wr_valid = 1'b0;
    end
  endtask

  task automatic send_lkg(int slot, int cut);
    int total;
    total = cut + 412;
    for (int n = 0; n < total; n++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        tick();
      end
      lkg_wr_valid = 1'b1;
      lkg_wr_slot = 2'(slot);
      lkg_wr_first = (n == 0) || (n == cut);
      if (n < cut) begin
        lkg_wr_data = {32'($urandom), 32'($urandom)};
      end else begin
        lkg_wr_data = {ref_lkg[slot][2 * (n - cut) + 1], ref_lkg[slot][2 * (n - cut)]};
      end
      tick();
      lkg_wr_valid = 1'b0;
    end
  endtask

  // uplink back-pressure: 0 none, 1 random, 2 random with long stalls
  int pressure = 0;

  always @(posedge clk) begin
    case (pressure)
      1: ul_tready <= $urandom_range(0, 99) < 60;
      2: ul_tready <= ($urandom_range(0, 999) < 3) ? 1'b0 : (ul_tready ? $urandom_range(0, 99) < 90 : $urandom_range(0, 999) < 4);
      default: ul_tready <= 1'b1;
    endcase
  end

  // job and output checker
  int          beats_seen;
  bit          job_open;
  bit          expect_cancel;
  logic [3:0]  expect_index;
  longint      start_cycle;
  longint      last_accept_cycle;
  longint      done_cycle;
  int          done_count;
  int          stall_cycles;

  always @(posedge clk) begin
    if (!rst && ul_tvalid && ul_tready) begin
      if (!job_open) begin
        fail("beat with no job open");
      end else begin
        if (ul_tdata !== expected[beats_seen]) begin
          fail($sformatf("beat %0d: got %h, expected %h", beats_seen, ul_tdata, expected[beats_seen]));
        end
        if (ul_tuser !== {expect_index, expect_cancel}) begin
          fail($sformatf("beat %0d: tuser %b, expected %b", beats_seen, ul_tuser, {expect_index, expect_cancel}));
        end
        if (ul_tlast !== (beats_seen == 395)) begin
          fail($sformatf("beat %0d: tlast %b", beats_seen, ul_tlast));
        end
        beats_seen++;
        last_accept_cycle = cycle;
      end
    end
    if (!rst && ul_tvalid && !ul_tready) begin
      stall_cycles++;
    end
    if (!rst && job_done) begin
      done_count++;
      done_cycle = cycle;
      if (beats_seen != 396 || last_accept_cycle != cycle - 1) begin
        fail($sformatf("job_done at cycle %0d after %0d beats, last beat at cycle %0d", cycle, beats_seen, last_accept_cycle));
      end
    end
  end

  // The queue must hold the next window's bins at every top load but the
  // last of a job.
  int top_loads;

  always @(posedge clk) begin
    if (!rst && u_conv.run_start) begin
      top_loads = 0;
    end
    if (!rst && u_conv.top_load) begin
      top_loads++;
      if (top_loads < STEPS && !u_conv.queue_full) begin
        fail($sformatf("window top load %0d with %0d bins queued", top_loads, u_conv.queue_count));
      end
    end
  end

  // The writer must commit a symbol's last word within four cycles of its
  // last beat.
  longint rx_commit_due = -1;
  longint lkg_commit_due = -1;

  always @(posedge clk) begin
    if (rst) begin
      rx_commit_due = -1;
      lkg_commit_due = -1;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (u_ring.bank_ce[b] && u_ring.bank_we[b] && u_ring.bank_addr[b] == 8'd226) begin
          rx_commit_due = -1;
        end
        if (u_ring.bank_ce[b] && u_ring.bank_we[b] && u_ring.bank_addr[b] == 8'd102) begin
          lkg_commit_due = -1;
        end
      end
      if (rx_commit_due >= 0 && cycle > rx_commit_due) begin
        fail("last receive word not committed within 4 cycles of its beat");
        rx_commit_due = -1;
      end
      if (lkg_commit_due >= 0 && cycle > lkg_commit_due) begin
        fail("last leakage word not committed within 4 cycles of its beat");
        lkg_commit_due = -1;
      end
      if (rx_wr_valid && u_ring.rx_complete && u_ring.rx_words == 7'd98) begin
        rx_commit_due = cycle + 4;
      end
      if (lkg_wr_valid && u_ring.lkg_complete && u_ring.lkg_words == 7'd102) begin
        lkg_commit_due = cycle + 4;
      end
    end
  end

  task automatic run_job(int slot, bit cancel, logic [3:0] index, int level, string name);
    longint cycles;
    int budget;
    build_expected(slot, cancel);
    pressure = level;
    while (job_busy) begin
      tick();
    end
    tick();
    beats_seen = 0;
    stall_cycles = 0;
    expect_cancel = cancel;
    expect_index = index;
    job_open = 1'b1;
    job_start = 1'b1;
    job_slot = 2'(slot);
    job_cancel = cancel;
    job_index = index;
    start_cycle = cycle;
    tick();
    job_start = 1'b0;
    job_slot = 2'($urandom);
    job_cancel = 1'($urandom);
    job_index = 4'($urandom);
    tick();
    while (!job_done) begin
      tick();
      if (cycle - start_cycle > 200000) begin
        $fatal(1, "job %s did not finish", name);
      end
    end
    tick();
    job_open = 1'b0;
    cycles = done_cycle - start_cycle;
    budget = cancel ? CANCEL_BUDGET : PASS_BUDGET;
    if (level == 0) begin
      $display("FIGURE %s LANES=%0d cycles %0d budget %0d", name, LANES, cycles, budget);
    end else begin
      $display("FIGURE %s LANES=%0d cycles %0d with ul_tready low for %0d", name, LANES, cycles, stall_cycles);
    end
    if (level == 0 && cycles > budget) begin
      fail($sformatf("job %s took %0d cycles, budget %0d", name, cycles, budget));
    end
    pressure = 0;
  endtask

  // Stimulus runs in driver processes, started by the main sequence below.
  bit          rx_go;
  int          rx_go_slot;
  int          rx_go_cut;
  bit          lkg_go;
  int          lkg_go_slot;
  int          lkg_go_cut;
  bit          job_go;
  int          job_go_slot;
  bit          job_go_cancel;
  logic [3:0]  job_go_index;
  int          job_go_level;
  string       job_go_name;

  initial begin
    rx_go = 1'b0;
    forever begin
      wait (rx_go);
      send_rx(rx_go_slot, rx_go_cut);
      rx_go = 1'b0;
    end
  end

  initial begin
    lkg_go = 1'b0;
    forever begin
      wait (lkg_go);
      send_lkg(lkg_go_slot, lkg_go_cut);
      lkg_go = 1'b0;
    end
  end

  initial begin
    job_go = 1'b0;
    forever begin
      wait (job_go);
      run_job(job_go_slot, job_go_cancel, job_go_index, job_go_level, job_go_name);
      job_go = 1'b0;
    end
  end

  task automatic send_both(int rx_slot, int rx_cut, int lkg_slot, int lkg_cut);
    rx_go_slot = rx_slot;
    rx_go_cut = rx_cut;
    lkg_go_slot = lkg_slot;
    lkg_go_cut = lkg_cut;
    rx_go = 1'b1;
    lkg_go = 1'b1;
    wait (!rx_go && !lkg_go);
  endtask

  task automatic job(int slot, bit cancel, logic [3:0] index, int level, string name);
    job_go_slot = slot;
    job_go_cancel = cancel;
    job_go_index = index;
    job_go_level = level;
    job_go_name = name;
    job_go = 1'b1;
    wait (!job_go);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    job_open = 1'b0;
    done_count = 0;
    top_loads = 0;

    idle_cycles(10);
    rst = 1'b0;
    idle_cycles(5);

    // ordinary data in slots 0 and 1, each stream led by a cut symbol
    fill_kernel(0);
    fill_slot(0, 0);
    fill_slot(1, 0);
    write_kernel();
    write_taps(0);
    write_taps(1);
    send_both(0, 37, 1, 9);
    send_both(1, 0, 0, 0);
    idle_cycles(5);

    job(0, 1, 4'd3, 0, "cancelled");
    job(0, 0, 4'd4, 0, "unchanged");

    // slot 2 is written while slot 1 is convolved under back-pressure
    fill_slot(2, 2);
    gap_percent = 0;
    job_go_slot = 1;
    job_go_cancel = 1'b1;
    job_go_index = 4'd5;
    job_go_level = 1;
    job_go_name = "random_ready";
    job_go = 1'b1;
    write_taps(2);
    send_both(2, 0, 2, 0);
    wait (!job_go);
    gap_percent = 30;
    job(2, 1, 4'd6, 2, "long_stalls");
    job(2, 0, 4'd7, 1, "unchanged_ready");

    // saturation: full-scale taps, weights, leakage and receive bins
    fill_kernel(1);
    fill_slot(0, 1);
    write_kernel();
    write_taps(0);
    send_both(0, 0, 0, 0);
    idle_cycles(5);
    job(0, 1, 4'd15, 0, "saturated");
    $display("FIGURE saturated clamps: taps %0d, sums %0d, estimates %0d, outputs %0d", clamped_taps, clamped_sums, clamped_estimates, clamped_outputs);
    if (clamped_taps == 0 || clamped_sums == 0 || clamped_estimates == 0 || clamped_outputs == 0) begin
      fail("the saturated job clamped nothing at some stage");
    end

    // a core reset in the middle of a job drops it, and the next job runs clean
    build_expected(2, 1);
    expect_cancel = 1'b1;
    expect_index = 4'd9;
    beats_seen = 0;
    job_open = 1'b1;
    tick();
    job_start = 1'b1;
    job_slot = 2'd2;
    job_cancel = 1'b1;
    job_index = 4'd9;
    tick();
    job_start = 1'b0;
    idle_cycles($urandom_range(1000, 2000));
    rst = 1'b1;
    idle_cycles(3);
    job_open = 1'b0;
    if (ul_tvalid !== 1'b0 || job_busy !== 1'b0) begin
      fail($sformatf("ul_tvalid %b and job_busy %b in reset", ul_tvalid, job_busy));
    end
    rst = 1'b0;
    idle_cycles(2);
    job(2, 1, 4'd10, 1, "after_reset");

    if (done_count != 7) begin
      fail($sformatf("%0d jobs finished, 7 expected", done_count));
    end
    if (errors == 0) begin
      $display("UNIT PASS conv LANES=%0d", LANES);
    end else begin
      $fatal(1, "UNIT FAIL conv LANES=%0d errors %0d", LANES, errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "watchdog");
  end

endmodule
