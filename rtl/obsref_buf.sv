// Observation and reference buffers
//
// Two single-port buffers hold one symbol's observation (words 0 to 119) and
// reference (words 128 to 247), four bins a word. Each stream packs its beats
// into a word and parks it in a one-word holding register, and the holding
// registers take turns on the buffer's port, after any estimator read. The
// reference energy of each buffer is summed exactly as its beats are taken.
module obsref_buf (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         obs_wr_valid,
  input  logic         obs_wr_buf,
  input  logic         obs_wr_first,
  input  logic [31:0]  obs_wr_bin,

  input  logic         ref_wr_valid,
  input  logic         ref_wr_buf,
  input  logic         ref_wr_first,
  input  logic [63:0]  ref_wr_data,

  input  logic         rd_en,
  input  logic         rd_buf,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,

  output logic [39:0]  rd_energy
);

  logic gclk;
  logic gate_en;

  logic         obs_take;
  logic [1:0]   obs_slot;
  logic [6:0]   obs_word;
  logic [1:0]   obs_slot_q;
  logic [6:0]   obs_word_q;
  logic [95:0]  obs_bins_q;
  logic         obs_hold_valid_q;
  logic         obs_hold_buf_q;
  logic [6:0]   obs_hold_word_q;
  logic [127:0] obs_hold_data_q;
  logic         obs_grant;

  logic         ref_take;
  logic         ref_slot;
  logic [6:0]   ref_word;
  logic         ref_slot_q;
  logic [6:0]   ref_word_q;
  logic [63:0]  ref_half_q;
  logic         ref_hold_valid_q;
  logic         ref_hold_buf_q;
  logic [6:0]   ref_hold_word_q;
  logic [127:0] ref_hold_data_q;
  logic         ref_grant;

  logic         beat_valid_q;
  logic         beat_buf_q;
  logic         beat_first_q;
  logic [63:0]  beat_data_q;
  logic         square_valid_q;
  logic         square_buf_q;
  logic         square_first_q;
  logic [30:0]  square_q [4];
  logic         sum_valid_q;
  logic         sum_buf_q;
  logic         sum_first_q;
  logic [32:0]  sum_q;
  logic [39:0]  energy_q [2];

  logic         mem_ce [2];
  logic         mem_we [2];
  logic [7:0]   mem_addr [2];
  logic [127:0] mem_wdata [2];
  logic [127:0] mem_rdata [2];
  logic         rd_buf_q;

  // Write side clock, running while any beat, word or energy term is in flight
  assign gate_en = rst
                 | obs_wr_valid
                 | ref_wr_valid
                 | obs_hold_valid_q
                 | ref_hold_valid_q
                 | beat_valid_q
                 | square_valid_q
                 | sum_valid_q
                 | rd_en;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // Observation packing, one bin a beat
  assign obs_take = obs_wr_valid;
  assign obs_slot = obs_wr_first ? 2'd0 : obs_slot_q;
  assign obs_word = obs_wr_first ? 7'd0 : obs_word_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      obs_slot_q <= '0;
      obs_word_q <= '0;
      obs_hold_valid_q <= 1'b0;
    end else begin
      if (obs_grant) begin
        obs_hold_valid_q <= 1'b0;
      end
      if (obs_take) begin
        if (obs_slot == 2'd3) begin
          obs_slot_q <= 2'd0;
          obs_word_q <= obs_word + 7'd1;
          obs_hold_valid_q <= 1'b1;
        end else begin
          obs_slot_q <= obs_slot + 2'd1;
          obs_word_q <= obs_word;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (obs_take) begin
      if (obs_slot == 2'd3) begin
        obs_hold_buf_q <= obs_wr_buf;
        obs_hold_word_q <= obs_word;
        obs_hold_data_q <= {obs_wr_bin, obs_bins_q};
      end else begin
        // Yosys reads a variable part-select on the left-hand side unlike
        // the simulators, so the slot is decoded here.
        case (obs_slot)
          2'd0: obs_bins_q[31:0] <= obs_wr_bin;
          2'd1: obs_bins_q[63:32] <= obs_wr_bin;
          default: obs_bins_q[95:64] <= obs_wr_bin;
        endcase
      end
    end
  end

  // Reference packing, two bins a beat
  assign ref_take = ref_wr_valid;
  assign ref_slot = ref_wr_first ? 1'b0 : ref_slot_q;
  assign ref_word = ref_wr_first ? 7'd0 : ref_word_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      ref_slot_q <= 1'b0;
      ref_word_q <= '0;
      ref_hold_valid_q <= 1'b0;
    end else begin
      if (ref_grant) begin
        ref_hold_valid_q <= 1'b0;
      end
      if (ref_take) begin
        if (ref_slot) begin
          ref_slot_q <= 1'b0;
          ref_word_q <= ref_word + 7'd1;
          ref_hold_valid_q <= 1'b1;
        end else begin
          ref_slot_q <= 1'b1;
          ref_word_q <= ref_word;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (ref_take) begin
      if (ref_slot) begin
        ref_hold_buf_q <= ref_wr_buf;
        ref_hold_word_q <= ref_word;
        ref_hold_data_q <= {ref_wr_data, ref_half_q};
      end else begin
        ref_half_q <= ref_wr_data;
      end
    end
  end

  // Port arbitration: estimator read, then reference word, then observation word
  assign ref_grant = ref_hold_valid_q
                   && !(rd_en && rd_buf == ref_hold_buf_q);
  assign obs_grant = obs_hold_valid_q
                   && !(rd_en && rd_buf == obs_hold_buf_q)
                   && !(ref_hold_valid_q && ref_hold_buf_q == obs_hold_buf_q);

  // The packers take every beat. A word never completes while the last word
  // of its stream still waits for the port.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(obs_take && obs_slot == 2'd3 && obs_hold_valid_q && !obs_grant));
      assert (!(ref_take && ref_slot && ref_hold_valid_q && !ref_grant));
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buf
    logic read_hit;
    logic ref_hit;
    logic obs_hit;

    assign read_hit = rd_en && rd_buf == 1'(b);
    assign ref_hit = ref_grant && ref_hold_buf_q == 1'(b);
    assign obs_hit = obs_grant && obs_hold_buf_q == 1'(b);

    always_comb begin
      mem_ce[b] = read_hit | ref_hit | obs_hit;
      mem_we[b] = !read_hit && (ref_hit || obs_hit);
      if (read_hit) begin
        mem_addr[b] = rd_addr;
      end else if (ref_hit) begin
        mem_addr[b] = {1'b1, ref_hold_word_q};
      end else begin
        mem_addr[b] = {1'b0, obs_hold_word_q};
      end
      mem_wdata[b] = ref_hit ? ref_hold_data_q : obs_hold_data_q;
    end
  end

  sram_256x128 u_obsref_buf0 (
    .clk   (clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata[0]),
    .rdata (mem_rdata[0])
  );

  sram_256x128 u_obsref_buf1 (
    .clk   (clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata[1]),
    .rdata (mem_rdata[1])
  );

  // Read data
  always_ff @(posedge gclk) begin
    if (rd_en) begin
      rd_buf_q <= rd_buf;
    end
  end

  assign rd_data = rd_buf_q ? mem_rdata[1] : mem_rdata[0];

  // Reference energy: beat, squares, beat sum, accumulate
  always_ff @(posedge gclk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
      square_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= ref_take;
      square_valid_q <= beat_valid_q;
      sum_valid_q <= square_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (ref_take) begin
      beat_buf_q <= ref_wr_buf;
      beat_first_q <= ref_wr_first;
      beat_data_q <= ref_wr_data;
    end
  end

  for (genvar h = 0; h < 4; h++) begin : g_square
    logic signed [15:0] part;
    logic signed [31:0] product;

    assign part = beat_data_q[16*h +: 16];
    assign product = part * part;

    always_ff @(posedge gclk) begin
      if (beat_valid_q) begin
        square_q[h] <= product[30:0];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_valid_q) begin
      square_buf_q <= beat_buf_q;
      square_first_q <= beat_first_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (square_valid_q) begin
      sum_buf_q <= square_buf_q;
      sum_first_q <= square_first_q;
      sum_q <= 33'(square_q[0]) + 33'(square_q[1]) + 33'(square_q[2]) + 33'(square_q[3]);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      energy_q[0] <= '0;
      energy_q[1] <= '0;
    end else if (sum_valid_q) begin
      if (sum_first_q) begin
        energy_q[sum_buf_q] <= 40'(sum_q);
      end else begin
        energy_q[sum_buf_q] <= energy_q[sum_buf_q] + 40'(sum_q);
      end
    end
  end

  assign rd_energy = rd_buf ? energy_q[1] : energy_q[0];

endmodule
