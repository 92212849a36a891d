// Symbol framing of one input stream, between its source and its writer.
// A beat that opens a symbol waits at the head until the pairing logic grants it
// a slot (or tells us to drop the symbol). Later beats follow the open symbol
// until tlast, a change of index or a cut, and only the first BEATS of a kept
// symbol go on to the writer. Each end is reported a cycle later with whether
// the symbol was complete.
module stream_framer #(
  parameter int WIDTH = 32,
  parameter int BEATS = 792,
  parameter bit INPUT_SKID = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             cut,

  // stream in
  input  logic             s_valid,
  output logic             s_ready,
  input  logic [WIDTH-1:0] s_data,
  input  logic             s_last,
  input  logic [3:0]       s_user,

  // head status
  output logic             held,
  output logic             taken,

  // symbol start, answered by the pairing logic in the same cycle
  output logic             start_request,
  output logic [3:0]       start_index,
  input  logic             start_grant,
  input  logic             start_keep,
  input  logic [1:0]       start_slot,
  input  logic [1:0]       start_target,

  // slots whose beats must no longer reach the writer
  input  logic [2:0]       slot_kill,

  // symbol end
  output logic             end_valid,
  output logic             end_complete,
  output logic [1:0]       end_slot,

  // kept beats not yet written, by target
  output logic [2:0]       pending,

  // writer
  output logic             m_valid,
  output logic [1:0]       m_target,
  output logic             m_first,
  output logic [WIDTH-1:0] m_data
);

  localparam int COUNT_BITS = $clog2(BEATS + 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(BEATS);
  localparam logic [COUNT_BITS-1:0] LAST_COUNT = COUNT_BITS'(BEATS - 1);

  // input skid buffer, emptied by a cut
  logic                  flush;
  logic                  head_valid;
  logic [WIDTH+4:0]      head;
  logic                  head_last;
  logic [3:0]            head_user;
  logic [WIDTH-1:0]      head_data;
  logic                  take;

  assign flush = rst | cut;

  if (INPUT_SKID) begin : g_skid
    axis_skid #(
      .WIDTH (WIDTH + 5)
    ) u_input (
      .clk     (clk),
      .rst     (flush),
      .s_valid (s_valid),
      .s_ready (s_ready),
      .s_data  ({s_last, s_user, s_data}),
      .m_valid (head_valid),
      .m_ready (take),
      .m_data  (head)
    );
  end else begin : g_direct
    assign head_valid = s_valid;
    assign head = {s_last, s_user, s_data};
    assign s_ready = take;
  end

  assign head_last = head[WIDTH+4];
  assign head_user = head[WIDTH+3:WIDTH];
  assign head_data = head[WIDTH-1:0];

  // framing state
  logic                  open_q;
  logic [3:0]            index_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  keep_q;
  logic [1:0]            slot_q;
  logic [1:0]            target_q;

  logic                  present;
  logic                  opening;
  logic                  index_change;
  logic                  continuing;
  logic                  keep_now;
  logic                  counting;
  logic                  forward;
  logic                  push;
  logic                  kept;
  logic                  end_now;
  logic                  complete_now;
  logic [1:0]            end_slot_now;

  assign present = head_valid & ~cut;
  assign opening = present & ~open_q;
  assign index_change = present & open_q & (head_user != index_q);
  assign continuing = present & open_q & (head_user == index_q);
  assign keep_now = keep_q & ~|(slot_kill & (3'b001 << slot_q));
  assign counting = count_q != FULL_COUNT;

  assign start_request = opening;
  assign start_index = head_user;

  assign take = continuing | (start_request & start_grant);
  assign forward = opening ? start_keep : (keep_now & counting);
  assign push = take & forward;

  assign held = head_valid;
  assign taken = take;

  // end of a symbol: tlast, change of index or cut
  assign kept = opening ? start_keep : keep_now;
  assign end_now = (take & head_last & kept) | (index_change & keep_now) | (cut & open_q & keep_now);
  assign complete_now = take & head_last & continuing & keep_now & (count_q == LAST_COUNT);
  assign end_slot_now = opening ? start_slot : slot_q;

  always_ff @(posedge clk) begin
    if (flush) begin
      open_q <= 1'b0;
      keep_q <= 1'b0;
    end else begin
      keep_q <= keep_now;
      if (index_change) begin
        open_q <= 1'b0;
      end
      if (take) begin
        open_q <= ~head_last;
        if (opening) begin
          keep_q <= start_keep;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index_q <= '0;
      count_q <= '0;
      slot_q <= '0;
      target_q <= '0;
    end else if (take) begin
      if (opening) begin
        index_q <= head_user;
        count_q <= COUNT_BITS'(1);
        slot_q <= start_slot;
        target_q <= start_target;
      end else if (counting) begin
        count_q <= count_q + COUNT_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
      end_complete <= 1'b0;
      end_slot <= '0;
    end else begin
      end_valid <= end_now;
      end_complete <= complete_now;
      end_slot <= end_slot_now;
    end
  end

  // output register to the writer
  // The writer never refuses a beat, so the register holds each beat for one
  // cycle. It loads every cycle, so the take decision drives only the valid.
  logic             out_valid_q;
  logic [1:0]       out_target_q;
  logic             out_first_q;
  logic [WIDTH-1:0] out_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    out_target_q <= opening ? start_target : target_q;
    out_first_q <= opening;
    out_data_q <= head_data;
  end

  assign m_valid = out_valid_q;
  assign m_target = out_target_q;
  assign m_first = out_first_q;
  assign m_data = out_data_q;

  assign pending = out_valid_q ? 3'b001 << out_target_q : 3'b000;

endmodule
