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

  // step of the current pass
  input  logic                  step,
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

  // ---- Pass flag ----

  // rebuild arrives as the bank's next pass flag, so this copy matches the
  // bank's own flag in every cycle. Every group keeps its own copy, because
  // synthesis would otherwise merge the copies into one die-wide flop.
  logic group_rebuild;

  (* keep *)
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n)
      group_rebuild <= 1'b0;
    else
      group_rebuild <= rebuild;
  end

  // ---- Broadcast registers ----

  logic        broadcast_clock;
  logic [55:0] source_word;
  logic [27:0] source_half;
  logic [15:0] broadcast_i;
  logic [15:0] broadcast_q;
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
    if (group_rebuild) begin
      broadcast_i <= tap[15:0];
      broadcast_q <= tap[31:16];
    end else begin
      broadcast_i <= {{2{source_half[13]}}, source_half[13:0]};
      broadcast_q <= {{2{source_half[27]}}, source_half[27:14]};
    end
  end

  always_ff @(posedge broadcast_clock) begin
    sample_i <= broadcast_i;
    sample_q <= broadcast_q;
  end

  // ---- Step controls ----

  // Two stages from the bank's step, to line up with the second sample
  // register and with the chips. Kept per group for the same reason as above.
  logic step_delay;
  logic last_delay;
  logic accumulate;
  logic last_accumulate;

  (* keep *)
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      step_delay      <= 1'b0;
      last_delay      <= 1'b0;
      accumulate      <= 1'b0;
      last_accumulate <= 1'b0;
    end else begin
      step_delay      <= step;
      last_delay      <= step && step_last;
      accumulate      <= step_delay;
      last_accumulate <= last_delay;
    end
  end

  // ---- Lane controls ----

  // The high half of each accumulator and its part of the result follow the
  // low half by one cycle. One capture flop per lane and half keeps the select
  // of each result mux below 30 loads. The flops sit in their own blocks,
  // since a kept vector is still merged bit by bit.
  logic [LANE_COUNT-1:0] enable_low;
  logic [LANE_COUNT-1:0] enable_high;
  logic [LANE_COUNT-1:0] capture_low;
  logic [LANE_COUNT-1:0] capture_high;

  assign enable_low = {LANE_COUNT{accumulate}} & window;

  for (genvar j = 0; j < LANE_COUNT; j++) begin : g_control
    (* keep *)
    always_ff @(posedge clk_root or negedge rst_root_n) begin
      if (!rst_root_n) begin
        enable_high[j]  <= 1'b0;
        capture_low[j]  <= 1'b0;
        capture_high[j] <= 1'b0;
      end else begin
        enable_high[j]  <= enable_low[j];
        capture_low[j]  <= last_accumulate;
        capture_high[j] <= capture_low[j];
      end
    end
  end

  // ---- Result clocks ----

  logic result_low_clock;
  logic result_high_clock;

  clock_gate u_result_low_gate (
    .clk     (clk_root),
    .enable  (capture_low[0] || shift),
    .scan_en (scan_en),
    .gclk    (result_low_clock)
  );

  clock_gate u_result_high_gate (
    .clk     (clk_root),
    .enable  (capture_high[0] || shift),
    .scan_en (scan_en),
    .gclk    (result_high_clock)
  );

  // ---- Lanes ----

  logic [21:0] chain_i [LANE_COUNT+1];
  logic [21:0] chain_q [LANE_COUNT+1];

  assign chain_i[LANE_COUNT] = shift_in_i;
  assign chain_q[LANE_COUNT] = shift_in_q;

  // The chip source raises window and window_first of every lane outside
  // linear passes, so the lane clear comes straight from a flop.
  for (genvar j = 0; j < LANE_COUNT; j++) begin : g_lane
    correlator_lane u_lane (
      .clk_root          (clk_root),
      .scan_en           (scan_en),
      .result_low_clock  (result_low_clock),
      .result_high_clock (result_high_clock),
      .sample_i          (sample_i),
      .sample_q          (sample_q),
      .chip              (chip[j]),
      .enable            (enable_low[j]),
      .enable_high       (enable_high[j]),
      .clear             (window_first[j]),
      .capture_low       (capture_low[j]),
      .capture_high      (capture_high[j]),
      .shift_in_i        (chain_i[j+1]),
      .shift_in_q        (chain_q[j+1]),
      .result_i          (chain_i[j]),
      .result_q          (chain_q[j])
    );
  end

  assign shift_out_i = chain_i[0];
  assign shift_out_q = chain_q[0];

endmodule
