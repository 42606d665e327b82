// -----------------------------------------------------------------------------
// cordic_angle.sv
// Bit-serial vector angle, 16-bit turns
// -----------------------------------------------------------------------------

module cordic_angle (
  input  logic               clk_root,
  input  logic               rst_root_n,

  input  logic               start,
  input  logic signed [19:0] x_in,
  input  logic signed [19:0] y_in,

  output logic               done,
  output logic [15:0]        angle
);

  // arctan(2^-i) in 2^-16 turns
  function automatic logic [15:0] arctan(input logic [3:0] index);
    case (index)
      4'd0:    arctan = 16'd8192;
      4'd1:    arctan = 16'd4836;
      4'd2:    arctan = 16'd2555;
      4'd3:    arctan = 16'd1297;
      4'd4:    arctan = 16'd651;
      4'd5:    arctan = 16'd326;
      4'd6:    arctan = 16'd163;
      4'd7:    arctan = 16'd81;
      4'd8:    arctan = 16'd41;
      4'd9:    arctan = 16'd20;
      4'd10:   arctan = 16'd10;
      4'd11:   arctan = 16'd5;
      4'd12:   arctan = 16'd3;
      default: arctan = 16'd1;
    endcase
  endfunction

  // one bit of the 24 in a line, below the sign
  function automatic logic tap(input logic [23:0] line, input logic [3:0] index);
    tap = line[0];
    for (int j = 1; j < 14; j++) begin
      if (index == 4'(j)) begin
        tap = line[j];
      end
    end
  endfunction

  // ---- Bit-serial datapath ----
  // x, y and the angle go through one full adder each, least significant bit
  // first, one pass of 24 cycles per rotation. Pass 0 turns the start vector
  // into the right half-plane, so an angle takes 15 passes.
  logic        running;
  logic        negating;
  logic        inverted;
  logic [4:0]  bit_index;
  logic [3:0]  iteration;
  logic        turn_down;
  logic        x_sign;
  logic [23:0] x;
  logic [23:0] y;
  logic [15:0] accumulated;
  logic        x_carry;
  logic        y_carry;
  logic        angle_carry;
  logic        last_bit;
  logic        beyond;
  logic        x_shifted;
  logic        y_shifted;
  logic        x_input;
  logic        y_input;
  logic        x_operand;
  logic        y_operand;
  logic        angle_operand;
  logic [1:0]  x_sum;
  logic [1:0]  y_sum;
  logic [1:0]  angle_sum;
  logic [15:0] step_angle;

  // bit k of x >>> i is bit k + i while that lies inside the line, else the sign
  assign last_bit  = (bit_index == 5'd23);
  assign beyond    = (6'(bit_index) + 6'(iteration)) > 6'd23;
  assign x_shifted = beyond ? x_sign : tap(x, iteration);
  assign y_shifted = beyond ? turn_down : tap(y, iteration);

  // Pass 0 adds nothing and inverts the input instead.
  assign x_input   = x[0] ^ (negating && inverted);
  assign y_input   = y[0] ^ (negating && inverted);
  assign x_operand = !negating && (y_shifted ^ turn_down);
  assign y_operand = !negating && (x_shifted ^ !turn_down);

  assign step_angle    = arctan(iteration);
  assign angle_operand = step_angle[bit_index[3:0]] ^ turn_down;

  assign x_sum     = 2'(x_input) + 2'(x_operand) + 2'(x_carry);
  assign y_sum     = 2'(y_input) + 2'(y_operand) + 2'(y_carry);
  assign angle_sum = 2'(accumulated[0]) + 2'(angle_operand) + 2'(angle_carry);

  // ---- Sequence ----
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      running     <= 1'b0;
      negating    <= 1'b0;
      inverted    <= 1'b0;
      bit_index   <= 5'd0;
      iteration   <= 4'd0;
      turn_down   <= 1'b0;
      x_sign      <= 1'b0;
      x           <= '0;
      y           <= '0;
      accumulated <= 16'd0;
      x_carry     <= 1'b0;
      y_carry     <= 1'b0;
      angle_carry <= 1'b0;
      done        <= 1'b0;
      angle       <= 16'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        negating    <= 1'b1;
        inverted    <= x_in[19];
        bit_index   <= 5'd0;
        iteration   <= 4'd0;
        x           <= 24'(x_in);
        y           <= 24'(y_in);
        accumulated <= {x_in[19], 15'd0};
        x_carry     <= x_in[19];
        y_carry     <= x_in[19];
        if ((x_in == 20'sd0) && (y_in == 20'sd0)) begin
          running <= 1'b0;
          done    <= 1'b1;
          angle   <= 16'd0;
        end else begin
          running <= 1'b1;
        end
      end else if (running) begin
        x         <= {x_sum[0], x[23:1]};
        y         <= {y_sum[0], y[23:1]};
        x_carry   <= x_sum[1];
        y_carry   <= y_sum[1];
        bit_index <= last_bit ? 5'd0 : bit_index + 5'd1;
        if (!negating && !bit_index[4]) begin
          accumulated <= {angle_sum[0], accumulated[15:1]};
          angle_carry <= angle_sum[1];
        end
        if (last_bit) begin
          turn_down   <= y_sum[0];
          x_sign      <= x_sum[0];
          x_carry     <= y_sum[0];
          y_carry     <= !y_sum[0];
          angle_carry <= y_sum[0];
          negating    <= 1'b0;
          if (!negating) begin
            iteration <= iteration + 4'd1;
          end
          if (!negating && (iteration == 4'd13)) begin
            running <= 1'b0;
            done    <= 1'b1;
            angle   <= accumulated;
          end
        end
      end
    end
  end

endmodule
