// Unit testbench of the sequencer behind the transmit ingress, with behavioural writers, estimator and job path
`timescale 1ns / 1ps

module tb_sequencer;

  localparam int RX = 0;
  localparam int OBS = 1;
  localparam int REF = 2;
  localparam int LKG = 3;
  localparam int PERIOD = 10034;
  localparam int FIRST = 2000;
  localparam int FE_STEP = 2289;
  localparam int TX_STEP = 2000;
  localparam int BEATS [4] = '{792, 480, 240, 412};

  // clock and reset
  logic   clk;
  logic   rst;
  longint cycle;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // DUT ports
  logic        fe_cut;
  logic        rx_valid;
  logic        rx_ready;
  logic [31:0] rx_data;
  logic        rx_last;
  logic [3:0]  rx_user;
  logic        obs_valid;
  logic        obs_ready;
  logic [31:0] obs_data;
  logic        obs_last;
  logic [3:0]  obs_user;
  logic        tx_ref_tvalid;
  logic        tx_ref_tready;
  logic [63:0] tx_ref_tdata;
  logic        tx_ref_tlast;
  logic [3:0]  tx_ref_tuser;
  logic        tx_lkg_tvalid;
  logic        tx_lkg_tready;
  logic [63:0] tx_lkg_tdata;
  logic        tx_lkg_tlast;
  logic [3:0]  tx_lkg_tuser;
  logic        ref_valid;
  logic        ref_ready;
  logic [63:0] ref_data;
  logic        ref_last;
  logic [3:0]  ref_user;
  logic        lkg_valid;
  logic        lkg_ready;
  logic [63:0] lkg_data;
  logic        lkg_last;
  logic [3:0]  lkg_user;
  logic        rx_wr_valid;
  logic [1:0]  rx_wr_slot;
  logic        rx_wr_first;
  logic [31:0] rx_wr_bin;
  logic        lkg_wr_valid;
  logic [1:0]  lkg_wr_slot;
  logic        lkg_wr_first;
  logic [63:0] lkg_wr_data;
  logic        obs_wr_valid;
  logic        obs_wr_buf;
  logic        obs_wr_first;
  logic [31:0] obs_wr_bin;
  logic        ref_wr_valid;
  logic        ref_wr_buf;
  logic        ref_wr_first;
  logic [63:0] ref_wr_data;
  logic        est_start;
  logic        est_buf;
  logic [1:0]  est_slot;
  logic        est_busy;
  logic        est_done;
  logic        job_start;
  logic [1:0]  job_slot;
  logic        job_cancel;
  logic [3:0]  job_index;
  logic        job_busy;
  logic        job_done;
  logic        cfg_valid;
  logic        cfg_en;
  logic        core_idle;
  logic [1:0]  cfg_seq;
  logic [15:0] sym_out;
  logic [15:0] sym_cancelled;
  logic [15:0] err_rx;
  logic [15:0] err_partner;
  logic [15:0] err_stale;

  tx_ingress u_tx (
    .clk           (clk),
    .rst           (rst),
    .tx_ref_tvalid (tx_ref_tvalid),
    .tx_ref_tready (tx_ref_tready),
    .tx_ref_tdata  (tx_ref_tdata),
    .tx_ref_tlast  (tx_ref_tlast),
    .tx_ref_tuser  (tx_ref_tuser),
    .tx_lkg_tvalid (tx_lkg_tvalid),
    .tx_lkg_tready (tx_lkg_tready),
    .tx_lkg_tdata  (tx_lkg_tdata),
    .tx_lkg_tlast  (tx_lkg_tlast),
    .tx_lkg_tuser  (tx_lkg_tuser),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .ref_data      (ref_data),
    .ref_last      (ref_last),
    .ref_user      (ref_user),
    .lkg_valid     (lkg_valid),
    .lkg_ready     (lkg_ready),
    .lkg_data      (lkg_data),
    .lkg_last      (lkg_last),
    .lkg_user      (lkg_user)
  );

  sequencer u_seq (
    .clk           (clk),
    .rst           (rst),
    .fe_cut        (fe_cut),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .rx_last       (rx_last),
    .rx_user       (rx_user),
    .obs_valid     (obs_valid),
    .obs_ready     (obs_ready),
    .obs_data      (obs_data),
    .obs_last      (obs_last),
    .obs_user      (obs_user),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .ref_data      (ref_data),
    .ref_last      (ref_last),
    .ref_user      (ref_user),
    .lkg_valid     (lkg_valid),
    .lkg_ready     (lkg_ready),
    .lkg_data      (lkg_data),
    .lkg_last      (lkg_last),
    .lkg_user      (lkg_user),
    .rx_wr_valid   (rx_wr_valid),
    .rx_wr_slot    (rx_wr_slot),
    .rx_wr_first   (rx_wr_first),
    .rx_wr_bin     (rx_wr_bin),
    .lkg_wr_valid  (lkg_wr_valid),
    .lkg_wr_slot   (lkg_wr_slot),
    .lkg_wr_first  (lkg_wr_first),
    .lkg_wr_data   (lkg_wr_data),
    .obs_wr_valid  (obs_wr_valid),
    .obs_wr_buf    (obs_wr_buf),
    .obs_wr_first  (obs_wr_first),
    .obs_wr_bin    (obs_wr_bin),
    .ref_wr_valid  (ref_wr_valid),
    .ref_wr_buf    (ref_wr_buf),
    .ref_wr_first  (ref_wr_first),
    .ref_wr_data   (ref_wr_data),
    .est_start     (est_start),
    .est_buf       (est_buf),
    .est_slot      (est_slot),
    .est_busy      (est_busy),
    .est_done      (est_done),
    .job_start     (job_start),
    .job_slot      (job_slot),
    .job_cancel    (job_cancel),
    .job_index     (job_index),
    .job_busy      (job_busy),
    .job_done      (job_done),
    .cfg_valid     (cfg_valid),
    .cfg_en        (cfg_en),
    .core_idle     (core_idle),
    .cfg_seq       (cfg_seq),
    .sym_out       (sym_out),
    .sym_cancelled (sym_cancelled),
    .err_rx        (err_rx),
    .err_partner   (err_partner),
    .err_stale     (err_stale)
  );

  // bookkeeping
  string test_name;
  int    errors;
  int    tests_passed;
  int    tests_failed;

  function automatic void fail(string check, string message);
    errors++;
    if (errors <= 12) begin
      $display("ERROR %s [%s] cycle %0d: %s", check, test_name, cycle, message);
    end
  endfunction

  // A beat word carries its stream, serial number and position, so every
  // writer and unit model can tell which symbol it holds.
  function automatic logic [63:0] beat_word(int stream, int serial, int position);
    logic [31:0] word;
    word = {4'(stream), 4'(serial), 8'(serial), 16'(position)};
    return {~word, word};
  endfunction

  typedef struct packed {
    logic [63:0] release_cycle;
    logic        last;
    logic [3:0]  user;
    logic [63:0] data;
  } beat_t;

  beat_t queue_rx [$];
  beat_t queue_obs [$];
  beat_t queue_ref [$];
  beat_t queue_lkg [$];

  task automatic push_symbol(int stream, int serial, longint start, int beats, bit with_last, int step);
    beat_t beat;
    for (int i = 0; i < beats; i++) begin
      beat.release_cycle = 64'(start + (longint'(i) * step) / 1000);
      beat.last = with_last && (i == beats - 1);
      beat.user = 4'(serial);
      beat.data = beat_word(stream, serial, i);
      case (stream)
        RX: queue_rx.push_back(beat);
        OBS: queue_obs.push_back(beat);
        REF: queue_ref.push_back(beat);
        default: queue_lkg.push_back(beat);
      endcase
    end
  endtask

  // one symbol on every stream, partners a little after the receive stream
  task automatic push_aligned(int serial, longint start);
    push_symbol(RX, serial, start, 792, 1'b1, FE_STEP);
    push_symbol(OBS, serial, start + 20, 480, 1'b1, FE_STEP);
    push_symbol(REF, serial, start + 50, 240, 1'b1, TX_STEP);
    push_symbol(LKG, serial, start + 50, 412, 1'b1, TX_STEP);
  endtask

  // stream sources
  longint tx_wait_max;
  longint ref_offered;
  longint lkg_offered;

  always @(posedge clk) begin
    if (rst || fe_cut) begin
      rx_valid <= 1'b0;
      obs_valid <= 1'b0;
    end else begin
      if (rx_valid && rx_ready) begin
        rx_valid <= 1'b0;
      end
      if ((!rx_valid || rx_ready) && (queue_rx.size() > 0) && (queue_rx[0].release_cycle <= 64'(cycle))) begin
        rx_valid <= 1'b1;
        rx_last <= queue_rx[0].last;
        rx_user <= queue_rx[0].user;
        rx_data <= queue_rx[0].data[31:0];
        void'(queue_rx.pop_front());
      end
      if (obs_valid && obs_ready) begin
        obs_valid <= 1'b0;
      end
      if ((!obs_valid || obs_ready) && (queue_obs.size() > 0) && (queue_obs[0].release_cycle <= 64'(cycle))) begin
        obs_valid <= 1'b1;
        obs_last <= queue_obs[0].last;
        obs_user <= queue_obs[0].user;
        obs_data <= queue_obs[0].data[31:0];
        void'(queue_obs.pop_front());
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      tx_ref_tvalid <= 1'b0;
      tx_lkg_tvalid <= 1'b0;
    end else begin
      if (tx_ref_tvalid && tx_ref_tready) begin
        tx_ref_tvalid <= 1'b0;
        if (cycle - ref_offered > tx_wait_max) begin
          tx_wait_max = cycle - ref_offered;
        end
      end
      if ((!tx_ref_tvalid || tx_ref_tready) && (queue_ref.size() > 0) && (queue_ref[0].release_cycle <= 64'(cycle))) begin
        tx_ref_tvalid <= 1'b1;
        tx_ref_tlast <= queue_ref[0].last;
        tx_ref_tuser <= queue_ref[0].user;
        tx_ref_tdata <= queue_ref[0].data;
        ref_offered = longint'(queue_ref[0].release_cycle) > cycle ? longint'(queue_ref[0].release_cycle) : cycle;
        void'(queue_ref.pop_front());
      end
      if (tx_lkg_tvalid && tx_lkg_tready) begin
        tx_lkg_tvalid <= 1'b0;
        if (cycle - lkg_offered > tx_wait_max) begin
          tx_wait_max = cycle - lkg_offered;
        end
      end
      if ((!tx_lkg_tvalid || tx_lkg_tready) && (queue_lkg.size() > 0) && (queue_lkg[0].release_cycle <= 64'(cycle))) begin
        tx_lkg_tvalid <= 1'b1;
        tx_lkg_tlast <= queue_lkg[0].last;
        tx_lkg_tuser <= queue_lkg[0].user;
        tx_lkg_tdata <= queue_lkg[0].data;
        lkg_offered = longint'(queue_lkg[0].release_cycle) > cycle ? longint'(queue_lkg[0].release_cycle) : cycle;
        void'(queue_lkg.pop_front());
      end
    end
  end

  // C11: ports closed in reset and while the FIFOs are cut
  logic rst_d;
  logic fe_cut_d;

  always @(posedge clk) begin
    rst_d <= rst;
    fe_cut_d <= fe_cut;
    if (rst && rst_d && (tx_ref_tready || tx_lkg_tready)) begin
      fail("C11", "transmit tready high in reset");
    end
    if (fe_cut && fe_cut_d && (rx_ready || obs_ready)) begin
      fail("C11", "FIFO ready high while cut");
    end
  end

  // C13: no control output unknown out of reset
  always @(posedge clk) begin
    if (!rst && !rst_d) begin
      if ($isunknown({rx_ready, obs_ready, tx_ref_tready, tx_lkg_tready, rx_wr_valid, obs_wr_valid, ref_wr_valid, lkg_wr_valid,
                      est_start, est_buf, est_slot, job_start, job_slot, job_cancel, job_index, core_idle, cfg_seq}))
      begin
        fail("C13", "control output unknown");
      end
      if ($isunknown({sym_out, sym_cancelled, err_rx, err_partner, err_stale})) begin
        fail("C13", "counter unknown");
      end
    end
  end

  // C14: a transmit stream that waits for a context holds only the two beats
  // of its port skid buffer
  int ref_waiting;
  int lkg_waiting;

  always @(posedge clk) begin
    if (rst) begin
      ref_waiting = 0;
      lkg_waiting = 0;
    end else begin
      ref_waiting += int'(tx_ref_tvalid && tx_ref_tready) - int'(u_seq.taken[REF]);
      lkg_waiting += int'(tx_lkg_tvalid && tx_lkg_tready) - int'(u_seq.taken[LKG]);
      if ((ref_waiting > 2) || (lkg_waiting > 2)) begin
        fail("C14", $sformatf("%0d reference and %0d leakage beats wait inside the block", ref_waiting, lkg_waiting));
      end
    end
  end

  // writer models
  int     record_serial [4][3];
  int     record_count [4][3];
  int     forbidden [$];
  longint ring_write_cycle [3];
  longint buffer_write_cycle [2];
  bit     est_running;
  int     est_running_buffer;
  int     job_running_slot;

  function automatic void note_write(int stream, int target, logic first, logic [31:0] word);
    int position;
    int serial;
    position = int'(word[15:0]);
    serial = int'(word[23:16]);
    if (int'(word[31:28]) != stream) begin
      fail("C3", $sformatf("stream %0d writer got a beat of stream %0d", stream, word[31:28]));
    end
    foreach (forbidden[i]) begin
      if (forbidden[i] == serial * 4 + stream) begin
        fail("C9", $sformatf("partner beat of dropped symbol %0d written (stream %0d)", serial, stream));
      end
    end
    if (first) begin
      if (position != 0) begin
        fail("C3", $sformatf("stream %0d first flag on beat %0d", stream, position));
      end
      record_serial[stream][target] = serial;
      record_count[stream][target] = 1;
    end else begin
      if ((record_count[stream][target] != position) || (record_serial[stream][target] != serial)) begin
        fail("C3", $sformatf("stream %0d target %0d got beat %0d of %0d after %0d beats of %0d", stream, target, position, serial,
                             record_count[stream][target], record_serial[stream][target]));
      end
      record_count[stream][target] = position + 1;
    end
    if (position >= BEATS[stream]) begin
      fail("C3", $sformatf("stream %0d beat %0d beyond the count", stream, position));
    end
    if ((stream == OBS) || (stream == REF)) begin
      buffer_write_cycle[target] = cycle;
      if (est_running && (est_running_buffer == target)) begin
        fail("C6", $sformatf("buffer %0d written while the estimator reads it", target));
      end
    end else begin
      ring_write_cycle[target] = cycle;
      if (job_running_slot == target) begin
        fail("C6", $sformatf("slot %0d written during its job", target));
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      if (rx_wr_valid) begin
        note_write(RX, int'(rx_wr_slot), rx_wr_first, rx_wr_bin);
      end
      if (obs_wr_valid) begin
        note_write(OBS, int'(obs_wr_buf), obs_wr_first, obs_wr_bin);
      end
      if (ref_wr_valid) begin
        note_write(REF, int'(ref_wr_buf), ref_wr_first, ref_wr_data[31:0]);
        if (ref_wr_data[63:32] != ~ref_wr_data[31:0]) begin
          fail("C3", "reference word corrupted");
        end
      end
      if (lkg_wr_valid) begin
        note_write(LKG, int'(lkg_wr_slot), lkg_wr_first, lkg_wr_data[31:0]);
        if (lkg_wr_data[63:32] != ~lkg_wr_data[31:0]) begin
          fail("C3", "leakage word corrupted");
        end
      end
    end
  end

  // estimator model
  int est_latency_first;
  int est_latency;
  int est_count;
  int est_remaining;
  int est_current_slot;
  int est_current_serial;
  int tap_serial [3];

  always @(posedge clk) begin
    if (rst) begin
      est_busy <= 1'b0;
      est_done <= 1'b0;
      est_running = 1'b0;
      est_count = 0;
    end else begin
      est_done <= 1'b0;
      if (est_start) begin
        if (est_busy || est_running) begin
          fail("C8", "estimate started while the estimator is busy");
        end
        if ((record_count[OBS][est_buf] != 480) || (record_count[REF][est_buf] != 240)) begin
          fail("C4", $sformatf("estimate of buffer %0d with %0d observation and %0d reference beats", est_buf,
                               record_count[OBS][est_buf], record_count[REF][est_buf]));
        end
        if (record_serial[OBS][est_buf] != record_serial[REF][est_buf]) begin
          fail("C4", $sformatf("buffer %0d holds observation %0d and reference %0d", est_buf,
                               record_serial[OBS][est_buf], record_serial[REF][est_buf]));
        end
        if (cycle - buffer_write_cycle[est_buf] < 4) begin
          fail("C7", $sformatf("estimate started %0d cycles after the last write", cycle - buffer_write_cycle[est_buf]));
        end
        est_busy <= 1'b1;
        est_running = 1'b1;
        est_running_buffer = int'(est_buf);
        est_current_slot = int'(est_slot);
        est_current_serial = record_serial[REF][est_buf];
        est_remaining = (est_count == 0) ? est_latency_first : est_latency;
        est_count++;
      end else if (est_running) begin
        est_remaining--;
        if (est_remaining == 0) begin
          est_done <= 1'b1;
          est_busy <= 1'b0;
          est_running = 1'b0;
          tap_serial[est_current_slot] = est_current_serial;
        end
      end
    end
  end

  // job model
  int     job_latency_cancel;
  int     job_latency_pass;
  int     job_remaining;
  int     observed_jobs [$];
  int     expected_jobs [$];

  always @(posedge clk) begin
    if (rst) begin
      job_busy <= 1'b0;
      job_done <= 1'b0;
      job_running_slot = -1;
    end else begin
      job_done <= 1'b0;
      if (job_start) begin
        int serial;
        if (job_busy || (job_running_slot >= 0)) begin
          fail("C8", "job started while the job path is busy");
        end
        serial = record_serial[RX][job_slot];
        if (record_count[RX][job_slot] != 792) begin
          fail("C5", $sformatf("job on slot %0d with %0d receive beats", job_slot, record_count[RX][job_slot]));
        end
        if (4'(serial) != job_index) begin
          fail("C5", $sformatf("job index %0d for receive symbol %0d", job_index, serial));
        end
        if (job_cancel) begin
          if ((record_count[LKG][job_slot] != 412) || (record_serial[LKG][job_slot] != serial)) begin
            fail("C5", $sformatf("cancelled job of %0d with leakage %0d (%0d beats)", serial, record_serial[LKG][job_slot],
                                 record_count[LKG][job_slot]));
          end
          if (tap_serial[job_slot] != serial) begin
            fail("C5", $sformatf("cancelled job of %0d with the taps of %0d", serial, tap_serial[job_slot]));
          end
        end
        if (cycle - ring_write_cycle[job_slot] < 4) begin
          fail("C7", $sformatf("job started %0d cycles after the last write", cycle - ring_write_cycle[job_slot]));
        end
        observed_jobs.push_back(serial * 2 + int'(job_cancel));
        job_busy <= 1'b1;
        job_running_slot = int'(job_slot);
        job_remaining = job_cancel ? job_latency_cancel : job_latency_pass;
      end else if (job_running_slot >= 0) begin
        job_remaining--;
        if (job_remaining == 0) begin
          job_done <= 1'b1;
          job_busy <= 1'b0;
          job_running_slot = -1;
        end
      end
    end
  end

  // event trace, with +trace
  bit trace;
  always @(posedge clk) begin
    if (trace && !rst) begin
      for (int c = 0; c < 3; c++) begin
        if (u_seq.opened[c]) $display("%0d open slot %0d index %0d grant %b buf %0d", cycle, c, u_seq.open_index, u_seq.open_grant, u_seq.free_buffer);
        if (u_seq.discard[c]) $display("%0d discard slot %0d", cycle, c);
        if (u_seq.decide[c]) $display("%0d decide slot %0d fail %b complete %b", cycle, c, u_seq.fail[c], u_seq.slot_complete_q[c]);
      end
      for (int s = 0; s < 4; s++) begin
        if (u_seq.start_request[s] && u_seq.start_grant[s]) $display("%0d start stream %0d index %0d keep %b slot %0d found %b", cycle, s, u_seq.start_index[s], u_seq.start_keep[s], u_seq.start_slot[s], u_seq.found[s]);
        if (u_seq.end_valid[s]) $display("%0d end stream %0d slot %0d complete %b", cycle, s, u_seq.end_slot[s], u_seq.end_complete[s]);
      end
      if (est_start) $display("%0d est_start buf %0d slot %0d", cycle, est_buf, est_slot);
      if (job_start) $display("%0d job_start slot %0d cancel %0d", cycle, job_slot, job_cancel);
    end
  end

  // C8: one-cycle pulses
  logic est_start_d;
  logic job_start_d;

  always @(posedge clk) begin
    est_start_d <= est_start;
    job_start_d <= job_start;
    if (!rst && est_start && est_start_d) begin
      fail("C8", "est_start longer than one cycle");
    end
    if (!rst && job_start && job_start_d) begin
      fail("C8", "job_start longer than one cycle");
    end
  end

  // test control
  task automatic start_test(string name);
    test_name = name;
    errors = 0;
    queue_rx.delete();
    queue_obs.delete();
    queue_ref.delete();
    queue_lkg.delete();
    forbidden.delete();
    observed_jobs.delete();
    expected_jobs.delete();
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 3; t++) begin
        record_serial[s][t] = -1;
        record_count[s][t] = 0;
      end
    end
    for (int t = 0; t < 3; t++) begin
      tap_serial[t] = -1;
      ring_write_cycle[t] = 0;
    end
    buffer_write_cycle[0] = 0;
    buffer_write_cycle[1] = 0;
    est_latency_first = 3000;
    est_latency = 3000;
    job_latency_cancel = 2500;
    job_latency_pass = 460;
    tx_wait_max = 0;
    fe_cut <= 1'b0;
    cfg_valid <= 1'b0;
    cfg_en <= 1'b0;
    rst <= 1'b1;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
  endtask

  task automatic configure(bit enable);
    cfg_valid <= 1'b1;
    cfg_en <= enable;
    @(posedge clk);
    cfg_valid <= 1'b0;
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  task automatic forbid(int serial, bit with_observation);
    forbidden.push_back(serial * 4 + REF);
    forbidden.push_back(serial * 4 + LKG);
    if (with_observation) begin
      forbidden.push_back(serial * 4 + OBS);
    end
  endtask

  task automatic expect_job(int serial, bit cancel);
    expected_jobs.push_back(serial * 2 + int'(cancel));
  endtask

  // C1 and C2 at the end of a test
  task automatic finish_test(int out, int cancelled, int receive_errors, int partner_errors, int stale_errors);
    if (observed_jobs.size() != expected_jobs.size()) begin
      fail("C1", $sformatf("%0d jobs, expected %0d", observed_jobs.size(), expected_jobs.size()));
    end
    for (int i = 0; (i < observed_jobs.size()) && (i < expected_jobs.size()); i++) begin
      if (observed_jobs[i] != expected_jobs[i]) begin
        fail("C1", $sformatf("job %0d is symbol %0d cancel %0d, expected symbol %0d cancel %0d", i, observed_jobs[i] / 2,
                             observed_jobs[i] % 2, expected_jobs[i] / 2, expected_jobs[i] % 2));
      end
    end
    if ((int'(sym_out) != out) || (int'(sym_cancelled) != cancelled) || (int'(err_rx) != receive_errors)
        || (int'(err_partner) != partner_errors) || (int'(err_stale) != stale_errors)) begin
      fail("C2", $sformatf("counters out %0d cancelled %0d rx %0d partner %0d stale %0d, expected %0d %0d %0d %0d %0d",
                           sym_out, sym_cancelled, err_rx, err_partner, err_stale, out, cancelled, receive_errors,
                           partner_errors, stale_errors));
    end
    if (errors == 0) begin
      tests_passed++;
      $display("PASS %s", test_name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
  endtask

  function automatic longint t0(int serial);
    return longint'(FIRST) + longint'(serial) * PERIOD;
  endfunction

  // tests
  task automatic test_aligned();
    start_test("aligned");
    configure(1'b1);
    for (int n = 0; n < 6; n++) begin
      push_aligned(n, t0(n));
      expect_job(n, 1'b1);
    end
    wait_until(t0(5) + 30000);
    finish_test(6, 6, 0, 0, 0);
  endtask

  // The first transmit symbol comes before any receive beat, in receive idle,
  // and is dropped. The transmit DFE sends a beat every cycle, so any wait in
  // the sequencer shows at the port.
  task automatic test_tx_lead();
    start_test("tx_lead");
    configure(1'b1);
    push_symbol(REF, 0, t0(0) - 1000, 240, 1'b1, 1000);
    push_symbol(LKG, 0, t0(0) - 1000, 412, 1'b1, 1000);
    for (int n = 0; n < 6; n++) begin
      push_symbol(RX, n, t0(n), 792, 1'b1, FE_STEP);
      push_symbol(OBS, n, t0(n) + 20, 480, 1'b1, FE_STEP);
      if (n < 5) begin
        push_symbol(REF, n + 1, t0(n) + 100, 240, 1'b1, 1000);
        push_symbol(LKG, n + 1, t0(n) + 100, 412, 1'b1, 1000);
      end
      expect_job(n, n != 0);
    end
    forbid(0, 1'b0);
    wait_until(t0(5) + 30000);
    if (tx_wait_max > 1) begin
      fail("C12", $sformatf("a leading transmit beat waited %0d cycles", tx_wait_max));
    end
    finish_test(6, 5, 0, 1, 0);
  endtask

  task automatic test_missing_partner();
    start_test("missing_partner");
    configure(1'b1);
    for (int n = 0; n < 6; n++) begin
      push_symbol(RX, n, t0(n), 792, 1'b1, FE_STEP);
      if (n != 4) begin
        push_symbol(OBS, n, t0(n) + 20, 480, 1'b1, FE_STEP);
      end
      if (n != 2) begin
        push_symbol(REF, n, t0(n) + 50, 240, 1'b1, TX_STEP);
      end
      if (n != 3) begin
        push_symbol(LKG, n, t0(n) + 50, 412, 1'b1, TX_STEP);
      end
      expect_job(n, (n < 2) || (n == 5));
    end
    wait_until(t0(5) + 30000);
    finish_test(6, 3, 0, 3, 0);
  endtask

  task automatic test_wrong_counts();
    start_test("wrong_counts");
    configure(1'b1);
    for (int n = 0; n < 8; n++) begin
      case (n)
        1: push_symbol(RX, n, t0(n), 791, 1'b1, FE_STEP);
        2: push_symbol(RX, n, t0(n), 800, 1'b1, FE_STEP);
        5: push_symbol(RX, n, t0(n), 792, 1'b0, FE_STEP);
        default: push_symbol(RX, n, t0(n), 792, 1'b1, FE_STEP);
      endcase
      if (n == 6) begin
        push_symbol(OBS, n, t0(n) + 20, 479, 1'b1, FE_STEP);
      end else begin
        push_symbol(OBS, n, t0(n) + 20, 480, 1'b1, FE_STEP);
      end
      if (n == 3) begin
        push_symbol(REF, n, t0(n) + 50, 241, 1'b1, TX_STEP);
      end else begin
        push_symbol(REF, n, t0(n) + 50, 240, 1'b1, TX_STEP);
      end
      push_symbol(LKG, n, t0(n) + 50, 412, n != 4, TX_STEP);
    end
    expect_job(0, 1'b1);
    expect_job(3, 1'b0);
    expect_job(4, 1'b0);
    expect_job(6, 1'b0);
    expect_job(7, 1'b1);
    wait_until(t0(7) + 30000);
    finish_test(5, 2, 3, 3, 0);
  endtask

  // The FIFO reset reaches the core in the middle of receive symbol 2.
  task automatic test_fe_cut();
    longint cut_at;
    start_test("fe_cut");
    configure(1'b1);
    cut_at = t0(2) + 900;
    for (int n = 0; n < 5; n++) begin
      if (n == 2) begin
        push_symbol(RX, n, t0(n), 390, 1'b0, FE_STEP);
        push_symbol(OBS, n, t0(n) + 20, 380, 1'b0, FE_STEP);
        push_symbol(REF, n, t0(n) + 50, 240, 1'b1, TX_STEP);
        push_symbol(LKG, n, t0(n) + 50, 412, 1'b1, TX_STEP);
      end else begin
        push_aligned(n, t0(n));
        expect_job(n, 1'b1);
      end
    end
    wait_until(cut_at);
    fe_cut <= 1'b1;
    repeat (10) @(posedge clk);
    fe_cut <= 1'b0;
    wait_until(t0(4) + 30000);
    finish_test(4, 4, 1, 0, 0);
  endtask

  // A transmit symbol with index 9 never finds its receive symbol.
  task automatic test_stale();
    start_test("stale");
    configure(1'b1);
    for (int n = 0; n < 5; n++) begin
      push_aligned(n, t0(n));
      expect_job(n, 1'b1);
      if (n == 1) begin
        push_symbol(REF, 9, t0(1) + 3000, 240, 1'b1, TX_STEP);
        push_symbol(LKG, 9, t0(1) + 3000, 412, 1'b1, TX_STEP);
      end
    end
    wait_until(t0(1) + 3000 + 20068 + 100);
    if (err_stale != 16'd1) begin
      fail("C2", $sformatf("ERR_STALE %0d just after the stale deadline, expected 1", err_stale));
    end
    wait_until(t0(4) + 30000);
    finish_test(5, 5, 0, 0, 1);
  endtask

  // Receive and observation stop after symbol 2 and resume at symbol 7.
  task automatic test_idle();
    start_test("idle");
    configure(1'b1);
    for (int n = 0; n < 9; n++) begin
      if ((n < 3) || (n > 6)) begin
        push_aligned(n, t0(n));
        expect_job(n, 1'b1);
      end else begin
        push_symbol(REF, n, t0(n) + 50, 240, 1'b1, TX_STEP);
        push_symbol(LKG, n, t0(n) + 50, 412, 1'b1, TX_STEP);
      end
    end
    forbid(5, 1'b1);
    forbid(6, 1'b1);
    wait_until(t0(4) + 2500);
    if (err_stale != 16'd2) begin
      fail("C2", $sformatf("ERR_STALE %0d just after receive idle began, expected 2", err_stale));
    end
    wait_until(t0(8) + 30000);
    finish_test(5, 5, 0, 0, 2);
  endtask

  // Symbol 1's transmit spectra lead by 3,000 cycles, so while disabled they
  // would open a context of their own if they were not dropped.
  task automatic test_disabled();
    start_test("disabled");
    for (int n = 0; n < 7; n++) begin
      if (n == 1) begin
        push_symbol(RX, n, t0(n), 792, 1'b1, FE_STEP);
        push_symbol(OBS, n, t0(n) + 20, 480, 1'b1, FE_STEP);
        push_symbol(REF, n, t0(n) - 3000, 240, 1'b1, TX_STEP);
        push_symbol(LKG, n, t0(n) - 3000, 412, 1'b1, TX_STEP);
      end else begin
        push_aligned(n, t0(n));
      end
      expect_job(n, (n >= 3) && (n <= 5));
    end
    forbid(0, 1'b1);
    forbid(1, 1'b1);
    forbid(2, 1'b1);
    forbid(6, 1'b1);
    wait_until(t0(3) - 3000);
    if (!core_idle) begin
      fail("C10", "core_idle low while disabled and drained");
    end
    configure(1'b1);
    wait_until(t0(3) + 100);
    if (core_idle) begin
      fail("C10", "core_idle high while enabled");
    end
    wait_until(t0(5) + 2000);
    configure(1'b0);
    wait_until(t0(5) + 2010);
    if (core_idle) begin
      fail("C10", "core_idle high while an enabled symbol waits for its job");
    end
    wait_until(t0(5) + 7000);
    if (!core_idle) begin
      fail("C10", "core_idle low after the last enabled job");
    end
    if (cfg_seq != 2'd2) begin
      fail("C10", $sformatf("cfg_seq %0d after two configurations", cfg_seq));
    end
    wait_until(t0(6) + 30000);
    finish_test(7, 3, 0, 0, 0);
  endtask

  // The first estimate takes 25,000 cycles. Symbol 2 then waits for a free buffer.
  task automatic test_late_estimate();
    start_test("late_estimate");
    configure(1'b1);
    est_latency_first = 25000;
    for (int n = 0; n < 4; n++) begin
      push_aligned(n, t0(n));
      expect_job(n, n != 0);
    end
    wait_until(t0(3) + 40000);
    finish_test(4, 3, 0, 1, 0);
  endtask

  // Symbol 1's observation and reference arrive before symbol 0's reference,
  // so symbol 1 is estimated first and must still leave second.
  task automatic test_order();
    start_test("order");
    configure(1'b1);
    push_symbol(RX, 0, t0(0), 792, 1'b1, FE_STEP);
    push_symbol(OBS, 0, t0(0) + 20, 480, 1'b1, FE_STEP);
    push_symbol(LKG, 0, t0(0) + 50, 412, 1'b1, TX_STEP);
    push_symbol(OBS, 1, t0(0) + 5000, 480, 1'b1, FE_STEP);
    push_symbol(REF, 1, t0(0) + 5100, 240, 1'b1, TX_STEP);
    push_symbol(REF, 0, t0(0) + 9500, 240, 1'b1, 1000);
    push_symbol(RX, 1, t0(1), 792, 1'b1, FE_STEP);
    push_symbol(LKG, 1, t0(1) + 50, 412, 1'b1, TX_STEP);
    push_aligned(2, t0(2));
    expect_job(0, 1'b1);
    expect_job(1, 1'b1);
    expect_job(2, 1'b1);
    wait_until(t0(2) + 30000);
    finish_test(3, 3, 0, 0, 0);
  endtask

  string only;

  initial begin
    rst = 1'b1;
    fe_cut = 1'b0;
    cfg_valid = 1'b0;
    cfg_en = 1'b0;
    cycle = 0;
    tests_passed = 0;
    tests_failed = 0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", only)) begin
      only = "all";
    end
    if ((only == "all") || (only == "aligned")) test_aligned();
    if ((only == "all") || (only == "tx_lead")) test_tx_lead();
    if ((only == "all") || (only == "missing_partner")) test_missing_partner();
    if ((only == "all") || (only == "wrong_counts")) test_wrong_counts();
    if ((only == "all") || (only == "fe_cut")) test_fe_cut();
    if ((only == "all") || (only == "stale")) test_stale();
    if ((only == "all") || (only == "idle")) test_idle();
    if ((only == "all") || (only == "disabled")) test_disabled();
    if ((only == "all") || (only == "late_estimate")) test_late_estimate();
    if ((only == "all") || (only == "order")) test_order();
    $display("sequencer: %0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) begin
      $error("sequencer unit tests failed");
    end
    $finish;
  end

endmodule
