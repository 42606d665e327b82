// -----------------------------------------------------------------------------
// cfo_estimator.sv
// Carrier frequency offset from header correlations, branch A
// -----------------------------------------------------------------------------

module cfo_estimator (
  input  logic              clk_root,
  input  logic              rst_root_n,

  input  logic              step,
  input  logic [12:0]       step_index,
  input  logic [7:0]        step_product,

  input  logic              header_event,
  input  logic              header_hit,
  input  logic [1:0]        header_mode,
  input  logic [12:0]       header_position,

  input  logic              peak_update,
  input  logic signed [8:0] first_half_i,
  input  logic signed [8:0] first_half_q,
  input  logic signed [8:0] second_half_i,
  input  logic signed [8:0] second_half_q,

  output logic              cfo_valid,
  output logic [15:0]       cfo
);

  typedef enum logic [3:0] {
    IDLE         = 4'd0,
    WINDOW_ANGLE = 4'd1,
    WINDOW_SCALE = 4'd2,
    COARSE_RE1   = 4'd3,
    COARSE_RE2   = 4'd4,
    COARSE_IM1   = 4'd5,
    COARSE_IM2   = 4'd6,
    COARSE_ANGLE = 4'd7,
    FINE_RE1     = 4'd8,
    FINE_RE2     = 4'd9,
    FINE_IM1     = 4'd10,
    FINE_IM2     = 4'd11,
    FINE_ANGLE   = 4'd12,
    PREDICT      = 4'd13,
    CORRECT      = 4'd14
  } job_t;

  // ---- Constants ----
  localparam logic signed [13:0] SCALE_420     = 14'sd4112;
  localparam logic signed [13:0] SCALE_945     = 14'sd2052;
  localparam logic signed [13:0] FRAME_595     = 14'sd4375;
  localparam logic signed [13:0] RESIDUAL_GAIN = 14'sd240;
  localparam logic [7:0]         POST_420      = 8'd83;
  localparam logic [7:0]         POST_945      = 8'd217;

  // ---- Cyclic extension window, two samples behind the tracker ----
  // The lag lets a PN420 window start one sample after a peak that is only
  // known once the sample after it has been evaluated.
  logic              armed;
  logic              accumulating;
  logic              window_long;
  logic [12:0]       window_start;
  logic [7:0]        remaining;
  logic [7:0]        history_near;
  logic [7:0]        history_far;
  logic signed [8:0] sum_i;
  logic signed [8:0] sum_q;
  logic signed [1:0] lagged_i;
  logic signed [1:0] lagged_q;
  logic              window_done;

  assign lagged_i = window_long ? history_far[5:4] : history_far[1:0];
  assign lagged_q = window_long ? history_far[7:6] : history_far[3:2];

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      armed        <= 1'b0;
      accumulating <= 1'b0;
      window_long  <= 1'b0;
      window_start <= 13'd0;
      remaining    <= 8'd0;
      history_near <= 8'd0;
      history_far  <= 8'd0;
      sum_i        <= '0;
      sum_q        <= '0;
      window_done  <= 1'b0;
    end else begin
      window_done <= 1'b0;

      if (step) begin
        history_near <= step_product;
        history_far  <= history_near;
        if (accumulating) begin
          sum_i     <= sum_i + 9'(lagged_i);
          sum_q     <= sum_q + 9'(lagged_q);
          remaining <= remaining - 8'd1;
          if (remaining == 8'd1) begin
            accumulating <= 1'b0;
            window_done  <= 1'b1;
          end
        end else if (armed && (step_index == window_start)) begin
          armed        <= 1'b0;
          accumulating <= 1'b1;
          sum_i        <= 9'(lagged_i);
          sum_q        <= 9'(lagged_q);
          remaining    <= window_long ? POST_945 - 8'd1 : POST_420 - 8'd1;
        end
      end

      if (header_event && (header_mode != 2'd1)) begin
        armed        <= 1'b1;
        accumulating <= 1'b0;
        window_long  <= (header_mode == 2'd2);
        window_start <= header_position + ((header_mode == 2'd2) ? 13'd259 : 13'd3);
      end
    end
  end

  // ---- Sequential multiplier ----
  // The product builds from the top of the accumulator, which shifts right
  // once a step, so the adder is 18 bits wide. A product that adds to the
  // last one starts from it shifted up 14 bits, and every such value fits
  // in 18 bits.
  logic               multiply_start;
  logic               multiply_clear;
  logic               multiply_subtract;
  logic signed [15:0] multiply_x;
  logic signed [13:0] multiply_y;
  logic               multiplying;
  logic               multiply_done;
  logic [3:0]         multiply_bit;
  logic signed [15:0] multiplicand;
  logic [13:0]        multiplier;
  logic               subtracting;
  logic signed [31:0] accumulator;
  logic               negate;
  logic [18:0]        partial;

  // The sign bit of the multiplier weighs -2^13.
  assign negate  = subtracting ^ (multiply_bit == 4'd13);
  assign partial = {accumulator[31:14], negate} + {18'(multiplicand) ^ {18{negate}}, negate};

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      multiplying   <= 1'b0;
      multiply_done <= 1'b0;
      multiply_bit  <= 4'd0;
      multiplicand  <= '0;
      multiplier    <= '0;
      subtracting   <= 1'b0;
      accumulator   <= '0;
    end else begin
      multiply_done <= 1'b0;
      if (multiply_start) begin
        multiplying  <= 1'b1;
        multiply_bit <= 4'd0;
        multiplicand <= multiply_x;
        multiplier   <= multiply_y;
        subtracting  <= multiply_subtract;
        if (multiply_clear) begin
          accumulator <= '0;
        end else begin
          accumulator <= {accumulator[17:0], 14'd0};
        end
      end else if (multiplying) begin
        if (multiplier[0]) begin
          accumulator <= {partial[18], partial[18:1], accumulator[13:1]};
        end else begin
          accumulator <= {accumulator[31], accumulator[31:1]};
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
  logic               angle_start;
  logic signed [19:0] angle_x;
  logic signed [19:0] angle_y;
  logic               angle_done;
  logic [15:0]        angle;

  cordic_angle angle_unit (
    .clk_root   (clk_root),
    .rst_root_n (rst_root_n),
    .start      (angle_start),
    .x_in       (angle_x),
    .y_in       (angle_y),
    .done       (angle_done),
    .angle      (angle)
  );

  // ---- Job sequence ----
  job_t               job;
  logic               waiting;
  logic               scale_long;
  logic               previous_valid;
  logic signed [8:0]  first_i;
  logic signed [8:0]  first_q;
  logic signed [8:0]  second_i;
  logic signed [8:0]  second_q;
  logic signed [8:0]  full_i;
  logic signed [8:0]  full_q;
  logic signed [8:0]  previous_i;
  logic signed [8:0]  previous_q;
  logic signed [19:0] product_re;
  logic signed [19:0] product_im;
  logic signed [15:0] coarse;
  logic signed [15:0] fine_angle;
  logic signed [15:0] residual;
  logic               unit_done;
  logic               angle_job;

  assign angle_job = (job == WINDOW_ANGLE) || (job == COARSE_ANGLE) || (job == FINE_ANGLE);
  assign unit_done = angle_job ? angle_done : multiply_done;

  // operands of the current job
  always_comb begin
    multiply_x        = '0;
    multiply_y        = '0;
    multiply_clear    = 1'b1;
    multiply_subtract = 1'b0;
    angle_x           = product_re;
    angle_y           = product_im;
    case (job)
      WINDOW_ANGLE: begin
        angle_x = 20'(signed'({sum_i, 1'b0}));
        angle_y = 20'(signed'({sum_q, 1'b0}));
      end
      WINDOW_SCALE: begin
        multiply_x = signed'(angle);
        multiply_y = scale_long ? SCALE_945 : SCALE_420;
      end
      COARSE_RE1: begin
        multiply_x = 16'(second_i);
        multiply_y = 14'(first_i);
      end
      COARSE_RE2: begin
        multiply_x     = 16'(second_q);
        multiply_y     = 14'(first_q);
        multiply_clear = 1'b0;
      end
      COARSE_IM1: begin
        multiply_x = 16'(second_q);
        multiply_y = 14'(first_i);
      end
      COARSE_IM2: begin
        multiply_x        = 16'(second_i);
        multiply_y        = 14'(first_q);
        multiply_clear    = 1'b0;
        multiply_subtract = 1'b1;
      end
      FINE_RE1: begin
        multiply_x = 16'(full_i);
        multiply_y = 14'(previous_i);
      end
      FINE_RE2: begin
        multiply_x     = 16'(full_q);
        multiply_y     = 14'(previous_q);
        multiply_clear = 1'b0;
      end
      FINE_IM1: begin
        multiply_x = 16'(full_q);
        multiply_y = 14'(previous_i);
      end
      FINE_IM2: begin
        multiply_x        = 16'(full_i);
        multiply_y        = 14'(previous_q);
        multiply_clear    = 1'b0;
        multiply_subtract = 1'b1;
      end
      PREDICT: begin
        multiply_x = coarse;
        multiply_y = FRAME_595;
      end
      CORRECT: begin
        multiply_x = residual;
        multiply_y = RESIDUAL_GAIN;
      end
      default: begin
        multiply_x = '0;
      end
    endcase
  end

  assign multiply_start = (job != IDLE) && !waiting && !angle_job;
  assign angle_start    = angle_job && !waiting;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      job            <= IDLE;
      first_i        <= '0;
      first_q        <= '0;
      second_i       <= '0;
      second_q       <= '0;
      waiting        <= 1'b0;
      scale_long     <= 1'b0;
      previous_valid <= 1'b0;
      full_i         <= '0;
      full_q         <= '0;
      previous_i     <= '0;
      previous_q     <= '0;
      product_re     <= '0;
      product_im     <= '0;
      coarse         <= '0;
      fine_angle     <= '0;
      residual       <= '0;
      cfo_valid      <= 1'b0;
      cfo            <= 16'd0;
    end else begin
      cfo_valid <= 1'b0;

      if (peak_update) begin
        first_i  <= first_half_i;
        first_q  <= first_half_q;
        second_i <= second_half_i;
        second_q <= second_half_q;
      end

      if (job != IDLE) begin
        waiting <= !unit_done;
      end

      case (job)
        IDLE: begin
          if (window_done) begin
            job        <= WINDOW_ANGLE;
            scale_long <= window_long;
          end else if (header_event && (header_mode == 2'd1) && header_hit) begin
            job    <= COARSE_RE1;
            full_i <= first_i + second_i;
            full_q <= first_q + second_q;
          end
        end
        WINDOW_ANGLE: begin
          if (unit_done) begin
            job <= WINDOW_SCALE;
          end
        end
        WINDOW_SCALE: begin
          if (unit_done) begin
            job       <= IDLE;
            cfo_valid <= 1'b1;
            cfo       <= accumulator[31:16];
          end
        end
        COARSE_RE1: begin
          if (unit_done) begin
            job <= COARSE_RE2;
          end
        end
        COARSE_RE2: begin
          if (unit_done) begin
            job        <= COARSE_IM1;
            product_re <= accumulator[19:0];
          end
        end
        COARSE_IM1: begin
          if (unit_done) begin
            job <= COARSE_IM2;
          end
        end
        COARSE_IM2: begin
          if (unit_done) begin
            job        <= COARSE_ANGLE;
            product_im <= accumulator[19:0];
          end
        end
        COARSE_ANGLE: begin
          if (unit_done) begin
            coarse <= signed'(angle) >>> 3;
            if (previous_valid) begin
              job <= FINE_RE1;
            end else begin
              job            <= IDLE;
              cfo_valid      <= 1'b1;
              cfo            <= 16'(signed'(angle) >>> 3);
              previous_valid <= 1'b1;
              previous_i     <= full_i;
              previous_q     <= full_q;
            end
          end
        end
        FINE_RE1: begin
          if (unit_done) begin
            job <= FINE_RE2;
          end
        end
        FINE_RE2: begin
          if (unit_done) begin
            job        <= FINE_IM1;
            product_re <= accumulator[19:0];
          end
        end
        FINE_IM1: begin
          if (unit_done) begin
            job <= FINE_IM2;
          end
        end
        FINE_IM2: begin
          if (unit_done) begin
            job        <= FINE_ANGLE;
            product_im <= accumulator[19:0];
          end
        end
        FINE_ANGLE: begin
          if (unit_done) begin
            job        <= PREDICT;
            fine_angle <= signed'(angle);
          end
        end
        PREDICT: begin
          if (unit_done) begin
            job      <= CORRECT;
            residual <= fine_angle - accumulator[19:4];
          end
        end
        CORRECT: begin
          if (unit_done) begin
            job            <= IDLE;
            cfo_valid      <= 1'b1;
            cfo            <= coarse + accumulator[31:16];
            previous_valid <= 1'b1;
            previous_i     <= full_i;
            previous_q     <= full_q;
          end
        end
        default: begin
          job <= IDLE;
        end
      endcase

      // A PN595 hit becomes the reference when its own estimate ends.
      if (header_event && !(header_hit && (header_mode == 2'd1))) begin
        previous_valid <= 1'b0;
      end
    end
  end

endmodule
