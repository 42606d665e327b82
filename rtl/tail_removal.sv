// -----------------------------------------------------------------------------
// tail_removal.sv
// Tail restoration, spill coefficients and header spill pass
// -----------------------------------------------------------------------------
module tail_removal (
  input  logic        clk_root,
  input  logic        rst_root_n,
  input  logic        scan_en,
  input  logic [1:0]  phase,
  input  logic        cfg_spill_enable,

  input  logic        restore_start,
  input  logic        restore_branch,
  input  logic [1:0]  restore_mode,
  input  logic [12:0] restore_body_start,
  input  logic [12:0] restore_header_start,
  output logic        restore_done,

  input  logic        coeff_start,
  output logic        coeff_copied,
  output logic        coeff_done,
  output logic [9:0]  main_tap,
  input  logic        spill_start,
  input  logic        spill_branch,
  input  logic [1:0]  spill_mode,
  input  logic [12:0] spill_body_start,
  input  logic [12:0] spill_header_start,
  output logic        spill_done,

  input  logic [1:0]       early_valid,
  input  logic [1:0][8:0]  early_lag,
  input  logic [1:0][31:0] early_value,
  input  logic [1:0]       early2_valid,
  input  logic [1:0][8:0]  early2_lag,
  input  logic [1:0][31:0] early2_value,
  input  logic [1:0][8:0]  window_start,

  input  logic        res_valid,
  output logic        res_ready,
  input  logic [9:0]  res_index,
  input  logic [15:0] res_i,
  input  logic [15:0] res_q,
  input  logic [8:0]  res_last_lag,

  output logic [4:0]  rank_rd_addr,
  input  logic        rank_rd_valid,
  input  logic [9:0]  rank_rd_index,
  input  logic [31:0] rank_rd_value,

  output logic        p0_req,
  input  logic        p0_gnt,
  input  logic        p0_rvalid,
  input  logic [55:0] p0_rdata,
  output logic [11:0] p0_addr,
  output logic        p1_req,
  input  logic        p1_gnt,
  input  logic        p1_rvalid,
  input  logic [55:0] p1_rdata,
  output logic [11:0] p1_addr,
  output logic        p2_req,
  output logic        p2_branch,
  input  logic        p2_gnt,
  output logic [11:0] p2_addr,
  output logic [1:0]  p2_wmask,
  output logic [55:0] p2_wdata,

  output logic        mac_req,
  input  logic        mac_gnt,
  output logic [15:0] mac_a_i,
  output logic [15:0] mac_a_q,
  output logic [15:0] mac_b_i,
  output logic [15:0] mac_b_q,
  output logic        mac_conj_b,
  output logic [3:0]  mac_acc_sel,
  output logic        mac_acc_clear,
  output logic        mac_acc_en,
  input  logic        mac_out_valid,
  input  logic [32:0] mac_prod_i,
  input  logic [32:0] mac_prod_q,
  input  logic [39:0] mac_acc_i,
  input  logic [39:0] mac_acc_q
);

  // ---- Unused inputs ----
  logic unused_inputs;

  assign unused_inputs = phase[1] | (|mac_acc_i[13:0]) | (|mac_acc_q[13:0]);

  // ---- Restoration ----
  logic        restore_busy;
  logic [9:0]  restore_header_read;
  logic        restore_write_req;
  logic        restore_write_gnt;
  logic [11:0] restore_write_addr;
  logic [1:0]  restore_write_mask;
  logic [55:0] restore_write_data;

  restoration u_restoration (
    .clk_root     (clk_root),
    .rst_root_n   (rst_root_n),
    .scan_en      (scan_en),
    .start        (restore_start),
    .mode         (restore_mode),
    .body_start   (restore_body_start),
    .header_start (restore_header_start),
    .done         (restore_done),
    .busy         (restore_busy),
    .header_read  (restore_header_read),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_index    (res_index),
    .res_i        (res_i),
    .res_q        (res_q),
    .res_last_lag (res_last_lag),
    .p1_req       (p1_req),
    .p1_gnt       (p1_gnt),
    .p1_rvalid    (p1_rvalid),
    .p1_rdata     (p1_rdata),
    .p1_addr      (p1_addr),
    .write_req    (restore_write_req),
    .write_gnt    (restore_write_gnt),
    .write_addr   (restore_write_addr),
    .write_mask   (restore_write_mask),
    .write_data   (restore_write_data)
  );

  // ---- Block interlock ----
  // The k-th spill pairs with the k-th restoration. Its header write-back
  // follows that restoration's header reads while it runs, waits while it
  // has not started, and is free once a later restoration has started.
  logic [1:0] restore_count;
  logic [1:0] spill_count;
  logic [1:0] pairing;
  logic [9:0] spill_header_read;
  logic       spill_busy;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      restore_count <= 2'd0;
      spill_count   <= 2'd0;
      spill_busy    <= 1'b0;
    end else begin
      if (restore_start & ~restore_busy) begin
        restore_count <= restore_count + 2'd1;
      end
      if (spill_start & ~spill_busy) begin
        spill_count <= spill_count + 2'd1;
        spill_busy  <= 1'b1;
      end else if (spill_done) begin
        spill_busy <= 1'b0;
      end
    end
  end

  assign pairing = restore_count - spill_count;

  always_comb begin
    case (pairing)
      2'd0:    spill_header_read = restore_busy ? restore_header_read : 10'h3ff;
      2'd1:    spill_header_read = 10'h3ff;
      default: spill_header_read = 10'd0;
    endcase
  end

  // ---- Early picks of the spill branch ----
  // The canceller holds each branch's picks and W2 until that branch's next
  // first cancellation, which comes only in the next frame, so they are
  // steady for the whole spill pass.
  logic        spill_early_valid;
  logic [8:0]  spill_early_lag;
  logic [31:0] spill_early_value;
  logic        spill_early2_valid;
  logic [8:0]  spill_early2_lag;
  logic [31:0] spill_early2_value;
  logic [8:0]  spill_window_start;

  assign spill_early_valid  = early_valid[spill_branch];
  assign spill_early_lag    = early_lag[spill_branch];
  assign spill_early_value  = early_value[spill_branch];
  assign spill_early2_valid = early2_valid[spill_branch];
  assign spill_early2_lag   = early2_lag[spill_branch];
  assign spill_early2_value = early2_value[spill_branch];
  assign spill_window_start = window_start[spill_branch];

  // ---- Spill pass ----
  logic        spill_write_req;
  logic        spill_write_gnt;
  logic [11:0] spill_write_addr;
  logic [1:0]  spill_write_mask;
  logic [55:0] spill_write_data;

  spill_pass u_spill_pass (
    .clk_root           (clk_root),
    .rst_root_n         (rst_root_n),
    .scan_en            (scan_en),
    .half_phase         (phase[0]),
    .cfg_spill_enable   (cfg_spill_enable),
    .coeff_start        (coeff_start),
    .coeff_copied       (coeff_copied),
    .coeff_done         (coeff_done),
    .main_tap           (main_tap),
    .spill_start        (spill_start),
    .spill_mode         (spill_mode),
    .spill_body_start   (spill_body_start),
    .spill_header_start (spill_header_start),
    .spill_done         (spill_done),
    .header_read        (spill_header_read),
    .early_valid        (spill_early_valid),
    .early_lag          (spill_early_lag),
    .early_value        (spill_early_value),
    .early2_valid       (spill_early2_valid),
    .early2_lag         (spill_early2_lag),
    .early2_value       (spill_early2_value),
    .window_start       (spill_window_start),
    .rank_rd_addr       (rank_rd_addr),
    .rank_rd_valid      (rank_rd_valid),
    .rank_rd_index      (rank_rd_index),
    .rank_rd_value      (rank_rd_value),
    .p0_req             (p0_req),
    .p0_gnt             (p0_gnt),
    .p0_rvalid          (p0_rvalid),
    .p0_rdata           (p0_rdata),
    .p0_addr            (p0_addr),
    .write_req          (spill_write_req),
    .write_gnt          (spill_write_gnt),
    .write_addr         (spill_write_addr),
    .write_mask         (spill_write_mask),
    .write_data         (spill_write_data),
    .mac_req            (mac_req),
    .mac_gnt            (mac_gnt),
    .mac_a_i            (mac_a_i),
    .mac_a_q            (mac_a_q),
    .mac_b_i            (mac_b_i),
    .mac_b_q            (mac_b_q),
    .mac_conj_b         (mac_conj_b),
    .mac_acc_sel        (mac_acc_sel),
    .mac_acc_clear      (mac_acc_clear),
    .mac_acc_en         (mac_acc_en),
    .mac_out_valid      (mac_out_valid),
    .mac_prod_i         (mac_prod_i),
    .mac_prod_q         (mac_prod_q),
    .mac_spill_i        (mac_acc_i[39:14]),
    .mac_spill_q        (mac_acc_q[39:14])
  );

  // ---- Write port ----
  // Restoration writes go first. An owner is held from request to grant so
  // that the branch and address stay stable.
  logic p2_locked;
  logic p2_locked_spill;
  logic p2_spill;

  assign p2_spill          = p2_locked ? p2_locked_spill : ~restore_write_req;
  assign p2_req            = p2_spill ? spill_write_req  : restore_write_req;
  assign p2_branch         = p2_spill ? spill_branch     : restore_branch;
  assign p2_addr           = p2_spill ? spill_write_addr : restore_write_addr;
  assign p2_wmask          = p2_spill ? spill_write_mask : restore_write_mask;
  assign p2_wdata          = p2_spill ? spill_write_data : restore_write_data;
  assign restore_write_gnt = p2_gnt & ~p2_spill;
  assign spill_write_gnt   = p2_gnt & p2_spill;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      p2_locked       <= 1'b0;
      p2_locked_spill <= 1'b0;
    end else begin
      p2_locked       <= p2_req & ~p2_gnt;
      p2_locked_spill <= p2_spill;
    end
  end

endmodule
