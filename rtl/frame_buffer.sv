// -----------------------------------------------------------------------------
// frame_buffer.sv
// Banked circular sample buffers of both branches
// -----------------------------------------------------------------------------

module frame_buffer (
  input  logic        clk_root,
  input  logic        rst_root_n,
  input  logic        clk_h,
  input  logic        rst_h_n,
  input  logic        test_mode,
  input  logic        half_phase,       // phase[0], high before a clk_h falling edge

  // incoming samples, clk_q flops
  input  logic        smp_a_valid,
  input  logic [11:0] smp_a_i,
  input  logic [11:0] smp_a_q,
  input  logic        smp_b_valid,
  input  logic [11:0] smp_b_i,
  input  logic [11:0] smp_b_q,
  output logic [12:0] written_a,
  output logic [12:0] written_b,

  // branch A ports
  input  logic        a_p0_req,
  input  logic [11:0] a_p0_addr,
  output logic        a_p0_gnt,
  output logic        a_p0_rvalid,
  output logic [55:0] a_p0_rdata,
  input  logic        a_p1_req,
  input  logic [11:0] a_p1_addr,
  output logic        a_p1_gnt,
  output logic        a_p1_rvalid,
  output logic [55:0] a_p1_rdata,
  input  logic        a_p2_req,
  input  logic [11:0] a_p2_addr,
  input  logic [1:0]  a_p2_wmask,
  input  logic [55:0] a_p2_wdata,
  output logic        a_p2_gnt,

  // branch B ports
  input  logic        b_p0_req,
  input  logic [11:0] b_p0_addr,
  output logic        b_p0_gnt,
  output logic        b_p0_rvalid,
  output logic [55:0] b_p0_rdata,
  input  logic        b_p1_req,
  input  logic [11:0] b_p1_addr,
  output logic        b_p1_gnt,
  output logic        b_p1_rvalid,
  output logic [55:0] b_p1_rdata,
  input  logic        b_p2_req,
  input  logic [11:0] b_p2_addr,
  input  logic [1:0]  b_p2_wmask,
  input  logic [55:0] b_p2_wdata,
  output logic        b_p2_gnt,

  // lane broadcast word
  input  logic        broadcast_branch,
  output logic [55:0] fb_word
);

  logic        word_branch;
  logic [55:0] stream_a;
  logic [55:0] stream_b;

  // ---- Branch A ----
  buffer_bank bank_a (
    .clk_root    (clk_root),
    .rst_root_n  (rst_root_n),
    .clk_h       (clk_h),
    .rst_h_n     (rst_h_n),
    .test_mode   (test_mode),
    .half_phase  (half_phase),
    .smp_valid   (smp_a_valid),
    .smp_i       (smp_a_i),
    .smp_q       (smp_a_q),
    .written     (written_a),
    .p0_req      (a_p0_req),
    .p0_addr     (a_p0_addr),
    .p0_gnt      (a_p0_gnt),
    .p0_rvalid   (a_p0_rvalid),
    .p0_rdata    (a_p0_rdata),
    .p1_req      (a_p1_req),
    .p1_addr     (a_p1_addr),
    .p1_gnt      (a_p1_gnt),
    .p1_rvalid   (a_p1_rvalid),
    .p1_rdata    (a_p1_rdata),
    .p2_req      (a_p2_req),
    .p2_addr     (a_p2_addr),
    .p2_wmask    (a_p2_wmask),
    .p2_wdata    (a_p2_wdata),
    .p2_gnt      (a_p2_gnt),
    .stream_data (stream_a)
  );

  // ---- Branch B ----
  buffer_bank bank_b (
    .clk_root    (clk_root),
    .rst_root_n  (rst_root_n),
    .clk_h       (clk_h),
    .rst_h_n     (rst_h_n),
    .test_mode   (test_mode),
    .half_phase  (half_phase),
    .smp_valid   (smp_b_valid),
    .smp_i       (smp_b_i),
    .smp_q       (smp_b_q),
    .written     (written_b),
    .p0_req      (b_p0_req),
    .p0_addr     (b_p0_addr),
    .p0_gnt      (b_p0_gnt),
    .p0_rvalid   (b_p0_rvalid),
    .p0_rdata    (b_p0_rdata),
    .p1_req      (b_p1_req),
    .p1_addr     (b_p1_addr),
    .p1_gnt      (b_p1_gnt),
    .p1_rvalid   (b_p1_rvalid),
    .p1_rdata    (b_p1_rdata),
    .p2_req      (b_p2_req),
    .p2_addr     (b_p2_addr),
    .p2_wmask    (b_p2_wmask),
    .p2_wdata    (b_p2_wdata),
    .p2_gnt      (b_p2_gnt),
    .stream_data (stream_b)
  );

  // ---- Broadcast read register ----
  // The branch select crosses into clk_h, so it changes only on mid edges.
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      word_branch <= 1'b0;
    end else if (half_phase) begin
      word_branch <= broadcast_branch;
    end
  end

  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      fb_word <= '0;
    end else begin
      fb_word <= word_branch ? stream_b : stream_a;
    end
  end

endmodule
