// -----------------------------------------------------------------------------
// ring_registers.sv
// Ring-side configuration and status registers
// -----------------------------------------------------------------------------

module ring_registers (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        rst_root_n,

  input  logic        write,
  input  logic [7:0]  address,
  input  logic [8:0]  write_data,
  output logic [15:0] read_value,
  output logic [15:0] written_value,

  output logic        config_toggle,
  output logic [11:0] config_bus,
  input  logic        config_seen,

  input  logic        status_toggle,
  output logic        status_seen,
  input  logic [7:0]  status_flags,
  input  logic [2:0]  status_errors,
  input  logic [15:0] status_frames,
  input  logic [15:0] status_cfo,
  input  logic [31:0] status_frame_cycles,
  input  logic [15:0] status_estimate_cycles,
  input  logic [7:0]  status_estimate_rounds,
  input  logic [9:0]  status_main_tap_a,
  input  logic [9:0]  status_main_tap_b,

  input  logic [7:0]  lanes
);

  // ---- Addresses ----
  localparam logic [7:0] ID              = 8'h00;
  localparam logic [7:0] CONTROL         = 8'h01;
  localparam logic [7:0] THRESHOLD       = 8'h02;
  localparam logic [7:0] STATUS          = 8'h03;
  localparam logic [7:0] ERRORS          = 8'h04;
  localparam logic [7:0] FRAMES          = 8'h05;
  localparam logic [7:0] CFO             = 8'h06;
  localparam logic [7:0] LANES           = 8'h07;
  localparam logic [7:0] FRAME_CYCLES_LO = 8'h08;
  localparam logic [7:0] FRAME_CYCLES_HI = 8'h09;
  localparam logic [7:0] ESTIMATE_CYCLES = 8'h0A;
  localparam logic [7:0] ESTIMATE_ROUNDS = 8'h0B;
  localparam logic [7:0] MAIN_TAP_A      = 8'h0C;
  localparam logic [7:0] MAIN_TAP_B      = 8'h0D;

  localparam logic [15:0] ID_VALUE        = 16'hB5C1;
  localparam logic [2:0]  CONTROL_RESET   = 3'b111;
  localparam logic [8:0]  THRESHOLD_RESET = 9'd200;

  // ---- Core reset seen from the ring ----
  // The core reset sets core_in_reset at once and releases it through two
  // clk_ring flops. It is used as data only, so every other ring flop has the
  // ring reset as its one asynchronous reset.
  logic core_running;
  logic core_in_reset;

  sync_cell core_reset_sync (
    .clk   (clk_ring),
    .rst_n (rst_root_n),
    .d     (1'b1),
    .q     (core_running)
  );

  assign core_in_reset = ~core_running;

  // ---- Status snapshot, ring side ----
  // Capture stops as soon as the core reset is seen, because the core clears
  // the snapshot bus asynchronously.
  logic        status_level;
  logic        status_capture;
  logic [7:0]  copy_flags;
  logic [15:0] copy_frames;
  logic [15:0] copy_cfo;
  logic [31:0] copy_frame_cycles;
  logic [15:0] copy_estimate_cycles;
  logic [7:0]  copy_estimate_rounds;
  logic [9:0]  copy_main_tap_a;
  logic [9:0]  copy_main_tap_b;

  sync_cell status_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (status_toggle),
    .q     (status_level)
  );

  assign status_capture = core_running && (status_level != status_seen);

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      status_seen          <= 1'b0;
      copy_flags           <= '0;
      copy_frames          <= '0;
      copy_cfo             <= '0;
      copy_frame_cycles    <= '0;
      copy_estimate_cycles <= '0;
      copy_estimate_rounds <= '0;
      copy_main_tap_a      <= '0;
      copy_main_tap_b      <= '0;
    end else if (core_in_reset) begin
      status_seen          <= 1'b0;
      copy_flags           <= '0;
      copy_frames          <= '0;
      copy_cfo             <= '0;
      copy_frame_cycles    <= '0;
      copy_estimate_cycles <= '0;
      copy_estimate_rounds <= '0;
      copy_main_tap_a      <= '0;
      copy_main_tap_b      <= '0;
    end else if (status_capture) begin
      status_seen          <= status_level;
      copy_flags           <= status_flags;
      copy_frames          <= status_frames;
      copy_cfo             <= status_cfo;
      copy_frame_cycles    <= status_frame_cycles;
      copy_estimate_cycles <= status_estimate_cycles;
      copy_estimate_rounds <= status_estimate_rounds;
      copy_main_tap_a      <= status_main_tap_a;
      copy_main_tap_b      <= status_main_tap_b;
    end
  end

  // ---- Writable registers ----
  logic [2:0] control;
  logic [8:0] threshold;
  logic [2:0] errors;
  logic [2:0] error_set;
  logic [2:0] error_clear;
  logic [2:0] errors_next;

  assign error_set   = status_capture ? status_errors : 3'b000;
  assign error_clear = (write && (address == ERRORS)) ? write_data[2:0] : 3'b000;

  // a set in the same cycle as a clear of the same bit wins
  assign errors_next = core_in_reset ? 3'b000 : ((errors & ~error_clear) | error_set);

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      control   <= CONTROL_RESET;
      threshold <= THRESHOLD_RESET;
      errors    <= 3'b000;
    end else begin
      errors <= errors_next;
      if (write && (address == CONTROL)) begin
        control <= write_data[2:0];
      end
      if (write && (address == THRESHOLD)) begin
        threshold <= write_data[8:0];
      end
    end
  end

  // ---- Read and write-back values ----
  // Core values read 0 from the first core reset cycle, one edge before the
  // copies clear.
  logic [15:0] core_value;

  always_comb begin
    case (address)
      STATUS:          core_value = {8'd0, copy_flags};
      ERRORS:          core_value = {13'd0, errors};
      FRAMES:          core_value = copy_frames;
      CFO:             core_value = copy_cfo;
      FRAME_CYCLES_LO: core_value = copy_frame_cycles[15:0];
      FRAME_CYCLES_HI: core_value = copy_frame_cycles[31:16];
      ESTIMATE_CYCLES: core_value = copy_estimate_cycles;
      ESTIMATE_ROUNDS: core_value = {8'd0, copy_estimate_rounds};
      MAIN_TAP_A:      core_value = {6'd0, copy_main_tap_a};
      MAIN_TAP_B:      core_value = {6'd0, copy_main_tap_b};
      default:         core_value = 16'd0;
    endcase
    if (core_in_reset) begin
      core_value = 16'd0;
    end
  end

  always_comb begin
    case (address)
      ID:        read_value = ID_VALUE;
      CONTROL:   read_value = {13'd0, control};
      THRESHOLD: read_value = {7'd0, threshold};
      STATUS:    read_value = {7'd0, core_in_reset, core_value[7:0]};
      LANES:     read_value = {8'd0, lanes};
      default:   read_value = core_value;
    endcase
  end

  always_comb begin
    case (address)
      CONTROL:   written_value = {13'd0, write_data[2:0]};
      THRESHOLD: written_value = {7'd0, write_data[8:0]};
      ERRORS:    written_value = {13'd0, errors_next};
      default:   written_value = read_value;
    endcase
  end

  // ---- Configuration launch ----
  // The core takes the bus when the toggle changes, so the bus changes only
  // after the core has answered the last toggle. A resend of the current
  // values is queued by either reset, so the core settles to what a read
  // returns.
  logic config_level;
  logic config_level_n;
  logic config_dirty;
  logic config_launch;
  logic config_write;

  // The acknowledge crosses inverted, so that it reads as outstanding while
  // the ring is in reset and no launch can happen then.
  sync_cell config_ack_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (~config_seen),
    .q     (config_level_n)
  );

  assign config_level  = ~config_level_n;
  assign config_write  = write && ((address == CONTROL) || (address == THRESHOLD));
  assign config_launch = config_dirty && (config_level == config_toggle);

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      config_dirty  <= 1'b1;
      config_toggle <= 1'b0;
    end else begin
      config_dirty <= config_write || core_in_reset || (config_dirty && !config_launch);
      if (config_launch) begin
        config_toggle <= ~config_toggle;
      end
    end
  end

  // config_bus has no reset. A ring reset just after a launch would otherwise
  // change it under the core's load, which the ring reset stops through a
  // different flop, so the core could take a value that was never written.
  always_ff @(posedge clk_ring) begin
    if (config_launch) begin
      config_bus <= {threshold, control};
    end
  end

endmodule
