// Steps and runs of the testbench; declared inside sic_tb to reach its signals
class sic_tests;
  int      lanes = 0;
  int      weights_now = 0;
  realtime t_base = 0;
  bit      apb_waits_allowed = 0;

  // Time

  function automatic realtime cycles(real count);
    return count * core_period_ns;
  endfunction

  // start of symbol n at the shortest symbol's cadence
  function automatic realtime slot(int n);
    return t_base + n * SYMBOL_CYCLES * core_period_ns;
  endfunction

  // transmit start of symbol n at the cadence
  function automatic realtime tx_time(int n);
    return slot(n) + cycles(TX_LAG_CYCLES);
  endfunction

  // Pass-through deadlines, counted from a symbol's first receive bin to its
  // last beat on ul. A symbol that passes without waiting for partners leaves
  // within the receive line, its output beats with their slack and the FIFO's
  // depth; one whose partners never come, within the partner deadline in
  // their place. Each symbol given a deadline is kept, so that the run can
  // print the worst margin under each.
  bench_symbol deadline_symbols[$];
  string       deadline_terms[int];

  function automatic int rx_line_deadline();
    return rx_line_cycles(FE_PERIOD_NS) + PASS_CYCLES + FIFO_DEPTH;
  endfunction

  function automatic void set_deadline(bench_symbol symbol, int deadline, string terms);
    symbol.deadline_cycles = deadline;
    deadline_symbols.push_back(symbol);
    deadline_terms[deadline] = terms;
  endfunction

  function automatic void set_rx_line_deadline(bench_symbol symbol);
    set_deadline(symbol, rx_line_deadline(),
                 $sformatf("receive line %0d + output %0d + FIFO %0d, clk_core %0.6f ns, clk_fe %0.6f ns",
                           rx_line_cycles(FE_PERIOD_NS), PASS_CYCLES, FIFO_DEPTH, core_period_ns, FE_PERIOD_NS));
  endfunction

  function automatic void report_deadlines();
    int worst[int];
    int left[int];
    int given[int];
    foreach (deadline_symbols[i]) begin
      bench_symbol symbol = deadline_symbols[i];
      int          deadline = symbol.deadline_cycles;
      int          margin;
      if (!given.exists(deadline)) begin
        given[deadline] = 0;
        left[deadline] = 0;
      end
      given[deadline]++;
      if (symbol.rx_started && symbol.ul_done) begin
        margin = deadline - core_cycles(symbol.rx_first, symbol.ul_last);
        if (left[deadline] == 0 || margin < worst[deadline])
          worst[deadline] = margin;
        left[deadline]++;
      end
    end
    foreach (given[deadline])
      note($sformatf("pass-through deadline %0d cycles (%s): %0d of %0d symbols left, worst margin %s",
                     deadline, deadline_terms[deadline], left[deadline], given[deadline],
                     left[deadline] > 0 ? $sformatf("%0d cycles", worst[deadline]) : "none"));
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // Registers

  function automatic bit kernel_address(logic [11:0] address);
    return address >= KERNEL_BASE;
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic error;
    u_apb.write(address, data, error);
    if (error !== expect_error)
      fail($sformatf("write of 0x%08h to 0x%03h: PSLVERR %b, expected %b", data, address, error, expect_error));
    if (!apb_waits_allowed && !kernel_address(address) && u_apb.last_waits != 0)
      fail($sformatf("write to 0x%03h took %0d wait states", address, u_apb.last_waits));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    logic error;
    u_apb.read(address, data, error);
    if (error !== expect_error)
      fail($sformatf("read of 0x%03h: PSLVERR %b, expected %b", address, error, expect_error));
    if (!apb_waits_allowed && !kernel_address(address) && u_apb.last_waits != 0)
      fail($sformatf("read of 0x%03h took %0d wait states", address, u_apb.last_waits));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, value, expected, mask));
  endtask

  task automatic wait_status(int bit_number, bit level, real limit_ns, string what);
    logic [31:0] status;
    realtime     limit = $realtime + limit_ns;
    forever begin
      reg_read(STATUS, status);
      if (status[bit_number] === level)
        break;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS bit %0d not %b after %0.0f ns (STATUS 0x%08h)", what, bit_number, level,
                       limit_ns, status));
        break;
      end
    end
  endtask

  task automatic set_enable(bit enable);
    reg_write(CTRL, {31'h0, enable});
    wait_status(CFG_PENDING, 0, 2000.0, "CTRL write");
  endtask

  task automatic load_kernel(int weights);
    logic [31:0] status;
    reg_read(STATUS, status);
    if (status[IDLE] !== 1'b1)
      fail($sformatf("kernel load started with STATUS 0x%08h, IDLE clear", status));
    for (int word = 0; word < KERNEL_WORDS; word++) begin
      logic [63:0] value = u_cases.kernel_word(weights, word);
      reg_write(KERNEL_BASE + 12'(8 * word), value[31:0]);
      reg_write(KERNEL_BASE + 12'(8 * word + 4), value[63:32]);
    end
    weights_now = weights;
  endtask

  // Counters, polled until they match because the snapshot reaches the APB
  // side some cycles after a change. A bound of -1 is not checked.
  task automatic expect_counters(string when, int sym_out, int cancelled, int err_rx, int err_partner,
                                 int stale_min, int stale_max);
    logic [31:0] value[5];
    logic [11:0] address[5] = '{SYM_OUT, SYM_CANCELLED, ERR_RX, ERR_PARTNER, ERR_STALE};
    bit          good;
    realtime     limit = $realtime + 3000.0;

    forever begin
      foreach (address[i])
        reg_read(address[i], value[i]);
      good = (sym_out < 0 || value[0][15:0] == 16'(sym_out))
          && (cancelled < 0 || value[1][15:0] == 16'(cancelled))
          && (err_rx < 0 || value[2][15:0] == 16'(err_rx))
          && (err_partner < 0 || value[3][15:0] == 16'(err_partner))
          && (stale_min < 0 || value[4][15:0] >= 16'(stale_min))
          && (stale_max < 0 || value[4][15:0] <= 16'(stale_max));
      if (good || $realtime > limit)
        break;
    end
    note($sformatf("counters %s: SYM_OUT %0d, SYM_CANCELLED %0d, ERR_RX %0d, ERR_PARTNER %0d, ERR_STALE %0d",
                   when, value[0][15:0], value[1][15:0], value[2][15:0], value[3][15:0], value[4][15:0]));
    if (!good)
      fail($sformatf("counters %s: expected SYM_OUT %0d, SYM_CANCELLED %0d, ERR_RX %0d, ERR_PARTNER %0d, ERR_STALE %0d to %0d",
                     when, sym_out, cancelled, err_rx, err_partner, stale_min, stale_max));
  endtask

  task automatic read_counter(logic [11:0] address, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = data[15:0];
  endtask

  // Resets

  task automatic set_pins(bit core, bit fe, bit apb);
    core_pin = core;
    fe_pin = fe;
    apb_pin = apb;
    -> pins_changed;
    #0;
  endtask

  task automatic set_core_pin(bit level);
    set_pins(level, fe_pin, apb_pin);
  endtask

  task automatic set_fe_pin(bit level);
    set_pins(core_pin, level, apb_pin);
  endtask

  task automatic set_apb_pin(bit level);
    set_pins(core_pin, fe_pin, level);
  endtask

  task automatic reset_all(real length_ns);
    set_pins(0, 0, 0);
    #(length_ns);
    set_pins(1, 1, 1);
  endtask

  // Each pin low for its minimum length, all asserted at once.
  task automatic reset_all_minimum();
    set_pins(0, 0, 0);
    #(FE_RESET_MIN_NS);
    set_fe_pin(1);
    #(CORE_RESET_MIN_NS - FE_RESET_MIN_NS);
    set_pins(1, 1, 1);
  endtask

  task automatic pulse_core(real length_ns);
    set_core_pin(0);
    #(length_ns);
    set_core_pin(1);
  endtask

  task automatic pulse_fe(real length_ns);
    set_fe_pin(0);
    #(length_ns);
    set_fe_pin(1);
  endtask

  task automatic pulse_apb(real length_ns);
    set_apb_pin(0);
    #(length_ns);
    set_apb_pin(1);
  endtask

  // Registers as a reset of everything leaves them, once the first status
  // snapshot has arrived.
  task automatic check_defaults(string when);
    logic [31:0] info;

    wait_status(CORE_RESET, 0, 3000.0, when);
    wait_status(CFG_PENDING, 0, 2000.0, when);
    reg_expect(CTRL, 32'h0, 32'h1, when);
    reg_expect(STATUS, 32'h1, 32'h7, when);
    reg_expect(IRQ_STATUS, 32'h0, 32'h3, when);
    reg_expect(IRQ_ENABLE, 32'h0, 32'h3, when);
    expect_counters(when, 0, 0, 0, 0, 0, 0);
    reg_expect(EST_CYCLES, 32'h0, 32'hFFFF, when);
    reg_read(INFO, info);
    if (info[31:16] !== 16'h51C0 || info[15:8] !== 8'h00)
      fail($sformatf("%s: INFO reads 0x%08h", when, info));
    if (!(info[7:0] inside {8'd3, 8'd4, 8'd6}))
      fail($sformatf("%s: INFO gives LANES %0d", when, info[7:0]));
    lanes = info[7:0];
    if (irq !== 1'b0)
      fail($sformatf("%s: irq is %b", when, irq));
  endtask

  // Full reset, default registers, weights a in the kernel memory.
  task automatic startup(bit load = 1);
    u_sink.ready_percent = 100;
    reset_all(100.0);
    #(200.0);
    check_defaults("after the first reset");
    if (load)
      load_kernel(0);
  endtask

  // Symbols and streams

  function automatic bench_symbol make(int number, outcome_t outcome);
    return u_cases.make_symbol(number, number % CASES, weights_now, outcome);
  endfunction

  function automatic stream_burst send(stream_t stream, bench_symbol symbol, realtime start,
                                       int first_bin = 0, int beats = -1, int tlast_beat = -2);
    stream_burst burst = u_cases.make_burst(stream, symbol.case_id, symbol.index, first_bin, beats, tlast_beat);
    burst.start_time = start;
    case (stream)
      RX: begin
        burst.symbol = symbol;
        u_checker.expect_symbol(symbol);
        u_rx_source.push(burst);
      end
      OBS: begin
        burst.start_time = start + OBS_LAG_NS;
        u_obs_source.push(burst);
      end
      REF:     u_ref_source.push(burst);
      default: u_lkg_source.push(burst);
    endcase
    return burst;
  endfunction

  // A burst that belongs to no symbol of the checker, such as the rest of a
  // symbol cut by a reset.
  function automatic stream_burst send_fragment(stream_t stream, int case_id, int index, realtime start,
                                                int first_bin, int beats, int tlast_beat = -2);
    stream_burst burst = u_cases.make_burst(stream, case_id, index, first_bin, beats, tlast_beat);
    burst.start_time = start;
    case (stream)
      RX:      u_rx_source.push(burst);
      OBS:     u_obs_source.push(burst);
      REF:     u_ref_source.push(burst);
      default: u_lkg_source.push(burst);
    endcase
    return burst;
  endfunction

  function automatic bench_symbol send_symbol(int number, outcome_t outcome, realtime rx_start, realtime tx_start);
    bench_symbol symbol = make(number, outcome);
    void'(send(RX, symbol, rx_start));
    void'(send(OBS, symbol, rx_start));
    void'(send(REF, symbol, tx_start));
    void'(send(LKG, symbol, tx_start));
    return symbol;
  endfunction

  function automatic bit sources_idle();
    return u_rx_source.idle() && u_obs_source.idle() && u_ref_source.idle() && u_lkg_source.idle();
  endfunction

  // Wait until every symbol that has to leave has left.
  task automatic drain(real limit_us, string what);
    realtime limit = $realtime + limit_us * 1000.0;
    while (u_checker.outstanding() > 0 || !sources_idle()) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: %0d symbols still to leave after %0.0f us", what, u_checker.outstanding(), limit_us));
        break;
      end
      #(50.0);
    end
  endtask

  task automatic wait_held(stream_burst burst, string what);
    realtime limit = $realtime + 50000.0;
    while (!burst.held()) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: the %s burst never reached beat %0d", what, burst.label, burst.pause_beat));
        break;
      end
      @(posedge clk_fe);
    end
  endtask

  task automatic wait_complete(stream_burst burst, real limit_ns, string what);
    realtime limit = $realtime + limit_ns;
    while (!burst.complete) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: the %s burst took only %0d beats in %0.0f ns", what, burst.label, burst.accepted,
                       limit_ns));
        break;
      end
      #(10.0);
    end
  endtask

  task automatic wait_left(bench_symbol symbol, real limit_us, string what);
    realtime limit = $realtime + limit_us * 1000.0;
    while (!symbol.ul_done) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: %s has not left after %0.0f us", what, symbol.name(), limit_us));
        break;
      end
      #(20.0);
    end
  endtask

  task automatic wait_ul_started(bench_symbol symbol, real limit_us, string what);
    realtime limit = $realtime + limit_us * 1000.0;
    while (!symbol.ul_started) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: %s has not started to leave after %0.0f us", what, symbol.name(), limit_us));
        break;
      end
      #(5.0);
    end
  endtask

  // Shared steps

  // transmit spectra of symbol n one symbol ahead of its receive bins
  function automatic realtime lead_start(int n, int lead = 1);
    return slot(n - lead) + cycles(TX_LAG_CYCLES);
  endfunction

  task automatic check_estimate(string when);
    logic [31:0] value;
    reg_read(EST_CYCLES, value);
    note($sformatf("EST_CYCLES %s: %0d", when, value[15:0]));
    if (value[15:0] < EST_MAC_CYCLES || value[15:0] > EST_BUDGET)
      fail($sformatf("EST_CYCLES %s is %0d, outside %0d to %0d", when, value[15:0], EST_MAC_CYCLES, EST_BUDGET));
  endtask

  task automatic expect_irq_status(logic [1:0] expected, string what);
    reg_expect(IRQ_STATUS, {30'h0, expected}, 32'h3, what);
  endtask

  // Poll IRQ_STATUS until a bit is set.
  task automatic wait_irq_bit(int bit_number, real limit_ns, string what, output logic [31:0] value);
    realtime limit = $realtime + limit_ns;
    forever begin
      reg_read(IRQ_STATUS, value);
      if (value[bit_number] === 1'b1)
        break;
      if ($realtime > limit) begin
        fail($sformatf("%s: IRQ_STATUS bit %0d not set after %0.0f ns", what, bit_number, limit_ns));
        break;
      end
    end
  endtask

  // Symbols at the cadence from a process of their own; whether they are
  // cancelled follows what the core holds when each one starts.
  bit          feed_enabled = 0;
  bit          feed_done = 0;
  bench_symbol fed[$];

  task automatic feed(int first, int last);
    feed_done = 0;
    for (int n = first; n <= last; n++) begin
      wait_until(slot(n) - cycles(600));
      fed.push_back(send_symbol(n, feed_enabled ? CANCELLED : UNCANCELLED, slot(n), tx_time(n)));
    end
    feed_done = 1;
  endtask

  // Workload

  task automatic test_workload();
    bench_symbol fast[$];
    int          worst_interval = 0;

    startup();
    set_enable(1);

    // shortest symbol's cadence, aligned streams
    t_base = $realtime + 100.0;
    for (int n = 0; n < 6; n++) begin
      bench_symbol symbol = send_symbol(n, CANCELLED, slot(n), tx_time(n));
      symbol.check_latency = 1;
    end
    drain(120.0, "paced phase");

    // the paced phase is the one whose activity stands for power
    $display("FIGURE power_from_ns %0d", $rtoi(slot(0)));
    $display("FIGURE power_to_ns %0d", $rtoi(u_checker.finished[$].ul_last) + 1);

    foreach (u_checker.finished[i])
      note($sformatf("%s: %0d cycles from first receive bin to last cleaned beat", u_checker.finished[i].name(),
                     core_cycles(u_checker.finished[i].rx_first, u_checker.finished[i].ul_last)));
    $display("FIGURE latency_cycles %0d", u_checker.worst_latency);
    expect_counters("after the paced phase", 6, 6, 0, 0, 0, 0);
    check_estimate("after the paced phase");

    // back to back, as fast as the block takes them
    for (int n = 6; n < 12; n++)
      fast.push_back(send_symbol(n, CANCELLED, $realtime, $realtime + cycles(TX_LAG_CYCLES)));
    drain(150.0, "back-to-back phase");
    for (int i = 1; i < fast.size(); i++) begin
      int interval = core_cycles(fast[i - 1].ul_last, fast[i].ul_last);
      note($sformatf("%s left %0d cycles after the one before", fast[i].name(), interval));
      if (i >= 2 && interval > worst_interval)
        worst_interval = interval;
    end
    $display("FIGURE symbol_cycles %0d", worst_interval);
    if (worst_interval > SYMBOL_CYCLES)
      fail($sformatf("symbols leave every %0d cycles back to back, more than %0d", worst_interval, SYMBOL_CYCLES));
    expect_counters("after the back-to-back phase", 12, 12, 0, 0, 0, 0);
    check_estimate("after the back-to-back phase");
  endtask

  // Long ul back-pressure with late references

  task automatic test_backpressure();
    bench_symbol symbols[$];
    int          rx_stalls;
    int          lkg_stalls;

    startup();
    set_enable(1);

    // The reference of symbol 2 comes 2,000 cycles late and that of symbol 4
    // 6,000 late, so their estimates write taps while the symbol before is
    // still being convolved behind a stalled output.
    t_base = $realtime + 100.0;
    // From symbol 5 on every stream has random gaps, one beat in five.
    for (int n = 0; n < 8; n++) begin
      bench_symbol symbol = make(n, CANCELLED);
      realtime     late = (n == 2) ? cycles(2000) : (n == 4) ? cycles(6000) : 0.0;
      stream_burst burst[4];
      burst[0] = send(RX, symbol, slot(n));
      burst[1] = send(OBS, symbol, slot(n));
      burst[2] = send(REF, symbol, tx_time(n) + late);
      burst[3] = send(LKG, symbol, tx_time(n));
      if (n >= 5)
        foreach (burst[i])
          burst[i].gap_percent = 20;
      symbols.push_back(symbol);
    end

    // 6 us hold while symbol 1 leaves
    wait_ul_started(symbols[1], 60.0, "back-pressure");
    u_sink.stall($realtime + cycles(50), 6000.0);

    // 25 us hold while symbol 3 leaves: the ring fills and the inputs stop
    wait_ul_started(symbols[3], 100.0, "back-pressure");
    rx_stalls = u_rx_source.stall_cycles;
    lkg_stalls = u_lkg_source.stall_cycles;
    u_sink.stall($realtime + cycles(20), 25000.0);
    #(25100.0);
    note($sformatf("during the 25 us hold rx waited %0d cycles of clk_fe, tx_lkg %0d of clk_core",
                   u_rx_source.stall_cycles - rx_stalls, u_lkg_source.stall_cycles - lkg_stalls));
    if (u_rx_source.stall_cycles == rx_stalls)
      fail("rx_tready never fell while ul_tready was held low for 25 us");
    if (u_lkg_source.stall_cycles == lkg_stalls)
      fail("tx_lkg_tready never fell while ul_tready was held low for 25 us");

    // random ul_tready while symbol 4 leaves, then tready only after tvalid
    u_sink.ready_percent = 60;
    wait_left(symbols[4], 100.0, "back-pressure");
    u_sink.after_valid = 1;
    drain(200.0, "back-pressure");
    u_sink.after_valid = 0;
    u_sink.ready_percent = 100;
    expect_counters("after back-pressure", 8, 8, 0, 0, 0, 0);
  endtask

  // Kernel loads, and a disabled block with the receive stream running

  task automatic check_register_map();
    logic [31:0] value;

    // unmapped addresses
    reg_read(12'h02C, value, 1);
    reg_read(12'h7FC, value, 1);
    reg_write(12'h030, 32'h1, 1);

    // read-only registers
    reg_write(STATUS, 32'hFFFF_FFFF, 1);
    reg_write(SYM_OUT, 32'h1234, 1);
    reg_write(ERR_STALE, 32'h1234, 1);
    reg_write(EST_CYCLES, 32'h1234, 1);
    reg_write(INFO, 32'h0, 1);

    // kernel window: no reads, no words past 197
    reg_read(KERNEL_BASE, value, 1);
    reg_read(KERNEL_BASE + 12'h4, value, 1);
    reg_write(KERNEL_BASE + 12'(8 * KERNEL_WORDS), 32'h0, 1);
    reg_write(KERNEL_BASE + 12'(8 * KERNEL_WORDS + 4), 32'h0, 1);
    reg_write(12'hFFC, 32'h0, 1);

    // nothing changed
    reg_expect(SYM_OUT, 32'h0, 32'hFFFF, "after refused writes");
    reg_expect(ERR_STALE, 32'h0, 32'hFFFF, "after refused writes");
    reg_expect(INFO, {16'h51C0, 8'h00, 8'(lanes)}, 32'hFFFF_FFFF, "after refused writes");
    reg_expect(STATUS, 32'h1, 32'h7, "after refused writes");

    // read-write registers
    reg_write(IRQ_ENABLE, 32'h3);
    reg_expect(IRQ_ENABLE, 32'h3, 32'h3, "IRQ_ENABLE");
    reg_write(IRQ_ENABLE, 32'h0);
    reg_expect(IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE");
  endtask

  task automatic test_kernel();
    logic [63:0] word;
    logic [31:0] value;
    int          next;
    int          cancelled = 0;

    startup();
    check_register_map();
    reg_write(IRQ_ENABLE, 32'h1);
    set_enable(1);
    feed_enabled = 1;
    t_base = $realtime + 1000.0;
    fork
      feed(0, 11);
    join_none

    // symbol 0 leaves: SYMBOL is set and irq follows; write 1 clears it
    wait_until(slot(0) + cycles(100));
    wait_left(fed[0], 40.0, "kernel");
    wait_irq_bit(IRQ_SYMBOL, 2000.0, "after the first symbol", value);
    #(50.0);
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS.SYMBOL and IRQ_ENABLE.SYMBOL set");
    reg_write(IRQ_ENABLE, 32'h2);
    #(50.0);
    if (irq !== 1'b0)
      fail("irq high with IRQ_STATUS.SYMBOL set and only IRQ_ENABLE.ERROR set");
    reg_write(IRQ_ENABLE, 32'h1);
    reg_write(IRQ_STATUS, 32'h0);
    expect_irq_status(2'b01, "after writing 0 to IRQ_STATUS");
    reg_write(IRQ_STATUS, 32'h1);
    #(50.0);
    if (irq !== 1'b0)
      fail("irq still high after IRQ_STATUS.SYMBOL was cleared");

    // a kernel commit while busy is refused, and the output keeps weights a
    wait_until(slot(1) + cycles(3000));
    reg_expect(STATUS, 32'h0, 32'h1, "kernel write while busy");
    word = u_cases.kernel_word(1, 5);
    reg_write(KERNEL_BASE + 12'(8 * 5), word[31:0], 0);
    reg_write(KERNEL_BASE + 12'(8 * 5 + 4), word[63:32], 1);
    word = u_cases.kernel_word(1, 100);
    reg_write(KERNEL_BASE + 12'(8 * 100), word[31:0], 0);
    reg_write(KERNEL_BASE + 12'(8 * 100 + 4), word[63:32], 1);

    // disable before symbol 4 starts; receive symbols keep coming
    wait_until(slot(4) - cycles(4500));
    set_enable(0);
    feed_enabled = 0;
    reg_expect(STATUS, 32'h0, 32'h1, "disabled with symbol 3 still to be convolved");

    // IDLE once symbol 3, the last cancelled one, has left
    while (fed.size() < 4)
      #(100.0);
    wait_left(fed[3], 40.0, "kernel");
    wait_status(IDLE, 1, 3000.0, "IDLE after the last cancelled symbol left");

    // weights b while the receive stream runs
    load_kernel(1);
    reg_expect(STATUS, 32'h1, 32'h1, "after the kernel load");

    // enable just after a symbol has started, so the next one is the first
    // with the new weights
    next = 0;
    while (slot(next) - cycles(600) <= $realtime)
      next++;
    wait_until(slot(next) + cycles(200));
    set_enable(1);
    feed_enabled = 1;
    note($sformatf("enabled after symbol %0d started, weights b from symbol %0d", next, next + 1));
    if (next + 1 > 9)
      fail("the kernel load took so long that no symbol is left for weights b");

    while (!feed_done)
      #(100.0);
    drain(60.0, "kernel");
    foreach (fed[i])
      if (fed[i].outcome == CANCELLED)
        cancelled++;
    expect_counters("after the kernel run", fed.size(), cancelled, 0, 0, 0, 0);
    reg_read(IRQ_STATUS, value);
    if (value[IRQ_ERROR] !== 1'b0)
      fail("IRQ_STATUS.ERROR set in a run without errors");
  endtask

  // Each reset alone after an odd and an even number of configuration writes

  // Fresh start for each case, so every handshake toggle begins at zero.
  task automatic r6_prepare(int writes, string what);
    reset_all(100.0);
    #(200.0);
    check_defaults({what, ", after the full reset"});
    if (writes % 2 == 1) begin
      // one more kernel commit, so that handshake sits at odd parity too
      logic [63:0] word = u_cases.kernel_word(weights_now, 0);
      reg_write(KERNEL_BASE, word[31:0]);
      reg_write(KERNEL_BASE + 12'h4, word[63:32]);
    end
    reg_write(IRQ_ENABLE, 32'h3);
    for (int i = 0; i < writes; i++)
      reg_write(CTRL, (i == writes - 1) ? 32'h1 : 32'h0);
    wait_status(CFG_PENDING, 0, 2000.0, what);
    reg_expect(CTRL, 32'h1, 32'h1, what);
  endtask

  // Symbols 0 and 1 whole; symbol 2 held at receive bin 300 with its
  // observation, its transmit spectra complete.
  task automatic r6_traffic(ref bench_symbol symbols[$], output stream_burst rx_held, output stream_burst obs_held,
                            input string what);
    stream_burst ref_burst;
    stream_burst lkg_burst;
    bench_symbol held;

    t_base = $realtime + 100.0;
    symbols.delete();
    symbols.push_back(send_symbol(0, CANCELLED, slot(0), tx_time(0)));
    symbols.push_back(send_symbol(1, CANCELLED, slot(1), tx_time(1)));
    held = make(2, CANCELLED);
    rx_held = send(RX, held, slot(2));
    obs_held = send(OBS, held, slot(2));
    ref_burst = send(REF, held, tx_time(2));
    lkg_burst = send(LKG, held, tx_time(2));
    rx_held.pause_beat = 300;
    obs_held.pause_beat = 300;
    symbols.push_back(held);
    wait_held(rx_held, what);
    wait_held(obs_held, what);
    wait_complete(ref_burst, 2000.0, what);
    wait_complete(lkg_burst, 2000.0, what);
  endtask

  task automatic r6_core(int writes);
    string       what = $sformatf("core reset after %0d CTRL writes", writes);
    bench_symbol symbols[$];
    stream_burst rx_held;
    stream_burst obs_held;
    logic [31:0] value;
    realtime     released;

    r6_prepare(writes, what);
    r6_traffic(symbols, rx_held, obs_held, what);

    // no event can set a status bit from here until the rest of symbol 2 has come
    reg_write(IRQ_STATUS, 32'h3);
    expect_irq_status(2'b00, what);
    u_monitor.irq_quiet = 1;

    set_core_pin(0);
    reg_expect(STATUS, 32'h4, 32'h4, {what, ", during the reset"});
    reg_expect(CTRL, 32'h1, 32'h1, {what, ", during the reset"});
    #(200.0);
    u_obs_source.abort();
    set_core_pin(1);
    released = $realtime;

    // first cycle after the reset on every side
    rx_held.resumed = 1;
    reg_expect(CTRL, 32'h1, 32'h1, {what, ", first access after it"});
    reg_expect(IRQ_ENABLE, 32'h3, 32'h3, {what, ", kept"});

    // the first snapshot sets the baseline and raises nothing
    wait_until(released + 600.0);
    expect_irq_status(2'b00, {what, ", before any event"});
    u_monitor.irq_quiet = 0;
    wait_status(CORE_RESET, 0, 2000.0, what);

    // the rest of symbol 2 is dropped and counted
    wait_complete(rx_held, 5000.0, what);
    wait_irq_bit(IRQ_ERROR, 2000.0, {what, ", ERR_RX"}, value);
    #(50.0);
    if (irq !== 1'b1)
      fail($sformatf("%s: irq low with IRQ_STATUS 0x%0h and IRQ_ENABLE 3", what, value));
    expect_counters({what, ", after the cut symbol"}, 0, 0, 1, 0, 0, 0);
    reg_write(IRQ_STATUS, 32'h3);

    // the core still runs enabled
    symbols.push_back(send_symbol(3, CANCELLED, slot(3), tx_time(3)));
    symbols.push_back(send_symbol(4, CANCELLED, slot(4), tx_time(4)));
    drain(60.0, what);
    expect_counters({what, ", at the end"}, 2, 2, 1, 0, 0, 0);
    wait_irq_bit(IRQ_SYMBOL, 2000.0, what, value);
  endtask

  task automatic r6_fe(int writes);
    string       what = $sformatf("fe reset after %0d CTRL writes", writes);
    bench_symbol symbols[$];
    bench_symbol restarted;
    stream_burst rx_held;
    stream_burst obs_held;
    logic [31:0] value;

    r6_prepare(writes, what);
    r6_traffic(symbols, rx_held, obs_held, what);
    reg_write(IRQ_STATUS, 32'h3);
    expect_irq_status(2'b00, what);

    set_fe_pin(0);
    u_rx_source.abort();
    u_obs_source.abort();
    #(50.0);

    // symbol 2 again from bin 0, offered in the first clk_fe cycle; its
    // transmit spectra went with the cut symbol
    restarted = make(2, UNCANCELLED);
    void'(send(RX, restarted, $realtime));
    void'(send(OBS, restarted, $realtime));
    set_fe_pin(1);
    reg_expect(CTRL, 32'h1, 32'h1, {what, ", first access after it"});

    // ERR_RX counts the cut symbol; SYMBOL waits for symbol 1 to leave
    wait_irq_bit(IRQ_ERROR, 2000.0, {what, ", ERR_RX"}, value);
    if (!symbols[1].ul_done && value[IRQ_SYMBOL] !== 1'b0)
      fail($sformatf("%s: IRQ_STATUS.SYMBOL set before any symbol left", what));
    #(50.0);
    if (irq !== 1'b1)
      fail($sformatf("%s: irq low with IRQ_STATUS.ERROR and IRQ_ENABLE set", what));

    symbols.push_back(restarted);
    symbols.push_back(send_symbol(3, CANCELLED, slot(3), tx_time(3)));
    drain(60.0, what);
    expect_counters({what, ", at the end"}, 4, 3, 1, 1, 0, 0);
  endtask

  task automatic r6_apb(int writes);
    string       what = $sformatf("APB reset after %0d CTRL writes", writes);
    bench_symbol symbols[$];
    bench_symbol held;
    realtime     limit;

    r6_prepare(writes, what);

    t_base = $realtime + 100.0;
    symbols.push_back(send_symbol(0, CANCELLED, slot(0), tx_time(0)));
    symbols.push_back(send_symbol(1, CANCELLED, slot(1), tx_time(1)));
    held = send_symbol(2, CANCELLED, slot(2), tx_time(2));
    symbols.push_back(held);
    symbols.push_back(send_symbol(3, UNCANCELLED, slot(3), tx_time(3)));
    symbols.push_back(send_symbol(4, UNCANCELLED, slot(4), tx_time(4)));
    symbols.push_back(send_symbol(5, CANCELLED, slot(5), tx_time(5)));

    // mid-symbol 2; symbols 0 and 2 latched EN = 1, symbol 1 is being convolved
    while (!(held.rx_started && $realtime > held.rx_first + 300 * FE_PERIOD_NS))
      #(10.0);
    reg_write(IRQ_STATUS, 32'h3);
    set_apb_pin(0);
    #(200.0);
    apb_waits_allowed = 1;
    set_apb_pin(1);
    reg_expect(CTRL, 32'h0, 32'h1, {what, ", first access after it"});
    apb_waits_allowed = 0;
    reg_expect(IRQ_ENABLE, 32'h0, 32'h3, what);
    expect_irq_status(2'b00, what);
    wait_status(CFG_PENDING, 0, 2000.0, what);

    // nothing may set a bit until symbol 1 leaves
    reg_write(IRQ_ENABLE, 32'h3);
    u_monitor.irq_quiet = 1;
    fork
      begin
        while (!symbols[1].ul_done)
          @(posedge clk_core);
        u_monitor.irq_quiet = 0;
      end
    join_none
    limit = $realtime + 20000.0;
    while (u_monitor.irq_quiet && $realtime < limit) begin
      logic [31:0] value;
      reg_read(IRQ_STATUS, value);
      if (u_monitor.irq_quiet && value[1:0] !== 2'b00) begin
        fail($sformatf("%s: IRQ_STATUS 0x%0h before any event", what, value));
        break;
      end
      #(500.0);
    end

    // counters run on; re-enable once symbol 4 has started
    wait_until(slot(4) + cycles(200));
    set_enable(1);
    drain(60.0, what);
    expect_counters({what, ", at the end"}, 6, 4, 0, 0, 0, 0);
  endtask

  task automatic test_reset_core();
    startup();
    r6_core(1);
    r6_core(2);
  endtask

  task automatic test_reset_fe_apb();
    startup();
    r6_fe(1);
    r6_fe(2);
    r6_apb(1);
    r6_apb(2);
  endtask

  // Resets with the transmit DFE one symbol ahead, a missing reference and
  // wrong counts

  task automatic test_reset_lead();
    bench_symbol symbols[20];
    stream_burst rx_burst[20];
    stream_burst obs_burst[20];
    stream_burst tx_burst[20][2];
    outcome_t    outcome[20];

    startup();
    set_enable(1);
    t_base = $realtime + 100.0;

    foreach (outcome[n])
      outcome[n] = CANCELLED;
    outcome[3] = UNCANCELLED;   // its transmit spectra went with the core reset
    outcome[7] = UNCANCELLED;   // its transmit spectra went in the receive idle after the fe reset
    outcome[10] = UNCANCELLED;  // no reference
    outcome[12] = DROPPED;      // 700 beats
    outcome[13] = DROPPED;      // 800 beats
    outcome[14] = UNCANCELLED;  // leakage of 410 beats
    outcome[15] = UNCANCELLED;  // observation of 481 beats
    outcome[16] = DROPPED;      // 400 beats and no tlast, ended by the next index
    outcome[17] = UNCANCELLED;  // leakage of 413 beats, three symbols after the one of 410
    outcome[18] = UNCANCELLED;  // reference without tlast, ended by the next index

    for (int n = 0; n < 20; n++) begin
      realtime tx_start = (n == 0) ? tx_time(0) : lead_start(n);
      symbols[n] = make(n, outcome[n]);
      case (n)
        12:      rx_burst[n] = send(RX, symbols[n], slot(n), 0, 700);
        13:      rx_burst[n] = send(RX, symbols[n], slot(n), 0, 800);
        16:      rx_burst[n] = send(RX, symbols[n], slot(n), 0, 400, -1);
        default: rx_burst[n] = send(RX, symbols[n], slot(n));
      endcase
      obs_burst[n] = (n == 15) ? send(OBS, symbols[n], slot(n), 0, 481) : send(OBS, symbols[n], slot(n));
      case (n)
        10:      ;
        18:      tx_burst[n][0] = send(REF, symbols[n], tx_start, 0, -1, -1);
        default: tx_burst[n][0] = send(REF, symbols[n], tx_start);
      endcase
      case (n)
        14:      tx_burst[n][1] = send(LKG, symbols[n], tx_start, 0, 410);
        17:      tx_burst[n][1] = send(LKG, symbols[n], tx_start, 0, 413);
        default: tx_burst[n][1] = send(LKG, symbols[n], tx_start);
      endcase
    end
    rx_burst[2].pause_beat = 300;
    obs_burst[2].pause_beat = 300;
    rx_burst[6].pause_beat = 300;
    obs_burst[6].pause_beat = 300;

    // core reset at receive bin 300 of symbol 2, symbol 3's spectra stored ahead
    wait_held(rx_burst[2], "core reset with the transmit DFE ahead");
    wait_held(obs_burst[2], "core reset with the transmit DFE ahead");
    wait_complete(tx_burst[3][1], 5000.0, "symbol 3 stored ahead");
    expect_counters("before the core reset", 1, 1, 0, 0, 0, 0);
    set_core_pin(0);
    u_obs_source.abort();
    #(100.0);
    set_core_pin(1);
    rx_burst[2].resumed = 1;

    wait_left(symbols[5], 60.0, "after the core reset");
    expect_counters("after the core reset", 3, 2, 1, 1, 0, 0);

    // fe reset at receive bin 300 of symbol 6, symbol 7's spectra stored ahead
    wait_held(rx_burst[6], "fe reset with the transmit DFE ahead");
    wait_held(obs_burst[6], "fe reset with the transmit DFE ahead");
    wait_complete(tx_burst[7][1], 5000.0, "symbol 7 stored ahead");
    set_fe_pin(0);
    u_rx_source.abort();
    u_obs_source.abort();
    #(50.0);
    set_fe_pin(1);

    wait_left(symbols[9], 60.0, "after the fe reset");
    expect_counters("after the fe reset", 6, 4, 2, 2, 1, 1);

    drain(120.0, "missing reference and wrong counts");
    expect_counters("at the end", 13, 6, 5, 7, 1, 1);
  endtask

  // Minimum-length resets

  task automatic hold_at_300(bench_symbol symbol, output stream_burst rx_held, output stream_burst obs_held);
    rx_held = send(RX, symbol, slot(symbol.number));
    obs_held = send(OBS, symbol, slot(symbol.number));
    void'(send(REF, symbol, tx_time(symbol.number)));
    void'(send(LKG, symbol, tx_time(symbol.number)));
    rx_held.pause_beat = 300;
    obs_held.pause_beat = 300;
  endtask

  task automatic test_reset_min();
    bench_symbol symbols[$];
    stream_burst rx_held;
    stream_burst obs_held;
    realtime     origin;

    // all three from the start state, each at its minimum length
    u_sink.ready_percent = 100;
    reset_all_minimum();
    #(300.0);
    check_defaults("after all resets at minimum length from the start state");
    load_kernel(0);
    set_enable(1);
    t_base = $realtime + 100.0;
    symbols.push_back(send_symbol(0, CANCELLED, slot(0), tx_time(0)));
    symbols.push_back(send_symbol(1, CANCELLED, slot(1), tx_time(1)));

    // core alone, mid-symbol 2
    symbols.push_back(make(2, DROPPED));
    hold_at_300(symbols[2], rx_held, obs_held);
    wait_held(rx_held, "minimum core reset");
    wait_held(obs_held, "minimum core reset");
    u_obs_source.abort();
    pulse_core(CORE_RESET_MIN_NS);
    rx_held.resumed = 1;
    reg_expect(CTRL, 32'h1, 32'h1, "first access after a minimum core reset");
    symbols.push_back(send_symbol(3, CANCELLED, slot(3), tx_time(3)));
    wait_left(symbols[3], 60.0, "minimum core reset");
    expect_counters("after a minimum core reset", 1, 1, 1, 0, 0, 0);

    // fe alone, mid-symbol 4
    symbols.push_back(make(4, DROPPED));
    hold_at_300(symbols[4], rx_held, obs_held);
    wait_held(rx_held, "minimum fe reset");
    wait_held(obs_held, "minimum fe reset");
    u_rx_source.abort();
    u_obs_source.abort();
    pulse_fe(FE_RESET_MIN_NS);
    symbols.push_back(send_symbol(5, CANCELLED, slot(5), tx_time(5)));
    wait_left(symbols[5], 60.0, "minimum fe reset");
    expect_counters("after a minimum fe reset", 2, 2, 2, 0, 0, 0);

    // APB alone, mid-symbol 6; symbol 6 keeps EN = 1, symbol 7 sees EN = 0
    symbols.push_back(send_symbol(6, CANCELLED, slot(6), tx_time(6)));
    symbols.push_back(send_symbol(7, UNCANCELLED, slot(7), tx_time(7)));
    symbols.push_back(send_symbol(8, CANCELLED, slot(8), tx_time(8)));
    while (!(symbols[6].rx_started && $realtime > symbols[6].rx_first + 300 * FE_PERIOD_NS))
      #(10.0);
    set_apb_pin(0);
    #(APB_RESET_MIN_NS);
    apb_waits_allowed = 1;
    set_apb_pin(1);
    reg_expect(CTRL, 32'h0, 32'h1, "first access after a minimum APB reset");
    apb_waits_allowed = 0;
    reg_expect(IRQ_ENABLE, 32'h0, 32'h3, "after a minimum APB reset");
    wait_status(CFG_PENDING, 0, 2000.0, "after a minimum APB reset");
    wait_until(slot(7) + cycles(200));
    set_enable(1);
    wait_left(symbols[8], 60.0, "minimum APB reset");
    expect_counters("after a minimum APB reset", 5, 4, 2, 0, 0, 0);

    // all three again, mid-symbol 9; the kernel weights are kept
    symbols.push_back(make(9, DROPPED));
    hold_at_300(symbols[9], rx_held, obs_held);
    wait_held(rx_held, "minimum reset of all");
    u_rx_source.abort();
    u_obs_source.abort();
    reset_all_minimum();
    #(300.0);
    check_defaults("after all resets at minimum length mid-symbol");

    // at a spread of phases against the three clocks
    for (int i = 0; i < 6; i++) begin
      #(37.3 + 7.7 * i);
      reset_all_minimum();
      #(150.0);
      check_defaults($sformatf("after all resets at minimum length, phase %0d", i));
    end

    set_enable(1);
    t_base = $realtime + 100.0;
    symbols.push_back(send_symbol(10, CANCELLED, slot(0), tx_time(0)));
    drain(60.0, "after the minimum resets");
    expect_counters("at the end", 1, 1, 0, 0, 0, 0);
  endtask

  // Resets in each cycle of a transfer between clocks

  // A receive symbol without partners: disabled, it passes at once; enabled,
  // it waits for the partner deadline.
  function automatic bench_symbol lone_symbol(int number, bit enabled);
    bench_symbol symbol = make(number, UNCANCELLED);
    void'(send(RX, symbol, $realtime));
    if (!enabled)
      set_rx_line_deadline(symbol);
    return symbol;
  endfunction

  // Reset asserted a number of clk_apb or clk_core cycles after the CTRL
  // write completed, while the handshake carries it.
  task automatic reset_after(bit core, bit apb_clock, int offset);
    if (apb_clock)
      repeat (offset) @(posedge clk_apb);
    else
      repeat (offset) @(posedge clk_core);
    #(0.1);
    if (core)
      pulse_core(CORE_RESET_MIN_NS);
    else
      pulse_apb(APB_RESET_MIN_NS);
  endtask

  task automatic config_transfer(bit core, bit enable, bit apb_clock, int offset, int number);
    string       what = $sformatf("%s reset %0d clk_%s cycles into a CTRL write of %0d", choose(core, "core", "APB"),
                                  offset, choose(apb_clock, "apb", "core"), enable);
    bench_symbol symbol;
    int          partner_before = 0;
    bit          core_enabled = core && enable;

    // start from the other value, settled
    set_enable(!enable);
    if (!core)
      read_counter(ERR_PARTNER, partner_before);

    reg_write(CTRL, {31'h0, enable});
    reset_after(core, apb_clock, offset);
    apb_waits_allowed = 1;
    reg_expect(CTRL, {31'h0, core_enabled}, 32'h1, {what, ", first access after it"});
    apb_waits_allowed = 0;
    wait_status(CFG_PENDING, 0, 2000.0, what);

    symbol = lone_symbol(number, core_enabled);
    wait_left(symbol, core_enabled ? 15.0 : 5.0, what);
    if (core_enabled && core_cycles(symbol.rx_first, symbol.ul_last) < PARTNER_DEADLINE)
      fail($sformatf("%s: the symbol left before the partner deadline, so the core ran disabled", what));
    expect_counters(what, -1, -1, -1, partner_before + core_enabled, -1, -1);
  endtask

  // Reset a number of clk_core cycles after receive beat 100 was taken, so
  // that it lands in each cycle of that beat's passage through the FIFO.
  task automatic fifo_transfer(bit core, int offset, int number);
    string       what = $sformatf("%s reset %0d clk_core cycles after a receive beat", choose(core, "core", "fe"), offset);
    bench_symbol cut;
    bench_symbol restarted;
    stream_burst rx_burst;
    int          err_rx_before = 0;

    if (!core)
      read_counter(ERR_RX, err_rx_before);
    cut = make(number, UNCANCELLED);
    rx_burst = send(RX, cut, $realtime);
    void'(send(OBS, cut, $realtime));
    while (rx_burst.accepted <= 100)
      @(posedge clk_core);
    repeat (offset) @(posedge clk_core);
    #(0.1);
    if (core)
      set_core_pin(0);
    else
      set_fe_pin(0);
    u_rx_source.abort();
    u_obs_source.abort();
    #(core ? CORE_RESET_MIN_NS : FE_RESET_MIN_NS);
    restarted = make(number + 1, UNCANCELLED);
    set_rx_line_deadline(restarted);
    void'(send(RX, restarted, $realtime));
    void'(send(OBS, restarted, $realtime));
    if (core)
      set_core_pin(1);
    else
      set_fe_pin(1);
    wait_left(restarted, 6.0, what);
    expect_counters(what, -1, -1, err_rx_before + (core ? 0 : 1), -1, -1, -1);
  endtask

  // Reset a number of clk_apb or clk_core cycles into a kernel commit. Word 0
  // is written with the value it already holds, so whether the write lands
  // or not, the kernel must be unchanged; the access itself must end.
  task automatic kernel_transfer(bit core, bit apb_clock, int offset);
    string       what = $sformatf("%s reset %0d clk_%s cycles into a kernel commit", choose(core, "core", "APB"),
                                  offset, choose(apb_clock, "apb", "core"));
    logic [63:0] word = u_cases.kernel_word(weights_now, 0);
    realtime     limit;

    wait_status(IDLE, 1, 3000.0, what);
    reg_write(KERNEL_BASE, word[31:0]);
    fork
      begin
        logic error;
        u_apb.write(KERNEL_BASE + 12'h4, word[63:32], error);
      end
    join_none
    @(posedge clk_apb);
    reset_after(core, apb_clock, offset);
    limit = $realtime + 5000.0;
    #(1.0);
    while (u_apb.busy && $realtime < limit)
      @(posedge clk_apb);
    if (u_apb.busy)
      fail($sformatf("%s: the commit had not ended 5 us after the reset", what));

    // the APB side leaves reset two clk_apb edges after the pin
    repeat (3) @(posedge clk_apb);
  endtask

  task automatic test_reset_transfer();
    int number = 0;

    startup();

    // configuration handshake
    for (int offset = 0; offset < 6; offset++) begin
      config_transfer(0, 1, 1, offset, number++);
      config_transfer(1, 0, 1, offset, number++);
      config_transfer(1, 1, 1, offset, number++);
    end
    for (int offset = 1; offset <= 12; offset++) begin
      config_transfer(0, 1, 0, offset, number++);
      config_transfer(1, 0, 0, offset, number++);
      config_transfer(1, 1, 0, offset, number++);
    end

    // both FIFOs
    set_enable(0);
    for (int offset = 0; offset < 12; offset++) begin
      fifo_transfer(0, offset, number);
      number += 2;
      fifo_transfer(1, offset, number);
      number += 2;
    end

    // kernel-weight handshake
    for (int offset = 0; offset < 6; offset++) begin
      kernel_transfer(0, 1, offset);
      kernel_transfer(1, 1, offset);
    end
    for (int offset = 1; offset <= 12; offset++) begin
      kernel_transfer(0, 0, offset);
      kernel_transfer(1, 0, offset);
    end

    // Both FIFOs still carry whole symbols, and the kernel is intact: the
    // first two cases are the realistic ones, which use every weight.
    wait_status(CFG_PENDING, 0, 2000.0, "after the transfer resets");
    set_enable(1);
    number += CASES - number % CASES;
    t_base = $realtime + 100.0;
    void'(send_symbol(number, CANCELLED, slot(0), tx_time(0)));
    void'(send_symbol(number + 1, CANCELLED, slot(1), tx_time(1)));
    drain(60.0, "after the transfer resets");
  endtask

  // Transmit DFE one and two symbols ahead

  task automatic test_lead();
    bench_symbol symbols[10];
    stream_burst ref_burst[10];
    stream_burst lkg_burst[10];

    startup();
    set_enable(1);

    // symbol 0's transmit spectra arrive while receive is idle and are
    // dropped; from symbol 6 on they come two symbols ahead
    t_base = $realtime + cycles(SYMBOL_CYCLES) + 100.0;
    for (int n = 0; n < 10; n++) begin
      realtime tx_start = (n <= 5) ? lead_start(n, 1) : lead_start(n, 2);
      symbols[n] = make(n, n == 0 ? UNCANCELLED : CANCELLED);
      symbols[n].check_latency = 1;
      void'(send(RX, symbols[n], slot(n)));
      void'(send(OBS, symbols[n], slot(n)));
      ref_burst[n] = send(REF, symbols[n], tx_start);
      lkg_burst[n] = send(LKG, symbols[n], tx_start);
    end
    drain(150.0, "transmit lead");

    // one symbol ahead is taken without wait
    for (int n = 1; n <= 5; n++)
      if (ref_burst[n].stall_cycles != 0 || lkg_burst[n].stall_cycles != 0)
        fail($sformatf("transmit spectra of symbol %0d, one symbol ahead, waited %0d and %0d cycles (from beats %0d and %0d)",
                       n, ref_burst[n].stall_cycles, lkg_burst[n].stall_cycles, ref_burst[n].first_stall_beat,
                       lkg_burst[n].first_stall_beat));

    // Two ahead, they wait for a free buffer and slot. The two-entry skid
    // buffer takes two beats, so the third leakage beat must wait until the
    // last cleaned beat of symbol n - 3 frees its slot.
    for (int n = 6; n < 10; n++) begin
      note($sformatf("symbol %0d two ahead: reference waited %0d cycles, leakage %0d from beat %0d", n,
                     ref_burst[n].stall_cycles, lkg_burst[n].stall_cycles, lkg_burst[n].first_stall_beat));
      if (ref_burst[n].stall_cycles == 0 || lkg_burst[n].stall_cycles == 0)
        fail($sformatf("transmit spectra of symbol %0d, two symbols ahead, were taken without wait", n));
      if (lkg_burst[n].beat_time.size() > 2 && lkg_burst[n].beat_time[2] < symbols[n - 3].ul_last)
        fail($sformatf("leakage of symbol %0d: beat 2 taken %0d cycles before %s freed its ring slot",
                       n, core_cycles(lkg_burst[n].beat_time[2], symbols[n - 3].ul_last), symbols[n - 3].name()));
    end
    expect_counters("at the end", 10, 9, 0, 1, 0, 1);
  endtask

  // Receive outage of 13 symbols with the transmit DFE running on

  task automatic test_outage();
    bench_symbol symbols[38];
    realtime     tx_start;

    startup();
    set_enable(1);
    t_base = $realtime + 100.0;

    // Symbols 2 to 14 are paused on the receive side, and symbols 20 to 32
    // lost to an fe reset held for those 13 symbols. The transmit DFE runs
    // one symbol ahead throughout.
    for (int n = 0; n < 38; n++) begin
      bit      received = (n <= 1) || (n >= 15 && n <= 19) || (n >= 33);
      outcome_t outcome = (n == 15 || n == 33) ? UNCANCELLED : CANCELLED;
      symbols[n] = make(n, outcome);
      tx_start = (n == 0) ? tx_time(0) : lead_start(n);
      if (received) begin
        symbols[n].check_latency = 1;
        void'(send(RX, symbols[n], slot(n)));
        void'(send(OBS, symbols[n], slot(n)));
      end
      void'(send(REF, symbols[n], tx_start));
      void'(send(LKG, symbols[n], tx_start));
    end

    wait_left(symbols[19], 250.0, "receive paused");
    expect_counters("after the pause", 7, 6, 0, 1, 2, 15);

    wait_until(slot(20) - cycles(2000));
    set_fe_pin(0);
    wait_until(slot(33) - cycles(3000));
    set_fe_pin(1);

    drain(80.0, "after the fe reset outage");
    expect_counters("after the fe reset outage", 12, 10, 0, 2, 3, 34);
  endtask

  // Symbol n misses one partner until after its deadline, and n + 1 starts
  // only once n is decided. Symbol n - 1 gets its reference just before its
  // own deadline, so its estimate still holds one buffer when n + 1 opens,
  // and n + 1 can only take the buffer that n gave up. The late beats of n
  // then come while n + 1's observation or reference is going into that
  // buffer, ahead of n + 1's estimate, and must not reach it.
  task automatic late_into_next(int first, stream_t late_stream);
    bench_symbol prior;
    bench_symbol missed;
    bench_symbol next;
    stream_burst prior_ref;
    stream_burst next_burst[4];
    stream_burst late;
    realtime     prior_start = $realtime + 100.0;
    realtime     missed_start = prior_start + cycles(1900);
    realtime     next_start = missed_start + cycles(10300);
    realtime     decided;
    realtime     next_open;
    string       kind[4] = '{"receive", "observation", "reference", "leakage"};
    string       what = $sformatf("late %s of symbol %0d", kind[late_stream], first + 1);
    int          sym_out;
    int          cancelled;
    int          err_partner;

    read_counter(SYM_OUT, sym_out);
    read_counter(SYM_CANCELLED, cancelled);
    read_counter(ERR_PARTNER, err_partner);

    // n - 1, reference 9,600 cycles after its receive bins
    prior = make(first, CANCELLED);
    prior.check_latency = 1;
    void'(send(RX, prior, prior_start));
    void'(send(OBS, prior, prior_start));
    void'(send(LKG, prior, prior_start + cycles(TX_LAG_CYCLES)));
    prior_ref = send(REF, prior, prior_start + cycles(9600));

    // n, one partner held back
    missed = make(first + 1, UNCANCELLED);
    void'(send(RX, missed, missed_start));
    if (late_stream != OBS)
      void'(send(OBS, missed, missed_start));
    if (late_stream != REF)
      void'(send(REF, missed, missed_start + cycles(TX_LAG_CYCLES)));
    if (late_stream != LKG)
      void'(send(LKG, missed, missed_start + cycles(TX_LAG_CYCLES)));

    // n + 1, and the late beats of n behind its partner on the same port
    next = make(first + 2, CANCELLED);
    next.check_latency = 1;
    next_burst[RX] = send(RX, next, next_start);
    case (late_stream)
      REF: begin
        next_burst[OBS] = send(OBS, next, next_start);
        next_burst[REF] = send(REF, next, next_start);
        next_burst[LKG] = send(LKG, next, next_start);
        late = send(REF, missed, next_start + cycles(400));
      end
      OBS: begin
        next_burst[OBS] = send(OBS, next, next_start);
        next_burst[REF] = send(REF, next, next_start + cycles(1100));
        next_burst[REF].gap_percent = 50;
        next_burst[LKG] = send(LKG, next, next_start);
        late = send(OBS, missed, next_start + cycles(1250) - OBS_LAG_NS);
      end
      default: begin
        next_burst[OBS] = send(OBS, next, next_start);
        next_burst[REF] = send(REF, next, next_start + cycles(300));
        next_burst[REF].gap_percent = 50;
        next_burst[LKG] = send(LKG, next, next_start);
        late = send(LKG, missed, next_start + cycles(500));
      end
    endcase

    wait_complete(late, cycles(16000), what);
    if (late.stall_cycles > 50)
      fail($sformatf("%s: the beats waited %0d cycles instead of being taken and dropped", what, late.stall_cycles));

    drain(60.0, what);

    // The order above rests on fixed start times, so check that the ports saw it.
    decided = missed.rx_first + cycles(PARTNER_DEADLINE + FIFO_DEPTH);
    next_open = next_burst[RX].first_time;
    foreach (next_burst[i])
      if (next_burst[i].first_time < next_open)
        next_open = next_burst[i].first_time;
    if (late.first_time < decided)
      fail($sformatf("%s: the first beat came before the deadline", what));
    if (next_open < decided)
      fail($sformatf("%s: symbol %0d started before symbol %0d was decided", what, first + 2, first + 1));
    if (next_open > prior_ref.last_time + cycles(EST_MAC_CYCLES))
      fail($sformatf("%s: symbol %0d started after the estimate of symbol %0d could have ended", what, first + 2,
                     first));
    if (next_burst[late_stream].last_time > late.first_time)
      fail($sformatf("%s: the %s of symbol %0d was not complete ahead of them", what, late.label, first + 2));
    for (int s = OBS; s <= REF; s++)
      if (s != late_stream && !(next_burst[s].first_time < late.first_time && late.first_time < next_burst[s].last_time))
        fail($sformatf("%s: the %s of symbol %0d was not mid-stream when they came", what, next_burst[s].label,
                       first + 2));

    note($sformatf("%s: first beat at least %0d cycles after the deadline and %0d after symbol %0d started, all taken in %0d cycles",
                   what, core_cycles(decided, late.first_time), core_cycles(next_open, late.first_time), first + 2,
                   core_cycles(late.first_time, late.last_time)));

    if (missed.ul_first < late.last_time)
      fail($sformatf("%s: symbol %0d left before its late beats were taken", what, first + 1));
    expect_counters($sformatf("after the %s", what), sym_out + 3, cancelled + 2, 0, err_partner + 1, 0, 0);
  endtask

  // Partners missing, late, or an estimate late

  task automatic test_partner();
    bench_symbol symbols[21];
    stream_burst late_ref;
    stream_burst late[3];
    bench_symbol disabled;
    stream_burst after_enable[3];
    int          pass_deadline = PARTNER_DEADLINE + PASS_CYCLES + FIFO_DEPTH;
    string       partner_terms = $sformatf("partner deadline %0d + output %0d + FIFO %0d", PARTNER_DEADLINE,
                                           PASS_CYCLES, FIFO_DEPTH);

    startup();
    set_enable(1);
    t_base = $realtime + 100.0;

    // transmit stops after symbol 4
    for (int n = 0; n <= 4; n++)
      symbols[n] = send_symbol(n, CANCELLED, slot(n), tx_time(n));
    for (int n = 5; n <= 9; n++) begin
      symbols[n] = make(n, UNCANCELLED);
      set_deadline(symbols[n], pass_deadline, partner_terms);
      void'(send(RX, symbols[n], slot(n)));
      void'(send(OBS, symbols[n], slot(n)));
    end

    // Reference of symbol 10 after its deadline: the symbol leaves
    // unchanged, and the late beats are taken and dropped while it is still
    // in the block.
    symbols[10] = make(10, UNCANCELLED);
    set_deadline(symbols[10], pass_deadline, partner_terms);
    void'(send(RX, symbols[10], slot(10)));
    void'(send(OBS, symbols[10], slot(10)));
    void'(send(LKG, symbols[10], tx_time(10)));
    late_ref = send(REF, symbols[10], slot(10) + cycles(10100));
    symbols[11] = send_symbol(11, CANCELLED, slot(11), tx_time(11));
    symbols[12] = send_symbol(12, CANCELLED, slot(12), tx_time(12));

    // Symbol 13's reference comes just before its deadline and symbol 14
    // follows back to back: the estimate of 14 waits for that of 13 and
    // misses its own deadline.
    symbols[13] = make(13, CANCELLED);
    void'(send(RX, symbols[13], slot(13)));
    void'(send(OBS, symbols[13], slot(13)));
    void'(send(LKG, symbols[13], tx_time(13)));
    void'(send(REF, symbols[13], slot(13) + cycles(9600)));
    symbols[14] = send_symbol(14, UNCANCELLED, slot(13), tx_time(13));
    symbols[15] = send_symbol(15, CANCELLED, slot(15), tx_time(15));
    symbols[16] = send_symbol(16, CANCELLED, slot(16), tx_time(16));

    wait_left(symbols[9], 120.0, "missing partners");
    expect_counters("after the missing partners", 10, 5, 0, 5, 0, 0);
    wait_complete(late_ref, 30000.0, "late reference");
    if (late_ref.started && core_cycles(late_ref.first_time, late_ref.last_time) > 2 * 240)
      fail("the late reference was held instead of taken and dropped");

    // Leakage of symbols 17 and 18 and observation of symbol 19 come after
    // their deadlines. ul_tready is held low across each deadline, so the
    // decided symbol is still in the block when its late beats arrive, and
    // they must be taken and dropped. Symbol 20 is whole.
    wait_left(symbols[16], 60.0, "late partners");
    t_base = $realtime + 100.0 - cycles(17.0 * SYMBOL_CYCLES);
    for (int n = 17; n <= 19; n++) begin
      symbols[n] = make(n, UNCANCELLED);
      void'(send(RX, symbols[n], slot(n)));
      if (n == 19) begin
        void'(send(REF, symbols[n], tx_time(n)));
        void'(send(LKG, symbols[n], tx_time(n)));
        late[n - 17] = send(OBS, symbols[n], slot(n) + cycles(10060) - OBS_LAG_NS);
      end else begin
        void'(send(OBS, symbols[n], slot(n)));
        void'(send(REF, symbols[n], tx_time(n)));
        late[n - 17] = send(LKG, symbols[n], slot(n) + cycles(10060));
      end
    end
    symbols[20] = send_symbol(20, CANCELLED, slot(20), tx_time(20));
    for (int n = 17; n <= 19; n++) begin
      wait_until(slot(n) + cycles(9900));
      u_sink.stall($realtime, cycles(n == 19 ? 2500 : 1500));
      wait_complete(late[n - 17], cycles(3000), "late partner beats");
      if (late[n - 17].stall_cycles > 50)
        fail($sformatf("the late %s beats of symbol %0d waited %0d cycles instead of being taken and dropped",
                       late[n - 17].label, n, late[n - 17].stall_cycles));
    end

    drain(100.0, "late partners");
    expect_counters("after the late partners", 21, 11, 0, 10, 0, 0);

    // Back to back, every other symbol with an observation of 5 beats and
    // a leakage of 3, each ended by tlast.
    for (int n = 21; n < 27; n++) begin
      bench_symbol symbol = make(n, (n % 2) ? UNCANCELLED : CANCELLED);
      void'(send(RX, symbol, $realtime));
      void'(send(OBS, symbol, $realtime, 0, (n % 2) ? 5 : -1));
      void'(send(REF, symbol, $realtime + cycles(TX_LAG_CYCLES)));
      void'(send(LKG, symbol, $realtime + cycles(TX_LAG_CYCLES), 0, (n % 2) ? 3 : -1));
    end
    drain(100.0, "short partners back to back");
    expect_counters("after the short partners", 27, 14, 0, 13, 0, 0);

    // Symbol 27 starts while the core is disabled, so its T0 leaves it
    // uncancelled. Its partners come once EN has reached the core and join
    // it, so they must be taken at once, dropped and counted nowhere.
    // Symbol 28 is whole.
    set_enable(0);
    t_base = $realtime + 100.0 - cycles(27.0 * SYMBOL_CYCLES);
    disabled = make(27, UNCANCELLED);
    set_rx_line_deadline(disabled);
    void'(send(RX, disabled, slot(27)));
    after_enable[0] = send(OBS, disabled, slot(27) + cycles(600) - OBS_LAG_NS);
    after_enable[1] = send(REF, disabled, slot(27) + cycles(600));
    after_enable[2] = send(LKG, disabled, slot(27) + cycles(600));
    while (!disabled.rx_started)
      @(posedge clk_core);
    #(30.0);
    set_enable(1);
    if ($realtime > slot(27) + cycles(600))
      fail("EN reached the core after the partners of the disabled symbol had started");
    void'(send_symbol(28, CANCELLED, slot(28), tx_time(28)));
    foreach (after_enable[i]) begin
      wait_complete(after_enable[i], cycles(3000), "partners of a disabled symbol");
      note($sformatf("the %s beats of the disabled symbol 27 started %0d cycles after its first receive bin and waited %0d cycles",
                     after_enable[i].label, core_cycles(disabled.rx_first, after_enable[i].first_time),
                     after_enable[i].stall_cycles));
      if (after_enable[i].stall_cycles > 50)
        fail($sformatf("the %s beats of the disabled symbol 27 waited %0d cycles instead of being taken and dropped",
                       after_enable[i].label, after_enable[i].stall_cycles));
    end
    drain(60.0, "partners of a disabled symbol");
    expect_counters("after the disabled symbol", 29, 15, 0, 13, 0, 0);

    // partners late into a symbol whose buffer the next one has taken
    late_into_next(29, REF);
    late_into_next(32, OBS);
    late_into_next(35, LKG);
  endtask

  // Receive symbols cut by resets

  task automatic test_cut();
    bench_symbol symbols[$];
    bench_symbol restarted;
    stream_burst rx_held;
    stream_burst obs_held;
    stream_burst dummy_ref;
    stream_burst dummy_lkg;

    startup();
    set_enable(1);
    t_base = $realtime + 100.0;
    symbols.push_back(send_symbol(0, CANCELLED, slot(0), tx_time(0)));
    symbols.push_back(send_symbol(1, CANCELLED, slot(1), tx_time(1)));

    // fe reset after 300 bins of symbol 2; the source goes on at bin 300 of
    // symbol 3, 792 beats around the reset in all
    symbols.push_back(make(2, DROPPED));
    hold_at_300(symbols[2], rx_held, obs_held);
    wait_held(rx_held, "fe reset, source resumes at bin 300");
    wait_held(obs_held, "fe reset, source resumes at bin 300");
    set_fe_pin(0);
    u_rx_source.abort();
    u_obs_source.abort();
    #(20.0);
    void'(send_fragment(RX, 3, 3, $realtime, 300, RX_BINS - 300));
    set_fe_pin(1);
    symbols.push_back(send_symbol(4, CANCELLED, slot(4), tx_time(4)));
    wait_left(symbols[$], 60.0, "fe reset, source resumes at bin 300");
    symbols.push_back(send_symbol(5, CANCELLED, slot(5), tx_time(5)));
    expect_counters("after the symbol resumed at bin 300", 3, 3, 2, 0, 0, 0);

    // fe reset after 300 bins of symbol 6; the source starts it again at
    // bin 0, and its transmit spectra went with the cut one
    symbols.push_back(make(6, DROPPED));
    hold_at_300(symbols[$], rx_held, obs_held);
    wait_held(rx_held, "fe reset, source restarts");
    wait_held(obs_held, "fe reset, source restarts");
    set_fe_pin(0);
    u_rx_source.abort();
    u_obs_source.abort();
    #(20.0);
    restarted = make(6, UNCANCELLED);
    void'(send(RX, restarted, $realtime));
    void'(send(OBS, restarted, $realtime));
    set_fe_pin(1);
    symbols.push_back(restarted);
    symbols.push_back(send_symbol(7, CANCELLED, slot(7), tx_time(7)));
    wait_left(restarted, 30.0, "fe reset, source restarts");
    expect_counters("after the restarted symbol", 5, 4, 3, 1, 0, 0);

    // core reset after 300 bins of symbol 8; the source delivers the other
    // 492 with tlast
    symbols.push_back(make(8, DROPPED));
    hold_at_300(symbols[$], rx_held, obs_held);
    wait_held(rx_held, "core reset");
    wait_held(obs_held, "core reset");
    set_core_pin(0);
    u_obs_source.abort();
    #(100.0);

    // A transmit symbol with no receive partner is offered in the first
    // clk_core cycle after the reset; it must be taken, and it is dropped
    // or left stale, which the counters may show either way.
    dummy_ref = send_fragment(REF, 0, 15, $realtime, 0, REF_BINS / 2);
    dummy_lkg = send_fragment(LKG, 0, 15, $realtime, 0, LKG_BINS / 2);
    set_core_pin(1);
    rx_held.resumed = 1;
    symbols.push_back(send_symbol(9, CANCELLED, slot(9), tx_time(9)));
    symbols.push_back(send_symbol(10, CANCELLED, slot(10), tx_time(10)));
    wait_complete(dummy_ref, 2000.0, "transmit offered in the first cycle after a core reset");
    wait_complete(dummy_lkg, 2000.0, "transmit offered in the first cycle after a core reset");
    drain(60.0, "core reset");
    expect_counters("at the end", 2, 2, 1, 0, 0, 1);
  endtask

  task automatic run(string name);
    case (name)
      "workload":       test_workload();
      "backpressure":   test_backpressure();
      "kernel":         test_kernel();
      "reset_core":     test_reset_core();
      "reset_fe_apb":   test_reset_fe_apb();
      "reset_lead":     test_reset_lead();
      "reset_min":      test_reset_min();
      "reset_transfer": test_reset_transfer();
      "lead":           test_lead();
      "outage":         test_outage();
      "partner":        test_partner();
      "cut":            test_cut();
      default:          fail($sformatf("no test named %s", name));
    endcase
    report_deadlines();
  endtask
endclass
