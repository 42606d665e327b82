// -----------------------------------------------------------------------------
// reset_sync.sv
// Asynchronous assert, synchronous release reset
// -----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  sync_cell release_sync (
    .clk   (clk),
    .rst_n (rst_n_pin),
    .d     (1'b1),
    .q     (released)
  );

  // Scan shift takes the pin directly, because a pattern shifted through the
  // synchronizer would otherwise reset the domain in mid-shift.
  assign rst_n_out = test_mode ? rst_n_pin : released;

endmodule
