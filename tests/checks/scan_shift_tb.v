// -----------------------------------------------------------------------------
// scan_shift_tb.v
// Shift of a 0011 pattern through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD      = 40.0;
  localparam real RING_OFFSET = 10.0;
  localparam int  CHAINS      = 8;
  localparam int  RING_CHAIN  = 7;
  localparam int  MARGIN      = 64;

  // ---- Ports ----
  reg        clk_root   = 1'b0;
  reg        clk_ring   = 1'b0;
  reg        rst_n      = 1'b1;
  reg        ring_rst_n = 1'b1;
  reg        test_mode  = 1'b1;
  reg        scan_en    = 1'b1;
  reg  [7:0] scan_in    = 8'd0;
  wire [7:0] scan_out;

  bight_sync dut (
    .clk_root      (clk_root),
    .clk_ring      (clk_ring),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fe_a_i        (12'd0),
    .fe_a_q        (12'd0),
    .fe_b_i        (12'd0),
    .fe_b_q        (12'd0),
    .fe_a_valid    (1'b0),
    .fe_b_valid    (1'b0),
    .fft_in_valid  (1'b0),
    .fft_in_ya_i   (16'd0),
    .fft_in_ya_q   (16'd0),
    .fft_in_ha_i   (16'd0),
    .fft_in_ha_q   (16'd0),
    .fft_in_yb_i   (16'd0),
    .fft_in_yb_q   (16'd0),
    .fft_in_hb_i   (16'd0),
    .fft_in_hb_q   (16'd0),
    .ring_in_valid (1'b0),
    .ring_in_data  (32'd0)
  );

  // ---- Chain lengths ----
  integer expected    [0:CHAINS-1];
  integer measured    [0:CHAINS-1];
  integer errors      [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer longest      = 0;
  integer flush_cycles = 0;
  integer total_cycles = 0;
  reg     ready        = 1'b0;
  integer chain;
  integer length;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      measured[chain]    = -1;
      errors[chain]      = 0;
      first_error[chain] = -1;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("RESULT FAIL no length given for chain %0d", chain);
        $finish;
      end
      expected[chain] = length;
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    flush_cycles = longest + MARGIN;
    total_cycles = flush_cycles + CHAINS + longest + MARGIN;
    ready        = 1'b1;
    $display("shift of %0d cycles: %0d of zeros, then 0011", total_cycles, flush_cycles);
  end

  // ---- Clocks ----
  // clk_ring runs at the same rate with its own phase.
  always #(PERIOD / 2.0) clk_root = ~clk_root;

  initial begin
    #(RING_OFFSET);
    forever #(PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // ---- Input stream ----
  // Zeros clear every chain first. Chain k then starts its 0011 pattern k
  // cycles after chain 0, and the arrival of its first 1 gives the length
  // exactly, not only modulo 4. Because the starts are staggered, a link
  // crossed over from another chain shows as a wrong length in most cases.
  function automatic reg stream_bit(input integer index, input integer cycle);
    integer start;
    begin
      start = flush_cycles + index;
      if (cycle < start) begin
        stream_bit = 1'b0;
      end else begin
        stream_bit = ((cycle - start) % 4) >= 2;
      end
    end
  endfunction

  // ---- Shift and compare ----
  // Both sides act on the falling edge, so a chain of n flops returns the
  // bit driven at one edge exactly n edges later.
  task automatic shift_chain(input integer index, input integer cycle);
    reg sample;
    reg wanted;
    begin
      sample = scan_out[index];
      if (cycle >= flush_cycles) begin
        if (measured[index] < 0 && sample === 1'b1) begin
          measured[index] = cycle - (flush_cycles + index + 2);
        end
        if (measured[index] < 0) begin
          wanted = 1'b0;
        end else begin
          wanted = stream_bit(index, cycle - measured[index]);
        end
        if (sample !== wanted) begin
          if (errors[index] == 0) begin
            first_error[index] = cycle;
          end
          errors[index] = errors[index] + 1;
        end
      end
      scan_in[index] = stream_bit(index, cycle);
    end
  endtask

  integer root_cycle = 0;
  integer ring_cycle = 0;
  integer index;

  always @(negedge clk_root) begin
    if (ready && root_cycle < total_cycles) begin
      for (index = 0; index < CHAINS; index = index + 1) begin
        if (index != RING_CHAIN) begin
          shift_chain(index, root_cycle);
        end
      end
      root_cycle = root_cycle + 1;
    end
  end

  always @(negedge clk_ring) begin
    if (ready && ring_cycle < total_cycles) begin
      shift_chain(RING_CHAIN, ring_cycle);
      ring_cycle = ring_cycle + 1;
    end
  end

  // ---- Results ----
  integer failed      = 0;
  integer first_fault = -1;
  string  status;

  initial begin
    wait (ready);
    wait (root_cycle == total_cycles && ring_cycle == total_cycles);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (measured[chain] < 0) begin
        status = "FAIL no pattern at scan_out";
      end else if (errors[chain] != 0) begin
        status = $sformatf("FAIL %0d wrong bits from cycle %0d", errors[chain], first_error[chain]);
      end else if (measured[chain] != expected[chain]) begin
        status = "FAIL length differs from report";
      end else begin
        status = "PASS";
      end
      if (status != "PASS") begin
        failed = failed + 1;
        if (first_fault < 0) begin
          first_fault = chain;
        end
      end
      if (measured[chain] < 0) begin
        $display("chain %0d  length  none  reported %5d  %s", chain, expected[chain], status);
      end else begin
        $display("chain %0d  length %5d  reported %5d  %s", chain, measured[chain], expected[chain], status);
      end
    end
    if (failed == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL %0d of %0d chains, first chain %0d", failed, CHAINS, first_fault);
    end
    $finish;
  end

endmodule
