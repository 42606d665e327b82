// -----------------------------------------------------------------------------
// correlator_lane.sv
// Complex +/-1 accumulator with result register
// -----------------------------------------------------------------------------

module correlator_lane (
  input  logic        clk_root,
  input  logic        scan_en,
  input  logic        result_low_clock,
  input  logic        result_high_clock,

  // step inputs
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic        chip,
  input  logic        enable,
  input  logic        enable_high,
  input  logic        clear,

  // result chain
  input  logic        capture_low,
  input  logic        capture_high,
  input  logic [21:0] shift_in_i,
  input  logic [21:0] shift_in_q,
  output logic [21:0] result_i,
  output logic [21:0] result_q
);

  // ---- Split ----

  // The 26-bit sum is split into a low and a high half. The high half adds
  // the low half's carry and the sample's top bits one cycle later, so each
  // half is a short loop. The high half mostly counts up or down by one, so
  // it takes the larger share of the bits.
  localparam int LOW  = 9;
  localparam int HIGH = 26 - LOW;
  localparam int TOP  = 16 - LOW;

  // ---- Ripple adder ----

  // Spelled out as full adders, because the adder that synthesis infers is a
  // Kogge-Stone tree. The ripple maps to fewer cells at the same depth.
  function automatic logic [HIGH:0] ripple(input logic [HIGH-1:0] left,
                                           input logic [HIGH-1:0] right,
                                           input logic            carry_in);
    logic [HIGH-1:0] sum;
    logic            carry;
    carry = carry_in;
    for (int n = 0; n < HIGH; n++) begin
      sum[n] = left[n] ^ right[n] ^ carry;
      carry  = (left[n] & right[n]) | (carry & (left[n] ^ right[n]));
    end
    return {carry, sum};
  endfunction

  // ---- Accumulator clocks ----

  logic low_clock;
  logic high_clock;

  clock_gate u_low_gate (
    .clk     (clk_root),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (low_clock)
  );

  clock_gate u_high_gate (
    .clk     (clk_root),
    .enable  (enable_high),
    .scan_en (scan_en),
    .gclk    (high_clock)
  );

  // ---- Low half ----

  // A chip of 1 negates the sample: invert here, add one through the carry.
  // The low sum is taken from a full-width ripple with zero top bits, which
  // synthesis trims to LOW bits.
  logic [15:0]    term_i;
  logic [15:0]    term_q;
  logic [LOW-1:0] low_i;
  logic [LOW-1:0] low_q;
  logic [HIGH:0]  low_sum_i;
  logic [HIGH:0]  low_sum_q;
  logic           carry_i;
  logic           carry_q;
  logic [TOP-1:0] top_i;
  logic [TOP-1:0] top_q;
  logic           clear_high;

  assign term_i    = sample_i ^ {16{chip}};
  assign term_q    = sample_q ^ {16{chip}};
  assign low_sum_i = ripple(HIGH'(clear ? '0 : low_i), HIGH'(term_i[LOW-1:0]), chip);
  assign low_sum_q = ripple(HIGH'(clear ? '0 : low_q), HIGH'(term_q[LOW-1:0]), chip);

  always_ff @(posedge low_clock) begin
    low_i      <= low_sum_i[LOW-1:0];
    low_q      <= low_sum_q[LOW-1:0];
    carry_i    <= low_sum_i[LOW];
    carry_q    <= low_sum_q[LOW];
    top_i      <= term_i[15:LOW];
    top_q      <= term_q[15:LOW];
    clear_high <= clear;
  end

  // ---- High half ----

  logic [HIGH-1:0] high_i;
  logic [HIGH-1:0] high_q;
  // verilator lint_off UNUSEDSIGNAL
  logic [HIGH:0]   high_sum_i;
  logic [HIGH:0]   high_sum_q;
  // verilator lint_on UNUSEDSIGNAL

  assign high_sum_i = ripple(clear_high ? '0 : high_i, {{(HIGH-TOP){top_i[TOP-1]}}, top_i}, carry_i);
  assign high_sum_q = ripple(clear_high ? '0 : high_q, {{(HIGH-TOP){top_q[TOP-1]}}, top_q}, carry_q);

  always_ff @(posedge high_clock) begin
    high_i <= high_sum_i[HIGH-1:0];
    high_q <= high_sum_q[HIGH-1:0];
  end

  // ---- Result ----

  // Bits below 4 never reach a result, since every shift is 4 or more. The
  // low part is taken one cycle before the high part, before the next round
  // can clear it.
  logic [LOW-5:0]  result_low_i;
  logic [LOW-5:0]  result_low_q;
  logic [HIGH-1:0] result_high_i;
  logic [HIGH-1:0] result_high_q;

  always_ff @(posedge result_low_clock) begin
    if (capture_low) begin
      result_low_i <= low_i[LOW-1:4];
      result_low_q <= low_q[LOW-1:4];
    end else begin
      result_low_i <= shift_in_i[LOW-5:0];
      result_low_q <= shift_in_q[LOW-5:0];
    end
  end

  always_ff @(posedge result_high_clock) begin
    if (capture_high) begin
      result_high_i <= high_i;
      result_high_q <= high_q;
    end else begin
      result_high_i <= shift_in_i[21:LOW-4];
      result_high_q <= shift_in_q[21:LOW-4];
    end
  end

  assign result_i = {result_high_i, result_low_i};
  assign result_q = {result_high_q, result_low_q};

endmodule
