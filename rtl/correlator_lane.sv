// -----------------------------------------------------------------------------
// correlator_lane.sv
// Complex +/-1 accumulator with result register
// -----------------------------------------------------------------------------

module correlator_lane (
  input  logic        clk_root,
  input  logic        scan_en,
  input  logic        result_clock,

  // step inputs
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic        chip,
  input  logic        enable,
  input  logic        clear,

  // result chain
  input  logic        capture,
  input  logic [21:0] shift_in_i,
  input  logic [21:0] shift_in_q,
  output logic [21:0] result_i,
  output logic [21:0] result_q
);

  // ---- Accumulator clock ----

  logic accumulate_clock;

  clock_gate u_accumulate_gate (
    .clk     (clk_root),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (accumulate_clock)
  );

  // ---- Accumulate ----

  // A chip of 1 negates the sample: invert here, add one through the carry.
  logic [25:0] accumulator_i;
  logic [25:0] accumulator_q;
  logic [25:0] base_i;
  logic [25:0] base_q;
  logic [25:0] term_i;
  logic [25:0] term_q;

  assign base_i = clear ? 26'd0 : accumulator_i;
  assign base_q = clear ? 26'd0 : accumulator_q;
  assign term_i = {{10{sample_i[15]}}, sample_i} ^ {26{chip}};
  assign term_q = {{10{sample_q[15]}}, sample_q} ^ {26{chip}};

  always_ff @(posedge accumulate_clock) begin
    accumulator_i <= base_i + term_i + {25'd0, chip};
    accumulator_q <= base_q + term_q + {25'd0, chip};
  end

  // ---- Result ----

  // Bits below 4 never reach a result, since every shift is 4 or more.
  always_ff @(posedge result_clock) begin
    if (capture) begin
      result_i <= accumulator_i[25:4];
      result_q <= accumulator_q[25:4];
    end else begin
      result_i <= shift_in_i;
      result_q <= shift_in_q;
    end
  end

endmodule
