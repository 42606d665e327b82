// -----------------------------------------------------------------------------
// tap_ranker.sv
// Strongest 32 taps of a first estimate
// -----------------------------------------------------------------------------

module tap_ranker (
  input  logic        clk_root,
  input  logic        rst_root_n,
  input  logic        scan_en,

  // list control
  input  logic        clear,
  input  logic        finish,
  output logic        done,

  // taps in ascending index order
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [8:0]  in_index,
  input  logic [31:0] in_value,

  // ranked list
  input  logic [4:0]  read_address,
  output logic        read_valid,
  output logic [8:0]  read_index,
  output logic [31:0] read_value
);

  localparam int ENTRIES = 32;

  function automatic logic [16:0] magnitude(input logic [31:0] value);
    logic [16:0] part_i;
    logic [16:0] part_q;
    part_i = value[15]  ? 17'd0 - {value[15], value[15:0]}   : {1'b0, value[15:0]};
    part_q = value[31]  ? 17'd0 - {value[31], value[31:16]}  : {1'b0, value[31:16]};
    return part_i + part_q;
  endfunction

  // ---- State ----

  logic        candidate_valid;
  logic [8:0]  candidate_index;
  logic [31:0] candidate_value;
  logic [16:0] candidate_magnitude;
  logic [4:0]  probe_span;
  logic [4:0]  position;
  logic [5:0]  count;
  logic        finishing;

  // Slots are written once and never move, and order gives the slot of each
  // rank. The magnitudes are kept by rank, so a probe reads them directly.
  logic [4:0]  order      [ENTRIES];
  logic [8:0]  slot_index [ENTRIES];
  logic [31:0] slot_value [ENTRIES];
  logic [16:0] ranked     [ENTRIES];

  // ---- Search ----

  // Binary search for the number of entries at least as large as the
  // candidate, one probe per cycle; a later tap loses every tie.
  logic        full;
  logic        searching;
  logic        inserting;
  logic        dropped;
  logic [4:0]  probe;
  logic [16:0] access_magnitude;
  logic        probe_holds;
  logic [4:0]  probe_bit;
  logic [4:0]  probe_mask;
  logic [4:0]  new_slot;

  // The span holds the probe bit and every bit below it. It loses its top
  // bit each probe and is 0 for the insert step, so a probe is one OR.
  assign probe_bit  = probe_span & ~(probe_span >> 1);
  assign probe_mask = probe_span >> 1;

  assign full      = count[5];
  assign searching = candidate_valid && probe_span[0];
  assign inserting = candidate_valid && !probe_span[0];
  assign dropped   = searching && probe_bit[4] && full && (candidate_magnitude <= ranked[ENTRIES-1]);
  assign in_ready  = !candidate_valid || inserting || dropped;

  assign probe     = position | probe_mask;

  assign access_magnitude = ranked[probe];
  assign probe_holds      = ({1'b0, probe} < count) && (access_magnitude >= candidate_magnitude);
  assign new_slot         = full ? order[ENTRIES-1] : count[4:0];

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      candidate_valid <= 1'b0;
      probe_span      <= 5'b11111;
      position        <= 5'd0;
      count           <= 6'd0;
      finishing       <= 1'b0;
      done            <= 1'b0;
    end else if (clear) begin
      candidate_valid <= 1'b0;
      count           <= 6'd0;
      finishing       <= 1'b0;
      done            <= 1'b0;
    end else begin
      if (in_ready) begin
        candidate_valid <= in_valid;
        probe_span      <= 5'b11111;
        position        <= 5'd0;
      end else if (searching) begin
        probe_span <= probe_span >> 1;
        if (probe_holds)
          position <= position | probe_bit;
      end

      if (inserting)
        count <= count + {5'd0, !full};

      if (finish)
        finishing <= 1'b1;
      else if (finishing && !candidate_valid) begin
        finishing <= 1'b0;
        done      <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (in_ready && in_valid) begin
      candidate_index     <= in_index;
      candidate_value     <= in_value;
      candidate_magnitude <= magnitude(in_value);
    end
  end

  // ---- Ranks ----
  // Each rank at or below the insert position moves down one place, and
  // the insert position takes the candidate.
  for (genvar k = 0; k < ENTRIES; k++) begin : g_rank
    logic        rank_clock;
    logic [16:0] stored_rank;
    logic [4:0]  stored_order;
    logic [16:0] above;
    logic [4:0]  above_order;
    logic        moves;

    if (k == 0) begin : g_first
      assign above       = candidate_magnitude;
      assign above_order = new_slot;
      assign moves       = position == 5'd0;
    end else if (k == ENTRIES - 1) begin : g_last
      assign above       = ranked[k-1];
      assign above_order = order[k-1];
      assign moves       = 1'b1;
    end else begin : g_next
      assign above       = ranked[k-1];
      assign above_order = order[k-1];
      assign moves       = position <= 5'(k);
    end

    clock_gate u_rank_gate (
      .clk     (clk_root),
      .enable  (inserting && moves),
      .scan_en (scan_en),
      .gclk    (rank_clock)
    );

    always_ff @(posedge rank_clock) begin
      stored_rank  <= (5'(k) == position) ? candidate_magnitude : above;
      stored_order <= (5'(k) == position) ? new_slot : above_order;
    end

    assign ranked[k] = stored_rank;
    assign order[k]  = stored_order;
  end

  // ---- Slots ----

  for (genvar k = 0; k < ENTRIES; k++) begin : g_slot
    logic slot_clock;

    clock_gate u_slot_gate (
      .clk     (clk_root),
      .enable  (inserting && (new_slot == 5'(k))),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    logic [8:0]  stored_index;
    logic [31:0] stored_value;

    always_ff @(posedge slot_clock) begin
      stored_index <= candidate_index;
      stored_value <= candidate_value;
    end

    assign slot_index[k] = stored_index;
    assign slot_value[k] = stored_value;
  end

  // ---- Read port ----

  // The outputs are registered, one cycle after the address, because the
  // coefficient step that reads them sits in another unit.
  logic [4:0] read_slot;

  assign read_slot = order[read_address];

  always_ff @(posedge clk_root) begin
    read_valid <= done && ({1'b0, read_address} < count);
    read_index <= slot_index[read_slot];
    read_value <= slot_value[read_slot];
  end

endmodule
