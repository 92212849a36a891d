// Symbol sequencer: pairs the four input streams by index into three contexts,
// one for each ring slot, and decides what each symbol becomes. A context opens
// at the first beat of any of its streams (it then holds a slot and an obs/ref
// buffer), takes its configuration at its first receive beat (T0), and is
// decided uncancelled by a bad or late partner, a late estimate or EN = 0. The
// estimator runs for the oldest context with its observation and reference
// stored, and jobs leave in the order of T0, so the uplink sees receive order.
module sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        fe_cut,

  // receive and observation FIFOs
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [31:0] rx_data,
  input  logic        rx_last,
  input  logic [3:0]  rx_user,
  input  logic        obs_valid,
  output logic        obs_ready,
  input  logic [31:0] obs_data,
  input  logic        obs_last,
  input  logic [3:0]  obs_user,

  // transmit ingress
  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [63:0] ref_data,
  input  logic        ref_last,
  input  logic [3:0]  ref_user,
  input  logic        lkg_valid,
  output logic        lkg_ready,
  input  logic [63:0] lkg_data,
  input  logic        lkg_last,
  input  logic [3:0]  lkg_user,

  // ring writers
  output logic        rx_wr_valid,
  output logic [1:0]  rx_wr_slot,
  output logic        rx_wr_first,
  output logic [31:0] rx_wr_bin,
  output logic        lkg_wr_valid,
  output logic [1:0]  lkg_wr_slot,
  output logic        lkg_wr_first,
  output logic [63:0] lkg_wr_data,

  // obs/ref buffer writers
  output logic        obs_wr_valid,
  output logic        obs_wr_buf,
  output logic        obs_wr_first,
  output logic [31:0] obs_wr_bin,
  output logic        ref_wr_valid,
  output logic        ref_wr_buf,
  output logic        ref_wr_first,
  output logic [63:0] ref_wr_data,

  // estimator
  output logic        est_start,
  output logic        est_buf,
  output logic [1:0]  est_slot,
  input  logic        est_busy,
  input  logic        est_done,

  // convolution path
  output logic        job_start,
  output logic [1:0]  job_slot,
  output logic        job_cancel,
  output logic [3:0]  job_index,
  input  logic        job_busy,
  input  logic        job_done,

  // configuration
  input  logic        cfg_valid,
  input  logic        cfg_en,

  // status
  output logic        core_idle,
  output logic [1:0]  cfg_seq,
  output logic [15:0] sym_out,
  output logic [15:0] sym_cancelled,
  output logic [15:0] err_rx,
  output logic [15:0] err_partner,
  output logic [15:0] err_stale
);

  localparam int RX = 0;
  localparam int OBS = 1;
  localparam int REF = 2;
  localparam int LKG = 3;

  localparam int TIMER_BITS = 15;
  localparam logic [TIMER_BITS-1:0] TIMER_MAX = '1;

  // Deadlines in clk_core cycles from T0 or, for a stale context, from its
  // opening. The slot timer reads k in cycle T0 + k. An end is seen one cycle
  // after its last beat, so the partner check waits one cycle more than the
  // estimate check to count a tlast taken exactly at T0 + 10,034.
  localparam int PARTNER_CYCLES = 10034;
  localparam int ESTIMATE_CYCLES = 20068;
  localparam int STALE_CYCLES = 20068;
  localparam int IDLE_CYCLES = 20068;
  localparam logic [TIMER_BITS-1:0] PARTNER_DUE = TIMER_BITS'(PARTNER_CYCLES + 1);
  localparam logic [TIMER_BITS-1:0] ESTIMATE_DUE = TIMER_BITS'(ESTIMATE_CYCLES);
  localparam logic [TIMER_BITS-1:0] STALE_DUE = TIMER_BITS'(STALE_CYCLES - 1);
  localparam logic [TIMER_BITS-1:0] IDLE_DUE = TIMER_BITS'(IDLE_CYCLES - 1);

  // framer handshakes, one row per stream
  logic [3:0]       start_request;
  logic [3:0]       start_index [4];
  logic [3:0]       start_grant;
  logic [3:0]       start_keep;
  logic [1:0]       start_slot [4];
  logic [1:0]       start_target [4];
  logic [2:0]       slot_kill [4];
  logic [3:0]       end_valid;
  logic [3:0]       end_complete;
  logic [1:0]       end_slot [4];
  logic [2:0]       pending [4];
  logic [3:0]       held;
  logic [3:0]       taken;
  logic [1:0]       obs_target;
  logic [1:0]       ref_target;

  stream_framer #(
    .WIDTH (32),
    .BEATS (792)
  ) u_rx_framer (
    .clk           (clk),
    .rst           (rst),
    .cut           (fe_cut),
    .s_valid       (rx_valid),
    .s_ready       (rx_ready),
    .s_data        (rx_data),
    .s_last        (rx_last),
    .s_user        (rx_user),
    .held          (held[RX]),
    .taken         (taken[RX]),
    .start_request (start_request[RX]),
    .start_index   (start_index[RX]),
    .start_grant   (start_grant[RX]),
    .start_keep    (start_keep[RX]),
    .start_slot    (start_slot[RX]),
    .start_target  (start_target[RX]),
    .slot_kill     (slot_kill[RX]),
    .end_valid     (end_valid[RX]),
    .end_complete  (end_complete[RX]),
    .end_slot      (end_slot[RX]),
    .pending       (pending[RX]),
    .m_valid       (rx_wr_valid),
    .m_target      (rx_wr_slot),
    .m_first       (rx_wr_first),
    .m_data        (rx_wr_bin)
  );

  stream_framer #(
    .WIDTH (32),
    .BEATS (480)
  ) u_obs_framer (
    .clk           (clk),
    .rst           (rst),
    .cut           (fe_cut),
    .s_valid       (obs_valid),
    .s_ready       (obs_ready),
    .s_data        (obs_data),
    .s_last        (obs_last),
    .s_user        (obs_user),
    .held          (held[OBS]),
    .taken         (taken[OBS]),
    .start_request (start_request[OBS]),
    .start_index   (start_index[OBS]),
    .start_grant   (start_grant[OBS]),
    .start_keep    (start_keep[OBS]),
    .start_slot    (start_slot[OBS]),
    .start_target  (start_target[OBS]),
    .slot_kill     (slot_kill[OBS]),
    .end_valid     (end_valid[OBS]),
    .end_complete  (end_complete[OBS]),
    .end_slot      (end_slot[OBS]),
    .pending       (pending[OBS]),
    .m_valid       (obs_wr_valid),
    .m_target      (obs_target),
    .m_first       (obs_wr_first),
    .m_data        (obs_wr_bin)
  );

  // The transmit framers take straight from the port skid buffers, so a
  // stream that waits for a context holds only the two beats seen at the port.
  stream_framer #(
    .WIDTH      (64),
    .BEATS      (240),
    .INPUT_SKID (1'b0)
  ) u_ref_framer (
    .clk           (clk),
    .rst           (rst),
    .cut           (1'b0),
    .s_valid       (ref_valid),
    .s_ready       (ref_ready),
    .s_data        (ref_data),
    .s_last        (ref_last),
    .s_user        (ref_user),
    .held          (held[REF]),
    .taken         (taken[REF]),
    .start_request (start_request[REF]),
    .start_index   (start_index[REF]),
    .start_grant   (start_grant[REF]),
    .start_keep    (start_keep[REF]),
    .start_slot    (start_slot[REF]),
    .start_target  (start_target[REF]),
    .slot_kill     (slot_kill[REF]),
    .end_valid     (end_valid[REF]),
    .end_complete  (end_complete[REF]),
    .end_slot      (end_slot[REF]),
    .pending       (pending[REF]),
    .m_valid       (ref_wr_valid),
    .m_target      (ref_target),
    .m_first       (ref_wr_first),
    .m_data        (ref_wr_data)
  );

  stream_framer #(
    .WIDTH      (64),
    .BEATS      (412),
    .INPUT_SKID (1'b0)
  ) u_lkg_framer (
    .clk           (clk),
    .rst           (rst),
    .cut           (1'b0),
    .s_valid       (lkg_valid),
    .s_ready       (lkg_ready),
    .s_data        (lkg_data),
    .s_last        (lkg_last),
    .s_user        (lkg_user),
    .held          (held[LKG]),
    .taken         (taken[LKG]),
    .start_request (start_request[LKG]),
    .start_index   (start_index[LKG]),
    .start_grant   (start_grant[LKG]),
    .start_keep    (start_keep[LKG]),
    .start_slot    (start_slot[LKG]),
    .start_target  (start_target[LKG]),
    .slot_kill     (slot_kill[LKG]),
    .end_valid     (end_valid[LKG]),
    .end_complete  (end_complete[LKG]),
    .end_slot      (end_slot[LKG]),
    .pending       (pending[LKG]),
    .m_valid       (lkg_wr_valid),
    .m_target      (lkg_wr_slot),
    .m_first       (lkg_wr_first),
    .m_data        (lkg_wr_data)
  );

  assign obs_wr_buf = obs_target[0];
  assign ref_wr_buf = ref_target[0];

  // configuration
  logic       enabled_q;
  logic [1:0] cfg_seq_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enabled_q <= 1'b0;
      cfg_seq_q <= '0;
    end else if (cfg_valid) begin
      enabled_q <= cfg_en;
      cfg_seq_q <= cfg_seq_q + 2'd1;
    end
  end

  assign cfg_seq = cfg_seq_q;

  // receive idle
  logic                  idle_q;
  logic [TIMER_BITS-1:0] idle_count_q;
  logic                  receive_present;

  assign receive_present = rx_valid | held[RX];

  always_ff @(posedge clk) begin
    if (rst || fe_cut) begin
      idle_q <= 1'b1;
      idle_count_q <= '0;
    end else if (taken[RX]) begin
      idle_q <= 1'b0;
      idle_count_q <= '0;
    end else if (receive_present) begin
      idle_count_q <= '0;
    end else if (idle_count_q == IDLE_DUE) begin
      idle_q <= 1'b1;
    end else begin
      idle_count_q <= idle_count_q + TIMER_BITS'(1);
    end
  end

  // context state, indexed by slot
  logic [2:0]            slot_live_q;
  logic [3:0]            slot_index_q [3];
  logic [3:0]            slot_started_q [3];
  logic [3:0]            slot_complete_q [3];
  logic [2:0]            slot_enabled_q;
  logic [2:0]            slot_decided_q;
  logic [2:0]            slot_failed_q;
  logic [2:0]            slot_estimating_q;
  logic [2:0]            slot_estimated_q;
  logic [2:0]            slot_has_buffer_q;
  logic [2:0]            slot_buffer_q;
  logic [2:0]            slot_in_job_q;
  logic [TIMER_BITS-1:0] slot_timer_q [3];
  logic [2:0]            partner_due_q;
  logic [2:0]            estimate_due_q;
  logic [2:0]            stale_due_q;
  logic [2:0]            elder_q [3];
  logic [2:0]            receive_elder_q [3];

  logic [2:0]            has_receive;
  logic [2:0]            discard_stale;
  logic [2:0]            discard_idle;
  logic [2:0]            discard_receive;
  logic [2:0]            discard;
  logic                  job_finish;
  logic [2:0]            finish_slot;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      has_receive[c] = slot_started_q[c][RX];
      discard_stale[c] = slot_live_q[c] & ~has_receive[c] & stale_due_q[c];
      discard_idle[c] = slot_live_q[c] & ~has_receive[c] & idle_q;
      discard_receive[c] = slot_live_q[c] & end_valid[RX] & ~end_complete[RX] & (end_slot[RX] == c[1:0]);
    end
  end

  assign discard = discard_stale | discard_idle | discard_receive;

  // beats of a discarded context stop at once, and so do partner beats of a
  // context decided uncancelled
  assign slot_kill[RX] = discard;
  assign slot_kill[OBS] = discard | slot_decided_q;
  assign slot_kill[REF] = discard | slot_decided_q;
  assign slot_kill[LKG] = discard | slot_decided_q;

  // buffer ownership
  logic                  est_active_q;
  logic                  est_valid_q;
  logic                  est_start_q;
  logic                  est_buffer_q;
  logic [1:0]            est_slot_q;
  logic [1:0]            buffer_busy;
  logic                  free_buffer;
  logic                  buffer_available;
  logic [1:0]            free_slot;
  logic                  slot_available;

  always_comb begin
    buffer_busy = '0;
    for (int c = 0; c < 3; c++) begin
      if (slot_live_q[c] && slot_has_buffer_q[c]) begin
        buffer_busy[slot_buffer_q[c]] = 1'b1;
      end
    end
    if (est_active_q) begin
      buffer_busy[est_buffer_q] = 1'b1;
    end
  end

  assign buffer_available = ~&buffer_busy;
  assign free_buffer = buffer_busy[0];

  assign slot_available = ~&slot_live_q;
  assign free_slot = ~slot_live_q[0] ? 2'd0 : (~slot_live_q[1] ? 2'd1 : 2'd2);

  // pairing of symbol starts
  logic [2:0] candidate [4];
  logic [2:0] chosen [4];
  logic [3:0] found;
  logic [1:0] join_slot [4];
  logic [3:0] drop;
  logic [3:0] want_open;
  logic [3:0] open_grant;
  logic [3:0] same_index [4];
  logic [3:0] open_member;
  logic [3:0] join_keep;
  logic       open_any;
  logic [3:0] open_index;
  logic [2:0] joined [4];
  logic [2:0] opened;
  logic [2:0] receive_start;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 3; c++) begin
        candidate[s][c] = slot_live_q[c] & ~discard[c] & ~slot_started_q[c][s] & (slot_index_q[c] == start_index[s]);
      end
      for (int c = 0; c < 3; c++) begin
        chosen[s][c] = candidate[s][c] & ~|(candidate[s] & elder_q[c]);
      end
      found[s] = |candidate[s];
      join_slot[s] = chosen[s][1] ? 2'd1 : (chosen[s][2] ? 2'd2 : 2'd0);
    end
  end

  always_comb begin
    drop[RX] = 1'b0;
    for (int s = 1; s < 4; s++) begin
      drop[s] = idle_q | ~enabled_q;
    end
  end

  // A partner that joins a decided context is dropped from its first beat.
  // The kill stops only the later beats, and the first would otherwise reach
  // a buffer that a newer symbol may own, or restart a ring slot's settling.
  always_comb begin
    join_keep[RX] = 1'b1;
    join_keep[LKG] = ~slot_decided_q[join_slot[LKG]];
    join_keep[OBS] = slot_has_buffer_q[join_slot[OBS]];
    join_keep[REF] = slot_has_buffer_q[join_slot[REF]];
  end

  // one context opens a cycle, receive first
  assign want_open = start_request & ~drop & ~found;

  always_comb begin
    open_grant = '0;
    if (slot_available && buffer_available) begin
      for (int s = 3; s >= 0; s--) begin
        if (want_open[s]) begin
          open_grant = '0;
          open_grant[s] = 1'b1;
        end
      end
    end
  end

  assign open_any = |open_grant;

  // A stream that starts the same index as the opener in the same cycle joins
  // the new context at once. Waiting a cycle instead would leave a bubble in a
  // transmit stream that arrives at one beat a cycle.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        same_index[s][t] = (s != t) && (start_index[s] == start_index[t]);
      end
      open_member[s] = open_grant[s] | (want_open[s] & |(open_grant & same_index[s]));
    end
  end

  always_comb begin
    open_index = start_index[LKG];
    for (int s = 2; s >= 0; s--) begin
      if (open_grant[s]) begin
        open_index = start_index[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      start_grant[s] = start_request[s] & (drop[s] | found[s] | open_member[s]);
      start_keep[s] = ~drop[s] & (~found[s] | join_keep[s]);
      start_slot[s] = found[s] ? join_slot[s] : free_slot;
      start_target[s] = start_slot[s];
    end
    start_target[OBS] = {1'b0, found[OBS] ? slot_buffer_q[join_slot[OBS]] : free_buffer};
    start_target[REF] = {1'b0, found[REF] ? slot_buffer_q[join_slot[REF]] : free_buffer};
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      joined[s] = (start_request[s] & ~drop[s]) ? chosen[s] : 3'b000;
    end
    for (int c = 0; c < 3; c++) begin
      opened[c] = open_any & (free_slot == c[1:0]);
      receive_start[c] = joined[RX][c] | (open_member[RX] & (free_slot == c[1:0]));
    end
  end

  // decisions
  logic [2:0] partner_bad;
  logic [2:0] partner_good [4];
  logic [2:0] partner_late;
  logic [2:0] estimate_late;
  logic [2:0] disabled_start;
  logic [2:0] fail;
  logic [2:0] decide;
  logic [2:0] receive_good;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      partner_bad[c] = 1'b0;
      for (int s = 1; s < 4; s++) begin
        partner_good[s][c] = end_valid[s] & end_complete[s] & (end_slot[s] == c[1:0]);
        if (end_valid[s] && !end_complete[s] && (end_slot[s] == c[1:0])) begin
          partner_bad[c] = 1'b1;
        end
      end
      partner_good[RX][c] = 1'b0;
      receive_good[c] = end_valid[RX] & end_complete[RX] & (end_slot[RX] == c[1:0]);
      partner_late[c] = partner_due_q[c] & has_receive[c] & slot_enabled_q[c] & ~slot_decided_q[c] & ~slot_in_job_q[c]
                      & ~(slot_complete_q[c][OBS] & slot_complete_q[c][REF] & slot_complete_q[c][LKG]);
      estimate_late[c] = estimate_due_q[c] & has_receive[c] & slot_enabled_q[c] & ~slot_decided_q[c] & ~slot_in_job_q[c]
                       & ~slot_estimated_q[c];
      disabled_start[c] = joined[RX][c] & ~enabled_q;
      fail[c] = partner_bad[c] | partner_late[c] | estimate_late[c];
      decide[c] = fail[c] | disabled_start[c];
    end
  end

  // estimator start
  logic [3:0] buffer_quiet_q [2];
  logic [1:0] buffer_settled;
  logic [2:0] est_candidate;
  logic [2:0] est_chosen;
  logic [1:0] est_pick;
  logic [2:0] est_slot_bit;
  logic       est_fire;
  logic       est_finish;
  logic [2:0] est_finish_slot;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_settled[b] = buffer_quiet_q[b][2] & ~pending[OBS][b] & ~pending[REF][b];
    end
    for (int c = 0; c < 3; c++) begin
      est_candidate[c] = slot_live_q[c] & ~discard[c] & ~slot_decided_q[c] & ~slot_estimating_q[c] & slot_has_buffer_q[c]
                       & slot_complete_q[c][OBS] & slot_complete_q[c][REF] & buffer_settled[slot_buffer_q[c]];
    end
    for (int c = 0; c < 3; c++) begin
      est_chosen[c] = est_candidate[c] & ~|(est_candidate & elder_q[c]);
    end
  end

  assign est_pick = est_chosen[1] ? 2'd1 : (est_chosen[2] ? 2'd2 : 2'd0);
  assign est_slot_bit = 3'b001 << est_slot_q;
  assign est_fire = |est_candidate & ~est_active_q & ~est_busy;
  assign est_finish = est_done & est_active_q;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      est_finish_slot[c] = est_finish & est_valid_q & (est_slot_q == c[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_start_q <= 1'b0;
      est_active_q <= 1'b0;
      est_valid_q <= 1'b0;
      est_buffer_q <= 1'b0;
      est_slot_q <= '0;
    end else begin
      est_start_q <= est_fire;
      if (est_fire) begin
        est_active_q <= 1'b1;
        est_valid_q <= 1'b1;
        est_buffer_q <= slot_buffer_q[est_pick];
        est_slot_q <= est_pick;
      end else begin
        if (est_finish) begin
          est_active_q <= 1'b0;
        end
        if (|((discard | finish_slot) & est_slot_bit)) begin
          est_valid_q <= 1'b0;
        end
      end
    end
  end

  assign est_start = est_start_q;
  assign est_buf = est_buffer_q;
  assign est_slot = est_slot_q;

  // job start, head of the receive order only
  logic [3:0] ring_quiet_q [3];
  logic [2:0] ring_settled;
  logic [2:0] head;
  logic [2:0] job_candidate;
  logic [1:0] job_pick;
  logic [2:0] job_slot_bit;
  logic       job_fire;
  logic       job_start_q;
  logic       job_active_q;
  logic [1:0] job_slot_q;
  logic       job_cancel_q;
  logic [3:0] job_index_q;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      ring_settled[c] = ring_quiet_q[c][2] & ~pending[RX][c] & ~pending[LKG][c];
      head[c] = slot_live_q[c] & has_receive[c] & ~|(slot_live_q & has_receive & receive_elder_q[c]);
      job_candidate[c] = head[c] & ~discard[c] & ~slot_in_job_q[c] & slot_complete_q[c][RX] & ring_settled[c]
                       & (slot_decided_q[c] | (slot_enabled_q[c] & slot_estimated_q[c] & slot_complete_q[c][LKG]));
    end
  end

  assign job_pick = job_candidate[1] ? 2'd1 : (job_candidate[2] ? 2'd2 : 2'd0);
  assign job_slot_bit = 3'b001 << job_slot_q;
  assign job_fire = |job_candidate & ~job_active_q & ~job_busy;
  assign job_finish = job_done & job_active_q;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      finish_slot[c] = job_finish & (job_slot_q == c[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_start_q <= 1'b0;
      job_active_q <= 1'b0;
      job_slot_q <= '0;
      job_cancel_q <= 1'b0;
      job_index_q <= '0;
    end else begin
      job_start_q <= job_fire;
      if (job_fire) begin
        job_active_q <= 1'b1;
        job_slot_q <= job_pick;
        job_cancel_q <= ~slot_decided_q[job_pick];
        job_index_q <= slot_index_q[job_pick];
      end else if (job_finish) begin
        job_active_q <= 1'b0;
      end
    end
  end

  assign job_start = job_start_q;
  assign job_slot = job_slot_q;
  assign job_cancel = job_cancel_q;
  assign job_index = job_index_q;

  // writes settle for four cycles before a unit reads them
  logic [2:0] ring_write;
  logic [1:0] buffer_write;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      ring_write[c] = (rx_wr_valid & (rx_wr_slot == c[1:0])) | (lkg_wr_valid & (lkg_wr_slot == c[1:0]));
    end
    for (int b = 0; b < 2; b++) begin
      buffer_write[b] = (obs_wr_valid & (obs_wr_buf == b[0])) | (ref_wr_valid & (ref_wr_buf == b[0]));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (rst || ring_write[c]) begin
        ring_quiet_q[c] <= '0;
      end else if (!ring_quiet_q[c][2]) begin
        ring_quiet_q[c] <= ring_quiet_q[c] + 4'd1;
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (rst || buffer_write[b]) begin
        buffer_quiet_q[b] <= '0;
      end else if (!buffer_quiet_q[b][2]) begin
        buffer_quiet_q[b] <= buffer_quiet_q[b] + 4'd1;
      end
    end
  end

  // context update
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (rst || discard[c] || finish_slot[c]) begin
        slot_live_q[c] <= 1'b0;
        slot_started_q[c] <= '0;
        slot_complete_q[c] <= '0;
        slot_enabled_q[c] <= 1'b0;
        slot_decided_q[c] <= 1'b0;
        slot_failed_q[c] <= 1'b0;
        slot_estimating_q[c] <= 1'b0;
        slot_estimated_q[c] <= 1'b0;
        slot_has_buffer_q[c] <= 1'b0;
        slot_in_job_q[c] <= 1'b0;
        slot_timer_q[c] <= '0;
        partner_due_q[c] <= 1'b0;
        estimate_due_q[c] <= 1'b0;
        stale_due_q[c] <= 1'b0;
      end else if (opened[c]) begin
        slot_live_q[c] <= 1'b1;
        slot_index_q[c] <= open_index;
        slot_started_q[c] <= open_member;
        slot_complete_q[c] <= '0;
        slot_enabled_q[c] <= open_member[RX] & enabled_q;
        slot_decided_q[c] <= open_member[RX] & ~enabled_q;
        slot_failed_q[c] <= 1'b0;
        slot_estimating_q[c] <= 1'b0;
        slot_estimated_q[c] <= 1'b0;
        slot_has_buffer_q[c] <= ~(open_member[RX] & ~enabled_q);
        slot_buffer_q[c] <= free_buffer;
        slot_in_job_q[c] <= 1'b0;
        slot_timer_q[c] <= TIMER_BITS'(1);
        partner_due_q[c] <= 1'b0;
        estimate_due_q[c] <= 1'b0;
        stale_due_q[c] <= 1'b0;
      end else if (slot_live_q[c]) begin
        for (int s = 0; s < 4; s++) begin
          if (joined[s][c]) begin
            slot_started_q[c][s] <= 1'b1;
          end
          if (partner_good[s][c]) begin
            slot_complete_q[c][s] <= 1'b1;
          end
        end
        if (receive_good[c]) begin
          slot_complete_q[c][RX] <= 1'b1;
        end

        // T0 restarts the timer
        if (joined[RX][c]) begin
          slot_enabled_q[c] <= enabled_q;
          slot_timer_q[c] <= TIMER_BITS'(1);
          partner_due_q[c] <= 1'b0;
          estimate_due_q[c] <= 1'b0;
          stale_due_q[c] <= 1'b0;
        end else begin
          if (slot_timer_q[c] != TIMER_MAX) begin
            slot_timer_q[c] <= slot_timer_q[c] + TIMER_BITS'(1);
          end
          partner_due_q[c] <= slot_timer_q[c] == PARTNER_DUE;
          estimate_due_q[c] <= slot_timer_q[c] == ESTIMATE_DUE;
          stale_due_q[c] <= slot_timer_q[c] == STALE_DUE;
        end

        if (fail[c]) begin
          slot_failed_q[c] <= 1'b1;
        end
        if (decide[c]) begin
          slot_decided_q[c] <= 1'b1;
          slot_has_buffer_q[c] <= 1'b0;
        end
        if (est_fire && (est_pick == c[1:0])) begin
          slot_estimating_q[c] <= 1'b1;
        end
        if (est_finish_slot[c]) begin
          slot_estimated_q[c] <= ~decide[c];
          slot_has_buffer_q[c] <= 1'b0;
        end
        if (job_fire && (job_pick == c[1:0])) begin
          slot_in_job_q[c] <= 1'b1;
        end
      end
    end
  end

  // A decided context never holds a buffer, which is all that keeps the
  // beats of a late observation or reference out of a buffer given away.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(|(slot_decided_q & slot_has_buffer_q)));
    end
  end

  // age of each context among the others, by opening and by T0
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (rst) begin
        elder_q[c] <= '0;
        receive_elder_q[c] <= '0;
      end else begin
        for (int d = 0; d < 3; d++) begin
          if (opened[d] || receive_start[d]) begin
            receive_elder_q[c][d] <= 1'b0;
          end
          if (opened[d]) begin
            elder_q[c][d] <= 1'b0;
          end
        end
        if (opened[c]) begin
          elder_q[c] <= slot_live_q;
        end
        if (receive_start[c]) begin
          receive_elder_q[c] <= slot_live_q & has_receive;
        end
      end
    end
  end

  // counters, a cycle after their events
  logic [15:0] sym_out_q;
  logic [15:0] sym_cancelled_q;
  logic [15:0] err_rx_q;
  logic [15:0] err_partner_q;
  logic [15:0] err_stale_q;
  logic [2:0]  stale_or_idle;
  logic        count_out_q;
  logic        count_cancelled_q;
  logic        count_partner_q;
  logic        count_receive_q;
  logic [1:0]  count_stale_q;
  logic        core_idle_q;

  assign stale_or_idle = discard_stale | discard_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_out_q <= 1'b0;
      count_cancelled_q <= 1'b0;
      count_partner_q <= 1'b0;
      count_receive_q <= 1'b0;
      count_stale_q <= '0;
    end else begin
      count_out_q <= job_finish;
      count_cancelled_q <= job_finish & job_cancel_q;
      count_partner_q <= job_finish & ~job_cancel_q & |(slot_failed_q & slot_enabled_q & job_slot_bit);
      count_receive_q <= |discard_receive;
      count_stale_q <= {1'b0, stale_or_idle[0]} + {1'b0, stale_or_idle[1]} + {1'b0, stale_or_idle[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sym_out_q <= '0;
      sym_cancelled_q <= '0;
      err_rx_q <= '0;
      err_partner_q <= '0;
      err_stale_q <= '0;
      core_idle_q <= 1'b1;
    end else begin
      sym_out_q <= sym_out_q + {15'd0, count_out_q};
      sym_cancelled_q <= sym_cancelled_q + {15'd0, count_cancelled_q};
      err_rx_q <= err_rx_q + {15'd0, count_receive_q};
      err_partner_q <= err_partner_q + {15'd0, count_partner_q};
      err_stale_q <= err_stale_q + {14'd0, count_stale_q};
      core_idle_q <= ~enabled_q & ~|(slot_live_q & has_receive & slot_enabled_q);
    end
  end

  assign core_idle = core_idle_q;
  assign sym_out = sym_out_q;
  assign sym_cancelled = sym_cancelled_q;
  assign err_rx = err_rx_q;
  assign err_partner = err_partner_q;
  assign err_stale = err_stale_q;

endmodule
