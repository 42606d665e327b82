// -----------------------------------------------------------------------------
// response_store.sv
// Channel response memories of both branches
// -----------------------------------------------------------------------------

module response_store (
  input  logic        clk_root,
  input  logic        test_mode,

  // estimate results
  input  logic        write_enable,
  input  logic        write_branch,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  // rebuild taps
  input  logic        tap_enable,
  input  logic        tap_branch,
  input  logic [8:0]  tap_address,
  output logic [31:0] tap_data,

  // response send
  input  logic        send_enable,
  input  logic        send_branch,
  input  logic [8:0]  send_address,
  output logic [31:0] send_data,

  // sidelobe cancellation, one port per memory
  input  logic [1:0]       cancel_enable,
  input  logic [1:0]       cancel_write,
  input  logic [1:0][8:0]  cancel_address,
  input  logic [31:0]      cancel_data,
  output logic [1:0][31:0] cancel_read
);

  // ---- Macros ----

  logic [31:0] read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_branch
    logic        write_here;
    logic        tap_here;
    logic        send_here;
    logic        cancel_here;
    logic [8:0]  address;
    logic [31:0] macro_data;

    assign write_here  = write_enable && (write_branch == 1'(b));
    assign tap_here    = tap_enable && (tap_branch == 1'(b));
    assign send_here   = send_enable && (send_branch == 1'(b));
    assign cancel_here = cancel_enable[b];

    always_comb begin
      if (write_here)
        address = write_address;
      else if (tap_here)
        address = tap_address;
      else if (cancel_here)
        address = cancel_address[b];
      else
        address = send_address;
    end

    sram_512x32 u_memory (
      .clk       (clk_root),
      .test_mode (test_mode),
      .enable    (write_here || tap_here || send_here || cancel_here),
      .write     (write_here || cancel_write[b]),
      .addr      (address),
      .wdata     (cancel_write[b] ? cancel_data : write_data),
      .wmask     ({32{1'b1}}),
      .rdata     (macro_data)
    );

    // The macro read takes most of the period, so its data goes straight
    // into this register with no gate in front of it.
    always_ff @(posedge clk_root) begin
      read_data[b] <= macro_data;
    end

    assign cancel_read[b] = read_data[b];
  end

  // ---- Read data select ----

  logic [1:0] tap_branch_delay;
  logic [1:0] send_branch_delay;

  always_ff @(posedge clk_root) begin
    tap_branch_delay  <= {tap_branch_delay[0], tap_branch};
    send_branch_delay <= {send_branch_delay[0], send_branch};
  end

  assign tap_data  = tap_branch_delay[1]  ? read_data[1] : read_data[0];
  assign send_data = send_branch_delay[1] ? read_data[1] : read_data[0];

endmodule
