// -----------------------------------------------------------------------------
// header_correlator.sv
// Sign delay line and sliding PN correlation, one branch
// -----------------------------------------------------------------------------

module header_correlator (
  input  logic            clk_root,
  input  logic            rst_root_n,
  input  logic            scan_en,

  input  logic            accept,
  input  logic            sign_i,
  input  logic            sign_q,

  output logic            result_valid,
  output logic [2:0][7:0] half_magnitude
);

  // ---- Reference chips q(k), bit k, by mode code ----
  // Bit 255 is zero and meets a zero tap, so the 256th lane never counts.
  localparam logic [255:0] CHIPS_420 =
    256'h58f43fc853eab8315997ef3772a512d19cf1b08baf6f869ada82764981d23880;
  localparam logic [255:0] CHIPS_595 =
    256'h7f71e076c51320d27be2ad0a02dbcf11fb1d6a19b0601b6baf0a90b260890200;
  localparam logic [255:0] CHIPS_945 =
    256'h2fad06edac177c79a6b8d17f4b14c60332b27ed24df96a144ecbd86a9c862100;

  localparam int MODES    = 3;
  localparam int DEPTH    = 255;
  localparam int SEGMENT  = 128;
  localparam int SEGMENTS = (DEPTH + SEGMENT - 1) / SEGMENT;

  // ---- Adder cells ----
  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    full_add = {(a & b) | (c & (a ^ b)), a ^ b ^ c};
  endfunction

  function automatic logic [3:0] count_ones8(input logic [7:0] bits);
    logic [1:0] group0;
    logic [1:0] group1;
    logic [1:0] group2;
    logic [1:0] ones;
    logic [1:0] twos;
    logic [1:0] twos_merged;
    logic [1:0] fours;
    group0      = full_add(bits[0], bits[1], bits[2]);
    group1      = full_add(bits[3], bits[4], bits[5]);
    group2      = full_add(bits[6], bits[7], 1'b0);
    ones        = full_add(group0[0], group1[0], group2[0]);
    twos        = full_add(group0[1], group1[1], group2[1]);
    twos_merged = full_add(ones[1], twos[0], 1'b0);
    fours       = full_add(twos[1], twos_merged[1], 1'b0);
    count_ones8 = {fours[1], fours[0], twos_merged[0], ones[0]};
  endfunction

  function automatic logic [4:0] count_ones16(input logic [15:0] bits);
    count_ones16 = 5'(count_ones8(bits[7:0])) + 5'(count_ones8(bits[15:8]));
  endfunction

  // one bit of sixteen, as a tree on the select bits
  function automatic logic select16(input logic [15:0] group, input logic [3:0] index);
    logic [7:0] level1;
    logic [3:0] level2;
    logic [1:0] level3;
    for (int j = 0; j < 8; j++) begin
      level1[j] = index[0] ? group[2*j+1] : group[2*j];
    end
    for (int j = 0; j < 4; j++) begin
      level2[j] = index[1] ? level1[2*j+1] : level1[2*j];
    end
    for (int j = 0; j < 2; j++) begin
      level3[j] = index[2] ? level2[2*j+1] : level2[2*j];
    end
    select16 = index[3] ? level3[1] : level3[0];
  endfunction

  // |255 - 2D| = 2 * fold(D) + 1
  function automatic logic [6:0] fold(input logic [7:0] mismatches);
    fold = mismatches[6:0] ^ {7{~mismatches[7]}};
  endfunction

  // ---- Sample capture ----
  // The line shifts one cycle after the accept, from these flops, so the
  // accept itself loads only three flops.
  logic shift;
  logic incoming_i;
  logic incoming_q;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      shift      <= 1'b0;
      incoming_i <= 1'b0;
      incoming_q <= 1'b0;
    end else begin
      shift <= accept;
      if (accept) begin
        incoming_i <= sign_i;
        incoming_q <= sign_q;
      end
    end
  end

  // ---- Sign delay line ----
  // Every segment of 128 sample pairs has its own clock gate, so the shift
  // needs no enable mux per bit.
  logic [DEPTH-1:0] line_i;
  logic [DEPTH-1:0] line_q;

  for (genvar g = 0; g < SEGMENTS; g++) begin : g_segment
    localparam int LOW  = g * SEGMENT;
    localparam int HIGH = (LOW + SEGMENT < DEPTH) ? LOW + SEGMENT - 1 : DEPTH - 1;

    logic segment_clock;

    clock_gate u_line_gate (
      .clk     (clk_root),
      .enable  (shift),
      .scan_en (scan_en),
      .gclk    (segment_clock)
    );

    if (g == 0) begin : g_head
      always_ff @(posedge segment_clock or negedge rst_root_n) begin
        if (!rst_root_n) begin
          line_i[HIGH:0] <= '0;
          line_q[HIGH:0] <= '0;
        end else begin
          line_i[HIGH:0] <= {line_i[HIGH-1:0], incoming_i};
          line_q[HIGH:0] <= {line_q[HIGH-1:0], incoming_q};
        end
      end
    end else begin : g_shift
      always_ff @(posedge segment_clock or negedge rst_root_n) begin
        if (!rst_root_n) begin
          line_i[HIGH:LOW] <= '0;
          line_q[HIGH:LOW] <= '0;
        end else begin
          line_i[HIGH:LOW] <= line_i[HIGH-1:LOW-1];
          line_q[HIGH:LOW] <= line_q[HIGH-1:LOW-1];
        end
      end
    end
  end

  // ---- Correlation window, lane by slot ----
  // Chip k = 16 * slot + lane sits at line position 254 - k. Chip 255 does not
  // exist and reads as zero.
  function automatic logic [15:0] lane_taps(input logic [DEPTH-1:0] line, input int lane);
    for (int c = 0; c < 16; c++) begin
      if (16 * c + lane < 255) begin
        lane_taps[c] = line[254-16*c-lane];
      end else begin
        lane_taps[c] = 1'b0;
      end
    end
  endfunction

  // ---- Slot counter, 16 chips a cycle ----
  // Each group of four lanes has its own copy of the counter, and the last
  // copy drives the chip table, to keep every select fan-out near 32. The
  // copies feed back on themselves, so synthesis does not merge them.
  localparam int COPIES = 5;
  localparam int CONTROL = COPIES - 1;

  logic                   selecting;
  logic [COPIES-1:0][3:0] slot;
  logic [3:0]             control_slot;

  assign control_slot = slot[CONTROL];

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      selecting <= 1'b0;
    end else if (shift) begin
      selecting <= 1'b1;
    end else if (selecting) begin
      selecting <= (control_slot != 4'd15);
    end
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      slot <= '0;
    end else begin
      for (int copy = 0; copy < COPIES; copy++) begin
        if (shift) begin
          slot[copy] <= 4'd0;
        end else if (selecting) begin
          slot[copy] <= slot[copy] + 4'd1;
        end
      end
    end
  end

  // ---- Stage 1: tap select and chips ----
  // Stages 1 to 3 load every cycle and are read only behind their valid bits.
  logic             stage1_valid;
  logic [3:0]       stage1_slot;
  logic [15:0]      stage1_tap_i;
  logic [15:0]      stage1_tap_q;
  logic [2:0][15:0] stage1_chips;
  logic [2:0][15:0] chips;

  always_comb begin
    chips = '0;
    for (int c = 0; c < 16; c++) begin
      if (control_slot == 4'(c)) begin
        chips[0] = CHIPS_420[16*c +: 16];
        chips[1] = CHIPS_595[16*c +: 16];
        chips[2] = CHIPS_945[16*c +: 16];
      end
    end
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      stage1_valid <= 1'b0;
      stage1_slot  <= 4'd0;
      stage1_tap_i <= '0;
      stage1_tap_q <= '0;
      stage1_chips <= '0;
    end else begin
      stage1_valid <= selecting;
      stage1_slot  <= control_slot;
      stage1_chips <= chips;
      for (int lane = 0; lane < 16; lane++) begin
        stage1_tap_i[lane] <= select16(lane_taps(line_i, lane), slot[lane/4]);
        stage1_tap_q[lane] <= select16(lane_taps(line_q, lane), slot[lane/4]);
      end
    end
  end

  // ---- Stage 2: chip compare and counts ----
  logic             stage2_valid;
  logic [3:0]       stage2_slot;
  logic [2:0][4:0]  stage2_count_i;
  logic [2:0][4:0]  stage2_count_q;
  logic [2:0][15:0] mismatch_i;
  logic [2:0][15:0] mismatch_q;

  always_comb begin
    for (int m = 0; m < MODES; m++) begin
      mismatch_i[m] = stage1_tap_i ^ stage1_chips[m];
      mismatch_q[m] = stage1_tap_q ^ stage1_chips[m];
    end
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      stage2_valid   <= 1'b0;
      stage2_slot    <= 4'd0;
      stage2_count_i <= '0;
      stage2_count_q <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_slot  <= stage1_slot;
      for (int m = 0; m < MODES; m++) begin
        stage2_count_i[m] <= count_ones16(mismatch_i[m]);
        stage2_count_q[m] <= count_ones16(mismatch_q[m]);
      end
    end
  end

  // ---- Stage 3: mismatch totals over 16 slots ----
  logic            total_ready;
  logic [2:0][7:0] total_i;
  logic [2:0][7:0] total_q;
  logic [2:0][7:0] sum_i;
  logic [2:0][7:0] sum_q;

  always_comb begin
    for (int m = 0; m < MODES; m++) begin
      if (stage2_slot == 4'd0) begin
        sum_i[m] = 8'(stage2_count_i[m]);
        sum_q[m] = 8'(stage2_count_q[m]);
      end else begin
        sum_i[m] = total_i[m] + 8'(stage2_count_i[m]);
        sum_q[m] = total_q[m] + 8'(stage2_count_q[m]);
      end
    end
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      total_ready <= 1'b0;
      total_i     <= '0;
      total_q     <= '0;
    end else begin
      total_ready <= stage2_valid && (stage2_slot == 4'd15);
      total_i     <= sum_i;
      total_q     <= sum_q;
    end
  end

  // ---- Stage 4: half magnitudes ----
  // A magnitude is even and at most 510, so only its half (1 to 255) is held.
  // The values hold only in the cycle of result_valid, when the tracker takes
  // them.
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      result_valid   <= 1'b0;
      half_magnitude <= '0;
    end else begin
      result_valid <= total_ready;
      for (int m = 0; m < MODES; m++) begin
        half_magnitude[m] <= 8'(fold(total_i[m])) + 8'(fold(total_q[m])) + 8'd1;
      end
    end
  end

endmodule
