// -----------------------------------------------------------------------------
// chip_source.sv
// PN chip for every lane at every step
// -----------------------------------------------------------------------------

module chip_source #(
  parameter int LANES = 32
) (
  input  logic             clk_root,
  input  logic             rst_root_n,
  input  logic             scan_en,

  // pass start
  input  logic             start,
  input  logic [1:0]       start_kind,
  input  logic [1:0]       start_mode,
  input  logic [8:0]       start_offset,

  // step of the current pass
  input  logic             step,
  input  logic             step_first,
  input  logic             step_reload,
  input  logic             step_preload,
  input  logic             first_round,
  input  logic             early_round,
  input  logic             early_last,

  // per lane
  output logic [LANES-1:0] chip,
  output logic [LANES-1:0] window,
  output logic [LANES-1:0] window_first
);

  // ---- Package constants ----

  // Copied by scope, because Icarus binds no wildcard import in a file that is
  // read before the package.
  localparam logic [1:0]    MODE_PN420   = pn_tables_pkg::MODE_PN420;
  localparam logic [1:0]    MODE_PN595   = pn_tables_pkg::MODE_PN595;
  localparam logic [1:0]    MODE_PN945   = pn_tables_pkg::MODE_PN945;
  localparam int            HEADER_420   = pn_tables_pkg::HEADER_420;
  localparam int            HEADER_595   = pn_tables_pkg::HEADER_595;
  localparam int            HEADER_945   = pn_tables_pkg::HEADER_945;
  localparam int            PERIOD_420   = pn_tables_pkg::PERIOD_420;
  localparam int            PERIOD_945   = pn_tables_pkg::PERIOD_945;
  localparam int            PREFIX_420   = pn_tables_pkg::PREFIX_420;
  localparam int            PREFIX_945   = pn_tables_pkg::PREFIX_945;
  localparam int            TAPS_SHORT   = pn_tables_pkg::TAPS_SHORT;
  localparam int            TAPS_LONG    = pn_tables_pkg::TAPS_LONG;
  localparam int            LINEAR_CHIPS = pn_tables_pkg::LINEAR_CHIPS;
  localparam int            END_CHIP     = pn_tables_pkg::END_CHIP;
  localparam logic [1023:0] TABLE_420    = pn_tables_pkg::TABLE_420;
  localparam logic [1023:0] TABLE_595    = pn_tables_pkg::TABLE_595;
  localparam logic [1023:0] TABLE_945    = pn_tables_pkg::TABLE_945;

  localparam int         SLICES     = (LANES + 7) / 8;
  localparam logic [9:0] LANE_COUNT = 10'(LANES);

  localparam logic [1:0] KIND_CYCLIC     = 2'd0;
  localparam logic [1:0] KIND_LINEAR     = 2'd1;
  localparam logic [1:0] KIND_REBUILD    = 2'd2;
  localparam logic [1:0] KIND_CORRECTION = 2'd3;

  localparam int         CORRECTION_ROUNDS = (TAPS_SHORT + LANES - 1) / LANES;
  localparam logic [9:0] CORRECTION_TOP    = 10'((CORRECTION_ROUNDS - 1) * LANES);
  localparam int         FILL_BITS         = $clog2(LANES + 1);

  // ---- Start chips ----

  localparam logic [63:0] START_CYCLIC_420  = pn_tables_pkg::cyclic_start(MODE_PN420);
  localparam logic [63:0] START_CYCLIC_945  = pn_tables_pkg::cyclic_start(MODE_PN945);
  localparam logic [63:0] START_REBUILD_420 = pn_tables_pkg::rebuild_start(MODE_PN420);
  localparam logic [63:0] START_REBUILD_595 = pn_tables_pkg::rebuild_start(MODE_PN595);
  localparam logic [63:0] START_REBUILD_945 = pn_tables_pkg::rebuild_start(MODE_PN945);
  localparam logic [63:0] START_LINEAR      = {63'd0, TABLE_595[0]};
  localparam logic [63:0] START_EARLY       = {63'd0, TABLE_595[END_CHIP]};

  // ---- Head index ranges ----

  // Cyclic estimates walk p(k) = c_H[prefix + k] with k mod L, rebuilds walk
  // c_H[i] with i mod H, the linear estimate walks c_595[END_CHIP + t] in its
  // early rounds and c_595[t] in its main rounds, without a wrap. The
  // correction estimate walks c_595[B - d + t] without a wrap too. Its indices
  // below 0 wrap to 1023 and read 0 from the table, and only lanes with d > B
  // see them.
  localparam int LOW_420  = PREFIX_420;
  localparam int LOW_945  = PREFIX_945;
  localparam int HIGH_420 = PREFIX_420 + PERIOD_420 - 1;
  localparam int HIGH_945 = PREFIX_945 + PERIOD_945 - 1;

  function automatic logic [9:0] header_length(input logic [1:0] mode);
    case (mode)
      MODE_PN420: return 10'(HEADER_420);
      MODE_PN595: return 10'(HEADER_595);
      default:    return 10'(HEADER_945);
    endcase
  endfunction

  function automatic logic [9:0] tap_count(input logic [1:0] mode);
    return (mode == MODE_PN945) ? 10'(TAPS_LONG) : 10'(TAPS_SHORT);
  endfunction

  // Head index of step 1 of the first round. A correction estimate takes its
  // first index from the clean start instead.
  function automatic logic [9:0] first_index(input logic [1:0] kind, input logic [1:0] mode);
    case (kind)
      KIND_REBUILD: return header_length(mode) + LANE_COUNT + 10'd1 - tap_count(mode);
      KIND_LINEAR:  return 10'(END_CHIP + 1);
      default:      return (mode == MODE_PN420) ? 10'(LOW_420 + 1) : 10'(LOW_945 + 1);
    endcase
  endfunction

  // Head index of step 1 of the second round.
  function automatic logic [9:0] second_index(input logic [1:0] kind, input logic [1:0] mode);
    case (kind)
      KIND_REBUILD: return first_index(kind, mode) + LANE_COUNT;
      KIND_LINEAR:  return 10'(END_CHIP + 1);
      default:      return (mode == MODE_PN420) ? 10'(LOW_420 + PERIOD_420 + 1) - LANE_COUNT
                                                : 10'(LOW_945 + PERIOD_945 + 1) - LANE_COUNT;
    endcase
  endfunction

  function automatic logic [9:0] range_low(input logic [1:0] kind, input logic [1:0] mode);
    case (kind)
      KIND_CYCLIC: return (mode == MODE_PN420) ? 10'(LOW_420) : 10'(LOW_945);
      default:     return 10'd0;
    endcase
  endfunction

  function automatic logic [9:0] range_high(input logic [1:0] kind, input logic [1:0] mode);
    case (kind)
      KIND_CYCLIC:  return (mode == MODE_PN420) ? 10'(HIGH_420) : 10'(HIGH_945);
      KIND_REBUILD: return header_length(mode) - 10'd1;
      default:      return 10'd1023;
    endcase
  endfunction

  function automatic logic [9:0] range_span(input logic [1:0] kind, input logic [1:0] mode);
    case (kind)
      KIND_CYCLIC:  return (mode == MODE_PN420) ? 10'(PERIOD_420) : 10'(PERIOD_945);
      KIND_REBUILD: return header_length(mode);
      default:      return 10'd0;
    endcase
  endfunction

  function automatic logic [9:0] range_advance(input logic [1:0] kind, input logic [1:0] mode);
    case (kind)
      KIND_CYCLIC: return (mode == MODE_PN420) ? 10'(PERIOD_420) - LANE_COUNT
                                               : 10'(PERIOD_945) - LANE_COUNT;
      KIND_LINEAR: return 10'd0;
      default:     return LANE_COUNT;
    endcase
  endfunction

  // ---- Input stage ----

  // The whole source runs one cycle behind the bank's step, and the lanes add
  // one cycle later to match. The copies here and in every slice are kept,
  // because synthesis would otherwise merge them into one die-wide flop.
  logic       begin_pass;
  logic [1:0] begin_kind;
  logic [1:0] begin_mode;
  logic [8:0] begin_offset;
  logic       head_step;
  logic       head_first;
  logic       head_reload;
  logic       head_early;
  logic       head_early_last;

  (* keep *)
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      begin_pass      <= 1'b0;
      begin_kind      <= 2'd0;
      begin_mode      <= MODE_PN420;
      begin_offset    <= 9'd0;
      head_step       <= 1'b0;
      head_first      <= 1'b0;
      head_reload     <= 1'b0;
      head_early      <= 1'b0;
      head_early_last <= 1'b0;
    end else begin
      begin_pass      <= start;
      begin_kind      <= start_kind;
      begin_mode      <= start_mode;
      begin_offset    <= start_offset;
      head_step       <= step;
      head_first      <= step_first;
      head_reload     <= step_reload;
      head_early      <= early_round;
      head_early_last <= early_last;
    end
  end

  // ---- Pass registers ----
  // Only the kind and mode of the pass are stored. The index range is decoded
  // from them, since synthesis would merge the equal bits of stored constants.

  logic [1:0] kind;
  logic [1:0] mode;
  logic [9:0] index_low;
  logic [9:0] index_high;
  logic [9:0] index_span;
  logic [9:0] round_advance;
  logic       pass_clock;

  clock_gate u_pass_gate (
    .clk     (clk_root),
    .enable  (begin_pass),
    .scan_en (scan_en),
    .gclk    (pass_clock)
  );

  always_ff @(posedge pass_clock or negedge rst_root_n) begin
    if (!rst_root_n) begin
      kind <= 2'd0;
      mode <= MODE_PN420;
    end else begin
      kind <= begin_kind;
      mode <= begin_mode;
    end
  end

  assign index_low     = range_low(kind, mode);
  assign index_high    = range_high(kind, mode);
  assign index_span    = range_span(kind, mode);
  assign round_advance = range_advance(kind, mode);

  // ---- Head generator ----

  // The head runs one step ahead of the chains: before step t it holds the
  // chip that enters the chain at step t, and the index already points at t+1.
  // A correction estimate first fills the preload chain with the first
  // round's lane chips c_595[S - j], S = B - CORRECTION_TOP, because they
  // depend on B. The head then walks LANES chips more before the first step,
  // and the stream is started late enough for that.
  logic        prime;
  logic [FILL_BITS-1:0] fill_left;
  logic        fill;
  logic [9:0]  correction_first;
  logic [9:0]  correction_second;
  logic [9:0]  head_index;
  logic [9:0]  next_start;
  logic [10:0] next_start_sum;
  logic        head_chip;
  logic        head_window;
  logic        table_chip;
  logic        table_window;
  logic        head_advance;

  always_comb begin
    case (mode)
      MODE_PN420: table_chip = TABLE_420[head_index];
      MODE_PN595: table_chip = TABLE_595[head_index];
      default:    table_chip = TABLE_945[head_index];
    endcase
  end

  // An early round walks indices from END_CHIP and a main round stays below
  // LINEAR_CHIPS + LANES, so one decode gives the window of both.
  assign table_window = (head_index < 10'(LINEAR_CHIPS)) ||
                        (head_index >= 10'(END_CHIP) && head_index < 10'(HEADER_595));

  assign head_advance      = prime || (head_step && !head_first);
  assign next_start_sum    = {1'b0, next_start} + {1'b0, round_advance};
  assign fill              = prime && (fill_left != '0);
  assign correction_first  = 10'(begin_offset) - CORRECTION_TOP - LANE_COUNT + 10'd1;
  assign correction_second = 10'(begin_offset) - CORRECTION_TOP + LANE_COUNT + 10'd1;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      prime       <= 1'b0;
      fill_left   <= '0;
      head_index  <= 10'd0;
      next_start  <= 10'd0;
      head_chip   <= 1'b0;
      head_window <= 1'b0;
    end else if (begin_pass) begin
      prime <= 1'b1;
      if (begin_kind == KIND_CORRECTION) begin
        fill_left  <= FILL_BITS'(LANES);
        head_index <= correction_first;
        next_start <= correction_second;
      end else begin
        fill_left  <= '0;
        head_index <= first_index(begin_kind, begin_mode);
        next_start <= second_index(begin_kind, begin_mode);
      end
    end else begin
      prime <= fill;

      if (fill)
        fill_left <= fill_left - 1'b1;

      if (head_advance) begin
        head_chip   <= table_chip;
        head_window <= table_window;

        if (head_reload)
          head_index <= next_start;
        else if (head_index == index_high)
          head_index <= index_low;
        else
          head_index <= head_index + 10'd1;
      end

      // The last early round reloads the head with the main rounds' start.
      if (head_early_last) begin
        next_start <= 10'd1;
      end else if (head_step && head_reload) begin
        if (next_start_sum > {1'b0, index_high})
          next_start <= 10'(next_start_sum - {1'b0, index_span});
        else
          next_start <= next_start_sum[9:0];
      end
    end
  end

  // ---- Chains ----

  // The active chain holds the lane chips. The preload chain follows it
  // through the preload window, so it holds the next round's first chips when
  // the active chain takes them over at the round's first step. The window is
  // exactly LANES steps long, so nothing older than the window is left in it.
  // Rebuild chips run toward lane 0, estimate chips away from it.
  logic [LANES-1:0] active;
  logic [LANES-1:0] preload;
  logic [LANES-1:0] active_below;
  logic [LANES-1:0] active_above;
  logic [LANES-1:0] preload_below;
  logic [LANES-1:0] preload_above;
  logic [LANES-1:0] window_below;
  logic [LANES-1:0] first_below;

  assign active_below  = {active[LANES-2:0], head_chip};
  assign active_above  = {head_chip, active[LANES-1:1]};
  assign preload_below = {preload[LANES-2:0], head_chip};
  assign preload_above = {head_chip, preload[LANES-1:1]};
  assign window_below  = {window[LANES-2:0], head_window};
  assign first_below   = {window_first[LANES-2:0], 1'b0};

  for (genvar g = 0; g < SLICES; g++) begin : g_slice
    localparam int FIRST = 8 * g;
    localparam int COUNT = (g == SLICES - 1) ? LANES - FIRST : 8;

    // ---- Slice controls ----

    logic       slice_step;
    logic       slice_first;
    logic       slice_preload;
    logic       slice_fill;
    logic       slice_first_round;
    logic       slice_rebuild;
    logic       slice_linear;
    logic       slice_correction;
    logic [1:0] slice_mode;

    (* keep *)
    always_ff @(posedge clk_root or negedge rst_root_n) begin
      if (!rst_root_n) begin
        slice_step        <= 1'b0;
        slice_first       <= 1'b0;
        slice_preload     <= 1'b0;
        slice_fill        <= 1'b0;
        slice_first_round <= 1'b0;
        slice_rebuild     <= 1'b0;
        slice_linear      <= 1'b0;
        slice_correction  <= 1'b0;
        slice_mode        <= MODE_PN420;
      end else begin
        slice_step        <= step;
        slice_first       <= step_first;
        slice_preload     <= step_preload && !step_first;
        slice_fill        <= fill;
        slice_first_round <= first_round;
        if (start) begin
          slice_rebuild    <= (start_kind == KIND_REBUILD);
          slice_linear     <= (start_kind == KIND_LINEAR);
          slice_correction <= (start_kind == KIND_CORRECTION);
          slice_mode       <= start_mode;
        end
      end
    end

    // ---- Slice clocks ----

    logic step_clock;
    logic preload_clock;

    clock_gate u_step_gate (
      .clk     (clk_root),
      .enable  (slice_step),
      .scan_en (scan_en),
      .gclk    (step_clock)
    );

    clock_gate u_preload_gate (
      .clk     (clk_root),
      .enable  ((slice_step && slice_preload) || slice_fill),
      .scan_en (scan_en),
      .gclk    (preload_clock)
    );

    // ---- Slice start chips ----

    logic [COUNT-1:0] start_chips;
    logic             restart;

    always_comb begin
      if (slice_rebuild) begin
        case (slice_mode)
          MODE_PN420: start_chips = START_REBUILD_420[FIRST +: COUNT];
          MODE_PN595: start_chips = START_REBUILD_595[FIRST +: COUNT];
          default:    start_chips = START_REBUILD_945[FIRST +: COUNT];
        endcase
      end else if (slice_linear) begin
        start_chips = head_early ? START_EARLY[FIRST +: COUNT] : START_LINEAR[FIRST +: COUNT];
      end else if (slice_mode == MODE_PN420) begin
        start_chips = START_CYCLIC_420[FIRST +: COUNT];
      end else begin
        start_chips = START_CYCLIC_945[FIRST +: COUNT];
      end
    end

    assign restart = slice_linear || (slice_first_round && !slice_correction);

    // ---- Slice bits ----

    logic [COUNT-1:0] slice_active;
    logic [COUNT-1:0] slice_chain;
    logic [COUNT-1:0] slice_window;
    logic [COUNT-1:0] slice_window_first;
    logic [COUNT-1:0] first_lane;

    assign first_lane = (g == 0) ? COUNT'(1) : '0;

    always_ff @(posedge step_clock) begin
      if (!slice_first)
        slice_active <= slice_rebuild ? active_above[FIRST +: COUNT] : active_below[FIRST +: COUNT];
      else if (restart)
        slice_active <= start_chips;
      else
        slice_active <= slice_chain;
    end

    always_ff @(posedge preload_clock) begin
      slice_chain <= slice_rebuild ? preload_above[FIRST +: COUNT] : preload_below[FIRST +: COUNT];
    end

    // Lane j of a linear round adds steps j to j + N - 1 only. Outside linear
    // passes every lane adds at every step and clears at the round's first
    // step, so window and window_first serve every pass kind.
    always_ff @(posedge step_clock) begin
      if (slice_first) begin
        slice_window       <= first_lane | {COUNT{!slice_linear}};
        slice_window_first <= first_lane | {COUNT{!slice_linear}};
      end else begin
        slice_window       <= window_below[FIRST +: COUNT] | {COUNT{!slice_linear}};
        slice_window_first <= first_below[FIRST +: COUNT] & {COUNT{slice_linear}};
      end
    end

    assign active[FIRST +: COUNT]       = slice_active;
    assign preload[FIRST +: COUNT]      = slice_chain;
    assign window[FIRST +: COUNT]       = slice_window;
    assign window_first[FIRST +: COUNT] = slice_window_first;
  end

  assign chip = active;

endmodule
