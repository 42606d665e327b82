// -----------------------------------------------------------------------------
// coefficient_divider.sv
// Serial restoring divider for one spill coefficient part
// -----------------------------------------------------------------------------
module coefficient_divider (
  input  logic        clk_root,
  input  logic        rst_root_n,

  input  logic        start,
  input  logic [31:0] magnitude,
  input  logic        negative,
  input  logic [31:0] divisor,

  output logic        busy,
  output logic        done,
  output logic [15:0] quotient
);

  // ---- Division state ----
  // The quotient is floor(magnitude * 2^14 / divisor). The dividend's upper
  // part (magnitude >> 1) seeds the remainder, then fifteen steps bring in
  // magnitude[0] and fourteen zeros. A seed not below the divisor means a
  // quotient of 2^15 or more, which saturates to 32767. The divisor is not
  // held here and must stay constant while busy.
  logic [32:0] remainder;
  logic [14:0] quotient_bits;
  logic [3:0]  steps_left;
  logic        low_bit;
  logic        saturate;
  logic        result_negative;

  // Carry-select subtract: the upper half is formed for both borrows while
  // the lower half ripples.
  logic [33:0] shifted;
  logic [17:0] trial_low;
  logic [16:0] trial_high_plain;
  logic [16:0] trial_high_borrow;
  logic [33:0] trial;
  logic        trial_fits;

  assign shifted           = {remainder, (steps_left == 4'd15) ? low_bit : 1'b0};
  assign trial_low         = {1'b0, shifted[16:0]} - {1'b0, divisor[16:0]};
  assign trial_high_plain  = shifted[33:17] - {2'b00, divisor[31:17]};
  assign trial_high_borrow = shifted[33:17] - {2'b00, divisor[31:17]} - 17'd1;
  assign trial             = {trial_low[17] ? trial_high_borrow : trial_high_plain, trial_low[16:0]};
  assign trial_fits        = ~trial[33];

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      steps_left <= 4'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy       <= 1'b1;
        steps_left <= 4'd15;
      end else if (busy) begin
        steps_left <= steps_left - 4'd1;
        if (steps_left == 4'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (start) begin
      remainder       <= {2'b00, magnitude[31:1]};
      low_bit         <= magnitude[0];
      saturate        <= {1'b0, magnitude[31:1]} >= divisor;
      result_negative <= negative;
      quotient_bits   <= 15'd0;
    end else if (busy) begin
      if (trial_fits) begin
        remainder <= trial[32:0];
      end else begin
        remainder <= shifted[32:0];
      end
      quotient_bits <= {quotient_bits[13:0], trial_fits};
    end
  end

  // ---- Signed result ----
  logic [14:0] quotient_magnitude;

  assign quotient_magnitude = saturate ? 15'h7fff : quotient_bits;
  assign quotient           = result_negative ? -{1'b0, quotient_magnitude} : {1'b0, quotient_magnitude};

endmodule
