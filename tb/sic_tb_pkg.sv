// Constants, symbol records and failure reporting shared by the testbench
`timescale 1ns/1ps

package sic_tb_pkg;

  // symbol sizes
  localparam int RX_BINS      = 792;
  localparam int OBS_BINS     = 480;
  localparam int REF_BINS     = 480;
  localparam int LKG_BINS     = 824;
  localparam int UL_BEATS     = 396;
  localparam int KERNEL_WORDS = 198;
  localparam int CASES        = 6;
  localparam int WEIGHT_SETS  = 2;

  // cycle budget in clk_core cycles
  localparam int SYMBOL_CYCLES     = 10034;
  localparam int LATENCY_BOUND     = 3 * SYMBOL_CYCLES + 64;
  localparam int FIFO_DEPTH        = 64;
  localparam int PARTNER_DEADLINE  = 10034;
  localparam int ESTIMATE_DEADLINE = 20068;
  localparam int EST_MAC_CYCLES    = 16 * 480 + 240;
  localparam int EST_BUDGET        = 8000;
  localparam int PASS_CYCLES       = UL_BEATS + 64;

  // After a reset the receive stream is idle until its first beat, and
  // observation and transmit beats that come earlier are dropped. Every
  // symbol's transmit spectra therefore start this many clk_core cycles after
  // its receive bins, and its observation this long after them.
  localparam int  TX_LAG_CYCLES = 200;
  localparam real OBS_LAG_NS    = 40.0;

  // minimum reset lengths in ns
  localparam real CORE_RESET_MIN_NS = 40.0;
  localparam real FE_RESET_MIN_NS   = 10.0;
  localparam real APB_RESET_MIN_NS  = 40.0;

  // register map
  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] IRQ_STATUS    = 12'h008;
  localparam logic [11:0] IRQ_ENABLE    = 12'h00C;
  localparam logic [11:0] SYM_OUT       = 12'h010;
  localparam logic [11:0] SYM_CANCELLED = 12'h014;
  localparam logic [11:0] ERR_RX        = 12'h018;
  localparam logic [11:0] ERR_PARTNER   = 12'h01C;
  localparam logic [11:0] ERR_STALE     = 12'h020;
  localparam logic [11:0] EST_CYCLES    = 12'h024;
  localparam logic [11:0] INFO          = 12'h028;
  localparam logic [11:0] KERNEL_BASE   = 12'h800;

  // STATUS and IRQ bits
  localparam int IDLE        = 0;
  localparam int CFG_PENDING = 1;
  localparam int CORE_RESET  = 2;
  localparam int IRQ_SYMBOL  = 0;
  localparam int IRQ_ERROR   = 1;

  typedef enum int {
    CANCELLED,    // cleaned bins, ul_tuser[0] = 1
    UNCANCELLED,  // receive bins unchanged, ul_tuser[0] = 0
    DROPPED,      // nothing on ul
    EITHER        // leaves, cancelled or not, with matching data
  } outcome_t;

  typedef enum int {RX, OBS, REF, LKG} stream_t;

  // clk_core period, set once by the top
  real core_period_ns = 0.888889;

  // The receive line lasts RX_BINS clk_fe periods. In clk_core cycles it
  // follows the run's clk_core period, rounded up: with clk_fe at 491.52 MHz,
  // 1,813 cycles at 0.888889 ns and 1,934 at 0.833333 ns.
  function automatic int rx_line_cycles(real fe_period_ns);
    return $rtoi($ceil(RX_BINS * fe_period_ns / core_period_ns));
  endfunction

  // failures of the run
  int unsigned failures = 0;
  int unsigned failures_shown = 0;

  function automatic void fail(string text);
    failures++;
    if (failures_shown < 100) begin
      failures_shown++;
      $display("[%0.3f ns] ERROR: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // Text by a condition; a ?: of two literals pads the shorter one.
  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic int core_cycles(realtime from, realtime to);
    return $rtoi((to - from) / core_period_ns + 0.5);
  endfunction

  // One symbol of a test: where its data comes from, what must leave on ul
  // and when its receive bins and cleaned beats moved.
  class bench_symbol;
    int       number;
    int       index;
    int       case_id;
    int       weights;
    outcome_t outcome;
    bit       check_latency;
    int       deadline_cycles;

    logic [63:0] cleaned[$];
    logic [63:0] received[$];

    bit      rx_started;
    bit      rx_complete;
    realtime rx_first;
    realtime rx_last;
    bit      ul_started;
    bit      ul_done;
    bit      ul_cancelled;
    realtime ul_first;
    realtime ul_last;

    function new(int number, int case_id, int weights, outcome_t outcome);
      this.number = number;
      this.index = number % 16;
      this.case_id = case_id;
      this.weights = weights;
      this.outcome = outcome;
      this.check_latency = 0;
      this.deadline_cycles = 0;
    endfunction

    function string name();
      return $sformatf("symbol %0d (index %0d, case c%0d)", number, index, case_id);
    endfunction
  endclass

  // Beats for one source: data, tuser, where tlast falls, earliest start
  // and optional gaps.
  class stream_burst;
    int          index;
    logic [63:0] beats[$];
    int          tlast_beat;
    realtime     start_time;
    int          gap_percent;
    bench_symbol symbol;
    string       label;
    int          pause_beat;
    bit          resumed;

    bit      started;
    bit      complete;
    int      accepted;
    realtime first_time;
    realtime beat_time[$];
    realtime last_time;
    int      stall_cycles;
    int      first_stall_beat;

    function new(int index, string label);
      this.index = index;
      this.label = label;
      this.tlast_beat = -1;
      this.start_time = 0;
      this.gap_percent = 0;
      this.symbol = null;
      this.stall_cycles = 0;
      this.first_stall_beat = -1;
      this.pause_beat = -1;
      this.resumed = 0;
    endfunction

    // The source holds tvalid low from beat pause_beat on until resumed.
    function bit paused_at(int beat);
      return pause_beat >= 0 && beat >= pause_beat && !resumed;
    endfunction

    function bit held();
      return pause_beat >= 0 && !resumed && accepted == pause_beat;
    endfunction
  endclass

endpackage
