// -----------------------------------------------------------------------------
// north_port.sv
// Front-end sample capture and correction outputs
// -----------------------------------------------------------------------------

module north_port (
  input  logic        clk_q,
  input  logic        rst_q_n,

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

  output logic        smp_a_valid,
  output logic        smp_b_valid,
  output logic [11:0] smp_a_i,
  output logic [11:0] smp_a_q,
  output logic [11:0] smp_b_i,
  output logic [11:0] smp_b_q,

  input  logic        corr_a_timing_valid,
  input  logic        corr_b_timing_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  corr_a_timing,
  input  logic [3:0]  corr_b_timing,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        corr_cfo_valid,
  input  logic [15:0] corr_cfo,
  input  logic        corr_lock,
  input  logic [1:0]  corr_mode
);

  // ---- Sample capture ----
  always_ff @(posedge clk_q or negedge rst_q_n) begin
    if (!rst_q_n) begin
      smp_a_valid <= 1'b0;
      smp_b_valid <= 1'b0;
    end else begin
      smp_a_valid <= fe_a_valid;
      smp_b_valid <= fe_b_valid;
    end
  end

  always_ff @(posedge clk_q or negedge rst_q_n) begin
    if (!rst_q_n) begin
      smp_a_i <= '0;
      smp_a_q <= '0;
    end else if (fe_a_valid) begin
      smp_a_i <= fe_a_i;
      smp_a_q <= fe_a_q;
    end
  end

  always_ff @(posedge clk_q or negedge rst_q_n) begin
    if (!rst_q_n) begin
      smp_b_i <= '0;
      smp_b_q <= '0;
    end else if (fe_b_valid) begin
      smp_b_i <= fe_b_i;
      smp_b_q <= fe_b_q;
    end
  end

  // ---- Correction outputs ----
  // A timing correction is -1, 0 or +1, so bit 3 always equals bit 2 and only
  // three bits are registered.
  logic [2:0] timing_a;
  logic [2:0] timing_b;

  always_ff @(posedge clk_q or negedge rst_q_n) begin
    if (!rst_q_n) begin
      fe_a_timing_valid <= 1'b0;
      fe_b_timing_valid <= 1'b0;
      fe_cfo_valid      <= 1'b0;
      fe_lock           <= 1'b0;
      fe_mode           <= 2'd0;
    end else begin
      fe_a_timing_valid <= corr_a_timing_valid;
      fe_b_timing_valid <= corr_b_timing_valid;
      fe_cfo_valid      <= corr_cfo_valid;
      fe_lock           <= corr_lock;
      fe_mode           <= corr_mode;
    end
  end

  always_ff @(posedge clk_q or negedge rst_q_n) begin
    if (!rst_q_n) begin
      timing_a <= '0;
    end else if (corr_a_timing_valid) begin
      timing_a <= corr_a_timing[2:0];
    end
  end

  assign fe_a_timing = {timing_a[2], timing_a};

  always_ff @(posedge clk_q or negedge rst_q_n) begin
    if (!rst_q_n) begin
      timing_b <= '0;
    end else if (corr_b_timing_valid) begin
      timing_b <= corr_b_timing[2:0];
    end
  end

  assign fe_b_timing = {timing_b[2], timing_b};

  always_ff @(posedge clk_q or negedge rst_q_n) begin
    if (!rst_q_n) begin
      fe_cfo <= '0;
    end else if (corr_cfo_valid) begin
      fe_cfo <= corr_cfo;
    end
  end

endmodule
