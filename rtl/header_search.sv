// -----------------------------------------------------------------------------
// header_search.sv
// Sliding PN correlation, header lock and frequency offset
// -----------------------------------------------------------------------------

module header_search (
  input  logic        clk_root,
  input  logic        rst_root_n,
  input  logic        scan_en,
  input  logic [1:0]  phase,

  input  logic        smp_a_valid,
  input  logic        smp_b_valid,
  input  logic [11:0] smp_a_i,
  input  logic [11:0] smp_a_q,
  // Branch B gives only its sign bits to the correlators.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] smp_b_i,
  input  logic [11:0] smp_b_q,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        cfg_enable,
  input  logic [8:0]  cfg_threshold,

  output logic        hdr_a_event,
  output logic        hdr_b_event,
  output logic [12:0] hdr_a_start,
  output logic [12:0] hdr_b_start,
  output logic [1:0]  hdr_a_mode,
  output logic [1:0]  hdr_b_mode,
  output logic        lock_a,
  output logic        lock_b,
  output logic        lock_lost_a,
  output logic        lock_lost_b,
  output logic [12:0] wr_index_a,
  output logic [12:0] wr_index_b,

  output logic        corr_a_timing_valid,
  output logic        corr_b_timing_valid,
  output logic [3:0]  corr_a_timing,
  output logic [3:0]  corr_b_timing,
  output logic        corr_cfo_valid,
  output logic [15:0] corr_cfo,
  output logic        corr_lock,
  output logic [1:0]  corr_mode
);

  // ---- Sample accept ----
  // A captured sample is taken in the first root cycle of its clk_q cycle
  // (phase 11), so every flop it loads changes only on a mid-cycle edge of
  // clk_h and clk_q.
  logic accept_a;
  logic accept_b;

  assign accept_a = smp_a_valid && (phase == 2'b11);
  assign accept_b = smp_b_valid && (phase == 2'b11);

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      wr_index_a <= 13'd0;
      wr_index_b <= 13'd0;
    end else begin
      if (accept_a) begin
        wr_index_a <= wr_index_a + 13'd1;
      end
      if (accept_b) begin
        wr_index_b <= wr_index_b + 13'd1;
      end
    end
  end

  // ---- Search settings ----
  // Local copies keep the ring registers' long wires off the compare paths.
  logic       search_enable;
  logic [8:0] threshold;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      search_enable <= 1'b0;
      threshold     <= 9'd0;
    end else begin
      search_enable <= cfg_enable;
      threshold     <= cfg_threshold;
    end
  end

  // ---- Branch A: correlation, tracking, frequency offset ----
  logic            result_a_valid;
  logic [2:0][7:0] half_magnitude_a;

  header_correlator correlator_a (
    .clk_root       (clk_root),
    .rst_root_n     (rst_root_n),
    .scan_en        (scan_en),
    .accept         (accept_a),
    .sign_i         (smp_a_i[11]),
    .sign_q         (smp_a_q[11]),
    .result_valid   (result_a_valid),
    .half_magnitude (half_magnitude_a)
  );

  logic        window_a_loaded;
  logic [12:0] window_a_first;
  logic        hit_a;
  logic        first_a;
  logic [1:0]  offset_a;
  logic        timing_a_valid;
  logic [2:0]  timing_a;

  header_tracker tracker_a (
    .clk_root       (clk_root),
    .rst_root_n     (rst_root_n),
    .enable         (search_enable),
    .threshold      (threshold),
    .result_valid   (result_a_valid),
    .half_magnitude (half_magnitude_a),
    .window_loaded  (window_a_loaded),
    .window_first   (window_a_first),
    .header_event   (hdr_a_event),
    .header_hit     (hit_a),
    .header_first   (first_a),
    .header_offset  (offset_a),
    .header_start   (hdr_a_start),
    .mode           (hdr_a_mode),
    .locked         (lock_a),
    .lock_lost      (lock_lost_a),
    .timing_valid   (timing_a_valid),
    .timing         (timing_a)
  );

  logic        cfo_valid;
  logic [15:0] cfo;

  cfo_estimator estimator (
    .clk_root      (clk_root),
    .rst_root_n    (rst_root_n),
    .scan_en       (scan_en),
    .accept        (accept_a),
    .sample_index  (wr_index_a),
    .sample_i      (smp_a_i),
    .sample_q      (smp_a_q),
    .window_loaded (window_a_loaded),
    .window_first  (window_a_first),
    .window_mode   (hdr_a_mode),
    .header_event  (hdr_a_event),
    .header_hit    (hit_a),
    .header_first  (first_a),
    .header_mode   (hdr_a_mode),
    .header_offset (offset_a),
    .cfo_valid     (cfo_valid),
    .cfo           (cfo)
  );

  // ---- Branch B: correlation and tracking ----
  logic            result_b_valid;
  logic [2:0][7:0] half_magnitude_b;

  header_correlator correlator_b (
    .clk_root       (clk_root),
    .rst_root_n     (rst_root_n),
    .scan_en        (scan_en),
    .accept         (accept_b),
    .sign_i         (smp_b_i[11]),
    .sign_q         (smp_b_q[11]),
    .result_valid   (result_b_valid),
    .half_magnitude (half_magnitude_b)
  );

  logic        timing_b_valid;
  logic [2:0]  timing_b;
  logic        unused_window_loaded;
  logic [12:0] unused_window_first;
  logic        unused_hit;
  logic        unused_first;
  logic [1:0]  unused_offset;

  header_tracker tracker_b (
    .clk_root       (clk_root),
    .rst_root_n     (rst_root_n),
    .enable         (search_enable),
    .threshold      (threshold),
    .result_valid   (result_b_valid),
    .half_magnitude (half_magnitude_b),
    .window_loaded  (unused_window_loaded),
    .window_first   (unused_window_first),
    .header_event   (hdr_b_event),
    .header_hit     (unused_hit),
    .header_first   (unused_first),
    .header_offset  (unused_offset),
    .header_start   (hdr_b_start),
    .mode           (hdr_b_mode),
    .locked         (lock_b),
    .lock_lost      (lock_lost_b),
    .timing_valid   (timing_b_valid),
    .timing         (timing_b)
  );

  // ---- Corrections to the north port ----
  // These flops load only on the root edge that ends phase 01, one edge before
  // clk_q rises, so each value stands for exactly one clk_q cycle.
  logic       launch;
  logic       timing_a_pending;
  logic       timing_b_pending;
  logic       cfo_pending;
  logic [2:0] correction_a;
  logic [2:0] correction_b;

  assign launch = (phase == 2'b01);

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      timing_a_pending <= 1'b0;
      timing_b_pending <= 1'b0;
      cfo_pending      <= 1'b0;
    end else begin
      timing_a_pending <= timing_a_valid || (timing_a_pending && !launch);
      timing_b_pending <= timing_b_valid || (timing_b_pending && !launch);
      cfo_pending      <= cfo_valid || (cfo_pending && !launch);
    end
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      corr_a_timing_valid <= 1'b0;
      corr_b_timing_valid <= 1'b0;
      corr_cfo_valid      <= 1'b0;
      correction_a        <= 3'd0;
      correction_b        <= 3'd0;
      corr_cfo            <= 16'd0;
      corr_lock           <= 1'b0;
      corr_mode           <= 2'd0;
    end else if (launch) begin
      corr_a_timing_valid <= timing_a_pending;
      corr_b_timing_valid <= timing_b_pending;
      corr_cfo_valid      <= cfo_pending;
      corr_lock           <= lock_a && lock_b && (hdr_a_mode == hdr_b_mode);
      corr_mode           <= hdr_a_mode;
      if (timing_a_pending) begin
        correction_a <= timing_a;
      end
      if (timing_b_pending) begin
        correction_b <= timing_b;
      end
      if (cfo_pending) begin
        corr_cfo <= cfo;
      end
    end
  end

  // A correction is -1, 0 or +1, sign-extended to the port's four bits.
  assign corr_a_timing = {correction_a[2], correction_a};
  assign corr_b_timing = {correction_b[2], correction_b};

endmodule
