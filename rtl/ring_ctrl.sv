// Ring controller: three symbol slots, one 256x256 bank each.
// Receive bins (one a beat) and leakage beats (two bins a beat) are packed
// into 8-bin words, and a complete word waits in its stream's holding
// register for the single write port, which leakage takes first. A job reads
// its slot's leakage words 0 to 102 for the window and receive words 128 to
// 226 for the output stage. Read data goes from the macro through the bank
// select straight into the word register of its stream, and a stream issues
// its next read only once that register is empty.
module ring_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         rx_wr_valid,
  input  logic [1:0]   rx_wr_slot,
  input  logic         rx_wr_first,
  input  logic [31:0]  rx_wr_bin,

  input  logic         lkg_wr_valid,
  input  logic [1:0]   lkg_wr_slot,
  input  logic         lkg_wr_first,
  input  logic [63:0]  lkg_wr_data,

  input  logic         job_start,
  input  logic [1:0]   job_slot,
  input  logic         job_cancel,
  input  logic [3:0]   job_index,
  output logic         job_busy,
  output logic         job_done,

  output logic         run_start,
  output logic [1:0]   run_slot,
  output logic         run_cancel,
  output logic [3:0]   run_index,

  output logic         lkg_word_valid,
  input  logic         lkg_word_ready,
  output logic [255:0] lkg_word,

  output logic         rx_word_valid,
  input  logic         rx_word_ready,
  output logic [255:0] rx_word,

  input  logic         out_done
);

  // receive packing
  logic         rx_take;
  logic [2:0]   rx_position;
  logic [2:0]   rx_fill;
  logic         rx_complete;
  logic [6:0]   rx_words;
  logic [223:0] rx_pack;
  logic [255:0] rx_hold;
  logic [7:0]   rx_hold_addr;
  logic [1:0]   rx_hold_slot;
  logic         rx_hold_valid;
  logic         rx_pack_clk;
  logic         rx_hold_clk;

  // leakage packing
  logic         lkg_take;
  logic [1:0]   lkg_position;
  logic [1:0]   lkg_fill;
  logic         lkg_complete;
  logic [6:0]   lkg_words;
  logic [191:0] lkg_pack;
  logic [255:0] lkg_hold;
  logic [7:0]   lkg_hold_addr;
  logic [1:0]   lkg_hold_slot;
  logic         lkg_hold_valid;
  logic         lkg_pack_clk;
  logic         lkg_hold_clk;

  // bank ports
  logic         write_lkg;
  logic         write_rx;
  logic         write_any;
  logic [1:0]   write_slot;
  logic [7:0]   write_addr;
  logic         write_from_rx;
  logic [255:0] write_data;
  logic [2:0]   bank_ce;
  logic [2:0]   bank_we;
  logic [7:0]   bank_addr [3];
  logic [255:0] bank_rdata [3];

  // job reads
  logic [6:0]   lkg_next;
  logic [6:0]   rx_next;
  logic         lkg_wants;
  logic         rx_wants;
  logic         read_issue;
  logic [7:0]   read_addr;
  logic         macro_valid;
  logic         macro_rx;
  logic         return_valid;
  logic         return_rx;
  logic [255:0] read_data;
  logic         lkg_word_clk;
  logic         rx_word_clk;

  // receive packing, eight beats a word
  assign rx_position = rx_wr_first ? 3'd0 : rx_fill;
  assign rx_take = rx_wr_valid;
  assign rx_complete = rx_take & (rx_position == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_fill <= 3'd0;
      rx_words <= 7'd0;
    end else if (rx_take) begin
      rx_fill <= rx_position + 3'd1;
      if (rx_wr_first) begin
        rx_words <= 7'd0;
      end else if (rx_complete) begin
        rx_words <= rx_words + 7'd1;
      end
    end
  end

  clock_gate u_rx_pack_gate (
    .clk     (clk),
    .en      (rx_take),
    .test_en (test_en),
    .gclk    (rx_pack_clk)
  );

  always_ff @(posedge rx_pack_clk) begin
    rx_pack <= {rx_wr_bin, rx_pack[223:32]};
  end

  clock_gate u_rx_hold_gate (
    .clk     (clk),
    .en      (rx_complete),
    .test_en (test_en),
    .gclk    (rx_hold_clk)
  );

  always_ff @(posedge rx_hold_clk) begin
    rx_hold <= {rx_wr_bin, rx_pack};
    rx_hold_addr <= 8'd128 + {1'b0, rx_words};
    rx_hold_slot <= rx_wr_slot;
  end

  // leakage packing, four beats a word
  assign lkg_position = lkg_wr_first ? 2'd0 : lkg_fill;
  assign lkg_take = lkg_wr_valid;
  assign lkg_complete = lkg_take & (lkg_position == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      lkg_fill <= 2'd0;
      lkg_words <= 7'd0;
    end else if (lkg_take) begin
      lkg_fill <= lkg_position + 2'd1;
      if (lkg_wr_first) begin
        lkg_words <= 7'd0;
      end else if (lkg_complete) begin
        lkg_words <= lkg_words + 7'd1;
      end
    end
  end

  clock_gate u_lkg_pack_gate (
    .clk     (clk),
    .en      (lkg_take),
    .test_en (test_en),
    .gclk    (lkg_pack_clk)
  );

  always_ff @(posedge lkg_pack_clk) begin
    lkg_pack <= {lkg_wr_data, lkg_pack[191:64]};
  end

  clock_gate u_lkg_hold_gate (
    .clk     (clk),
    .en      (lkg_complete),
    .test_en (test_en),
    .gclk    (lkg_hold_clk)
  );

  always_ff @(posedge lkg_hold_clk) begin
    lkg_hold <= {lkg_wr_data, lkg_pack};
    lkg_hold_addr <= {1'b0, lkg_words};
    lkg_hold_slot <= lkg_wr_slot;
  end

  // one write a cycle, leakage first
  assign write_lkg = lkg_hold_valid;
  assign write_rx = rx_hold_valid & ~lkg_hold_valid;
  assign write_any = write_lkg | write_rx;
  assign write_slot = write_lkg ? lkg_hold_slot : rx_hold_slot;
  assign write_addr = write_lkg ? lkg_hold_addr : rx_hold_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_hold_valid <= 1'b0;
      lkg_hold_valid <= 1'b0;
    end else begin
      rx_hold_valid <= rx_complete | (rx_hold_valid & ~write_rx);
      lkg_hold_valid <= lkg_complete | (lkg_hold_valid & ~write_lkg);
    end
  end

  // The macro takes the word from its holding register in the cycle after the
  // grant. The next word of that stream completes later, so the holding
  // register is still unchanged then.
  always_ff @(posedge clk) begin
    write_from_rx <= write_rx;
  end

  assign write_data = write_from_rx ? rx_hold : lkg_hold;

  // The packers take every beat. A word never completes while the last word
  // of its stream still waits in the holding register or is being written.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(rx_complete && rx_hold_valid));
      assert (!(lkg_complete && lkg_hold_valid));
    end
  end

  // job reads of the slot's bank
  assign lkg_wants = run_cancel & (lkg_next != 7'd103) & ~lkg_word_valid & ~(macro_valid & ~macro_rx) & ~(return_valid & ~return_rx);
  assign rx_wants = (rx_next != 7'd99) & ~rx_word_valid & ~(macro_valid & macro_rx) & ~(return_valid & return_rx);
  assign read_issue = lkg_wants | rx_wants;
  assign read_addr = lkg_wants ? {1'b0, lkg_next} : 8'd128 + {1'b0, rx_next};

  // Both read counters rest at their end values between jobs.
  always_ff @(posedge clk) begin
    if (rst) begin
      job_busy <= 1'b0;
      run_start <= 1'b0;
      run_slot <= 2'd0;
      run_cancel <= 1'b0;
      run_index <= 4'd0;
      lkg_next <= 7'd103;
      rx_next <= 7'd99;
    end else begin
      run_start <= job_start;
      if (job_start) begin
        job_busy <= 1'b1;
        run_slot <= job_slot;
        run_cancel <= job_cancel;
        run_index <= job_index;
        lkg_next <= 7'd0;
        rx_next <= 7'd0;
      end else begin
        if (out_done) begin
          job_busy <= 1'b0;
        end
        if (lkg_wants) begin
          lkg_next <= lkg_next + 7'd1;
        end
        if (rx_wants & ~lkg_wants) begin
          rx_next <= rx_next + 7'd1;
        end
      end
    end
  end

  assign job_done = out_done;

  // A write never meets a job read on one bank: a job starts only after its
  // slot is complete, and the slot takes new beats only after job_done.
  for (genvar b = 0; b < 3; b++) begin : g_port
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= (write_any & (write_slot == 2'(b))) | (read_issue & (run_slot == 2'(b)));
        bank_we[b] <= write_any & (write_slot == 2'(b));
      end
    end

    always_ff @(posedge clk) begin
      bank_addr[b] <= (write_any & (write_slot == 2'(b))) ? write_addr : read_addr;
    end
  end

  sram_256x256 u_ring_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  sram_256x256 u_ring_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  sram_256x256 u_ring_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data),
    .rdata (bank_rdata[2])
  );

  // read returns
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      macro_valid <= read_issue;
      return_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_rx <= ~lkg_wants;
    return_rx <= macro_rx;
  end

  always_comb begin
    case (run_slot)
      2'd1: read_data = bank_rdata[1];
      2'd2: read_data = bank_rdata[2];
      default: read_data = bank_rdata[0];
    endcase
  end

  clock_gate u_lkg_word_gate (
    .clk     (clk),
    .en      (return_valid & ~return_rx),
    .test_en (test_en),
    .gclk    (lkg_word_clk)
  );

  clock_gate u_rx_word_gate (
    .clk     (clk),
    .en      (return_valid & return_rx),
    .test_en (test_en),
    .gclk    (rx_word_clk)
  );

  always_ff @(posedge lkg_word_clk) begin
    lkg_word <= read_data;
  end

  always_ff @(posedge rx_word_clk) begin
    rx_word <= read_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lkg_word_valid <= 1'b0;
      rx_word_valid <= 1'b0;
    end else begin
      lkg_word_valid <= (return_valid & ~return_rx) | (lkg_word_valid & ~lkg_word_ready);
      rx_word_valid <= (return_valid & return_rx) | (rx_word_valid & ~rx_word_ready);
    end
  end

endmodule
