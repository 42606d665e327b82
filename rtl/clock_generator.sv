// -----------------------------------------------------------------------------
// clock_generator.sv
// Half and quarter rate clocks with scan bypass
// -----------------------------------------------------------------------------

module clock_generator (
  input  logic       clk_root,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       clk_root_tree,
  output logic       clk_h,
  output logic       clk_q,
  output logic [1:0] phase
);

  logic       divider_run_meta;
  logic       divider_run;
  logic [1:0] count;
  logic [1:0] phase_count;

  // ---- Divider reset ----
  // The divider flops have no asynchronous clear. rst_n reaches the counter only through
  // these two flops, so an assertion at any time ends the divided clocks on a clk_root edge.
  always_ff @(posedge clk_root) begin
    divider_run_meta <= rst_n;
    divider_run      <= divider_run_meta;
  end

  // ---- Down-counter 00, 11, 10, 01 ----
  // Counting down raises bit 0 and bit 1 on the same edge when leaving 00.
  always_ff @(posedge clk_root) begin
    if (!divider_run) begin
      count <= 2'b00;
    end else begin
      count <= count - 2'd1;
    end
  end

  // ---- Root-domain phase ----
  // The counter is clocked ahead of every tree, about 3 ns before the root registers, so
  // the root logic takes its phase from this copy on the root tree. It loads 00 with the
  // counter and counts down with it, so it equals count in every cycle.
  always_ff @(posedge clk_root_tree) begin
    if (!divider_run) begin
      phase_count <= 2'b00;
    end else begin
      phase_count <= phase_count - 2'd1;
    end
  end

  assign phase = phase_count;

  // ---- Tree sources ----
  // The root source passes a copy of the bypass mux to match the divided trees.
  clock_mux root_mux (
    .clk0    (clk_root),
    .clk1    (clk_root),
    .select  (test_mode),
    .clk_out (clk_root_tree)
  );

  clock_mux half_mux (
    .clk0    (count[0]),
    .clk1    (clk_root),
    .select  (test_mode),
    .clk_out (clk_h)
  );

  clock_mux quarter_mux (
    .clk0    (count[1]),
    .clk1    (clk_root),
    .select  (test_mode),
    .clk_out (clk_q)
  );

endmodule
