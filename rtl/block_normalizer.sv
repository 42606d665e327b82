// -----------------------------------------------------------------------------
// block_normalizer.sv
// Common block exponent and logarithmic right shifter
// -----------------------------------------------------------------------------
module block_normalizer (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic signed [33:0] in_real,
  input  logic signed [33:0] in_imag,
  input  logic [32:0]        in_power,

  output logic               out_valid,
  output logic [15:0]        out_real,
  output logic [15:0]        out_imag,
  output logic [15:0]        out_power,
  output logic [4:0]         out_exponent,
  output logic               busy
);

  // ---- Stage 1: magnitudes ----
  // The leading one of max(|re|, |im|, power) is the leading one of their OR.
  logic               merge_valid;
  logic signed [33:0] merge_real;
  logic signed [33:0] merge_imag;
  logic [32:0]        merge_power;
  logic [32:0]        merge_bits;
  logic [32:0]        magnitude_real;
  logic [32:0]        magnitude_imag;

  assign magnitude_real = 33'(in_real[33] ? -in_real : in_real);
  assign magnitude_imag = 33'(in_imag[33] ? -in_imag : in_imag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_real  <= in_real;
    merge_imag  <= in_imag;
    merge_power <= in_power;
    merge_bits  <= magnitude_real | magnitude_imag | in_power;
  end

  // ---- Stage 2: leading one ----
  // Exponent = max(0, bitlen - 15), so only bits 32 down to 15 matter.
  logic               detect_valid;
  logic signed [33:0] detect_real;
  logic signed [33:0] detect_imag;
  logic [32:0]        detect_power;
  logic [4:0]         detect_exponent;
  logic [4:0]         leading_exponent;

  always_comb begin
    leading_exponent = 5'd0;
    for (int k = 15; k <= 32; k++) begin
      if (merge_bits[k]) begin
        leading_exponent = 5'(k - 14);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_valid <= 1'b0;
    end else begin
      detect_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    detect_real     <= merge_real;
    detect_imag     <= merge_imag;
    detect_power    <= merge_power;
    detect_exponent <= leading_exponent;
  end

  // ---- Stage 3: shifter ----
  // Five levels shift by 16, 8, 4, 2 and 1, each selected by one exponent bit.
  logic signed [33:0] shift_real [6];
  logic signed [33:0] shift_imag [6];
  logic [32:0]        shift_power [6];

  always_comb begin
    shift_real[0]  = detect_real;
    shift_imag[0]  = detect_imag;
    shift_power[0] = detect_power;
    for (int level = 0; level < 5; level++) begin
      if (detect_exponent[4 - level]) begin
        shift_real[level + 1]  = shift_real[level]  >>> (16 >> level);
        shift_imag[level + 1]  = shift_imag[level]  >>> (16 >> level);
        shift_power[level + 1] = shift_power[level] >>  (16 >> level);
      end else begin
        shift_real[level + 1]  = shift_real[level];
        shift_imag[level + 1]  = shift_imag[level];
        shift_power[level + 1] = shift_power[level];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= detect_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_real     <= shift_real[5][15:0];
    out_imag     <= shift_imag[5][15:0];
    out_power    <= shift_power[5][15:0];
    out_exponent <= detect_exponent;
  end

  assign busy = merge_valid | detect_valid | out_valid;

endmodule
