// -----------------------------------------------------------------------------
// combiner.sv
// Maximum-ratio combining of both branches per carrier
// -----------------------------------------------------------------------------
module combiner (
  input  logic        clk_h,
  input  logic        rst_h_n,
  input  logic        clk_root,
  input  logic        rst_root_n,
  input  logic        scan_en,
  input  logic [1:0]  phase,
  input  logic        cfg_combine_enable,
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
  output logic        c_req,
  output logic [15:0] c_a_i,
  output logic [15:0] c_a_q,
  output logic [15:0] c_b_i,
  output logic [15:0] c_b_q,
  output logic        c_conj_a,
  input  logic        c_out_valid,
  input  logic [32:0] c_prod_i,
  input  logic [32:0] c_prod_q
);

  // ---- Square helpers ----
  // The low byte is widened by a plain zero concatenation. Verilator 5.046
  // sign-extends 25'($signed({1'b0, b})) from bit 7 wherever it inlines the
  // generated function, which corrupts the power.
  function automatic logic signed [24:0] multiply_low(input logic [15:0] a, input logic [7:0] b);
    logic signed [24:0] wide_a;
    logic signed [24:0] wide_b;
    wide_a = 25'($signed(a));
    wide_b = {17'd0, b};
    return wide_a * wide_b;
  endfunction

  function automatic logic signed [24:0] multiply_high(input logic [15:0] a, input logic [7:0] b);
    logic signed [24:0] wide_a;
    logic signed [24:0] wide_b;
    wide_a = 25'($signed(a));
    wide_b = 25'($signed(b));
    return wide_a * wide_b;
  endfunction

  function automatic logic [31:0] join_square(input logic signed [24:0] high, input logic signed [24:0] low);
    return (32'(high) << 8) + 32'(low);
  endfunction

  // ---- Input registers (clk_h) ----
  logic        input_valid;
  logic [15:0] input_ya_i;
  logic [15:0] input_ya_q;
  logic [15:0] input_ha_i;
  logic [15:0] input_ha_q;
  logic [15:0] input_yb_i;
  logic [15:0] input_yb_q;
  logic [15:0] input_hb_i;
  logic [15:0] input_hb_q;

  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fft_in_valid;
    end
  end

  always_ff @(posedge clk_h) begin
    input_ya_i <= fft_in_ya_i;
    input_ya_q <= fft_in_ya_q;
    input_ha_i <= fft_in_ha_i;
    input_ha_q <= fft_in_ha_q;
    input_yb_i <= fft_in_yb_i;
    input_yb_q <= fft_in_yb_q;
    input_hb_i <= fft_in_hb_i;
    input_hb_q <= fft_in_hb_q;
  end

  // ---- Root core clock ----
  // A carrier is taken only in the first root cycle of its clk_h cycle
  // (phase[0] high), so branch A issues there and branch B one cycle later.
  logic core_clk;
  logic core_active;
  logic take;
  logic issue_b;
  logic stage_2;
  logic stage_3;
  logic stage_4;
  logic sum_valid;
  logic normalizer_busy;
  logic result_valid;

  logic unused_phase_high;

  assign unused_phase_high = phase[1];
  assign take              = input_valid & cfg_combine_enable & phase[0];
  assign core_active       = (input_valid & cfg_combine_enable) | issue_b | stage_2 | stage_3 | stage_4 |
                             sum_valid | normalizer_busy | result_valid;

  clock_gate u_clock_gate (
    .clk     (clk_root),
    .enable  (core_active),
    .scan_en (scan_en),
    .gclk    (core_clk)
  );

  always_ff @(posedge core_clk or negedge rst_root_n) begin
    if (!rst_root_n) begin
      issue_b <= 1'b0;
      stage_2 <= 1'b0;
      stage_3 <= 1'b0;
      stage_4 <= 1'b0;
    end else begin
      issue_b <= take;
      stage_2 <= issue_b;
      stage_3 <= stage_2;
      stage_4 <= stage_3;
    end
  end

  // ---- MAC requests ----
  assign c_req    = take | issue_b;
  assign c_a_i    = issue_b ? input_hb_i : input_ha_i;
  assign c_a_q    = issue_b ? input_hb_q : input_ha_q;
  assign c_b_i    = issue_b ? input_yb_i : input_ya_i;
  assign c_b_q    = issue_b ? input_yb_q : input_ya_q;
  assign c_conj_a = 1'b1;

  // ---- Channel power ----
  // One squarer pair serves A then B, in step with the MAC.
  logic [15:0]        square_i;
  logic [15:0]        square_q;
  logic signed [24:0] square_i_high;
  logic signed [24:0] square_i_low;
  logic signed [24:0] square_q_high;
  logic signed [24:0] square_q_low;
  logic [32:0]        power_half;
  logic [32:0]        power_a;

  // Every stage loads on each core clock, and the stage flags say which
  // branch it holds. power_a is therefore branch A whenever branch B is in
  // power_half.
  always_ff @(posedge core_clk) begin
    square_i      <= issue_b ? input_hb_i : input_ha_i;
    square_q      <= issue_b ? input_hb_q : input_ha_q;
    square_i_high <= multiply_high(square_i, square_i[15:8]);
    square_i_low  <= multiply_low (square_i, square_i[7:0]);
    square_q_high <= multiply_high(square_q, square_q[15:8]);
    square_q_low  <= multiply_low (square_q, square_q[7:0]);
    power_half    <= 33'(join_square(square_i_high, square_i_low)) + 33'(join_square(square_q_high, square_q_low));
    power_a       <= power_half;
  end

  // ---- Branch sum ----
  logic signed [33:0] product_a_i;
  logic signed [33:0] product_a_q;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;
  logic [32:0]        sum_power;

  always_ff @(posedge core_clk or negedge rst_root_n) begin
    if (!rst_root_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= stage_4 & c_out_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    product_a_i <= 34'($signed(c_prod_i));
    product_a_q <= 34'($signed(c_prod_q));
    sum_i       <= product_a_i + 34'($signed(c_prod_i));
    sum_q       <= product_a_q + 34'($signed(c_prod_q));
    sum_power   <= power_a + power_half;
  end

  // ---- Normalizer ----
  logic        normal_valid;
  logic [15:0] normal_i;
  logic [15:0] normal_q;
  logic [15:0] normal_power;
  logic [4:0]  normal_exponent;

  block_normalizer u_block_normalizer (
    .clk          (core_clk),
    .rst_n        (rst_root_n),
    .in_valid     (sum_valid),
    .in_real      (sum_i),
    .in_imag      (sum_q),
    .in_power     (sum_power),
    .out_valid    (normal_valid),
    .out_real     (normal_i),
    .out_imag     (normal_q),
    .out_power    (normal_power),
    .out_exponent (normal_exponent),
    .busy         (normalizer_busy)
  );

  // ---- Result registers ----
  // These feed clk_h flops, so they load only on root edges in the middle of
  // a clk_h cycle (phase[0] high before the edge).
  logic [15:0] result_i;
  logic [15:0] result_q;
  logic [15:0] result_power;
  logic [4:0]  result_exponent;

  always_ff @(posedge core_clk or negedge rst_root_n) begin
    if (!rst_root_n) begin
      result_valid <= 1'b0;
    end else if (phase[0]) begin
      result_valid <= normal_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase[0] & normal_valid) begin
      result_i        <= normal_i;
      result_q        <= normal_q;
      result_power    <= normal_power;
      result_exponent <= normal_exponent;
    end
  end

  // ---- Delay stage (clk_h) ----
  // One clk_h stage behind the result registers sets the latency to six
  // clk_h cycles.
  logic        delay_valid;
  logic [15:0] delay_i;
  logic [15:0] delay_q;
  logic [15:0] delay_power;
  logic [4:0]  delay_exponent;

  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      delay_valid <= 1'b0;
    end else begin
      delay_valid <= result_valid;
    end
  end

  always_ff @(posedge clk_h) begin
    delay_i        <= result_i;
    delay_q        <= result_q;
    delay_power    <= result_power;
    delay_exponent <= result_exponent;
  end

  // ---- Output registers (clk_h) ----
  // The data flops take the reset as well, because eq_* must read 0 during a
  // core reset.
  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      eq_valid <= 1'b0;
      eq_i     <= 16'd0;
      eq_q     <= 16'd0;
      eq_power <= 16'd0;
      eq_exp   <= 5'd0;
    end else begin
      eq_valid <= delay_valid;
      eq_i     <= delay_i;
      eq_q     <= delay_q;
      eq_power <= delay_power;
      eq_exp   <= delay_exponent;
    end
  end

endmodule
