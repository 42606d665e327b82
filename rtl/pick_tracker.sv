// -----------------------------------------------------------------------------
// pick_tracker.sv
// Four largest taps offered in one pass
// -----------------------------------------------------------------------------

module pick_tracker (
  input  logic             clk_root,
  input  logic             scan_en,

  input  logic             clear,
  input  logic             offer,
  input  logic [8:0]       offer_lag,
  input  logic [31:0]      offer_value,
  input  logic [16:0]      offer_magnitude,

  output logic [3:0][8:0]  lag,
  output logic [3:0][31:0] value,
  output logic [3:0][16:0] magnitude
);

  localparam int ENTRIES = 4;

  // Entries are sorted by falling magnitude, and an empty entry holds 0. Taps
  // come in ascending lag order, so a tap moves an entry down only when it is
  // strictly larger, and a tie keeps the lower lag ahead.
  logic [ENTRIES-1:0] larger;
  logic [ENTRIES-1:0] take_previous;

  assign take_previous[0] = 1'b0;

  for (genvar k = 1; k < ENTRIES; k++) begin : g_order
    assign take_previous[k] = larger[k-1];
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    localparam int PREVIOUS = (k == 0) ? 0 : k - 1;

    logic        entry_clock;
    logic [8:0]  stored_lag;
    logic [31:0] stored_value;
    logic [16:0] stored_magnitude;

    assign larger[k] = offer_magnitude > stored_magnitude;

    clock_gate u_entry_gate (
      .clk     (clk_root),
      .enable  (clear || (offer && larger[k])),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (clear) begin
        stored_magnitude <= 17'd0;
      end else if (take_previous[k]) begin
        stored_lag       <= lag[PREVIOUS];
        stored_value     <= value[PREVIOUS];
        stored_magnitude <= magnitude[PREVIOUS];
      end else begin
        stored_lag       <= offer_lag;
        stored_value     <= offer_value;
        stored_magnitude <= offer_magnitude;
      end
    end

    assign lag[k]       = stored_lag;
    assign value[k]     = stored_value;
    assign magnitude[k] = stored_magnitude;
  end

endmodule
