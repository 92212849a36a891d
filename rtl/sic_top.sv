// Phase-noise-aware self-interference canceller, one receive stream
module sic_top #(
  parameter int LANES = 6
) (
  // clocks and resets
  input  logic        clk_core,
  input  logic        clk_fe,
  input  logic        clk_apb,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_fe_n,
  input  logic        rst_apb_n,

  // test
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // transmit DFE reference
  input  logic        tx_ref_tvalid,
  output logic        tx_ref_tready,
  input  logic [63:0] tx_ref_tdata,
  input  logic        tx_ref_tlast,
  input  logic [3:0]  tx_ref_tuser,

  // transmit DFE predicted leakage
  input  logic        tx_lkg_tvalid,
  output logic        tx_lkg_tready,
  input  logic [63:0] tx_lkg_tdata,
  input  logic        tx_lkg_tlast,
  input  logic [3:0]  tx_lkg_tuser,

  // uplink L1
  output logic        ul_tvalid,
  input  logic        ul_tready,
  output logic [63:0] ul_tdata,
  output logic        ul_tlast,
  output logic [4:0]  ul_tuser,

  // receive stream
  input  logic        rx_tvalid,
  output logic        rx_tready,
  input  logic [31:0] rx_tdata,
  input  logic        rx_tlast,
  input  logic [3:0]  rx_tuser,

  // observation stream
  input  logic        obs_tvalid,
  output logic        obs_tready,
  input  logic [31:0] obs_tdata,
  input  logic        obs_tlast,
  input  logic [3:0]  obs_tuser,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq
);

  // clock roots
  logic clk_core_root;
  logic clk_fe_root;
  logic clk_apb_root;

  clock_mux u_core_clk_mux (.clk_func(clk_core), .clk_scan(scan_clk), .sel(scan_mode), .clk_out(clk_core_root));
  clock_mux u_fe_clk_mux   (.clk_func(clk_fe),   .clk_scan(scan_clk), .sel(scan_mode), .clk_out(clk_fe_root));
  clock_mux u_apb_clk_mux  (.clk_func(clk_apb),  .clk_scan(scan_clk), .sel(scan_mode), .clk_out(clk_apb_root));

  // Each side of a crossing is reset by either domain's pin, so both sides
  // of every FIFO and handshake always leave reset from the same state.
  logic rst_core;
  logic rst_core_fifo;
  logic rst_core_hs;
  logic rst_fe;
  logic rst_apb;
  logic rst_apb_hs;
  logic rst_core_fe_n;
  logic rst_core_apb_n;

  assign rst_core_fe_n = rst_core_n & rst_fe_n;
  assign rst_core_apb_n = rst_core_n & rst_apb_n;

  reset_sync u_core_rst      (.clk(clk_core_root), .rst_in_n(rst_core_n),     .scan_mode(scan_mode), .rst(rst_core));
  reset_sync u_core_fifo_rst (.clk(clk_core_root), .rst_in_n(rst_core_fe_n),  .scan_mode(scan_mode), .rst(rst_core_fifo));
  reset_sync u_core_hs_rst   (.clk(clk_core_root), .rst_in_n(rst_core_apb_n), .scan_mode(scan_mode), .rst(rst_core_hs));
  reset_sync u_fe_rst        (.clk(clk_fe_root),   .rst_in_n(rst_core_fe_n),  .scan_mode(scan_mode), .rst(rst_fe));
  reset_sync u_apb_rst       (.clk(clk_apb_root),  .rst_in_n(rst_apb_n),      .scan_mode(scan_mode), .rst(rst_apb));
  reset_sync u_apb_hs_rst    (.clk(clk_apb_root),  .rst_in_n(rst_core_apb_n), .scan_mode(scan_mode), .rst(rst_apb_hs));

  // scan chains are stitched after placement
  assign scan_out = '0;

  // receive and observation ingress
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

  fe_ingress u_rx_fifo (
    .clk_fe(clk_fe_root), .rst_fe(rst_fe),
    .s_tvalid(rx_tvalid), .s_tready(rx_tready), .s_tdata(rx_tdata), .s_tlast(rx_tlast), .s_tuser(rx_tuser),
    .clk_core(clk_core_root), .rst_core(rst_core_fifo),
    .m_valid(rx_valid), .m_ready(rx_ready), .m_data(rx_data), .m_last(rx_last), .m_user(rx_user)
  );

  fe_ingress u_obs_fifo (
    .clk_fe(clk_fe_root), .rst_fe(rst_fe),
    .s_tvalid(obs_tvalid), .s_tready(obs_tready), .s_tdata(obs_tdata), .s_tlast(obs_tlast), .s_tuser(obs_tuser),
    .clk_core(clk_core_root), .rst_core(rst_core_fifo),
    .m_valid(obs_valid), .m_ready(obs_ready), .m_data(obs_data), .m_last(obs_last), .m_user(obs_user)
  );

  // transmit ingress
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

  tx_ingress u_tx (
    .clk(clk_core_root), .rst(rst_core),
    .tx_ref_tvalid(tx_ref_tvalid), .tx_ref_tready(tx_ref_tready), .tx_ref_tdata(tx_ref_tdata), .tx_ref_tlast(tx_ref_tlast), .tx_ref_tuser(tx_ref_tuser),
    .tx_lkg_tvalid(tx_lkg_tvalid), .tx_lkg_tready(tx_lkg_tready), .tx_lkg_tdata(tx_lkg_tdata), .tx_lkg_tlast(tx_lkg_tlast), .tx_lkg_tuser(tx_lkg_tuser),
    .ref_valid(ref_valid), .ref_ready(ref_ready), .ref_data(ref_data), .ref_last(ref_last), .ref_user(ref_user),
    .lkg_valid(lkg_valid), .lkg_ready(lkg_ready), .lkg_data(lkg_data), .lkg_last(lkg_last), .lkg_user(lkg_user)
  );

  // sequencer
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
  logic [15:0] est_cycles;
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

  sequencer u_seq (
    .clk(clk_core_root), .rst(rst_core), .fe_cut(rst_core_fifo),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data), .rx_last(rx_last), .rx_user(rx_user),
    .obs_valid(obs_valid), .obs_ready(obs_ready), .obs_data(obs_data), .obs_last(obs_last), .obs_user(obs_user),
    .ref_valid(ref_valid), .ref_ready(ref_ready), .ref_data(ref_data), .ref_last(ref_last), .ref_user(ref_user),
    .lkg_valid(lkg_valid), .lkg_ready(lkg_ready), .lkg_data(lkg_data), .lkg_last(lkg_last), .lkg_user(lkg_user),
    .rx_wr_valid(rx_wr_valid), .rx_wr_slot(rx_wr_slot), .rx_wr_first(rx_wr_first), .rx_wr_bin(rx_wr_bin),
    .lkg_wr_valid(lkg_wr_valid), .lkg_wr_slot(lkg_wr_slot), .lkg_wr_first(lkg_wr_first), .lkg_wr_data(lkg_wr_data),
    .obs_wr_valid(obs_wr_valid), .obs_wr_buf(obs_wr_buf), .obs_wr_first(obs_wr_first), .obs_wr_bin(obs_wr_bin),
    .ref_wr_valid(ref_wr_valid), .ref_wr_buf(ref_wr_buf), .ref_wr_first(ref_wr_first), .ref_wr_data(ref_wr_data),
    .est_start(est_start), .est_buf(est_buf), .est_slot(est_slot), .est_busy(est_busy), .est_done(est_done),
    .job_start(job_start), .job_slot(job_slot), .job_cancel(job_cancel), .job_index(job_index), .job_busy(job_busy), .job_done(job_done),
    .cfg_valid(cfg_valid), .cfg_en(cfg_en),
    .core_idle(core_idle), .cfg_seq(cfg_seq), .sym_out(sym_out), .sym_cancelled(sym_cancelled),
    .err_rx(err_rx), .err_partner(err_partner), .err_stale(err_stale)
  );

  // observation and reference buffers, estimator
  logic         ob_rd_en;
  logic         ob_rd_buf;
  logic [7:0]   ob_rd_addr;
  logic [127:0] ob_rd_data;
  logic [39:0]  ob_rd_energy;
  logic         tap_we;
  logic [6:0]   tap_waddr;
  logic [63:0]  tap_wdata;

  obsref_buf u_obsref (
    .clk(clk_core_root), .rst(rst_core), .test_en(scan_en),
    .obs_wr_valid(obs_wr_valid), .obs_wr_buf(obs_wr_buf), .obs_wr_first(obs_wr_first), .obs_wr_bin(obs_wr_bin),
    .ref_wr_valid(ref_wr_valid), .ref_wr_buf(ref_wr_buf), .ref_wr_first(ref_wr_first), .ref_wr_data(ref_wr_data),
    .rd_en(ob_rd_en), .rd_buf(ob_rd_buf), .rd_addr(ob_rd_addr), .rd_data(ob_rd_data), .rd_energy(ob_rd_energy)
  );

  estimator u_est (
    .clk(clk_core_root), .rst(rst_core), .test_en(scan_en),
    .est_start(est_start), .est_buf(est_buf), .est_slot(est_slot), .est_busy(est_busy), .est_done(est_done), .est_cycles(est_cycles),
    .ob_rd_en(ob_rd_en), .ob_rd_buf(ob_rd_buf), .ob_rd_addr(ob_rd_addr), .ob_rd_data(ob_rd_data), .ob_rd_energy(ob_rd_energy),
    .tap_we(tap_we), .tap_waddr(tap_waddr), .tap_wdata(tap_wdata)
  );

  // tap and kernel memories
  logic         kw_valid;
  logic [71:0]  kernel_data_core;
  logic [7:0]   kw_addr;
  logic [63:0]  kw_data;
  logic        tap_re;
  logic [6:0]  tap_raddr;
  logic [63:0] tap_rdata;
  logic        km_ce;
  logic        km_we;
  logic [7:0]  km_addr;
  logic [63:0] km_wdata;
  logic [63:0] km_rdata;

  rf_128x64 u_tap_mem (
    .wclk(clk_core_root), .we(tap_we), .waddr(tap_waddr), .wdata(tap_wdata),
    .rclk(clk_core_root), .re(tap_re), .raddr(tap_raddr), .rdata(tap_rdata)
  );

  sram_256x64 u_kernel_mem (
    .clk(clk_core_root), .ce(km_ce), .we(km_we), .addr(km_addr), .wdata(km_wdata), .rdata(km_rdata)
  );

  // convolution path
  logic           run_start;
  logic [1:0]     run_slot;
  logic           run_cancel;
  logic [3:0]     run_index;
  logic           lkg_word_valid;
  logic           lkg_word_ready;
  logic [255:0]   lkg_word;
  logic           rx_word_valid;
  logic           rx_word_ready;
  logic [255:0]   rx_word;
  logic           out_done;
  logic           tap_issue;
  logic [5:0]     tap_index;
  logic [4:0]     tap_group;
  logic [LANES*24-1:0] shaped_tap;
  logic           conv_valid;
  logic [LANES*32-1:0] conv_bins;
  logic           conv_free;

  ring_ctrl u_ring (
    .clk(clk_core_root), .rst(rst_core), .test_en(scan_en),
    .rx_wr_valid(rx_wr_valid), .rx_wr_slot(rx_wr_slot), .rx_wr_first(rx_wr_first), .rx_wr_bin(rx_wr_bin),
    .lkg_wr_valid(lkg_wr_valid), .lkg_wr_slot(lkg_wr_slot), .lkg_wr_first(lkg_wr_first), .lkg_wr_data(lkg_wr_data),
    .job_start(job_start), .job_slot(job_slot), .job_cancel(job_cancel), .job_index(job_index), .job_busy(job_busy), .job_done(job_done),
    .run_start(run_start), .run_slot(run_slot), .run_cancel(run_cancel), .run_index(run_index),
    .lkg_word_valid(lkg_word_valid), .lkg_word_ready(lkg_word_ready), .lkg_word(lkg_word),
    .rx_word_valid(rx_word_valid), .rx_word_ready(rx_word_ready), .rx_word(rx_word),
    .out_done(out_done)
  );

  tap_shaper #(.LANES(LANES)) u_shaper (
    .clk(clk_core_root), .rst(rst_core), .test_en(scan_en),
    .run_slot(run_slot), .tap_issue(tap_issue), .tap_index(tap_index), .tap_group(tap_group),
    .tap_re(tap_re), .tap_raddr(tap_raddr), .tap_rdata(tap_rdata),
    .km_ce(km_ce), .km_we(km_we), .km_addr(km_addr), .km_wdata(km_wdata), .km_rdata(km_rdata),
    .kw_valid(kw_valid), .kw_addr(kw_addr), .kw_data(kw_data),
    .shaped_tap(shaped_tap)
  );

  conv_array #(.LANES(LANES)) u_conv (
    .clk(clk_core_root), .rst(rst_core), .test_en(scan_en),
    .run_start(run_start), .run_cancel(run_cancel),
    .lkg_word_valid(lkg_word_valid), .lkg_word_ready(lkg_word_ready), .lkg_word(lkg_word),
    .tap_issue(tap_issue), .tap_index(tap_index), .tap_group(tap_group), .shaped_tap(shaped_tap),
    .est_valid(conv_valid), .est_bins(conv_bins), .est_free(conv_free)
  );

  canceller_out #(.LANES(LANES)) u_out (
    .clk(clk_core_root), .rst(rst_core),
    .run_start(run_start), .run_cancel(run_cancel), .run_index(run_index),
    .rx_word_valid(rx_word_valid), .rx_word_ready(rx_word_ready), .rx_word(rx_word),
    .est_valid(conv_valid), .est_bins(conv_bins), .est_free(conv_free),
    .ul_tvalid(ul_tvalid), .ul_tready(ul_tready), .ul_tdata(ul_tdata), .ul_tlast(ul_tlast), .ul_tuser(ul_tuser),
    .out_done(out_done)
  );

  // registers and crossings to clk_apb
  logic         cfg_send;
  logic         cfg_en_apb;
  logic         cfg_busy;
  logic         kernel_send;
  logic [71:0]  kernel_data_apb;
  logic         kernel_busy;
  logic [98:0]  status_core;
  logic [98:0]  status_apb;
  logic         status_valid;
  logic         status_busy;

  apb_regs #(.LANES(LANES)) u_regs (
    .clk(clk_apb_root), .rst(rst_apb), .hs_rst(rst_apb_hs),
    .psel(apb_psel), .penable(apb_penable), .pwrite(apb_pwrite), .paddr(apb_paddr), .pwdata(apb_pwdata),
    .prdata(apb_prdata), .pready(apb_pready), .pslverr(apb_pslverr), .irq(irq),
    .cfg_send(cfg_send), .cfg_en(cfg_en_apb), .cfg_busy(cfg_busy),
    .kernel_send(kernel_send), .kernel_data(kernel_data_apb), .kernel_busy(kernel_busy),
    .status_valid(status_valid), .status(status_apb)
  );

  cdc_handshake #(.WIDTH(1)) u_cfg_hs (
    .src_clk(clk_apb_root), .src_rst(rst_apb_hs), .src_data(cfg_en_apb), .src_send(cfg_send), .src_busy(cfg_busy),
    .dst_clk(clk_core_root), .dst_rst(rst_core_hs), .dst_data(cfg_en), .dst_valid(cfg_valid)
  );

  cdc_handshake #(.WIDTH(72)) u_kernel_hs (
    .src_clk(clk_apb_root), .src_rst(rst_apb_hs), .src_data(kernel_data_apb), .src_send(kernel_send), .src_busy(kernel_busy),
    .dst_clk(clk_core_root), .dst_rst(rst_core_hs), .dst_data(kernel_data_core), .dst_valid(kw_valid)
  );

  assign kw_addr = kernel_data_core[71:64];
  assign kw_data = kernel_data_core[63:0];

  assign status_core = {est_cycles, err_stale, err_partner, err_rx, sym_cancelled, sym_out, cfg_seq, core_idle};

  // The core sends a fresh snapshot whenever the previous one has been taken.
  cdc_handshake #(.WIDTH(99)) u_status_hs (
    .src_clk(clk_core_root), .src_rst(rst_core_hs), .src_data(status_core), .src_send(1'b1), .src_busy(status_busy),
    .dst_clk(clk_apb_root), .dst_rst(rst_apb_hs), .dst_data(status_apb), .dst_valid(status_valid)
  );

endmodule
