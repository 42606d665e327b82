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

  // ---- Booth radix-4 squares ----
  // Digit d of a is -2*a[2d+1] + a[2d] + a[2d-1], coded as one and two with
  // its sign a[2d+1]. Each row is shifted and negated by inversion, and the
  // +1 of a negated row goes into a free low bit of the next row.
  function automatic logic [1:0][7:0] digit_magnitudes(input logic [15:0] a);
    logic [1:0][7:0] magnitudes;
    logic            low;
    for (int digit = 0; digit < 8; digit++) begin
      low                  = (digit == 0) ? 1'b0 : a[2 * digit - 1];
      magnitudes[0][digit] = a[2 * digit] ^ low;
      magnitudes[1][digit] = (a[2 * digit + 1] & ~a[2 * digit] & ~low) | (~a[2 * digit + 1] & a[2 * digit] & low);
    end
    return magnitudes;
  endfunction

  function automatic logic [7:0][32:0] square_rows(input logic [15:0] a, input logic [1:0][7:0] magnitudes);
    logic [32:0] wide_a;
    logic [32:0] magnitude;
    logic [32:0] row;
    logic        carry_in;
    logic [7:0][32:0] rows;
    wide_a   = 33'($signed(a));
    carry_in = 1'b0;
    for (int digit = 0; digit < 8; digit++) begin
      magnitude = ({33{magnitudes[0][digit]}} & wide_a) | ({33{magnitudes[1][digit]}} & (wide_a << 1));
      row       = (magnitude ^ {33{a[2 * digit + 1]}}) << (2 * digit);
      if (digit > 0) begin
        row[2 * digit - 2] = carry_in;
      end
      rows[digit] = row;
      carry_in    = a[2 * digit + 1];
    end
    return rows;
  endfunction

  function automatic logic [1:0][32:0] carry_save(input logic [32:0] x, input logic [32:0] y,
                                                   input logic [32:0] z);
    logic [1:0][32:0] pair;
    pair[0] = x ^ y ^ z;
    pair[1] = ((x & y) | (x & z) | (y & z)) << 1;
    return pair;
  endfunction

  // I^2 + Q^2 as a sum and a carry word, seventeen rows in six levels.
  function automatic logic [1:0][32:0] power_pair(input logic [15:0] part_i, input logic [1:0][7:0] digits_i,
                                                   input logic [15:0] part_q, input logic [1:0][7:0] digits_q);
    logic [16:0][32:0] rows;
    logic [11:0][32:0] level_1;
    logic [7:0][32:0]  level_2;
    logic [5:0][32:0]  level_3;
    logic [3:0][32:0]  level_4;
    logic [2:0][32:0]  level_5;
    logic [1:0][32:0]  pair;
    rows[7:0]  = square_rows(part_i, digits_i);
    rows[15:8] = square_rows(part_q, digits_q);
    rows[16]   = 33'({part_i[15] & part_q[15], part_i[15] ^ part_q[15]}) << 14;
    for (int group = 0; group < 5; group++) begin
      pair = carry_save(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
      level_1[2 * group]     = pair[0];
      level_1[2 * group + 1] = pair[1];
    end
    level_1[11] = rows[16];
    level_1[10] = rows[15];
    for (int group = 0; group < 4; group++) begin
      pair = carry_save(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);
      level_2[2 * group]     = pair[0];
      level_2[2 * group + 1] = pair[1];
    end
    for (int group = 0; group < 2; group++) begin
      pair = carry_save(level_2[3 * group], level_2[3 * group + 1], level_2[3 * group + 2]);
      level_3[2 * group]     = pair[0];
      level_3[2 * group + 1] = pair[1];
    end
    level_3[5] = level_2[7];
    level_3[4] = level_2[6];
    for (int group = 0; group < 2; group++) begin
      pair = carry_save(level_3[3 * group], level_3[3 * group + 1], level_3[3 * group + 2]);
      level_4[2 * group]     = pair[0];
      level_4[2 * group + 1] = pair[1];
    end
    pair = carry_save(level_4[0], level_4[1], level_4[2]);
    level_5[0] = pair[0];
    level_5[1] = pair[1];
    level_5[2] = level_4[3];
    return carry_save(level_5[0], level_5[1], level_5[2]);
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
  // One squarer serves A then B, in step with the MAC. Every stage loads on
  // each core clock, and the stage flags say which branch it holds, so
  // power_a is branch A whenever branch B is in power_half.
  logic [15:0]      channel_i;
  logic [15:0]      channel_q;
  logic [15:0]      square_i;
  logic [15:0]      square_q;
  logic [15:0]      channel_digits_i;
  logic [15:0]      channel_digits_q;
  logic [14:0]      digit_rest_i;
  logic [14:0]      digit_rest_q;
  logic [1:0][7:0]  square_digits_i;
  logic [1:0][7:0]  square_digits_q;
  logic [1:0][32:0] square_words;
  logic [32:0]      power_half;
  logic [32:0]      power_a;

  assign channel_i = issue_b ? input_hb_i : input_ha_i;
  assign channel_q = issue_b ? input_hb_q : input_ha_q;
  assign channel_digits_i = digit_magnitudes(channel_i);
  assign channel_digits_q = digit_magnitudes(channel_q);

  // The magnitude bit of digit 0 is bit 0 of the operand, so it is taken from
  // the operand register instead of a register of its own.
  assign square_digits_i = {digit_rest_i, square_i[0]};
  assign square_digits_q = {digit_rest_q, square_q[0]};

  always_ff @(posedge core_clk) begin
    square_i        <= channel_i;
    square_q        <= channel_q;
    digit_rest_i    <= channel_digits_i[15:1];
    digit_rest_q    <= channel_digits_q[15:1];
    square_words    <= power_pair(square_i, square_digits_i, square_q, square_digits_q);
    power_half      <= square_words[0] + square_words[1];
    power_a         <= power_half;
  end

  // ---- Branch sum ----
  logic signed [32:0] product_a_i;
  logic signed [32:0] product_a_q;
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
    product_a_i <= $signed(c_prod_i);
    product_a_q <= $signed(c_prod_q);
    sum_i       <= 34'(product_a_i) + 34'($signed(c_prod_i));
    sum_q       <= 34'(product_a_q) + 34'($signed(c_prod_q));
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

  // The result gate runs from clk_root and takes the core enable as well,
  // so it is not nested behind the core gate.
  logic result_clk;

  clock_gate u_result_gate (
    .clk     (clk_root),
    .enable  (core_active & phase[0] & normal_valid),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_i        <= normal_i;
    result_q        <= normal_q;
    result_power    <= normal_power;
    result_exponent <= normal_exponent;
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
