// -----------------------------------------------------------------------------
// reset_clocks_tb.v
// Divided clock release and runt pulses around resets
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Set by the driver from the top's clock_generator instance.
`ifndef DIVIDER_RUN
`define DIVIDER_RUN dut.clocks.divider_run
`endif

module reset_clocks_tb;

  localparam real ROOT_PERIOD   = 8.2672;
  localparam real RING_PERIOD   = 40.0;
  localparam int  RESET_CYCLES  = 16;
  localparam int  RING_CYCLES   = 4;
  localparam int  RELEASE_EDGE  = 3;
  localparam int  STOP_EDGE     = 3;
  localparam int  RUN_CYCLES    = 40;
  localparam real ASSERT_OFFSET = 0.62;
  localparam real RESET_START   = 1.0;
  localparam int  PRINT_LIMIT   = 20;

  // ---- Ports ----
  reg         clk_root   = 1'b0;
  reg         clk_ring   = 1'b0;
  reg         rst_n;
  reg         ring_rst_n;
  reg         test_mode  = 1'b0;
  reg         scan_en    = 1'b0;
  reg  [7:0]  scan_in    = 8'd0;
  reg  [11:0] fe_sample  = 12'd0;
  reg         fe_valid   = 1'b0;
  reg  [15:0] fft_value  = 16'd0;
  reg         fft_valid  = 1'b0;
  reg         ring_valid = 1'b0;
  reg  [31:0] ring_word  = 32'd0;

  wire [7:0]  scan_out;
  wire        clk_q_out;
  wire        clk_h_out;
  wire [3:0]  fe_a_timing;
  wire [3:0]  fe_b_timing;
  wire        fe_a_timing_valid;
  wire        fe_b_timing_valid;
  wire [15:0] fe_cfo;
  wire        fe_cfo_valid;
  wire        fe_lock;
  wire [1:0]  fe_mode;
  wire        fft_out_valid;
  wire        fft_out_first;
  wire [1:0]  fft_out_kind;
  wire [15:0] fft_out_i;
  wire [15:0] fft_out_q;
  wire        eq_valid;
  wire [15:0] eq_i;
  wire [15:0] eq_q;
  wire [15:0] eq_power;
  wire [4:0]  eq_exp;
  wire        ring_out_valid;
  wire [31:0] ring_out_data;

  bight_sync dut (
    .clk_root          (clk_root),
    .clk_ring          (clk_ring),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .clk_q_out         (clk_q_out),
    .fe_a_i            (fe_sample),
    .fe_a_q            (fe_sample),
    .fe_b_i            (fe_sample),
    .fe_b_q            (fe_sample),
    .fe_a_valid        (fe_valid),
    .fe_b_valid        (fe_valid),
    .fe_a_timing       (fe_a_timing),
    .fe_b_timing       (fe_b_timing),
    .fe_a_timing_valid (fe_a_timing_valid),
    .fe_b_timing_valid (fe_b_timing_valid),
    .fe_cfo            (fe_cfo),
    .fe_cfo_valid      (fe_cfo_valid),
    .fe_lock           (fe_lock),
    .fe_mode           (fe_mode),
    .clk_h_out         (clk_h_out),
    .fft_out_valid     (fft_out_valid),
    .fft_out_first     (fft_out_first),
    .fft_out_kind      (fft_out_kind),
    .fft_out_i         (fft_out_i),
    .fft_out_q         (fft_out_q),
    .fft_in_valid      (fft_valid),
    .fft_in_ya_i       (fft_value),
    .fft_in_ya_q       (fft_value),
    .fft_in_ha_i       (fft_value),
    .fft_in_ha_q       (fft_value),
    .fft_in_yb_i       (fft_value),
    .fft_in_yb_q       (fft_value),
    .fft_in_hb_i       (fft_value),
    .fft_in_hb_q       (fft_value),
    .eq_valid          (eq_valid),
    .eq_i              (eq_i),
    .eq_q              (eq_q),
    .eq_power          (eq_power),
    .eq_exp            (eq_exp),
    .ring_in_valid     (ring_valid),
    .ring_in_data      (ring_word),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data)
  );

  // ---- Clocks ----
  always #(ROOT_PERIOD / 2.0) clk_root = ~clk_root;

  initial begin
    #(3.1);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  integer misses = 0;

  // ---- Root edge numbering ----
  // Edge 1 is the first clk_root rising edge after rst_n rises. The divider
  // reset is sampled before the edge, as the counter sees it.
  integer  root_edge      = 0;
  integer  assert_edge    = 0;
  realtime root_edge_time = 0.0;
  reg      released       = 1'b0;
  integer  release_edge   = 0;
  integer  half_first     = 0;
  integer  quarter_first  = 0;

  always @(posedge clk_root) begin
    root_edge      = root_edge + 1;
    assert_edge    = assert_edge + 1;
    root_edge_time = $realtime;
    if (released && release_edge == 0 && `DIVIDER_RUN === 1'b1) begin
      release_edge = root_edge;
    end
  end

  // ---- Forwarded clock edges ----
  realtime half_rise_time    = -1.0;
  realtime quarter_rise_time = -1.0;
  reg      quarter_pending   = 1'b0;

  always @(posedge clk_h_out) begin
    half_rise_time = $realtime;
    if (released && half_first == 0 && clk_h_out === 1'b1) begin
      half_first = root_edge;
    end
  end

  always @(posedge clk_q_out) begin
    quarter_rise_time = $realtime;
    quarter_pending   = 1'b1;
    if (released && quarter_first == 0 && clk_q_out === 1'b1) begin
      quarter_first = root_edge;
    end
  end

  // Unknown bits are tested by reduction XOR, because Icarus 13 returns 1 from
  // $isunknown of a concatenation.
  always @(clk_h_out or clk_q_out) begin
    if (($realtime != root_edge_time) && (^{clk_h_out, clk_q_out} !== 1'bx)) begin
      if (misses < PRINT_LIMIT) begin
        $display("MISS %0.3f ns: forwarded clock changed off a clk_root rising edge", $realtime);
      end
      misses = misses + 1;
    end
  end

  // ---- Pulse widths ----
  realtime half_change     = -1.0;
  realtime quarter_change  = -1.0;
  realtime half_high_min   = 1.0e9;
  realtime half_low_min    = 1.0e9;
  realtime quarter_high_min = 1.0e9;
  realtime quarter_low_min  = 1.0e9;
  reg      half_last        = 1'bx;
  reg      quarter_last     = 1'bx;

  always @(clk_h_out) begin
    if ((^{half_last, clk_h_out} !== 1'bx) && half_change >= 0.0) begin
      if (half_last === 1'b1 && $realtime - half_change < half_high_min) begin
        half_high_min = $realtime - half_change;
      end
      if (half_last === 1'b0 && $realtime - half_change < half_low_min) begin
        half_low_min = $realtime - half_change;
      end
    end
    half_change = $realtime;
    half_last   = clk_h_out;
  end

  always @(clk_q_out) begin
    if ((^{quarter_last, clk_q_out} !== 1'bx) && quarter_change >= 0.0) begin
      if (quarter_last === 1'b1 && $realtime - quarter_change < quarter_high_min) begin
        quarter_high_min = $realtime - quarter_change;
      end
      if (quarter_last === 1'b0 && $realtime - quarter_change < quarter_low_min) begin
        quarter_low_min = $realtime - quarter_change;
      end
    end
    quarter_change = $realtime;
    quarter_last   = clk_q_out;
  end

  // ---- Waveform ----
  // From the release edge on, clk_h is high after even edges and clk_q after
  // edges 0 and 1 of every four, counted from the release edge. Both are low
  // from the third edge after rst_n falls until the release edge.
  integer offset;
  reg     half_expected;
  reg     quarter_expected;
  reg     check_level;

  always @(negedge clk_root) begin
    if (quarter_pending) begin
      quarter_pending = 1'b0;
      if (quarter_rise_time != half_rise_time) begin
        if (misses < PRINT_LIMIT) begin
          $display("MISS %0.3f ns: clk_q_out rose without clk_h_out", quarter_rise_time);
        end
        misses = misses + 1;
      end
    end

    check_level = 1'b0;
    if (released && release_edge > 0) begin
      offset           = root_edge - release_edge;
      half_expected    = (offset % 2) == 0;
      quarter_expected = (offset % 4) < 2;
      check_level      = 1'b1;
    end else if (released || (!rst_n && assert_edge >= STOP_EDGE)) begin
      half_expected    = 1'b0;
      quarter_expected = 1'b0;
      check_level      = 1'b1;
    end

    if (check_level && ({clk_h_out, clk_q_out} !== {half_expected, quarter_expected})) begin
      if (misses < PRINT_LIMIT) begin
        $display("MISS %0.3f ns: root edge %0d, clk_h_out %b clk_q_out %b, expected %b %b",
                 $realtime, root_edge, clk_h_out, clk_q_out, half_expected, quarter_expected);
      end
      misses = misses + 1;
    end
  end

  // ---- Reset steps ----
  // Every core reset is held for exactly its minimum length.
  task automatic assert_core;
    begin
      released    = 1'b0;
      assert_edge = 0;
      rst_n       = 1'b0;
    end
  endtask

  task automatic release_core(input integer index, input [8*16-1:0] label);
    begin
      #(RESET_CYCLES * ROOT_PERIOD);
      root_edge     = 0;
      release_edge  = 0;
      half_first    = 0;
      quarter_first = 0;
      released      = 1'b1;
      rst_n         = 1'b1;

      repeat (RUN_CYCLES) @(posedge clk_root);
      $display("reset %0d %0s: divider release on root edge %0d, first rise clk_h_out edge %0d, clk_q_out edge %0d",
               index, label, release_edge, half_first, quarter_first);

      if (release_edge != RELEASE_EDGE) begin
        $display("MISS reset %0d: divider released on root edge %0d, expected %0d", index, release_edge, RELEASE_EDGE);
        misses = misses + 1;
      end
      if (half_first != release_edge || quarter_first != release_edge) begin
        $display("MISS reset %0d: first rises on edges %0d and %0d, divider released on edge %0d",
                 index, half_first, quarter_first, release_edge);
        misses = misses + 1;
      end
    end
  endtask

  task automatic wait_phase(input [1:0] phase);
    begin
      @(negedge clk_root);
      while ({clk_q_out, clk_h_out} !== phase) begin
        @(negedge clk_root);
      end
      #((ASSERT_OFFSET - 0.5) * ROOT_PERIOD);
    end
  endtask

  // ---- Sequence ----
  // rst_n falls after time 0, because a flop with asynchronous clear starts
  // unknown and sees a level only through an edge in simulation.
  integer step;

  initial begin
    #(RESET_START);
    assert_core;
    release_core(0, "power-up");

    // Phases are cnt values {clk_q, clk_h} in counting order.
    for (step = 0; step < 4; step = step + 1) begin
      case (step)
        0: wait_phase(2'b00);
        1: wait_phase(2'b11);
        2: wait_phase(2'b10);
        3: wait_phase(2'b01);
      endcase
      assert_core;
      case (step)
        0: release_core(step + 1, "in cnt 00");
        1: release_core(step + 1, "in cnt 11");
        2: release_core(step + 1, "in cnt 10");
        3: release_core(step + 1, "in cnt 01");
      endcase
    end

    $display("pulses: clk_h_out high %0.3f low %0.3f ns, clk_q_out high %0.3f low %0.3f ns, clk_root period %0.3f ns",
             half_high_min, half_low_min, quarter_high_min, quarter_low_min, ROOT_PERIOD);
    if (half_high_min < ROOT_PERIOD - 0.01 || half_low_min < ROOT_PERIOD - 0.01 ||
        quarter_high_min < ROOT_PERIOD - 0.01 || quarter_low_min < ROOT_PERIOD - 0.01) begin
      $display("MISS forwarded clock pulse shorter than one clk_root period");
      misses = misses + 1;
    end

    if (misses == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL %0d misses", misses);
    end
    $finish;
  end

  // ---- Ring reset ----
  initial begin
    #(RESET_START);
    ring_rst_n = 1'b0;
    #(RING_CYCLES * RING_PERIOD);
    ring_rst_n = 1'b1;
  end

  // ---- Watchdog ----
  initial begin
    #(200 * RESET_CYCLES * ROOT_PERIOD);
    $display("RESULT FAIL watchdog");
    $finish;
  end

endmodule
