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

  localparam int         ENTRIES     = 32;
  localparam logic [2:0] STEP_INSERT = 3'd5;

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
  logic [2:0]  search_step;
  logic [4:0]  position;
  logic [5:0]  count;
  logic [16:0] minimum;
  logic        finishing;

  // Rank order of the slots; slots are written once and never move.
  logic [4:0]  order          [ENTRIES];
  logic [8:0]  slot_index     [ENTRIES];
  logic [31:0] slot_value     [ENTRIES];
  logic [16:0] slot_magnitude [ENTRIES];

  // ---- Search ----

  // Binary search for the number of entries at least as large as the
  // candidate, one probe per cycle; a later tap loses every tie.
  logic        full;
  logic        searching;
  logic        inserting;
  logic        dropped;
  logic [4:0]  probe_bit;
  logic [4:0]  probe;
  logic [4:0]  access_address;
  logic [4:0]  access_slot;
  logic [16:0] access_magnitude;
  logic        probe_holds;
  logic [4:0]  new_slot;

  assign full      = count[5];
  assign searching = candidate_valid && (search_step != STEP_INSERT);
  assign inserting = candidate_valid && (search_step == STEP_INSERT);
  assign dropped   = searching && (search_step == 3'd0) && full && (candidate_magnitude <= minimum);
  assign in_ready  = !candidate_valid || inserting || dropped;

  assign probe_bit = 5'd1 << (3'd4 - search_step);
  assign probe     = position | (probe_bit - 5'd1);

  always_comb begin
    if (searching)
      access_address = probe;
    else if (inserting)
      access_address = 5'd30;
    else
      access_address = read_address;
  end

  assign access_slot      = order[access_address];
  assign access_magnitude = slot_magnitude[access_slot];
  assign probe_holds      = ({1'b0, probe} < count) && (access_magnitude >= candidate_magnitude);
  assign new_slot         = full ? order[ENTRIES-1] : count[4:0];

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      candidate_valid <= 1'b0;
      search_step     <= 3'd0;
      position        <= 5'd0;
      count           <= 6'd0;
      minimum         <= 17'd0;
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
        search_step     <= 3'd0;
        position        <= 5'd0;
      end else if (searching) begin
        search_step <= search_step + 3'd1;
        if (probe_holds)
          position <= position | probe_bit;
      end

      if (inserting) begin
        count <= count + {5'd0, !full};
        if (full || count == 6'd31)
          minimum <= (position == 5'd31) ? candidate_magnitude : access_magnitude;
      end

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

  // ---- Order ----

  always_ff @(posedge clk_root) begin
    if (inserting) begin
      order[0] <= (position == 5'd0) ? new_slot : order[0];
      for (int k = 1; k < ENTRIES; k++) begin
        if (5'(k) == position)
          order[k] <= new_slot;
        else if (5'(k) > position)
          order[k] <= order[k-1];
      end
    end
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
    logic [16:0] stored_magnitude;

    always_ff @(posedge slot_clock) begin
      stored_index     <= candidate_index;
      stored_value     <= candidate_value;
      stored_magnitude <= candidate_magnitude;
    end

    assign slot_index[k]     = stored_index;
    assign slot_value[k]     = stored_value;
    assign slot_magnitude[k] = stored_magnitude;
  end

  // ---- Read port ----

  assign read_valid = done && ({1'b0, read_address} < count);
  assign read_index = slot_index[access_slot];
  assign read_value = slot_value[access_slot];

endmodule
