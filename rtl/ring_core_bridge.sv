// -----------------------------------------------------------------------------
// ring_core_bridge.sv
// Root-side configuration copy and status snapshot
// -----------------------------------------------------------------------------

module ring_core_bridge (
  input  logic        clk_root,
  input  logic        rst_root_n,
  input  logic        rst_ring_n,

  input  logic        config_toggle,
  input  logic [11:0] config_bus,
  output logic        config_seen,
  output logic        cfg_enable,
  output logic        cfg_combine_enable,
  output logic        cfg_spill_enable,
  output logic [8:0]  cfg_threshold,

  input  logic        stat_lock_a,
  input  logic        stat_lock_b,
  input  logic [1:0]  stat_mode_a,
  input  logic [1:0]  stat_mode_b,
  input  logic        stat_busy,
  input  logic        stat_mismatch,
  input  logic        stat_overrun,
  input  logic        stat_lock_lost_a,
  input  logic        stat_lock_lost_b,
  input  logic        stat_frame_done,
  input  logic [15:0] stat_cfo,
  input  logic [31:0] stat_frame_cycles,
  input  logic [15:0] stat_estimate_cycles,
  input  logic [7:0]  stat_estimate_rounds,
  input  logic [9:0]  stat_main_tap_a,
  input  logic [9:0]  stat_main_tap_b,

  output logic        status_toggle,
  input  logic        status_seen,
  output logic [7:0]  status_flags,
  output logic [2:0]  status_errors,
  output logic [15:0] status_frames,
  output logic [15:0] status_cfo,
  output logic [31:0] status_frame_cycles,
  output logic [15:0] status_estimate_cycles,
  output logic [7:0]  status_estimate_rounds,
  output logic [9:0]  status_main_tap_a,
  output logic [9:0]  status_main_tap_b
);

  // ---- Ring reset seen from the core ----
  // Cleared at once by the ring reset, so the toggle that the ring reset
  // clears is never taken as new configuration.
  logic ring_running;

  sync_cell ring_reset_sync (
    .clk   (clk_root),
    .rst_n (rst_ring_n),
    .d     (1'b1),
    .q     (ring_running)
  );

  // ---- Configuration copy ----
  logic config_level;

  sync_cell config_sync (
    .clk   (clk_root),
    .rst_n (rst_root_n),
    .d     (config_toggle),
    .q     (config_level)
  );

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      config_seen        <= 1'b0;
      cfg_enable         <= 1'b1;
      cfg_combine_enable <= 1'b1;
      cfg_spill_enable   <= 1'b1;
      cfg_threshold      <= 9'd200;
    end else if (config_level != config_seen) begin
      config_seen <= config_level;
      if (ring_running) begin
        cfg_enable         <= config_bus[0];
        cfg_combine_enable <= config_bus[1];
        cfg_spill_enable   <= config_bus[2];
        cfg_threshold      <= config_bus[11:3];
      end
    end
  end

  // ---- Frame counter and error events ----
  logic [15:0] frames;
  logic [2:0]  error_pulses;
  logic [2:0]  errors_pending;
  logic        status_level;
  logic        publish;
  logic        refresh;

  assign error_pulses = {stat_lock_lost_b, stat_lock_lost_a, stat_overrun};

  sync_cell status_ack_sync (
    .clk   (clk_root),
    .rst_n (rst_root_n),
    .d     (status_seen),
    .q     (status_level)
  );

  assign publish = (status_level == status_toggle);
  assign refresh = publish || !ring_running;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      frames         <= 16'd0;
      errors_pending <= 3'b000;
    end else begin
      frames <= frames + 16'(stat_frame_done);
      if (refresh) begin
        errors_pending <= 3'b000;
      end else begin
        errors_pending <= errors_pending | error_pulses;
      end
    end
  end

  // ---- Status snapshot ----
  // A new snapshot is taken once the ring has copied the last one, so the bus
  // is stable while the ring samples it.
  // While the ring is in reset the bus follows the core without a toggle, so
  // that the first copy after the reset is recent, and events are dropped
  // because the ring reset clears ERRORS. The bus stops within three clk_root
  // cycles of the ring's release, two clk_ring cycles before the ring can
  // first copy it.
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      status_toggle <= 1'b0;
    end else if (publish) begin
      status_toggle <= ~status_toggle;
    end
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      status_flags           <= '0;
      status_errors          <= '0;
      status_frames          <= '0;
      status_cfo             <= '0;
      status_frame_cycles    <= '0;
      status_estimate_cycles <= '0;
      status_estimate_rounds <= '0;
      status_main_tap_a      <= '0;
      status_main_tap_b      <= '0;
    end else if (refresh) begin
      status_flags           <= {stat_mismatch, stat_busy, stat_mode_b & {2{stat_lock_b}}, stat_mode_a & {2{stat_lock_a}}, stat_lock_b, stat_lock_a};
      status_errors          <= errors_pending | error_pulses;
      status_frames          <= frames;
      status_cfo             <= stat_cfo;
      status_frame_cycles    <= stat_frame_cycles;
      status_estimate_cycles <= stat_estimate_cycles;
      status_estimate_rounds <= stat_estimate_rounds;
      status_main_tap_a      <= stat_main_tap_a;
      status_main_tap_b      <= stat_main_tap_b;
    end
  end

endmodule
