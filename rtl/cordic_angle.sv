// -----------------------------------------------------------------------------
// cordic_angle.sv
// Iterative vector angle, 16-bit turns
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

  logic               running;
  logic [3:0]         iteration;
  logic signed [23:0] x;
  logic signed [23:0] y;
  logic [15:0]        accumulated;
  logic signed [23:0] x_start;
  logic signed [23:0] y_start;
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;
  logic [15:0]        step_angle;
  logic signed [23:0] x_next;
  logic signed [23:0] y_next;
  logic [15:0]        accumulated_next;

  assign x_start = 24'(x_in);
  assign y_start = 24'(y_in);

  // ---- Rotation step ----
  assign x_shifted  = x >>> iteration;
  assign y_shifted  = y >>> iteration;
  assign step_angle = arctan(iteration);

  always_comb begin
    if (!y[23]) begin
      x_next           = x + y_shifted;
      y_next           = y - x_shifted;
      accumulated_next = accumulated + step_angle;
    end else begin
      x_next           = x - y_shifted;
      y_next           = y + x_shifted;
      accumulated_next = accumulated - step_angle;
    end
  end

  // ---- Sequence ----
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      running     <= 1'b0;
      iteration   <= 4'd0;
      x           <= '0;
      y           <= '0;
      accumulated <= 16'd0;
      done        <= 1'b0;
      angle       <= 16'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        iteration <= 4'd0;
        if ((x_in == 20'sd0) && (y_in == 20'sd0)) begin
          running <= 1'b0;
          done    <= 1'b1;
          angle   <= 16'd0;
        end else if (x_in < 20'sd0) begin
          running     <= 1'b1;
          x           <= -x_start;
          y           <= -y_start;
          accumulated <= 16'h8000;
        end else begin
          running     <= 1'b1;
          x           <= x_start;
          y           <= y_start;
          accumulated <= 16'd0;
        end
      end else if (running) begin
        x           <= x_next;
        y           <= y_next;
        accumulated <= accumulated_next;
        iteration   <= iteration + 4'd1;
        if (iteration == 4'd13) begin
          running <= 1'b0;
          done    <= 1'b1;
          angle   <= accumulated_next;
        end
      end
    end
  end

endmodule
