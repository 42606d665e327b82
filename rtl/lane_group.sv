// -----------------------------------------------------------------------------
// lane_group.sv
// Eight correlator lanes behind one broadcast register
// -----------------------------------------------------------------------------

module lane_group #(
  parameter int LANE_COUNT = 8
) (
  input  logic                  clk_root,
  input  logic                  rst_root_n,
  input  logic                  scan_en,
  input  logic                  group_enable,

  // broadcast sources
  input  logic [55:0]           fb_word,
  input  logic [55:0]           fb_prefetch,
  input  logic [1:0]            bc_sel,
  input  logic [31:0]           tap,
  input  logic                  rebuild,
  input  logic                  linear,

  // step of the current pass
  input  logic                  step,
  input  logic                  step_first,
  input  logic                  step_last,
  input  logic [LANE_COUNT-1:0] chip,
  input  logic [LANE_COUNT-1:0] window,
  input  logic [LANE_COUNT-1:0] window_first,

  // result chain
  input  logic                  shift,
  input  logic [21:0]           shift_in_i,
  input  logic [21:0]           shift_in_q,
  output logic [21:0]           shift_out_i,
  output logic [21:0]           shift_out_q
);

  // ---- Broadcast register ----

  logic        broadcast_clock;
  logic [55:0] source_word;
  logic [27:0] source_half;
  logic [15:0] sample_i;
  logic [15:0] sample_q;

  clock_gate u_broadcast_gate (
    .clk     (clk_root),
    .enable  (group_enable),
    .scan_en (scan_en),
    .gclk    (broadcast_clock)
  );

  assign source_word = bc_sel[1] ? fb_prefetch : fb_word;
  assign source_half = bc_sel[0] ? source_word[55:28] : source_word[27:0];

  // These flops take the half-rate read register straight across the
  // clk_h to clk_root boundary, so nothing else sits on that path.
  always_ff @(posedge broadcast_clock) begin
    if (rebuild) begin
      sample_i <= tap[15:0];
      sample_q <= tap[31:16];
    end else begin
      sample_i <= {{2{source_half[13]}}, source_half[13:0]};
      sample_q <= {{2{source_half[27]}}, source_half[27:14]};
    end
  end

  // ---- Step controls ----

  logic accumulate;
  logic clear_all;
  logic last_accumulate;
  logic capture;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      accumulate      <= 1'b0;
      clear_all       <= 1'b0;
      last_accumulate <= 1'b0;
      capture         <= 1'b0;
    end else begin
      accumulate      <= step;
      clear_all       <= step && step_first;
      last_accumulate <= step && step_last;
      capture         <= last_accumulate;
    end
  end

  // ---- Result clock ----

  logic result_clock;

  clock_gate u_result_gate (
    .clk     (clk_root),
    .enable  (capture || shift),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  // ---- Lanes ----

  logic [21:0] chain_i [LANE_COUNT+1];
  logic [21:0] chain_q [LANE_COUNT+1];

  assign chain_i[LANE_COUNT] = shift_in_i;
  assign chain_q[LANE_COUNT] = shift_in_q;

  for (genvar j = 0; j < LANE_COUNT; j++) begin : g_lane
    logic lane_enable;
    logic lane_clear;

    // Linear lanes add only inside their own window.
    assign lane_enable = accumulate && (!linear || window[j]);
    assign lane_clear  = linear ? window_first[j] : clear_all;

    correlator_lane u_lane (
      .clk_root     (clk_root),
      .scan_en      (scan_en),
      .result_clock (result_clock),
      .sample_i     (sample_i),
      .sample_q     (sample_q),
      .chip         (chip[j]),
      .enable       (lane_enable),
      .clear        (lane_clear),
      .capture      (capture),
      .shift_in_i   (chain_i[j+1]),
      .shift_in_q   (chain_q[j+1]),
      .result_i     (chain_i[j]),
      .result_q     (chain_q[j])
    );
  end

  assign shift_out_i = chain_i[0];
  assign shift_out_q = chain_q[0];

endmodule
