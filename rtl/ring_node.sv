// -----------------------------------------------------------------------------
// ring_node.sv
// Register ring node and its clock crossings
// -----------------------------------------------------------------------------

module ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        clk_root,
  input  logic        rst_root_n,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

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
  input  logic [7:0]  stat_lanes
);

  localparam logic [5:0] NODE_ID = 6'h21;

  // ---- Packet fields ----
  logic [1:0]  opcode;
  logic [5:0]  node;
  logic [7:0]  address;
  logic [8:0]  write_data;
  logic        request;
  logic        write;
  logic [15:0] read_value;
  logic [15:0] written_value;

  assign opcode  = ring_in_data[31:30];
  assign node    = ring_in_data[29:24];
  assign address = ring_in_data[23:16];
  assign request = ring_in_valid && !opcode[1] && (node == NODE_ID);
  assign write   = request && opcode[0];

  // registers hold at most nine bits
  assign write_data = ring_in_data[8:0];

  // ---- Output word, one per input word ----
  // A read answers with opcode 2 and a write with opcode 3.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 32'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (request) begin
        ring_out_data <= {1'b1, opcode[0], node, address, opcode[0] ? written_value : read_value};
      end else if (ring_in_valid) begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // ---- Registers ----
  logic        config_toggle;
  logic [11:0] config_bus;
  logic        config_seen;
  logic        status_toggle;
  logic        status_seen;
  logic [7:0]  status_flags;
  logic [2:0]  status_errors;
  logic [15:0] status_frames;
  logic [15:0] status_cfo;
  logic [31:0] status_frame_cycles;
  logic [15:0] status_estimate_cycles;
  logic [7:0]  status_estimate_rounds;
  logic [9:0]  status_main_tap_a;
  logic [9:0]  status_main_tap_b;

  // stat_lanes is a constant of the build, so LANES needs no crossing
  ring_registers registers (
    .clk_ring               (clk_ring),
    .rst_ring_n             (rst_ring_n),
    .rst_root_n             (rst_root_n),
    .write                  (write),
    .address                (address),
    .write_data             (write_data),
    .read_value             (read_value),
    .written_value          (written_value),
    .config_toggle          (config_toggle),
    .config_bus             (config_bus),
    .config_seen            (config_seen),
    .status_toggle          (status_toggle),
    .status_seen            (status_seen),
    .status_flags           (status_flags),
    .status_errors          (status_errors),
    .status_frames          (status_frames),
    .status_cfo             (status_cfo),
    .status_frame_cycles    (status_frame_cycles),
    .status_estimate_cycles (status_estimate_cycles),
    .status_estimate_rounds (status_estimate_rounds),
    .status_main_tap_a      (status_main_tap_a),
    .status_main_tap_b      (status_main_tap_b),
    .lanes                  (stat_lanes)
  );

  // ---- Core side ----
  ring_core_bridge bridge (
    .clk_root               (clk_root),
    .rst_root_n             (rst_root_n),
    .rst_ring_n             (rst_ring_n),
    .config_toggle          (config_toggle),
    .config_bus             (config_bus),
    .config_seen            (config_seen),
    .cfg_enable             (cfg_enable),
    .cfg_combine_enable     (cfg_combine_enable),
    .cfg_spill_enable       (cfg_spill_enable),
    .cfg_threshold          (cfg_threshold),
    .stat_lock_a            (stat_lock_a),
    .stat_lock_b            (stat_lock_b),
    .stat_mode_a            (stat_mode_a),
    .stat_mode_b            (stat_mode_b),
    .stat_busy              (stat_busy),
    .stat_mismatch          (stat_mismatch),
    .stat_overrun           (stat_overrun),
    .stat_lock_lost_a       (stat_lock_lost_a),
    .stat_lock_lost_b       (stat_lock_lost_b),
    .stat_frame_done        (stat_frame_done),
    .stat_cfo               (stat_cfo),
    .stat_frame_cycles      (stat_frame_cycles),
    .stat_estimate_cycles   (stat_estimate_cycles),
    .stat_estimate_rounds   (stat_estimate_rounds),
    .stat_main_tap_a        (stat_main_tap_a),
    .stat_main_tap_b        (stat_main_tap_b),
    .status_toggle          (status_toggle),
    .status_seen            (status_seen),
    .status_flags           (status_flags),
    .status_errors          (status_errors),
    .status_frames          (status_frames),
    .status_cfo             (status_cfo),
    .status_frame_cycles    (status_frame_cycles),
    .status_estimate_cycles (status_estimate_cycles),
    .status_estimate_rounds (status_estimate_rounds),
    .status_main_tap_a      (status_main_tap_a),
    .status_main_tap_b      (status_main_tap_b)
  );

endmodule
