// -----------------------------------------------------------------------------
// clock_monitor.sv
// Forwarded clock phase, duty and reset behaviour
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module clock_monitor (
  input logic clk_root,
  input logic rst_n,
  input logic clk_h_out,
  input logic clk_q_out,
  input real  period_ns
);

  // Times are compared with a tolerance well below the 1 ps resolution of the bench
  localparam real TOLERANCE_NS = 0.0005;

  // ---- Reset history ----

  logic judging             = 1'b0;
  int   edges_in_reset      = 0;
  int   edges_since_release = 0;
  logic waiting_first_rise  = 1'b0;
  real  root_rise           = 0.0;
  real  root_period         = 0.0;
  real  reset_fall          = -1.0;
  real  reset_rise          = -1.0;
  int   starts_checked      = 0;

  // ---- Pulse history ----

  real  h_rise = -1.0;
  real  h_fall = -1.0;
  real  q_rise = -1.0;
  real  q_fall = -1.0;
  int   h_steady_pulses = 0;
  int   q_steady_pulses = 0;

  always @(negedge rst_n) reset_fall = $realtime;

  always @(posedge rst_n) begin
    reset_rise          = $realtime;
    edges_since_release = 0;
    waiting_first_rise  = judging;
  end

  // Judging starts once the first reset has cleared the divider, because the counter starts
  // from any state. From the fifth edge in reset the clocks have been low since the third.
  // The period is measured, since the bench rounds its half period to the time precision
  always @(posedge clk_root) begin
    if (root_rise > 0.0)
      root_period = $realtime - root_rise;
    root_rise = $realtime;
    if (!rst_n) begin
      edges_in_reset++;
      if (edges_in_reset >= 4)
        judging = 1'b1;
    end else begin
      edges_in_reset = 0;
      edges_since_release++;
    end
    if (judging && !rst_n && edges_in_reset >= 5 && (clk_h_out || clk_q_out))
      bight_sync_tb.mismatch("forwarded clocks not low in reset");
  end

  function automatic bit near(input real a, input real b);
    return (a - b < TOLERANCE_NS) && (b - a < TOLERANCE_NS);
  endfunction

  // A pulse is steady when rst_n stayed high from its start to its end
  function automatic bit steady(input real start);
    return rst_n && reset_rise < start && reset_fall < reset_rise;
  endfunction

  // ---- clk_h_out ----

  always @(posedge clk_h_out) begin
    if (judging) begin
      if (!near($realtime, root_rise))
        bight_sync_tb.mismatch($sformatf("clk_h_out rose at %0.3f ns, off the clk_root edge", $realtime));
      if (h_fall >= 0.0 && $realtime - h_fall < root_period - TOLERANCE_NS)
        bight_sync_tb.mismatch($sformatf("clk_h_out low for %0.3f ns", $realtime - h_fall));
      if (h_fall >= 0.0 && steady(h_fall) && !near($realtime - h_fall, root_period))
        bight_sync_tb.mismatch($sformatf("clk_h_out low for %0.3f ns while running", $realtime - h_fall));
      if (waiting_first_rise) begin
        waiting_first_rise = 1'b0;
        starts_checked++;
        if (edges_since_release != 3)
          bight_sync_tb.mismatch($sformatf("clk_h_out started on clk_root edge %0d after release", edges_since_release));
      end
    end
    h_rise = $realtime;
  end

  always @(negedge clk_h_out) begin
    if (judging && h_rise >= 0.0) begin
      if ($realtime - h_rise < root_period - TOLERANCE_NS)
        bight_sync_tb.mismatch($sformatf("clk_h_out high for %0.3f ns", $realtime - h_rise));
      if (steady(h_rise) && !near($realtime - h_rise, root_period))
        bight_sync_tb.mismatch($sformatf("clk_h_out high for %0.3f ns while running", $realtime - h_rise));
      if (steady(h_rise))
        h_steady_pulses++;
    end
    h_fall = $realtime;
  end

  // ---- clk_q_out ----

  // clk_q_out rises only together with clk_h_out, so both rise on the same clk_root edge
  always @(posedge clk_q_out) begin
    #(period_ns * 0.25);
    if (judging) begin
      if (!near(q_rise, h_rise))
        bight_sync_tb.mismatch($sformatf("clk_q_out rose at %0.3f ns without clk_h_out", q_rise));
    end
  end

  always @(posedge clk_q_out) begin
    if (judging) begin
      if (q_fall >= 0.0 && $realtime - q_fall < root_period - TOLERANCE_NS)
        bight_sync_tb.mismatch($sformatf("clk_q_out low for %0.3f ns", $realtime - q_fall));
      if (q_fall >= 0.0 && steady(q_fall) && !near($realtime - q_fall, 2.0 * root_period))
        bight_sync_tb.mismatch($sformatf("clk_q_out low for %0.3f ns while running", $realtime - q_fall));
    end
    q_rise = $realtime;
  end

  always @(negedge clk_q_out) begin
    if (judging && q_rise >= 0.0) begin
      if ($realtime - q_rise < root_period - TOLERANCE_NS)
        bight_sync_tb.mismatch($sformatf("clk_q_out high for %0.3f ns", $realtime - q_rise));
      if (steady(q_rise) && !near($realtime - q_rise, 2.0 * root_period))
        bight_sync_tb.mismatch($sformatf("clk_q_out high for %0.3f ns while running", $realtime - q_rise));
      if (steady(q_rise))
        q_steady_pulses++;
    end
    q_fall = $realtime;
  end

endmodule
