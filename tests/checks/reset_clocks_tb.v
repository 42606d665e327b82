// -----------------------------------------------------------------------------
// reset_clocks_tb.v
// Divided clock release and runt pulses around resets
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// EDGE_WINDOW is the latest a forwarded clock may change after a clk_root rising edge, and
// PULSE_SLACK how much shorter than a clk_root period one of its phases may be. Both are 0
// on the RTL, where the forwarded clocks follow clk_root by delta cycles only.
`ifndef EDGE_WINDOW
`define EDGE_WINDOW 0.0
`endif
`ifndef PULSE_SLACK
`define PULSE_SLACK 0.01
`endif

module reset_clocks_tb;

  localparam real ROOT_PERIOD  = 8.2672;
  localparam real RING_PERIOD  = 40.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  RING_CYCLES  = 4;
  localparam int  RELEASE_EDGE = 3;
  localparam int  STOP_EDGE    = 3;
  localparam int  RUN_CYCLES   = 40;
  localparam real SAMPLE_POINT = 0.9;
  localparam real RESET_START  = 1.0;
  localparam int  PRINT_LIMIT  = 20;
  localparam int  EDGES_KEPT   = 3;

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

`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, dut);
`endif

  // ---- Clocks ----
  always #(ROOT_PERIOD / 2.0) clk_root = ~clk_root;

  initial begin
    #(3.1);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  integer misses = 0;

  task automatic miss(input [8*120-1:0] text);
    begin
      if (misses < PRINT_LIMIT) begin
        $display("MISS %0.3f ns: %0s", $realtime, text);
      end
      misses = misses + 1;
    end
  endtask

  // ---- Root edge numbering ----
  // Edge 1 is the first clk_root rising edge after rst_n rises, and assert_edge counts the
  // edges after rst_n falls.
  integer  root_edge      = 0;
  integer  assert_edge    = 0;
  realtime root_edge_time = 0.0;
  reg      released       = 1'b0;

  always @(posedge clk_root) begin
    root_edge      = root_edge + 1;
    assert_edge    = assert_edge + 1;
    root_edge_time = $realtime;
  end

  // ---- Forwarded clock edges ----
  // The root edge of every change after release is kept, and its distance from that edge.
  integer  half_rise [0:EDGES_KEPT-1];
  integer  half_fall [0:EDGES_KEPT-1];
  integer  quarter_rise [0:EDGES_KEPT-1];
  integer  quarter_fall [0:EDGES_KEPT-1];
  integer  half_rises, half_falls, quarter_rises, quarter_falls;
  realtime half_delay_min    = 1.0e9;
  realtime half_delay_max    = 0.0;
  realtime quarter_delay_min = 1.0e9;
  realtime quarter_delay_max = 0.0;

  task automatic clear_edges;
    integer index;
    begin
      for (index = 0; index < EDGES_KEPT; index = index + 1) begin
        half_rise[index]    = 0;
        half_fall[index]    = 0;
        quarter_rise[index] = 0;
        quarter_fall[index] = 0;
      end
      half_rises    = 0;
      half_falls    = 0;
      quarter_rises = 0;
      quarter_falls = 0;
    end
  endtask

  initial clear_edges;

  always @(clk_h_out) begin
    if (clk_h_out === 1'b1 || clk_h_out === 1'b0) begin
      if ($realtime - root_edge_time > `EDGE_WINDOW) begin
        miss("clk_h_out changed outside the window after a clk_root rising edge");
      end
      if ($realtime - root_edge_time < half_delay_min) half_delay_min = $realtime - root_edge_time;
      if ($realtime - root_edge_time > half_delay_max) half_delay_max = $realtime - root_edge_time;
      if (released && clk_h_out === 1'b1 && half_rises < EDGES_KEPT) begin
        half_rise[half_rises] = root_edge;
        half_rises = half_rises + 1;
      end
      if (released && clk_h_out === 1'b0 && half_rises > 0 && half_falls < EDGES_KEPT) begin
        half_fall[half_falls] = root_edge;
        half_falls = half_falls + 1;
      end
    end
  end

  always @(clk_q_out) begin
    if (clk_q_out === 1'b1 || clk_q_out === 1'b0) begin
      if ($realtime - root_edge_time > `EDGE_WINDOW) begin
        miss("clk_q_out changed outside the window after a clk_root rising edge");
      end
      if ($realtime - root_edge_time < quarter_delay_min) quarter_delay_min = $realtime - root_edge_time;
      if ($realtime - root_edge_time > quarter_delay_max) quarter_delay_max = $realtime - root_edge_time;
      if (released && clk_q_out === 1'b1 && quarter_rises < EDGES_KEPT) begin
        quarter_rise[quarter_rises] = root_edge;
        quarter_rises = quarter_rises + 1;
      end
      if (released && clk_q_out === 1'b0 && quarter_rises > 0 && quarter_falls < EDGES_KEPT) begin
        quarter_fall[quarter_falls] = root_edge;
        quarter_falls = quarter_falls + 1;
      end
    end
  end

  // ---- Pulse widths ----
  realtime half_change      = -1.0;
  realtime quarter_change   = -1.0;
  realtime half_high_min    = 1.0e9;
  realtime half_low_min     = 1.0e9;
  realtime quarter_high_min = 1.0e9;
  realtime quarter_low_min  = 1.0e9;
  reg      half_last        = 1'bx;
  reg      quarter_last     = 1'bx;

  always @(clk_h_out) begin
    if ((^{half_last, clk_h_out} !== 1'bx) && half_change >= 0.0) begin
      if (half_last === 1'b1 && $realtime - half_change < half_high_min) half_high_min = $realtime - half_change;
      if (half_last === 1'b0 && $realtime - half_change < half_low_min)  half_low_min  = $realtime - half_change;
    end
    half_change = $realtime;
    half_last   = clk_h_out;
  end

  always @(clk_q_out) begin
    if ((^{quarter_last, clk_q_out} !== 1'bx) && quarter_change >= 0.0) begin
      if (quarter_last === 1'b1 && $realtime - quarter_change < quarter_high_min) quarter_high_min = $realtime - quarter_change;
      if (quarter_last === 1'b0 && $realtime - quarter_change < quarter_low_min)  quarter_low_min  = $realtime - quarter_change;
    end
    quarter_change = $realtime;
    quarter_last   = clk_q_out;
  end

  // ---- Waveform ----
  // Levels are sampled late in each clk_root cycle, after the forwarded clocks have settled.
  // From the first rise on, clk_h is high after even edges and clk_q after edges 0 and 1 of
  // every four, counted from that rise. Both are low from the third edge after rst_n falls
  // until the first rise.
  integer offset;
  reg     half_expected;
  reg     quarter_expected;
  reg     check_level;

  always @(posedge clk_root) begin
    #(SAMPLE_POINT * ROOT_PERIOD);
    check_level = 1'b0;
    if (released && half_rises > 0) begin
      offset           = root_edge - half_rise[0];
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
  // Every core reset is held for exactly its minimum length, so it rises at the phase of the
  // clk_root period at which it fell.
  task automatic assert_core;
    begin
      released    = 1'b0;
      assert_edge = 0;
      rst_n       = 1'b0;
    end
  endtask

  // SDC edge numbers count both edges of clk_root from the first common rise, which is edge 1.
  function automatic integer sdc_edge(input integer edge_number, input integer first);
    sdc_edge = 2 * (edge_number - first) + 1;
  endfunction

  task automatic release_core(input integer index, input [8*40-1:0] label, input real phase);
    integer first;
    begin
      #(RESET_CYCLES * ROOT_PERIOD);
      root_edge = 0;
      clear_edges;
      released  = 1'b1;
      rst_n     = 1'b1;

      repeat (RUN_CYCLES) @(posedge clk_root);
      first = half_rise[0];
      $display("reset %0d %0s, rst_n at %0.2f of the period: clk_h_out rises on root edges %0d %0d %0d and falls on %0d %0d, clk_q_out rises on %0d %0d and falls on %0d; SDC edges clk_h {%0d %0d %0d} clk_q {%0d %0d %0d}",
               index, label, phase,
               half_rise[0], half_rise[1], half_rise[2], half_fall[0], half_fall[1],
               quarter_rise[0], quarter_rise[1], quarter_fall[0],
               sdc_edge(half_rise[0], first), sdc_edge(half_fall[0], first), sdc_edge(half_rise[1], first),
               sdc_edge(quarter_rise[0], first), sdc_edge(quarter_fall[0], first), sdc_edge(quarter_rise[1], first));

      if (half_rise[0] != RELEASE_EDGE) begin
        $display("MISS reset %0d: clk_h_out first rises on root edge %0d, expected %0d", index, half_rise[0], RELEASE_EDGE);
        misses = misses + 1;
      end
      if (quarter_rise[0] != half_rise[0]) begin
        $display("MISS reset %0d: first rises on root edges %0d and %0d", index, half_rise[0], quarter_rise[0]);
        misses = misses + 1;
      end
      if (sdc_edge(half_fall[0], first) != 3 || sdc_edge(half_rise[1], first) != 5) begin
        $display("MISS reset %0d: clk_h_out edges do not match the SDC edges 1 3 5", index);
        misses = misses + 1;
      end
      if (sdc_edge(quarter_fall[0], first) != 5 || sdc_edge(quarter_rise[1], first) != 9) begin
        $display("MISS reset %0d: clk_q_out edges do not match the SDC edges 1 5 9", index);
        misses = misses + 1;
      end
    end
  endtask

  // Asserts at the given phase of the clk_root period once the forwarded clocks show the
  // counter state {clk_q, clk_h}.
  task automatic wait_state(input [1:0] state, input real phase);
    begin
      @(posedge clk_root);
      #(SAMPLE_POINT * ROOT_PERIOD);
      while ({clk_q_out, clk_h_out} !== state) begin
        @(posedge clk_root);
        #(SAMPLE_POINT * ROOT_PERIOD);
      end
      @(posedge clk_root);
      #(SAMPLE_POINT * ROOT_PERIOD);
      @(posedge clk_root);
      #(SAMPLE_POINT * ROOT_PERIOD);
      @(posedge clk_root);
      #(SAMPLE_POINT * ROOT_PERIOD);
      @(posedge clk_root);
      #(phase * ROOT_PERIOD);
    end
  endtask

  // ---- Sequence ----
  // rst_n falls after time 0, because a flop with asynchronous clear starts unknown and sees a
  // level only through an edge in simulation. Each counter state is held for one period, so
  // the state is found four edges before the one in which rst_n falls. State 11 is the cycle
  // in which both divided clocks rise, where a cut pulse would show as a runt.
  integer step;
  integer state_index;
  integer phase_index;
  reg [1:0] states [0:3];
  real      phases [0:3];
  reg [8*40-1:0] label;

  initial begin
    states[0] = 2'b00;
    states[1] = 2'b11;
    states[2] = 2'b10;
    states[3] = 2'b01;
    phases[0] = 0.12;
    phases[1] = 0.37;
    phases[2] = 0.62;
    phases[3] = 0.87;

    #(RESET_START);
    assert_core;
    release_core(0, "power-up", RESET_START / ROOT_PERIOD);

    step = 1;
    for (state_index = 0; state_index < 4; state_index = state_index + 1) begin
      for (phase_index = 0; phase_index < 4; phase_index = phase_index + 1) begin
        wait_state(states[state_index], phases[phase_index]);
        assert_core;
        case (state_index)
          0: label = "asserted in cnt 00";
          1: label = "asserted in cnt 11 (both rise)";
          2: label = "asserted in cnt 10";
          3: label = "asserted in cnt 01";
        endcase
        release_core(step, label, phases[phase_index]);
        step = step + 1;
      end
    end

    $display("pulses: clk_h_out high %0.3f low %0.3f ns, clk_q_out high %0.3f low %0.3f ns, clk_root period %0.3f ns",
             half_high_min, half_low_min, quarter_high_min, quarter_low_min, ROOT_PERIOD);
    $display("delays: clk_h_out %0.3f to %0.3f ns, clk_q_out %0.3f to %0.3f ns after a clk_root rising edge",
             half_delay_min, half_delay_max, quarter_delay_min, quarter_delay_max);
    if (half_high_min < ROOT_PERIOD - `PULSE_SLACK || half_low_min < ROOT_PERIOD - `PULSE_SLACK ||
        quarter_high_min < ROOT_PERIOD - `PULSE_SLACK || quarter_low_min < ROOT_PERIOD - `PULSE_SLACK) begin
      $display("MISS forwarded clock phase shorter than one clk_root period by more than %0.3f ns", `PULSE_SLACK);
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
    #(400 * RESET_CYCLES * ROOT_PERIOD);
    $display("RESULT FAIL watchdog");
    $finish;
  end

endmodule
