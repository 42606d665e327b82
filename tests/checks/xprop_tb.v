// -----------------------------------------------------------------------------
// xprop_tb.v
// Four-state reset check of the control outputs
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  localparam real ROOT_PERIOD   = 8.2672;
  localparam real RING_PERIOD   = 40.0;
  localparam int  RESET_CYCLES  = 16;
  localparam int  RING_CYCLES   = 4;
  localparam int  RUN_CYCLES    = 400;
  localparam real RESET_START   = 1.0;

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

  // ---- Control outputs ----
  // The data buses qualified by a valid (fe_cfo, fft_out_i/q, eq_*), the ring
  // word and the scan outputs are not judged. Unknown bits are tested by
  // reduction XOR, because Icarus 13 returns 1 from $isunknown of a
  // concatenation.
  integer    misses      = 0;
  integer    core_checks = 0;
  integer    ring_checks = 0;
  reg [13:0] reported    = 14'd0;
  reg        core_check  = 1'b0;
  reg        ring_check  = 1'b0;

`define CHECK_CONTROL(index, port) \
  if (^(port) === 1'bx) begin \
    misses = misses + 1; \
    if (!reported[index]) begin \
      reported[index] = 1'b1; \
      $display("MISS %0.3f ns: %s = %b", $realtime, `"port`", port); \
    end \
  end

  always @(negedge clk_root) begin
    if (core_check) begin
      core_checks = core_checks + 1;
      `CHECK_CONTROL(0,  clk_q_out)
      `CHECK_CONTROL(1,  clk_h_out)
      `CHECK_CONTROL(2,  fe_a_timing)
      `CHECK_CONTROL(3,  fe_b_timing)
      `CHECK_CONTROL(4,  fe_a_timing_valid)
      `CHECK_CONTROL(5,  fe_b_timing_valid)
      `CHECK_CONTROL(6,  fe_cfo_valid)
      `CHECK_CONTROL(7,  fe_lock)
      `CHECK_CONTROL(8,  fe_mode)
      `CHECK_CONTROL(9,  fft_out_valid)
      `CHECK_CONTROL(10, fft_out_first)
      `CHECK_CONTROL(11, fft_out_kind)
      `CHECK_CONTROL(12, eq_valid)
    end
  end

  always @(negedge clk_ring) begin
    if (ring_check) begin
      ring_checks = ring_checks + 1;
      `CHECK_CONTROL(13, ring_out_valid)
    end
  end

  // ---- Data outputs ----
  // Reported, not judged.
`define NOTE_DATA(port) \
  if (^(port) === 1'bx) begin \
    $write(" %s", `"port`"); \
  end

  task automatic note_data;
    begin
      $write("data outputs unknown at the end (not judged):");
      `NOTE_DATA(fe_cfo)
      `NOTE_DATA(fft_out_i)
      `NOTE_DATA(fft_out_q)
      `NOTE_DATA(eq_i)
      `NOTE_DATA(eq_q)
      `NOTE_DATA(eq_power)
      `NOTE_DATA(eq_exp)
      `NOTE_DATA(ring_out_data)
      `NOTE_DATA(scan_out)
      $write("\n");
    end
  endtask

  // ---- Resets ----
  // Both resets fall after time 0, because a flop with asynchronous clear
  // starts unknown and sees a level only through an edge in simulation. The
  // clk_h and clk_q flops get no clock edge in reset. Each reset is then held
  // for exactly its minimum length.
  initial begin
    #(RESET_START);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    #(RESET_START + RESET_CYCLES * ROOT_PERIOD);
    rst_n      = 1'b1;
    core_check = 1'b1;
    $display("rst_n released at %0.3f ns, low for %0d clk_root cycles", $realtime, RESET_CYCLES);

    repeat (RUN_CYCLES) @(posedge clk_root);
    @(negedge clk_root);
    note_data;
    $display("checks: %0d clk_root samples of 13 core ports, %0d clk_ring samples of ring_out_valid, %0d unknown",
             core_checks, ring_checks, misses);
    if (misses == 0 && core_checks >= RUN_CYCLES && ring_checks > 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL %0d misses", misses);
    end
    $finish;
  end

  initial begin
    #(RESET_START + RING_CYCLES * RING_PERIOD);
    ring_rst_n = 1'b1;
    ring_check = 1'b1;
    $display("ring_rst_n released at %0.3f ns, low for %0d clk_ring cycles", $realtime, RING_CYCLES);
  end

  // ---- Watchdog ----
  initial begin
    #(4 * RUN_CYCLES * ROOT_PERIOD);
    $display("RESULT FAIL watchdog");
    $finish;
  end

endmodule
