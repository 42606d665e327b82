// -----------------------------------------------------------------------------
// cfo_estimator.sv
// Carrier frequency offset from the despread header, branch A
// -----------------------------------------------------------------------------

module cfo_estimator (
  input  logic        clk_root,
  input  logic        rst_root_n,
  input  logic        scan_en,

  input  logic        accept,
  input  logic [12:0] sample_index,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,

  input  logic        window_loaded,
  input  logic [12:0] window_first,
  input  logic [1:0]  window_mode,

  input  logic        header_event,
  input  logic        header_hit,
  input  logic        header_first,
  input  logic [1:0]  header_mode,
  input  logic [1:0]  header_offset,

  output logic        cfo_valid,
  output logic [15:0] cfo
);

  typedef enum logic [3:0] {
    IDLE          = 4'd0,
    FIRST_ANGLE   = 4'd1,
    WAIT_SECOND   = 4'd2,
    SECOND_ANGLE  = 4'd3,
    SCALE         = 4'd4,
    STEP          = 4'd5,
    SPREAD        = 4'd6,
    FINE          = 4'd7,
    PREDICT       = 4'd8,
    CORRECT       = 4'd9
  } job_t;

  // ---- Mode constants ----
  localparam logic [1:0]    MODE_PN420 = pn_tables_pkg::MODE_PN420;
  localparam logic [1:0]    MODE_PN595 = pn_tables_pkg::MODE_PN595;
  localparam logic [1023:0] TABLE_420  = pn_tables_pkg::TABLE_420;
  localparam logic [1023:0] TABLE_595  = pn_tables_pkg::TABLE_595;
  localparam logic [1023:0] TABLE_945  = pn_tables_pkg::TABLE_945;

  // The header runs along its m-sequence, so its first chips are the
  // generator state at chip 0.
  localparam logic [9:0] SEED_420 = 10'(TABLE_420[7:0]);
  localparam logic [9:0] SEED_595 = TABLE_595[9:0];
  localparam logic [9:0] SEED_945 = 10'(TABLE_945[8:0]);

  localparam logic [12:0] SCALE_420_HALF = 13'd6317;
  localparam logic [12:0] SCALE_595      = 13'd3519;
  localparam logic [12:0] SCALE_945      = 13'd4832;
  localparam logic [12:0] FRAME_595      = 13'd4375;
  localparam logic [12:0] RESIDUAL_GAIN  = 13'd240;

  // header start to correlation peak (254 + pre)
  function automatic logic [12:0] peak_offset(input logic [1:0] code);
    case (code)
      MODE_PN420: peak_offset = 13'd336;
      MODE_PN595: peak_offset = 13'd254;
      default:    peak_offset = 13'd471;
    endcase
  endfunction

  // window 1 [a1, a2), window 2 [b1, b2)
  function automatic logic [9:0] first_low(input logic [1:0] code);
    case (code)
      MODE_PN420: first_low = 10'd82;
      MODE_PN595: first_low = 10'd0;
      default:    first_low = 10'd217;
    endcase
  endfunction

  function automatic logic [9:0] first_last(input logic [1:0] code);
    case (code)
      MODE_PN420: first_last = 10'd336;
      MODE_PN595: first_last = 10'd296;
      default:    first_last = 10'd727;
    endcase
  endfunction

  function automatic logic [9:0] second_low(input logic [1:0] code);
    case (code)
      MODE_PN420: second_low = 10'd165;
      MODE_PN595: second_low = 10'd298;
      default:    second_low = 10'd434;
    endcase
  endfunction

  function automatic logic [9:0] second_last(input logic [1:0] code);
    case (code)
      MODE_PN420: second_last = 10'd419;
      MODE_PN595: second_last = 10'd594;
      default:    second_last = 10'd944;
    endcase
  endfunction

  function automatic logic [9:0] next_chips(input logic [9:0] state, input logic [1:0] code);
    logic [9:0] shifted;
    shifted = state >> 1;
    case (code)
      MODE_PN420: shifted[7] = state[4] ^ state[3] ^ state[2] ^ state[0];
      MODE_PN595: shifted[9] = state[3] ^ state[0];
      default:    shifted[8] = state[4] ^ state[0];
    endcase
    next_chips = shifted;
  endfunction

  // ---- Despread start ----
  // The tracker names the next window of peaks early, and candidate k starts
  // its header k samples after the window's first start.
  logic        armed;
  logic [12:0] start_index;
  logic [1:0]  armed_mode;
  logic        starting;

  assign starting = accept && armed && (sample_index == start_index);

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      armed       <= 1'b0;
      start_index <= 13'd0;
      armed_mode  <= 2'd0;
    end else if (window_loaded) begin
      armed       <= 1'b1;
      start_index <= window_first - peak_offset(window_mode);
      armed_mode  <= window_mode;
    end else if (starting) begin
      armed <= 1'b0;
    end
  end

  // ---- Lead chip index and window flags ----
  // Flags of candidate 0 are made from the lead index, and candidates 1 and 2
  // take them one and two samples later.
  typedef struct packed {
    logic chip;
    logic in_first;
    logic in_second;
    logic first_done;
    logic second_end;
  } flags_t;

  logic          active;
  logic [1:0]    run_mode;
  logic [9:0]    lead;
  logic [9:0]    chips;
  logic [9:0]    index;
  logic [1:0]    index_mode;
  logic [9:0]    index_chips;
  flags_t        lead_flags;
  flags_t [2:0]  pass_flags;
  logic [11:0]   value_i;
  logic [11:0]   value_q;
  logic          first_pass;

  always_comb begin
    if (starting) begin
      index      = 10'd0;
      index_mode = armed_mode;
    end else begin
      index      = lead;
      index_mode = run_mode;
    end
    case (index_mode)
      MODE_PN420: index_chips = starting ? SEED_420 : chips;
      MODE_PN595: index_chips = starting ? SEED_595 : chips;
      default:    index_chips = starting ? SEED_945 : chips;
    endcase
    lead_flags.chip       = index_chips[0];
    lead_flags.in_first   = (index >= first_low(index_mode)) && (index <= first_last(index_mode));
    lead_flags.in_second  = (index >= second_low(index_mode)) && (index <= second_last(index_mode));
    lead_flags.first_done = (index >= first_last(index_mode));
    lead_flags.second_end = (index == second_last(index_mode));
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      active     <= 1'b0;
      run_mode   <= 2'd0;
      lead       <= 10'd0;
      chips      <= 10'd0;
      pass_flags <= '0;
      value_i    <= 12'd0;
      value_q    <= 12'd0;
      first_pass <= 1'b0;
    end else if (accept && (starting || active)) begin
      active     <= 1'b1;
      run_mode   <= index_mode;
      lead       <= index + 10'd1;
      chips      <= next_chips(index_chips, index_mode);
      value_i    <= sample_i;
      value_q    <= sample_q;
      first_pass <= starting;
      pass_flags[0] <= lead_flags;
      if (starting) begin
        pass_flags[2:1] <= '0;
      end else begin
        pass_flags[2:1] <= pass_flags[1:0];
      end
      if (index == second_last(index_mode) + 10'd2) begin
        active <= 1'b0;
      end
    end
  end

  // ---- Selected candidate ----
  logic       want_first;
  logic       want_second;
  logic [1:0] selected;
  logic       first_taken;
  logic       second_taken;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      want_first  <= 1'b0;
      want_second <= 1'b0;
      selected    <= 2'd0;
    end else begin
      if (starting) begin
        want_first  <= 1'b0;
        want_second <= 1'b0;
      end else if (header_event && (header_hit || (header_mode != MODE_PN595))) begin
        want_first  <= 1'b1;
        want_second <= 1'b1;
        selected    <= header_offset;
      end
      if (first_taken) begin
        want_first <= 1'b0;
      end
      if (second_taken) begin
        want_second <= 1'b0;
      end
    end
  end

  // ---- Pass over the sums, one entry a cycle ----
  // Entry e holds candidate e[3:2], window e[1] and part e[0]. The operand of
  // each entry is made one cycle ahead of its add.
  localparam int ENTRIES = 12;

  logic               preparing;
  logic [3:0]         prepare_entry;
  logic               rotating;
  logic               clearing;
  logic signed [12:0] operand;
  logic               take;
  logic               take_part;
  logic               take_second;
  flags_t             entry_flags;
  logic               entry_enable;
  logic signed [12:0] entry_value;
  logic               entry_take;

  always_comb begin
    entry_flags  = pass_flags[prepare_entry[3:2]];
    entry_enable = prepare_entry[1] ? entry_flags.in_second : entry_flags.in_first;
    entry_value  = prepare_entry[0] ? 13'(signed'(value_q)) : 13'(signed'(value_i));
    if (prepare_entry[1]) begin
      entry_take = want_second && !want_first && entry_flags.second_end;
    end else begin
      entry_take = want_first && entry_flags.first_done;
    end
    entry_take = entry_take && (prepare_entry[3:2] == selected);
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      preparing     <= 1'b0;
      prepare_entry <= 4'd0;
      rotating      <= 1'b0;
      clearing      <= 1'b0;
      operand       <= '0;
      take          <= 1'b0;
      take_part     <= 1'b0;
      take_second   <= 1'b0;
    end else begin
      rotating    <= preparing;
      take        <= preparing && entry_take;
      take_part   <= prepare_entry[0];
      take_second <= prepare_entry[1];
      if (accept && (starting || active)) begin
        preparing     <= 1'b1;
        prepare_entry <= 4'd0;
      end else if (preparing) begin
        prepare_entry <= prepare_entry + 4'd1;
        if (prepare_entry == 4'(ENTRIES - 1)) begin
          preparing <= 1'b0;
        end
      end
      if (preparing) begin
        clearing <= first_pass;
        if (!entry_enable) begin
          operand <= '0;
        end else if (entry_flags.chip) begin
          operand <= -entry_value;
        end else begin
          operand <= entry_value;
        end
      end
    end
  end

  // ---- Window sums ----
  // The sums form a ring that turns once per sample, so the add always
  // reads the head entry. The ring is clocked only while it turns.
  logic                           ring_clock;
  logic [ENTRIES-1:0][20:0]       ring;
  logic signed [20:0]             head;
  logic signed [20:0]             total;

  assign head  = clearing ? 21'sd0 : signed'(ring[0]);
  assign total = head + 21'(operand);

  clock_gate u_ring_gate (
    .clk     (clk_root),
    .enable  (rotating),
    .scan_en (scan_en),
    .gclk    (ring_clock)
  );

  always_ff @(posedge ring_clock or negedge rst_root_n) begin
    if (!rst_root_n) begin
      ring <= '0;
    end else begin
      ring <= {total, ring[ENTRIES-1:1]};
    end
  end

  // ---- Angle operands ----
  logic               first_ready;
  logic               second_ready;
  logic signed [19:0] hold_x;
  logic signed [19:0] hold_y;

  assign first_taken  = take && take_part && !take_second;
  assign second_taken = take && take_part && take_second;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      first_ready  <= 1'b0;
      second_ready <= 1'b0;
      hold_x       <= '0;
      hold_y       <= '0;
    end else begin
      first_ready  <= first_taken;
      second_ready <= second_taken;
      if (take && !take_part) begin
        hold_x <= total[20:1];
      end
      if (take && take_part) begin
        hold_y <= total[20:1];
      end
    end
  end

  // ---- Sequential multiplier ----
  // The product builds from the top of the accumulator, which shifts right
  // once a step, so the adder is 18 bits wide. Bits below 4 of the product
  // are never read and are not held. Every factor is positive and below
  // 2^13, so the 14th step only shifts. It is kept for the product's scale
  // and the estimate's latency.
  logic               multiply_start;
  logic signed [15:0] multiply_x;
  logic [12:0]        multiply_y;
  logic               multiplying;
  logic               multiply_done;
  logic [3:0]         multiply_bit;
  logic signed [15:0] multiplicand;
  logic [12:0]        multiplier;
  logic signed [31:4] accumulator;
  logic [17:0]        partial;

  assign partial = accumulator[31:14] + {{2{multiplicand[15]}}, multiplicand};

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      multiplying   <= 1'b0;
      multiply_done <= 1'b0;
      multiply_bit  <= 4'd0;
      multiplicand  <= '0;
      multiplier    <= '0;
      accumulator   <= '0;
    end else begin
      multiply_done <= 1'b0;
      if (multiply_start) begin
        multiplying  <= 1'b1;
        multiply_bit <= 4'd0;
        multiplicand <= multiply_x;
        multiplier   <= multiply_y;
        accumulator  <= '0;
      end else if (multiplying) begin
        if (multiplier[0]) begin
          accumulator <= {partial[17], partial, accumulator[13:5]};
        end else begin
          accumulator <= {accumulator[31], accumulator[31:5]};
        end
        multiplier   <= multiplier >> 1;
        multiply_bit <= multiply_bit + 4'd1;
        if (multiply_bit == 4'd13) begin
          multiplying   <= 1'b0;
          multiply_done <= 1'b1;
        end
      end
    end
  end

  // ---- Angle unit ----
  logic        angle_start;
  logic        angle_done;
  logic [15:0] angle;

  cordic_angle angle_unit (
    .clk_root   (clk_root),
    .rst_root_n (rst_root_n),
    .start      (angle_start),
    .x_in       (hold_x),
    .y_in       (hold_y),
    .done       (angle_done),
    .angle      (angle)
  );

  // ---- Job sequence ----
  job_t               job;
  logic               launch;
  logic [1:0]         job_mode;
  logic               previous_valid;
  logic [15:0]        first_angle;
  logic [15:0]        second_angle;
  logic [15:0]        previous_first;
  logic [15:0]        previous_second;
  logic signed [15:0] phase_step;
  logic signed [12:0] coarse;
  logic signed [15:0] first_step;
  logic signed [15:0] second_step;
  logic signed [14:0] half_spread;
  logic signed [15:0] fine_phase;
  logic signed [15:0] residual;
  logic signed [15:0] scaled;

  assign angle_start    = ((job == IDLE) && first_ready) || ((job == WAIT_SECOND) && second_ready);
  assign multiply_start = launch;
  assign scaled         = (job_mode == MODE_PN420) ? accumulator[30:15] : accumulator[31:16];

  always_comb begin
    multiply_x = phase_step;
    case (job_mode)
      MODE_PN420: multiply_y = SCALE_420_HALF;
      MODE_PN595: multiply_y = SCALE_595;
      default:    multiply_y = SCALE_945;
    endcase
    if (job == PREDICT) begin
      multiply_x = 16'(coarse);
      multiply_y = FRAME_595;
    end else if (job == CORRECT) begin
      multiply_x = residual;
      multiply_y = RESIDUAL_GAIN;
    end
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      job             <= IDLE;
      launch          <= 1'b0;
      job_mode        <= 2'd0;
      previous_valid  <= 1'b0;
      first_angle     <= 16'd0;
      second_angle    <= 16'd0;
      previous_first  <= 16'd0;
      previous_second <= 16'd0;
      phase_step      <= '0;
      coarse          <= '0;
      first_step      <= '0;
      second_step     <= '0;
      half_spread     <= '0;
      fine_phase      <= '0;
      residual        <= '0;
      cfo_valid       <= 1'b0;
      cfo             <= 16'd0;
    end else begin
      cfo_valid <= 1'b0;
      launch    <= 1'b0;

      case (job)
        IDLE: begin
          if (first_ready) begin
            job      <= FIRST_ANGLE;
            job_mode <= run_mode;
          end
        end
        FIRST_ANGLE: begin
          if (angle_done) begin
            job         <= WAIT_SECOND;
            first_angle <= angle;
          end
        end
        WAIT_SECOND: begin
          if (second_ready) begin
            job <= SECOND_ANGLE;
          end
        end
        SECOND_ANGLE: begin
          if (angle_done) begin
            job          <= SCALE;
            launch       <= 1'b1;
            second_angle <= angle;
            phase_step   <= angle - first_angle;
          end
        end
        SCALE: begin
          if (multiply_done) begin
            if (job_mode != MODE_PN595) begin
              job       <= IDLE;
              cfo_valid <= 1'b1;
              cfo       <= scaled;
            end else if (previous_valid) begin
              // A 16-bit step times a 13-bit scale fits 29 bits, so bits 15
              // to 13 of the scaled product repeat bit 12 and are not held.
              job    <= STEP;
              coarse <= scaled[12:0];
            end else begin
              job             <= IDLE;
              cfo_valid       <= 1'b1;
              cfo             <= scaled;
              previous_valid  <= 1'b1;
              previous_first  <= first_angle;
              previous_second <= second_angle;
            end
          end
        end
        STEP: begin
          job         <= SPREAD;
          first_step  <= first_angle - previous_first;
          second_step <= second_angle - previous_second;
        end
        SPREAD: begin
          job         <= FINE;
          half_spread <= 15'((second_step - first_step) >>> 1);
        end
        FINE: begin
          job        <= PREDICT;
          launch     <= 1'b1;
          fine_phase <= first_step + 16'(half_spread);
        end
        PREDICT: begin
          if (multiply_done) begin
            job      <= CORRECT;
            launch   <= 1'b1;
            residual <= fine_phase - accumulator[19:4];
          end
        end
        CORRECT: begin
          if (multiply_done) begin
            job             <= IDLE;
            cfo_valid       <= 1'b1;
            cfo             <= 16'(coarse) + accumulator[31:16];
            previous_valid  <= 1'b1;
            previous_first  <= first_angle;
            previous_second <= second_angle;
          end
        end
        default: begin
          job <= IDLE;
        end
      endcase

      // A new header drops a result that its second window never completed.
      if (starting && ((job == FIRST_ANGLE) || (job == WAIT_SECOND))) begin
        job <= IDLE;
      end

      // Only a PN595 hit after a PN595 hit is refined.
      if (header_event && (header_first || !header_hit || (header_mode != MODE_PN595))) begin
        previous_valid <= 1'b0;
      end
    end
  end

endmodule
