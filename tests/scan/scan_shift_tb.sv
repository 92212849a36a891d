// Shift test of every scan chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN_LENGTH = LONGEST_CHAIN + 64;
  localparam int EDGES = PATTERN_LENGTH + LONGEST_CHAIN;

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = 'x;
  wire  [7:0] scan_out;

  // Functional data inputs stay unknown, because shift must not depend on them
  sic_top dut (
    .clk_core      (1'b0),
    .clk_fe        (1'b0),
    .clk_apb       (1'b0),
    .scan_clk      (scan_clk),
    .rst_core_n    (1'b1),
    .rst_fe_n      (1'b1),
    .rst_apb_n     (1'b1),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tx_ref_tvalid (1'bx),
    .tx_ref_tready (),
    .tx_ref_tdata  ('x),
    .tx_ref_tlast  (1'bx),
    .tx_ref_tuser  ('x),
    .tx_lkg_tvalid (1'bx),
    .tx_lkg_tready (),
    .tx_lkg_tdata  ('x),
    .tx_lkg_tlast  (1'bx),
    .tx_lkg_tuser  ('x),
    .ul_tvalid     (),
    .ul_tready     (1'bx),
    .ul_tdata      (),
    .ul_tlast      (),
    .ul_tuser      (),
    .rx_tvalid     (1'bx),
    .rx_tready     (),
    .rx_tdata      ('x),
    .rx_tlast      (1'bx),
    .rx_tuser      ('x),
    .obs_tvalid    (1'bx),
    .obs_tready    (),
    .obs_tdata     ('x),
    .obs_tlast     (1'bx),
    .obs_tuser     ('x),
    .apb_psel      (1'bx),
    .apb_penable   (1'bx),
    .apb_pwrite    (1'bx),
    .apb_paddr     ('x),
    .apb_pwdata    ('x),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .irq           ()
  );

  // Chain pattern: a marker word holding the chain number (so that two
  // exchanged chains fail), a single one among zeros, then alternating bits
  function automatic logic pattern_bit(int chain, int position);
    logic [15:0] marker;
    marker = 16'hA5C0 | 16'(chain);
    if (position < 16) begin
      return marker[15 - position];
    end
    if (position < 64) begin
      return position == 40;
    end
    return (position % 2) == 0;
  endfunction

  logic observed [CHAINS][EDGES + 1];

  // Number of pattern bits that scan_out gives after the delay and inversion
  function automatic int matching_bits(int chain, int delay, logic inverts);
    int count;
    count = 0;
    for (int position = 0; position < PATTERN_LENGTH; position++) begin
      if (observed[chain][position + delay] === (pattern_bit(chain, position) ^ inverts)) begin
        count++;
      end
    end
    return count;
  endfunction

  int failed;

  initial begin
    // Shift
    for (int edge_count = 1; edge_count <= EDGES; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = edge_count <= PATTERN_LENGTH ? pattern_bit(chain, edge_count - 1) : 1'bx;
      end
      #(PERIOD_NS / 4) scan_clk = 1'b1;
      #(PERIOD_NS / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edge_count] = scan_out[chain];
      end
      scan_clk = 1'b0;
      #(PERIOD_NS / 4);
    end

    // Compare each chain at its own length
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int good;
      string verdict;
      string clock;
      good = matching_bits(chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain]);
      verdict = good == PATTERN_LENGTH ? "PASS" : "FAIL";
      clock = CHAIN_CLOCK[chain];
      while (clock.len() < 16) begin
        clock = {clock, " "};
      end
      $display("chain %0d  %s  %5d flops  %0d latches  %5d inversions  %4d of %0d bits  %s", chain, clock,
               CHAIN_LENGTH[chain], CHAIN_LATCHES[chain], CHAIN_INVERSIONS[chain], good, PATTERN_LENGTH, verdict);
      if (good != PATTERN_LENGTH) begin
        int found;
        found = 0;
        failed++;

        // Where the pattern shows up instead, if anywhere
        for (int delay = 1; delay <= EDGES - PATTERN_LENGTH + 1 && found == 0; delay++) begin
          for (int inverts = 0; inverts < 2; inverts++) begin
            if (found == 0 && matching_bits(chain, delay, 1'(inverts)) == PATTERN_LENGTH) begin
              $display("chain %0d  pattern found after %0d flops, %s", chain, delay, inverts ? "inverted" : "not inverted");
              found = 1;
            end
          end
        end
        if (found == 0) begin
          $display("chain %0d  pattern not found at any length", chain);
        end
      end
    end

    $display("scan_shift: %0d chains, %0d shift cycles at %0.1f ns, %0d failed", CHAINS, EDGES, PERIOD_NS, failed);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
