// Reset synchronizers of sic_top: every change on a clock edge, and an fe reset mid-symbol
`timescale 1ns/1ps

module reset_edge_tb;

  localparam real CORE_PERIOD = 0.888889;
  localparam real FE_PERIOD = 2.034505;
  localparam real APB_PERIOD = 10.0;
  localparam real FE_RESET_NS = 10.0;
  localparam real TIME_LIMIT_NS = 60000.0;

  localparam int RX_BEATS = 792;
  localparam int UL_BEATS = 396;
  localparam int CUT_BEAT = 300;

  localparam logic [11:0] SYM_OUT = 12'h010;
  localparam logic [11:0] ERR_RX = 12'h018;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_apb = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fe_n = 1'b1;
  logic rst_apb_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  logic        tx_ref_tvalid = 1'b0;
  wire         tx_ref_tready;
  logic [63:0] tx_ref_tdata = '0;
  logic        tx_ref_tlast = 1'b0;
  logic [3:0]  tx_ref_tuser = '0;
  logic        tx_lkg_tvalid = 1'b0;
  wire         tx_lkg_tready;
  logic [63:0] tx_lkg_tdata = '0;
  logic        tx_lkg_tlast = 1'b0;
  logic [3:0]  tx_lkg_tuser = '0;
  wire         ul_tvalid;
  logic        ul_tready = 1'b1;
  wire  [63:0] ul_tdata;
  wire         ul_tlast;
  wire  [4:0]  ul_tuser;
  logic        rx_tvalid = 1'b0;
  wire         rx_tready;
  logic [31:0] rx_tdata = '0;
  logic        rx_tlast = 1'b0;
  logic [3:0]  rx_tuser = '0;
  logic        obs_tvalid = 1'b0;
  wire         obs_tready;
  logic [31:0] obs_tdata = '0;
  logic        obs_tlast = 1'b0;
  logic [3:0]  obs_tuser = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;

  sic_top dut (.*);

  // Clocks at unrelated phases
  initial begin
    #0.31;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end
  initial begin
    #0.77;
    forever #(FE_PERIOD / 2) clk_fe = ~clk_fe;
  end
  initial begin
    #3.1;
    forever #(APB_PERIOD / 2) clk_apb = ~clk_apb;
  end

  int errors = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // Rising edges of the clocks that the synchronizers see
  realtime core_edge = -1.0;
  realtime fe_edge = -1.0;
  realtime apb_edge = -1.0;

  always @(posedge dut.clk_core_root) core_edge = $realtime;
  always @(posedge dut.clk_fe_root) fe_edge = $realtime;
  always @(posedge dut.clk_apb_root) apb_edge = $realtime;

  // Each synchronized reset may change only at a rising edge of its own
  // clock, the second that sees its pin at the new level. The edge process
  // runs before the flops' updates of the same edge, so a change on the edge
  // finds the edge's time and count already recorded.
  localparam int SYNC_EDGES = 2;

  int core_seen = 0;
  int core_fifo_seen = 0;
  int core_hs_seen = 0;
  int fe_seen = 0;
  int apb_seen = 0;
  int apb_hs_seen = 0;

  always @(rst_core_n) core_seen = 0;
  always @(dut.rst_core_fe_n) begin
    core_fifo_seen = 0;
    fe_seen = 0;
  end
  always @(dut.rst_core_apb_n) begin
    core_hs_seen = 0;
    apb_hs_seen = 0;
  end
  always @(rst_apb_n) apb_seen = 0;

  always @(posedge dut.clk_core_root) begin
    core_seen++;
    core_fifo_seen++;
    core_hs_seen++;
  end
  always @(posedge dut.clk_fe_root) fe_seen++;
  always @(posedge dut.clk_apb_root) begin
    apb_seen++;
    apb_hs_seen++;
  end

  int off_edge = 0;

  function automatic void on_edge(string name, realtime last_edge, int seen);
    if (scan_mode !== 1'b0)
      return;
    if (last_edge < 0.0) begin
      off_edge++;
      error($sformatf("%s changed before the first rising edge of its clock", name));
    end else if ($realtime != last_edge) begin
      off_edge++;
      error($sformatf("%s changed %0.3f ns after the last rising edge of its clock", name, $realtime - last_edge));
    end else if (seen != SYNC_EDGES) begin
      off_edge++;
      error($sformatf("%s changed at rising edge %0d after its pin, not %0d", name, seen, SYNC_EDGES));
    end
  endfunction

  always @(dut.rst_core) on_edge("rst_core", core_edge, core_seen);
  always @(dut.rst_core_fifo) on_edge("rst_core_fifo", core_edge, core_fifo_seen);
  always @(dut.rst_core_hs) on_edge("rst_core_hs", core_edge, core_hs_seen);
  always @(dut.rst_fe) on_edge("rst_fe", fe_edge, fe_seen);
  always @(dut.rst_apb) on_edge("rst_apb", apb_edge, apb_seen);
  always @(dut.rst_apb_hs) on_edge("rst_apb_hs", apb_edge, apb_hs_seen);

  // An assertion that arrives between edges may reach one flop's cone an edge
  // before another's. Where the FIFO reset reaches the core between edges,
  // the receive framer's end term sees the cut only after the next clk_core
  // edge, while its other flops see it at that edge.
  int split = 0;

  always @(posedge dut.rst_core_fifo) begin
    if (scan_mode === 1'b0 && $realtime != core_edge) begin
      split++;
      force dut.u_seq.u_rx_framer.end_now = (dut.u_seq.u_rx_framer.take & dut.u_seq.u_rx_framer.head_last
                                             & dut.u_seq.u_rx_framer.kept)
                                          | (dut.u_seq.u_rx_framer.index_change & dut.u_seq.u_rx_framer.keep_now);
      @(posedge dut.clk_core_root);
      #(CORE_PERIOD / 4);
      release dut.u_seq.u_rx_framer.end_now;
      $display("%0.3f ns: the cut reached the framer's end term one clk_core edge after its other flops", $realtime);
    end
  end

  // Uplink symbols
  int ul_beats = 0;
  int ul_symbols = 0;
  logic [4:0] ul_users[$];

  always @(posedge clk_core) begin
    if (ul_tvalid === 1'b1 && ul_tready === 1'b1) begin
      ul_beats++;
      if (ul_tlast === 1'b1) begin
        ul_symbols++;
        ul_users.push_back(ul_tuser);
      end
    end
  end

  // APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge clk_apb);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    do begin
      @(posedge clk_apb);
    end while (apb_pready !== 1'b1);
    data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Receive beats first to last - 1 of a symbol, tlast on the symbol's last
  task automatic send_rx(input logic [3:0] index, input int first, input int last);
    for (int beat = first; beat < last; beat++) begin
      rx_tvalid <= 1'b1;
      rx_tdata <= $urandom;
      rx_tlast <= beat == RX_BEATS - 1;
      rx_tuser <= index;
      do begin
        @(posedge clk_fe);
      end while (rx_tready !== 1'b1);
    end
    rx_tvalid <= 1'b0;
    rx_tlast <= 1'b0;
  endtask

  task automatic wait_symbols(input int count, input real limit_ns);
    realtime limit = $realtime + limit_ns;
    while (ul_symbols < count && $realtime < limit)
      @(posedge clk_core);
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    $display("reset_edge: no end after %0.1f ns", TIME_LIMIT_NS);
    $display("RESET EDGE FAIL");
    $error("reset_edge: time limit");
    $finish;
  end

  logic [31:0] value;
  realtime     cut_at;

  initial begin
    // all pins low from a falling edge, then released
    #0.1;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_apb_n = 1'b0;
    #100.0;
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_apb_n = 1'b1;
    #500.0;

    // CTRL.EN stays 0, so receive symbols pass through unchanged
    send_rx(4'd0, 0, RX_BEATS);
    wait_symbols(1, 5000.0);

    // fe reset alone for its minimum length, with 300 beats of symbol 1 in
    // the core, asserted between edges
    send_rx(4'd1, 0, CUT_BEAT);
    #200.0;
    @(posedge clk_core);
    #(CORE_PERIOD * 0.37);
    cut_at = $realtime;
    rst_fe_n = 1'b0;
    #(FE_RESET_NS);
    rst_fe_n = 1'b1;
    #100.0;

    // the receive stream must take whole symbols again
    fork
      begin
        send_rx(4'd2, 0, RX_BEATS);
        send_rx(4'd3, 0, RX_BEATS);
      end
      #20000.0;
    join_any
    disable fork;
    wait_symbols(3, 5000.0);
    if (ul_symbols != 3)
      error($sformatf("%0d symbols left ul after the fe reset at %0.3f ns, expected 3 (rx_tready %b)", ul_symbols,
                      cut_at, rx_tready));
    foreach (ul_users[i])
      if (i < 3 && ul_users[i] !== {i == 0 ? 4'd0 : 4'(i + 1), 1'b0})
        error($sformatf("symbol %0d left with ul_tuser %b", i, ul_users[i]));

    // counters once the status snapshot has caught up
    #200.0;
    apb_read(ERR_RX, value);
    if (value !== 32'd1)
      error($sformatf("ERR_RX reads %0d after the cut symbol, expected 1", value));
    apb_read(SYM_OUT, value);
    if (value !== 32'd3)
      error($sformatf("SYM_OUT reads %0d, expected 3", value));

    // In shift mode each synchronizer passes its pin straight through.
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #1.0;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_apb_n = 1'b0;
    #0.1;
    if ({dut.rst_core, dut.rst_core_fifo, dut.rst_core_hs, dut.rst_fe, dut.rst_apb, dut.rst_apb_hs} !== 6'b111111)
      error("a synchronized reset did not follow its pin low in shift mode");
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_apb_n = 1'b1;
    #0.1;
    if ({dut.rst_core, dut.rst_core_fifo, dut.rst_core_hs, dut.rst_fe, dut.rst_apb, dut.rst_apb_hs} !== 6'b000000)
      error("a synchronized reset did not follow its pin high in shift mode");

    $display("reset_edge: %0d reset changes off their edge, %0d split assertions, %0d symbols on ul, %0d errors",
             off_edge, split, ul_symbols, errors);
    if (errors == 0) begin
      $display("RESET EDGE PASS");
    end else begin
      $display("RESET EDGE FAIL");
      $error("reset_edge: %0d errors", errors);
    end
    $finish;
  end

endmodule
