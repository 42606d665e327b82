// -----------------------------------------------------------------------------
// complex_mac.sv
// Shared complex multiplier with sixteen accumulators
// -----------------------------------------------------------------------------
module complex_mac (
  input  logic        clk_root,
  input  logic        rst_root_n,
  input  logic        scan_en,

  input  logic        c_req,
  input  logic [15:0] c_a_i,
  input  logic [15:0] c_a_q,
  input  logic [15:0] c_b_i,
  input  logic [15:0] c_b_q,
  input  logic        c_conj_a,
  output logic        c_out_valid,
  output logic [32:0] c_prod_i,
  output logic [32:0] c_prod_q,

  input  logic        t_req,
  output logic        t_gnt,
  input  logic [15:0] t_a_i,
  input  logic [15:0] t_a_q,
  input  logic [15:0] t_b_i,
  input  logic [15:0] t_b_q,
  input  logic        t_conj_b,
  input  logic [3:0]  t_acc_sel,
  input  logic        t_acc_clear,
  input  logic        t_acc_en,
  output logic        t_out_valid,
  output logic [32:0] t_prod_i,
  output logic [32:0] t_prod_q,
  output logic [39:0] t_acc_i,
  output logic [39:0] t_acc_q
);

  // ---- Partial product helpers ----
  // Each 16x16 product is split on the b operand into a signed high byte and an
  // unsigned low byte, so that the first multiplier stage is only 16x8 deep.
  // The low byte is widened by a zero concatenation, because Verilator 5.046
  // sign-extends a $signed({1'b0, b}) cast from bit 7 where it inlines it.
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

  function automatic logic signed [32:0] join_halves(input logic signed [24:0] high, input logic signed [24:0] low);
    return (33'(high) <<< 8) + 33'(low);
  endfunction

  function automatic logic signed [33:0] widen(input logic signed [32:0] term);
    return 34'(term);
  endfunction

  // ---- Pipeline registers ----
  logic               operand_valid;
  logic               operand_tail;
  logic [15:0]        operand_a_i;
  logic [15:0]        operand_a_q;
  logic [15:0]        operand_b_i;
  logic [15:0]        operand_b_q;
  logic               operand_conj_a;
  logic               operand_conj_b;
  logic [3:0]         operand_acc_sel;
  logic               operand_acc_clear;
  logic               operand_acc_en;

  logic               partial_valid;
  logic               partial_tail;
  logic signed [24:0] partial_rr_high;
  logic signed [24:0] partial_rr_low;
  logic signed [24:0] partial_qq_high;
  logic signed [24:0] partial_qq_low;
  logic signed [24:0] partial_rq_high;
  logic signed [24:0] partial_rq_low;
  logic signed [24:0] partial_qr_high;
  logic signed [24:0] partial_qr_low;
  logic               partial_subtract_qq;
  logic               partial_subtract_rq;
  logic               partial_subtract_qr;
  logic [3:0]         partial_acc_sel;
  logic               partial_acc_clear;
  logic               partial_acc_en;
  logic [19:0]        partial_low_read_i;
  logic [19:0]        partial_low_read_q;
  logic               partial_low_forward;

  logic               product_valid;
  logic               product_tail;
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;
  logic [3:0]         product_acc_sel;
  logic               product_acc_en;
  logic signed [33:0] product_wide_i;
  logic signed [33:0] product_wide_q;
  logic [19:0]        product_high_read_i;
  logic [19:0]        product_high_read_q;
  logic               product_high_forward;

  logic               result_valid;
  logic signed [32:0] result_prod_i;
  logic signed [32:0] result_prod_q;
  logic signed [39:0] result_acc_i;
  logic signed [39:0] result_acc_q;

  logic [19:0]        accumulator_low_i  [16];
  logic [19:0]        accumulator_low_q  [16];
  logic [19:0]        accumulator_high_i [16];
  logic [19:0]        accumulator_high_q [16];
  logic               accumulate_low;
  logic               accumulate;

  // ---- Arbitration ----
  // The combiner is never refused, so the tail requester only gets idle cycles.
  logic take_tail;

  assign take_tail = t_req & ~c_req;
  assign t_gnt     = take_tail;

  // ---- Clock gate ----
  logic mac_clk;
  logic active;

  assign active = c_req | t_req | operand_valid | partial_valid | product_valid | result_valid;

  clock_gate u_clock_gate (
    .clk     (clk_root),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (mac_clk)
  );

  // ---- Stage 1: operands ----
  always_ff @(posedge mac_clk or negedge rst_root_n) begin
    if (!rst_root_n) begin
      operand_valid <= 1'b0;
      operand_tail  <= 1'b0;
    end else begin
      operand_valid <= c_req | t_req;
      operand_tail  <= take_tail;
    end
  end

  always_ff @(posedge mac_clk) begin
    operand_a_i       <= c_req ? c_a_i : t_a_i;
    operand_a_q       <= c_req ? c_a_q : t_a_q;
    operand_b_i       <= c_req ? c_b_i : t_b_i;
    operand_b_q       <= c_req ? c_b_q : t_b_q;
    operand_conj_a    <= c_req & c_conj_a;
    operand_conj_b    <= ~c_req & t_conj_b;
    operand_acc_sel   <= t_acc_sel;
    operand_acc_clear <= t_acc_clear;
    operand_acc_en    <= ~c_req & t_acc_en;
  end

  // ---- Stage 2: partial products ----
  always_ff @(posedge mac_clk or negedge rst_root_n) begin
    if (!rst_root_n) begin
      partial_valid <= 1'b0;
      partial_tail  <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      partial_tail  <= operand_tail;
    end
  end

  always_ff @(posedge mac_clk) begin
    partial_rr_high     <= multiply_high(operand_a_i, operand_b_i[15:8]);
    partial_rr_low      <= multiply_low (operand_a_i, operand_b_i[7:0]);
    partial_qq_high     <= multiply_high(operand_a_q, operand_b_q[15:8]);
    partial_qq_low      <= multiply_low (operand_a_q, operand_b_q[7:0]);
    partial_rq_high     <= multiply_high(operand_a_i, operand_b_q[15:8]);
    partial_rq_low      <= multiply_low (operand_a_i, operand_b_q[7:0]);
    partial_qr_high     <= multiply_high(operand_a_q, operand_b_i[15:8]);
    partial_qr_low      <= multiply_low (operand_a_q, operand_b_i[7:0]);
    partial_subtract_qq <= ~(operand_conj_a | operand_conj_b);
    partial_subtract_rq <= operand_conj_b;
    partial_subtract_qr <= operand_conj_a;
    partial_acc_sel     <= operand_acc_sel;
    partial_acc_clear   <= operand_acc_clear;
    partial_acc_en      <= operand_acc_en;
  end

  // ---- Accumulator low half read ----
  // The op one stage ahead writes its low half at this same edge, so a match
  // on its index is flagged here and served from product_wide one cycle later.
  always_ff @(posedge mac_clk) begin
    partial_low_read_i  <= operand_acc_clear ? 20'd0 : accumulator_low_i[operand_acc_sel];
    partial_low_read_q  <= operand_acc_clear ? 20'd0 : accumulator_low_q[operand_acc_sel];
    partial_low_forward <= ~operand_acc_clear & accumulate_low & (partial_acc_sel == operand_acc_sel);
  end

  // ---- Stage 3: complex product ----
  // a*b:       re = rr - qq, im = rq + qr
  // conj(a)*b: re = rr + qq, im = rq - qr
  // a*conj(b): re = rr + qq, im = qr - rq
  // A subtracted product enters inverted in both halves, with 2 added back,
  // so that each part is one five-operand sum.
  function automatic logic signed [32:0] upper(input logic signed [24:0] high, input logic subtract);
    return subtract ? ~(33'(high) <<< 8) : (33'(high) <<< 8);
  endfunction

  function automatic logic signed [32:0] lower(input logic signed [24:0] low, input logic subtract);
    return subtract ? ~33'(low) : 33'(low);
  endfunction

  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [32:0] restore_re;
  logic signed [32:0] restore_im;
  logic        [33:0] low_operand_i;
  logic        [33:0] low_operand_q;
  logic signed [33:0] wide_re;
  logic signed [33:0] wide_im;

  assign restore_re = partial_subtract_qq                       ? 33'sd2 : 33'sd0;
  assign restore_im = (partial_subtract_rq | partial_subtract_qr) ? 33'sd2 : 33'sd0;

  assign sum_re = upper(partial_rr_high, 1'b0)                + lower(partial_rr_low, 1'b0) +
                  upper(partial_qq_high, partial_subtract_qq) + lower(partial_qq_low, partial_subtract_qq) +
                  restore_re;
  assign sum_im = upper(partial_rq_high, partial_subtract_rq) + lower(partial_rq_low, partial_subtract_rq) +
                  upper(partial_qr_high, partial_subtract_qr) + lower(partial_qr_low, partial_subtract_qr) +
                  restore_im;

  // Low accumulate: the low 20 accumulator bits join the product terms as a
  // sixth operand. Bits 33:20 of the wide sum are the carry into the high half.
  assign low_operand_i = {14'd0, partial_low_forward ? product_wide_i[19:0] : partial_low_read_i};
  assign low_operand_q = {14'd0, partial_low_forward ? product_wide_q[19:0] : partial_low_read_q};

  assign wide_re = widen(upper(partial_rr_high, 1'b0))                + widen(lower(partial_rr_low, 1'b0)) +
                   widen(upper(partial_qq_high, partial_subtract_qq)) + widen(lower(partial_qq_low, partial_subtract_qq)) +
                   widen(restore_re)                                  + low_operand_i;
  assign wide_im = widen(upper(partial_rq_high, partial_subtract_rq)) + widen(lower(partial_rq_low, partial_subtract_rq)) +
                   widen(upper(partial_qr_high, partial_subtract_qr)) + widen(lower(partial_qr_low, partial_subtract_qr)) +
                   widen(restore_im)                                  + low_operand_q;

  assign accumulate_low = partial_valid & partial_tail & partial_acc_en;

  always_ff @(posedge mac_clk or negedge rst_root_n) begin
    if (!rst_root_n) begin
      product_valid <= 1'b0;
      product_tail  <= 1'b0;
    end else begin
      product_valid <= partial_valid;
      product_tail  <= partial_tail;
    end
  end

  always_ff @(posedge mac_clk) begin
    product_i         <= sum_re;
    product_q         <= sum_im;
    product_acc_sel   <= partial_acc_sel;
    product_acc_en    <= partial_acc_en;
  end

  always_ff @(posedge mac_clk) begin
    product_wide_i <= wide_re;
    product_wide_q <= wide_im;
  end

  // ---- Accumulator high half read ----
  always_ff @(posedge mac_clk) begin
    product_high_read_i  <= partial_acc_clear ? 20'd0 : accumulator_high_i[partial_acc_sel];
    product_high_read_q  <= partial_acc_clear ? 20'd0 : accumulator_high_q[partial_acc_sel];
    product_high_forward <= ~partial_acc_clear & accumulate & product_acc_en & (product_acc_sel == partial_acc_sel);
  end

  assign c_out_valid = product_valid & ~product_tail;
  assign c_prod_i    = product_i;
  assign c_prod_q    = product_q;

  // ---- Stage 4: high accumulate ----
  logic [19:0] high_operand_i;
  logic [19:0] high_operand_q;
  logic [19:0] high_sum_i;
  logic [19:0] high_sum_q;

  assign accumulate     = product_valid & product_tail;
  assign high_operand_i = product_high_forward ? result_acc_i[39:20] : product_high_read_i;
  assign high_operand_q = product_high_forward ? result_acc_q[39:20] : product_high_read_q;
  assign high_sum_i     = high_operand_i + {{6{product_wide_i[33]}}, product_wide_i[33:20]};
  assign high_sum_q     = high_operand_q + {{6{product_wide_q[33]}}, product_wide_q[33:20]};

  always_ff @(posedge mac_clk or negedge rst_root_n) begin
    if (!rst_root_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= accumulate;
    end
  end

  always_ff @(posedge mac_clk) begin
    result_prod_i <= product_i;
    result_prod_q <= product_q;
    result_acc_i  <= {high_sum_i, product_wide_i[19:0]};
    result_acc_q  <= {high_sum_q, product_wide_q[19:0]};
  end

  // ---- Accumulator bank ----
  // Low halves are written from stage 3, high halves one cycle later from stage 4.
  always_ff @(posedge mac_clk) begin
    for (int k = 0; k < 16; k++) begin
      if (accumulate_low && partial_acc_sel == 4'(k)) begin
        accumulator_low_i[k] <= wide_re[19:0];
        accumulator_low_q[k] <= wide_im[19:0];
      end
      if (accumulate && product_acc_en && product_acc_sel == 4'(k)) begin
        accumulator_high_i[k] <= high_sum_i;
        accumulator_high_q[k] <= high_sum_q;
      end
    end
  end

  assign t_out_valid = result_valid;
  assign t_prod_i    = result_prod_i;
  assign t_prod_q    = result_prod_q;
  assign t_acc_i     = result_acc_i;
  assign t_acc_q     = result_acc_q;

endmodule
