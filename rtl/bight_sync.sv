// -----------------------------------------------------------------------------
// bight_sync.sv
// Dual-antenna DTMB frame synchronizer and diversity combiner
// -----------------------------------------------------------------------------

module bight_sync #(
  parameter int LANES = 28
) (
  // clocks, resets, test
  input  logic        clk_root,
  input  logic        clk_ring,
  /* verilator lint_off SYNCASYNCNET */
  // the divider samples rst_n through plain flops, the reset synchronizers clear on it
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan_in reaches the chains only after scan insertion
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // front end, north
  output logic        clk_q_out,
  input  logic [11:0] fe_a_i,
  input  logic [11:0] fe_a_q,
  input  logic [11:0] fe_b_i,
  input  logic [11:0] fe_b_q,
  input  logic        fe_a_valid,
  input  logic        fe_b_valid,
  output logic [3:0]  fe_a_timing,
  output logic [3:0]  fe_b_timing,
  output logic        fe_a_timing_valid,
  output logic        fe_b_timing_valid,
  output logic [15:0] fe_cfo,
  output logic        fe_cfo_valid,
  output logic        fe_lock,
  output logic [1:0]  fe_mode,

  // transform and equalizer, south
  output logic        clk_h_out,
  output logic        fft_out_valid,
  output logic        fft_out_first,
  output logic [1:0]  fft_out_kind,
  output logic [15:0] fft_out_i,
  output logic [15:0] fft_out_q,
  input  logic        fft_in_valid,
  input  logic [15:0] fft_in_ya_i,
  input  logic [15:0] fft_in_ya_q,
  input  logic [15:0] fft_in_ha_i,
  input  logic [15:0] fft_in_ha_q,
  input  logic [15:0] fft_in_yb_i,
  input  logic [15:0] fft_in_yb_q,
  input  logic [15:0] fft_in_hb_i,
  input  logic [15:0] fft_in_hb_q,
  output logic        eq_valid,
  output logic [15:0] eq_i,
  output logic [15:0] eq_q,
  output logic [15:0] eq_power,
  output logic [4:0]  eq_exp,

  // ring
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data
);

  // ---- Clocks and resets ----
  logic        clk_root_tree;
  logic        clk_h;
  logic        clk_q;
  logic [1:0]  phase;
  logic        rst_root_n;
  logic        rst_h_n;
  logic        rst_q_n;
  logic        rst_ring_n;

  clock_generator clocks (
    .clk_root      (clk_root),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .clk_root_tree (clk_root_tree),
    .clk_h         (clk_h),
    .clk_q         (clk_q),
    .phase         (phase)
  );

  reset_sync root_reset (
    .clk       (clk_root_tree),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_root_n)
  );

  reset_sync half_reset (
    .clk       (clk_h),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_h_n)
  );

  reset_sync quarter_reset (
    .clk       (clk_q),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_q_n)
  );

  reset_sync ring_reset (
    .clk       (clk_ring),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_ring_n)
  );

  // forwarded clocks are plain wires, so the generated clocks sit on the ports
  assign clk_q_out = clk_q;
  assign clk_h_out = clk_h;

  // chains are inserted by the flow
  assign scan_out = '0;

  // ---- Configuration and status ----
  logic        cfg_enable;
  logic        cfg_combine_enable;
  logic        cfg_spill_enable;
  logic [8:0]  cfg_threshold;
  logic        stat_busy;
  logic        stat_mismatch;
  logic        stat_overrun;
  logic        stat_frame_done;
  logic [31:0] stat_frame_cycles;
  logic [9:0]  stat_main_tap_a;
  logic [9:0]  stat_main_tap_b;
  logic [15:0] estimate_cycles;
  logic [7:0]  estimate_rounds;

  // ---- Samples and corrections ----
  logic        smp_a_valid;
  logic        smp_b_valid;
  logic [11:0] smp_a_i;
  logic [11:0] smp_a_q;
  logic [11:0] smp_b_i;
  logic [11:0] smp_b_q;
  logic        corr_a_timing_valid;
  logic        corr_b_timing_valid;
  logic [3:0]  corr_a_timing;
  logic [3:0]  corr_b_timing;
  logic        corr_cfo_valid;
  logic [15:0] corr_cfo;
  logic        corr_lock;
  logic [1:0]  corr_mode;

  // ---- Header events ----
  logic        hdr_a_event;
  logic        hdr_b_event;
  logic [12:0] hdr_a_start;
  logic [12:0] hdr_b_start;
  logic [1:0]  hdr_a_mode;
  logic [1:0]  hdr_b_mode;
  logic        lock_a;
  logic        lock_b;
  logic        lock_lost_a;
  logic        lock_lost_b;
  logic [12:0] wr_index_a;
  logic [12:0] wr_index_b;

  north_port north (
    .clk_q               (clk_q),
    .rst_q_n             (rst_q_n),
    .fe_a_i              (fe_a_i),
    .fe_a_q              (fe_a_q),
    .fe_b_i              (fe_b_i),
    .fe_b_q              (fe_b_q),
    .fe_a_valid          (fe_a_valid),
    .fe_b_valid          (fe_b_valid),
    .fe_a_timing         (fe_a_timing),
    .fe_b_timing         (fe_b_timing),
    .fe_a_timing_valid   (fe_a_timing_valid),
    .fe_b_timing_valid   (fe_b_timing_valid),
    .fe_cfo              (fe_cfo),
    .fe_cfo_valid        (fe_cfo_valid),
    .fe_lock             (fe_lock),
    .fe_mode             (fe_mode),
    .smp_a_valid         (smp_a_valid),
    .smp_b_valid         (smp_b_valid),
    .smp_a_i             (smp_a_i),
    .smp_a_q             (smp_a_q),
    .smp_b_i             (smp_b_i),
    .smp_b_q             (smp_b_q),
    .corr_a_timing_valid (corr_a_timing_valid),
    .corr_b_timing_valid (corr_b_timing_valid),
    .corr_a_timing       (corr_a_timing),
    .corr_b_timing       (corr_b_timing),
    .corr_cfo_valid      (corr_cfo_valid),
    .corr_cfo            (corr_cfo),
    .corr_lock           (corr_lock),
    .corr_mode           (corr_mode)
  );

  header_search search (
    .clk_root            (clk_root_tree),
    .rst_root_n          (rst_root_n),
    .scan_en             (scan_en),
    .phase               (phase),
    .smp_a_valid         (smp_a_valid),
    .smp_b_valid         (smp_b_valid),
    .smp_a_i             (smp_a_i),
    .smp_a_q             (smp_a_q),
    .smp_b_i             (smp_b_i),
    .smp_b_q             (smp_b_q),
    .cfg_enable          (cfg_enable),
    .cfg_threshold       (cfg_threshold),
    .hdr_a_event         (hdr_a_event),
    .hdr_b_event         (hdr_b_event),
    .hdr_a_start         (hdr_a_start),
    .hdr_b_start         (hdr_b_start),
    .hdr_a_mode          (hdr_a_mode),
    .hdr_b_mode          (hdr_b_mode),
    .lock_a              (lock_a),
    .lock_b              (lock_b),
    .lock_lost_a         (lock_lost_a),
    .lock_lost_b         (lock_lost_b),
    .wr_index_a          (wr_index_a),
    .wr_index_b          (wr_index_b),
    .corr_a_timing_valid (corr_a_timing_valid),
    .corr_b_timing_valid (corr_b_timing_valid),
    .corr_a_timing       (corr_a_timing),
    .corr_b_timing       (corr_b_timing),
    .corr_cfo_valid      (corr_cfo_valid),
    .corr_cfo            (corr_cfo),
    .corr_lock           (corr_lock),
    .corr_mode           (corr_mode)
  );

  ring_node ring (
    .clk_ring             (clk_ring),
    .rst_ring_n           (rst_ring_n),
    .clk_root             (clk_root_tree),
    .rst_root_n           (rst_root_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .cfg_enable           (cfg_enable),
    .cfg_combine_enable   (cfg_combine_enable),
    .cfg_spill_enable     (cfg_spill_enable),
    .cfg_threshold        (cfg_threshold),
    .stat_lock_a          (lock_a),
    .stat_lock_b          (lock_b),
    .stat_mode_a          (hdr_a_mode),
    .stat_mode_b          (hdr_b_mode),
    .stat_busy            (stat_busy),
    .stat_mismatch        (stat_mismatch),
    .stat_overrun         (stat_overrun),
    .stat_lock_lost_a     (lock_lost_a),
    .stat_lock_lost_b     (lock_lost_b),
    .stat_frame_done      (stat_frame_done),
    .stat_cfo             (corr_cfo),
    .stat_frame_cycles    (stat_frame_cycles),
    .stat_estimate_cycles (estimate_cycles),
    .stat_estimate_rounds (estimate_rounds),
    .stat_main_tap_a      (stat_main_tap_a),
    .stat_main_tap_b      (stat_main_tap_b),
    .stat_lanes           (8'(LANES))
  );

  // ---- Frame buffer ----
  logic [12:0] written_a;
  logic [12:0] written_b;
  logic        broadcast_branch;
  logic [55:0] fb_word;

  logic        a_p0_req;
  logic [11:0] a_p0_addr;
  logic        a_p0_gnt;
  logic        a_p0_rvalid;
  logic [55:0] a_p0_rdata;
  logic        a_p1_req;
  logic [11:0] a_p1_addr;
  logic        a_p1_gnt;
  logic        a_p1_rvalid;
  logic [55:0] a_p1_rdata;
  logic        a_p2_req;
  logic [11:0] a_p2_addr;
  logic [1:0]  a_p2_wmask;
  logic [55:0] a_p2_wdata;
  logic        a_p2_gnt;
  logic        b_p0_req;
  logic [11:0] b_p0_addr;
  logic        b_p0_gnt;
  logic        b_p0_rvalid;
  logic [55:0] b_p0_rdata;
  logic        b_p1_req;
  logic [11:0] b_p1_addr;
  logic        b_p1_gnt;
  logic        b_p1_rvalid;
  logic [55:0] b_p1_rdata;
  logic        b_p2_req;
  logic [11:0] b_p2_addr;
  logic [1:0]  b_p2_wmask;
  logic [55:0] b_p2_wdata;
  logic        b_p2_gnt;

  frame_buffer buffer (
    .clk_root         (clk_root_tree),
    .rst_root_n       (rst_root_n),
    .clk_h            (clk_h),
    .rst_h_n          (rst_h_n),
    .test_mode        (test_mode),
    .half_phase       (phase[0]),
    .smp_a_valid      (smp_a_valid),
    .smp_a_i          (smp_a_i),
    .smp_a_q          (smp_a_q),
    .smp_b_valid      (smp_b_valid),
    .smp_b_i          (smp_b_i),
    .smp_b_q          (smp_b_q),
    .written_a        (written_a),
    .written_b        (written_b),
    .a_p0_req         (a_p0_req),
    .a_p0_addr        (a_p0_addr),
    .a_p0_gnt         (a_p0_gnt),
    .a_p0_rvalid      (a_p0_rvalid),
    .a_p0_rdata       (a_p0_rdata),
    .a_p1_req         (a_p1_req),
    .a_p1_addr        (a_p1_addr),
    .a_p1_gnt         (a_p1_gnt),
    .a_p1_rvalid      (a_p1_rvalid),
    .a_p1_rdata       (a_p1_rdata),
    .a_p2_req         (a_p2_req),
    .a_p2_addr        (a_p2_addr),
    .a_p2_wmask       (a_p2_wmask),
    .a_p2_wdata       (a_p2_wdata),
    .a_p2_gnt         (a_p2_gnt),
    .b_p0_req         (b_p0_req),
    .b_p0_addr        (b_p0_addr),
    .b_p0_gnt         (b_p0_gnt),
    .b_p0_rvalid      (b_p0_rvalid),
    .b_p0_rdata       (b_p0_rdata),
    .b_p1_req         (b_p1_req),
    .b_p1_addr        (b_p1_addr),
    .b_p1_gnt         (b_p1_gnt),
    .b_p1_rvalid      (b_p1_rvalid),
    .b_p1_rdata       (b_p1_rdata),
    .b_p2_req         (b_p2_req),
    .b_p2_addr        (b_p2_addr),
    .b_p2_wmask       (b_p2_wmask),
    .b_p2_wdata       (b_p2_wdata),
    .b_p2_gnt         (b_p2_gnt),
    .broadcast_branch (broadcast_branch),
    .fb_word          (fb_word)
  );

  // ---- Lanes ----
  logic        cmd_start;
  logic [1:0]  cmd_kind;
  logic [1:0]  cmd_mode;
  logic        cmd_branch;
  logic        cmd_first;
  logic        lane_busy;
  logic        bc_valid;
  logic [1:0]  bc_sel;
  logic        res_valid;
  logic        res_ready;
  logic [9:0]  res_index;
  logic [15:0] res_i;
  logic [15:0] res_q;
  logic [8:0]  res_last_lag;
  logic        resp_rd_en;
  logic        resp_rd_branch;
  logic [8:0]  resp_rd_addr;
  logic [31:0] resp_rd_data;
  logic [4:0]  rank_rd_addr;
  logic        rank_rd_valid;
  logic [9:0]  rank_rd_index;
  logic [31:0] rank_rd_value;
  logic        rank_done;
  logic        cancel_start;
  logic        cancel_branch;
  logic        cancel_first;
  logic [1:0]  cancel_rank_allow;
  logic [1:0]  cancel_done;
  logic [1:0]       early_valid;
  logic [1:0][8:0]  early_lag;
  logic [1:0][31:0] early_value;
  logic [1:0]       early2_valid;
  logic [1:0][8:0]  early2_lag;
  logic [1:0][31:0] early2_value;
  logic [1:0][8:0]  window_start;

  // The stream never selects the prefetch halves. Under the buffer's slot rotation a
  // held first word saves no cycle on a 511-chip round, so the input is tied off.
  correlator_bank #(
    .LANES (LANES)
  ) lanes (
    .clk_root          (clk_root_tree),
    .rst_root_n        (rst_root_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .cmd_start         (cmd_start),
    .cmd_kind          (cmd_kind),
    .cmd_mode          (cmd_mode),
    .cmd_branch        (cmd_branch),
    .cmd_first         (cmd_first),
    .busy              (lane_busy),
    .fb_word           (fb_word),
    .fb_prefetch       (56'd0),
    .bc_valid          (bc_valid),
    .bc_sel            (bc_sel),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_index         (res_index),
    .res_i             (res_i),
    .res_q             (res_q),
    .res_last_lag      (res_last_lag),
    .cancel_start      (cancel_start),
    .cancel_branch     (cancel_branch),
    .cancel_first      (cancel_first),
    .cancel_correction (cfg_spill_enable),
    .cancel_rank_allow (cancel_rank_allow),
    .cancel_done       (cancel_done),
    .early_valid       (early_valid),
    .early_lag         (early_lag),
    .early_value       (early_value),
    .early2_valid      (early2_valid),
    .early2_lag        (early2_lag),
    .early2_value      (early2_value),
    .window_start      (window_start),
    .resp_rd_en        (resp_rd_en),
    .resp_rd_branch    (resp_rd_branch),
    .resp_rd_addr      (resp_rd_addr),
    .resp_rd_data      (resp_rd_data),
    .rank_rd_addr      (rank_rd_addr),
    .rank_rd_valid     (rank_rd_valid),
    .rank_rd_index     (rank_rd_index),
    .rank_rd_value     (rank_rd_value),
    .rank_done         (rank_done),
    .estimate_cycles   (estimate_cycles),
    .estimate_rounds   (estimate_rounds)
  );

  // ---- Frame control ----
  logic        restore_start;
  logic        restore_branch;
  logic [1:0]  restore_mode;
  logic [12:0] restore_body_start;
  logic [12:0] restore_header_start;
  logic        restore_done;
  logic        coeff_start;
  logic        coeff_copied;
  logic        coeff_done;
  logic [9:0]  main_tap;
  logic        spill_start;
  logic        spill_branch;
  logic [1:0]  spill_mode;
  logic [12:0] spill_body_start;
  logic [12:0] spill_header_start;
  logic        spill_done;
  logic        tr_p0_req;
  logic [11:0] tr_p0_addr;
  logic        tr_p0_gnt;
  logic        tr_p0_rvalid;
  logic [55:0] tr_p0_rdata;
  logic        tr_p1_req;
  logic [11:0] tr_p1_addr;
  logic        tr_p1_gnt;
  logic        tr_p1_rvalid;
  logic [55:0] tr_p1_rdata;
  logic        tr_p2_req;
  logic        tr_p2_branch;
  logic [11:0] tr_p2_addr;
  logic [1:0]  tr_p2_wmask;
  logic [55:0] tr_p2_wdata;
  logic        tr_p2_gnt;

  frame_controller #(
    .LANES (LANES)
  ) control (
    .clk_root             (clk_root_tree),
    .rst_root_n           (rst_root_n),
    .clk_h                (clk_h),
    .rst_h_n              (rst_h_n),
    .scan_en              (scan_en),
    .half_phase           (phase[0]),
    .hdr_a_event          (hdr_a_event),
    .hdr_b_event          (hdr_b_event),
    .hdr_a_start          (hdr_a_start),
    .hdr_b_start          (hdr_b_start),
    .hdr_a_mode           (hdr_a_mode),
    .hdr_b_mode           (hdr_b_mode),
    .lock_a               (lock_a),
    .lock_b               (lock_b),
    .wr_index_a           (wr_index_a),
    .wr_index_b           (wr_index_b),
    .written_a            (written_a),
    .written_b            (written_b),
    .cmd_start            (cmd_start),
    .cmd_kind             (cmd_kind),
    .cmd_mode             (cmd_mode),
    .cmd_branch           (cmd_branch),
    .cmd_first            (cmd_first),
    .lane_busy            (lane_busy),
    .rank_done            (rank_done),
    .cancel_start         (cancel_start),
    .cancel_branch        (cancel_branch),
    .cancel_first         (cancel_first),
    .cancel_rank_allow    (cancel_rank_allow),
    .cancel_done          (cancel_done),
    .cancel_window        (window_start),
    .bc_valid             (bc_valid),
    .bc_sel               (bc_sel),
    .broadcast_branch     (broadcast_branch),
    .resp_rd_en           (resp_rd_en),
    .resp_rd_branch       (resp_rd_branch),
    .resp_rd_addr         (resp_rd_addr),
    .resp_rd_data         (resp_rd_data),
    .restore_start        (restore_start),
    .restore_branch       (restore_branch),
    .restore_mode         (restore_mode),
    .restore_body_start   (restore_body_start),
    .restore_header_start (restore_header_start),
    .restore_done         (restore_done),
    .coeff_start          (coeff_start),
    .coeff_copied         (coeff_copied),
    .coeff_done           (coeff_done),
    .main_tap             (main_tap),
    .spill_start          (spill_start),
    .spill_branch         (spill_branch),
    .spill_mode           (spill_mode),
    .spill_body_start     (spill_body_start),
    .spill_header_start   (spill_header_start),
    .spill_done           (spill_done),
    .tr_p0_req            (tr_p0_req),
    .tr_p0_addr           (tr_p0_addr),
    .tr_p0_gnt            (tr_p0_gnt),
    .tr_p0_rvalid         (tr_p0_rvalid),
    .tr_p0_rdata          (tr_p0_rdata),
    .tr_p1_req            (tr_p1_req),
    .tr_p1_addr           (tr_p1_addr),
    .tr_p1_gnt            (tr_p1_gnt),
    .tr_p1_rvalid         (tr_p1_rvalid),
    .tr_p1_rdata          (tr_p1_rdata),
    .tr_p2_req            (tr_p2_req),
    .tr_p2_branch         (tr_p2_branch),
    .tr_p2_addr           (tr_p2_addr),
    .tr_p2_wmask          (tr_p2_wmask),
    .tr_p2_wdata          (tr_p2_wdata),
    .tr_p2_gnt            (tr_p2_gnt),
    .a_p0_req             (a_p0_req),
    .a_p0_addr            (a_p0_addr),
    .a_p0_gnt             (a_p0_gnt),
    .a_p0_rvalid          (a_p0_rvalid),
    .a_p0_rdata           (a_p0_rdata),
    .a_p1_req             (a_p1_req),
    .a_p1_addr            (a_p1_addr),
    .a_p1_gnt             (a_p1_gnt),
    .a_p1_rvalid          (a_p1_rvalid),
    .a_p1_rdata           (a_p1_rdata),
    .a_p2_req             (a_p2_req),
    .a_p2_addr            (a_p2_addr),
    .a_p2_wmask           (a_p2_wmask),
    .a_p2_wdata           (a_p2_wdata),
    .a_p2_gnt             (a_p2_gnt),
    .b_p0_req             (b_p0_req),
    .b_p0_addr            (b_p0_addr),
    .b_p0_gnt             (b_p0_gnt),
    .b_p0_rvalid          (b_p0_rvalid),
    .b_p0_rdata           (b_p0_rdata),
    .b_p1_req             (b_p1_req),
    .b_p1_addr            (b_p1_addr),
    .b_p1_gnt             (b_p1_gnt),
    .b_p1_rvalid          (b_p1_rvalid),
    .b_p1_rdata           (b_p1_rdata),
    .b_p2_req             (b_p2_req),
    .b_p2_addr            (b_p2_addr),
    .b_p2_wmask           (b_p2_wmask),
    .b_p2_wdata           (b_p2_wdata),
    .b_p2_gnt             (b_p2_gnt),
    .fft_out_valid        (fft_out_valid),
    .fft_out_first        (fft_out_first),
    .fft_out_kind         (fft_out_kind),
    .fft_out_i            (fft_out_i),
    .fft_out_q            (fft_out_q),
    .stat_busy            (stat_busy),
    .stat_mismatch        (stat_mismatch),
    .stat_overrun         (stat_overrun),
    .stat_frame_done      (stat_frame_done),
    .stat_frame_cycles    (stat_frame_cycles),
    .stat_main_tap_a      (stat_main_tap_a),
    .stat_main_tap_b      (stat_main_tap_b)
  );

  // ---- Tail removal and complex MAC ----
  logic        mac_req;
  logic        mac_gnt;
  logic [15:0] mac_a_i;
  logic [15:0] mac_a_q;
  logic [15:0] mac_b_i;
  logic [15:0] mac_b_q;
  logic        mac_conj_b;
  logic [3:0]  mac_acc_sel;
  logic        mac_acc_clear;
  logic        mac_acc_en;
  logic        mac_out_valid;
  logic [32:0] mac_prod_i;
  logic [32:0] mac_prod_q;
  logic [39:0] mac_acc_i;
  logic [39:0] mac_acc_q;
  logic        c_req;
  logic [15:0] c_a_i;
  logic [15:0] c_a_q;
  logic [15:0] c_b_i;
  logic [15:0] c_b_q;
  logic        c_conj_a;
  logic        c_out_valid;
  logic [32:0] c_prod_i;
  logic [32:0] c_prod_q;

  tail_removal tail (
    .clk_root             (clk_root_tree),
    .rst_root_n           (rst_root_n),
    .scan_en              (scan_en),
    .phase                (phase),
    .cfg_spill_enable     (cfg_spill_enable),
    .restore_start        (restore_start),
    .restore_branch       (restore_branch),
    .restore_mode         (restore_mode),
    .restore_body_start   (restore_body_start),
    .restore_header_start (restore_header_start),
    .restore_done         (restore_done),
    .coeff_start          (coeff_start),
    .coeff_copied         (coeff_copied),
    .coeff_done           (coeff_done),
    .main_tap             (main_tap),
    .spill_start          (spill_start),
    .spill_branch         (spill_branch),
    .spill_mode           (spill_mode),
    .spill_body_start     (spill_body_start),
    .spill_header_start   (spill_header_start),
    .spill_done           (spill_done),
    .early_valid          (early_valid),
    .early_lag            (early_lag),
    .early_value          (early_value),
    .early2_valid         (early2_valid),
    .early2_lag           (early2_lag),
    .early2_value         (early2_value),
    .window_start         (window_start),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .res_index            (res_index),
    .res_i                (res_i),
    .res_q                (res_q),
    .res_last_lag         (res_last_lag),
    .rank_rd_addr         (rank_rd_addr),
    .rank_rd_valid        (rank_rd_valid),
    .rank_rd_index        (rank_rd_index),
    .rank_rd_value        (rank_rd_value),
    .p0_req               (tr_p0_req),
    .p0_gnt               (tr_p0_gnt),
    .p0_rvalid            (tr_p0_rvalid),
    .p0_rdata             (tr_p0_rdata),
    .p0_addr              (tr_p0_addr),
    .p1_req               (tr_p1_req),
    .p1_gnt               (tr_p1_gnt),
    .p1_rvalid            (tr_p1_rvalid),
    .p1_rdata             (tr_p1_rdata),
    .p1_addr              (tr_p1_addr),
    .p2_req               (tr_p2_req),
    .p2_branch            (tr_p2_branch),
    .p2_gnt               (tr_p2_gnt),
    .p2_addr              (tr_p2_addr),
    .p2_wmask             (tr_p2_wmask),
    .p2_wdata             (tr_p2_wdata),
    .mac_req              (mac_req),
    .mac_gnt              (mac_gnt),
    .mac_a_i              (mac_a_i),
    .mac_a_q              (mac_a_q),
    .mac_b_i              (mac_b_i),
    .mac_b_q              (mac_b_q),
    .mac_conj_b           (mac_conj_b),
    .mac_acc_sel          (mac_acc_sel),
    .mac_acc_clear        (mac_acc_clear),
    .mac_acc_en           (mac_acc_en),
    .mac_out_valid        (mac_out_valid),
    .mac_prod_i           (mac_prod_i),
    .mac_prod_q           (mac_prod_q),
    .mac_acc_i            (mac_acc_i),
    .mac_acc_q            (mac_acc_q)
  );

  complex_mac mac (
    .clk_root    (clk_root_tree),
    .rst_root_n  (rst_root_n),
    .scan_en     (scan_en),
    .c_req       (c_req),
    .c_a_i       (c_a_i),
    .c_a_q       (c_a_q),
    .c_b_i       (c_b_i),
    .c_b_q       (c_b_q),
    .c_conj_a    (c_conj_a),
    .c_out_valid (c_out_valid),
    .c_prod_i    (c_prod_i),
    .c_prod_q    (c_prod_q),
    .t_req       (mac_req),
    .t_gnt       (mac_gnt),
    .t_a_i       (mac_a_i),
    .t_a_q       (mac_a_q),
    .t_b_i       (mac_b_i),
    .t_b_q       (mac_b_q),
    .t_conj_b    (mac_conj_b),
    .t_acc_sel   (mac_acc_sel),
    .t_acc_clear (mac_acc_clear),
    .t_acc_en    (mac_acc_en),
    .t_out_valid (mac_out_valid),
    .t_prod_i    (mac_prod_i),
    .t_prod_q    (mac_prod_q),
    .t_acc_i     (mac_acc_i),
    .t_acc_q     (mac_acc_q)
  );

  // ---- Combiner ----
  combiner combine (
    .clk_h              (clk_h),
    .rst_h_n            (rst_h_n),
    .clk_root           (clk_root_tree),
    .rst_root_n         (rst_root_n),
    .scan_en            (scan_en),
    .phase              (phase),
    .cfg_combine_enable (cfg_combine_enable),
    .fft_in_valid       (fft_in_valid),
    .fft_in_ya_i        (fft_in_ya_i),
    .fft_in_ya_q        (fft_in_ya_q),
    .fft_in_ha_i        (fft_in_ha_i),
    .fft_in_ha_q        (fft_in_ha_q),
    .fft_in_yb_i        (fft_in_yb_i),
    .fft_in_yb_q        (fft_in_yb_q),
    .fft_in_hb_i        (fft_in_hb_i),
    .fft_in_hb_q        (fft_in_hb_q),
    .eq_valid           (eq_valid),
    .eq_i               (eq_i),
    .eq_q               (eq_q),
    .eq_power           (eq_power),
    .eq_exp             (eq_exp),
    .c_req              (c_req),
    .c_a_i              (c_a_i),
    .c_a_q              (c_a_q),
    .c_b_i              (c_b_i),
    .c_b_q              (c_b_q),
    .c_conj_a           (c_conj_a),
    .c_out_valid        (c_out_valid),
    .c_prod_i           (c_prod_i),
    .c_prod_q           (c_prod_q)
  );

endmodule
