// -----------------------------------------------------------------------------
// scan_cells.v
// Scan flop and clock gate models for shift simulation
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// ---- Mux-D scan flops ----
// Q moves 100 ps after the edge. The clock trees in the netlist have no delay,
// so a leaf reached a few delta cycles late would otherwise capture the new
// value of the flop ahead of it and lose a bit.
module sg13g2_sdfrbpq_1 (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B,
  input      SCD,
  input      SCE
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= #0.1 1'b0;
    end else begin
      Q <= #0.1 (SCE ? SCD : D);
    end
  end

endmodule

module sg13g2_sdfrbpq_2 (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B,
  input      SCD,
  input      SCE
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= #0.1 1'b0;
    end else begin
      Q <= #0.1 (SCE ? SCD : D);
    end
  end

endmodule

// ---- Latch-based clock gate ----
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
