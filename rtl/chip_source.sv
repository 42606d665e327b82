// -----------------------------------------------------------------------------
// chip_source.sv
// PN chip for every lane at every step
// -----------------------------------------------------------------------------

module chip_source
  import pn_tables_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic             clk_root,
  input  logic             rst_root_n,

  // pass start
  input  logic             start,
  input  logic [1:0]       start_kind,
  input  logic [1:0]       start_mode,

  // step of the current pass
  input  logic             step,
  input  logic             step_first,
  input  logic             step_reload,
  input  logic             step_preload,
  input  logic             first_round,

  // per lane
  output logic [LANES-1:0] chip,
  output logic [LANES-1:0] window,
  output logic [LANES-1:0] window_first
);

  // ---- Start chips ----

  localparam logic [63:0] START_CYCLIC_420  = cyclic_start(MODE_PN420);
  localparam logic [63:0] START_CYCLIC_945  = cyclic_start(MODE_PN945);
  localparam logic [63:0] START_REBUILD_420 = rebuild_start(MODE_PN420);
  localparam logic [63:0] START_REBUILD_595 = rebuild_start(MODE_PN595);
  localparam logic [63:0] START_REBUILD_945 = rebuild_start(MODE_PN945);
  localparam logic [63:0] START_LINEAR      = {63'd0, TABLE_595[0]};

  // ---- Head index ranges ----

  // Cyclic estimates walk p(k) = c_H[prefix + k] with k mod L, rebuilds walk
  // c_H[i] with i mod H, the linear estimate walks c_595[t] without a wrap.
  localparam logic [9:0] LOW_420      = 10'(PREFIX_420);
  localparam logic [9:0] LOW_945      = 10'(PREFIX_945);
  localparam logic [9:0] HIGH_420     = 10'(PREFIX_420 + PERIOD_420 - 1);
  localparam logic [9:0] HIGH_945     = 10'(PREFIX_945 + PERIOD_945 - 1);
  localparam logic [9:0] LANE_COUNT   = 10'(LANES);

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

  // Head index of step 1 of the first round.
  function automatic logic [9:0] first_index(input logic [1:0] kind, input logic [1:0] mode);
    if (kind[1])
      return header_length(mode) + LANE_COUNT + 10'd1 - tap_count(mode);
    else if (kind[0])
      return 10'd1;
    else if (mode == MODE_PN420)
      return LOW_420 + 10'd1;
    else
      return LOW_945 + 10'd1;
  endfunction

  // Head index of step 1 of the second round.
  function automatic logic [9:0] second_index(input logic [1:0] kind, input logic [1:0] mode);
    if (kind[1])
      return first_index(kind, mode) + LANE_COUNT;
    else if (kind[0])
      return 10'd1;
    else if (mode == MODE_PN420)
      return LOW_420 + 10'(PERIOD_420 + 1) - LANE_COUNT;
    else
      return LOW_945 + 10'(PERIOD_945 + 1) - LANE_COUNT;
  endfunction

  // ---- Pass registers ----

  logic       linear;
  logic       rebuild;
  logic [1:0] mode;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      linear  <= 1'b0;
      rebuild <= 1'b0;
      mode    <= MODE_PN420;
    end else if (start) begin
      linear  <= !start_kind[1] && start_kind[0];
      rebuild <= start_kind[1];
      mode    <= start_mode;
    end
  end

  // ---- Index range of the pass ----

  logic [9:0] index_low;
  logic [9:0] index_high;
  logic [9:0] index_span;
  logic [9:0] round_advance;

  always_comb begin
    if (rebuild) begin
      index_low     = 10'd0;
      index_high    = header_length(mode) - 10'd1;
      index_span    = header_length(mode);
      round_advance = LANE_COUNT;
    end else if (linear) begin
      index_low     = 10'd0;
      index_high    = 10'd1023;
      index_span    = 10'd0;
      round_advance = 10'd0;
    end else if (mode == MODE_PN420) begin
      index_low     = LOW_420;
      index_high    = HIGH_420;
      index_span    = 10'(PERIOD_420);
      round_advance = 10'(PERIOD_420) - LANE_COUNT;
    end else begin
      index_low     = LOW_945;
      index_high    = HIGH_945;
      index_span    = 10'(PERIOD_945);
      round_advance = 10'(PERIOD_945) - LANE_COUNT;
    end
  end

  // ---- Head generator ----

  // The head runs one step ahead of the chains: before step t it holds the
  // chip that enters the chain at step t, and the index already points at t+1.
  logic       prime;
  logic [9:0] head_index;
  logic [9:0] next_start;
  logic [10:0] next_start_sum;
  logic       head_chip;
  logic       head_window;
  logic       table_chip;
  logic       head_advance;

  always_comb begin
    case (mode)
      MODE_PN420: table_chip = TABLE_420[head_index];
      MODE_PN595: table_chip = TABLE_595[head_index];
      default:    table_chip = TABLE_945[head_index];
    endcase
  end

  assign head_advance   = prime || (step && !step_first);
  assign next_start_sum = {1'b0, next_start} + {1'b0, round_advance};

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      prime       <= 1'b0;
      head_index  <= 10'd0;
      next_start  <= 10'd0;
      head_chip   <= 1'b0;
      head_window <= 1'b0;
    end else if (start) begin
      prime      <= 1'b1;
      head_index <= first_index(start_kind, start_mode);
      next_start <= second_index(start_kind, start_mode);
    end else begin
      prime <= 1'b0;

      if (head_advance) begin
        head_chip   <= table_chip;
        head_window <= head_index < 10'(LINEAR_CHIPS);

        if (step_reload)
          head_index <= next_start;
        else if (head_index == index_high)
          head_index <= index_low;
        else
          head_index <= head_index + 10'd1;
      end

      if (step && step_reload) begin
        if (next_start_sum > {1'b0, index_high})
          next_start <= 10'(next_start_sum - {1'b0, index_span});
        else
          next_start <= next_start_sum[9:0];
      end
    end
  end

  // ---- Chains ----

  // Two chains take turns. The idle one follows the active one through the
  // preload window, so it holds the next round's first chips when it takes over.
  logic [LANES-1:0] chain_a;
  logic [LANES-1:0] chain_b;
  logic [LANES-1:0] start_chips;
  logic             active_b;

  always_comb begin
    if (rebuild) begin
      case (mode)
        MODE_PN420: start_chips = START_REBUILD_420[LANES-1:0];
        MODE_PN595: start_chips = START_REBUILD_595[LANES-1:0];
        default:    start_chips = START_REBUILD_945[LANES-1:0];
      endcase
    end else if (linear) begin
      start_chips = START_LINEAR[LANES-1:0];
    end else if (mode == MODE_PN420) begin
      start_chips = START_CYCLIC_420[LANES-1:0];
    end else begin
      start_chips = START_CYCLIC_945[LANES-1:0];
    end
  end

  function automatic logic [LANES-1:0] shifted(input logic [LANES-1:0] lanes,
                                               input logic             head,
                                               input logic             downward);
    if (downward)
      return {head, lanes[LANES-1:1]};
    else
      return {lanes[LANES-2:0], head};
  endfunction

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n)
      active_b <= 1'b0;
    else if (step && step_first)
      active_b <= !(linear || first_round) && !active_b;
  end

  // Rebuild chips run toward lane 0, estimate chips away from it.
  always_ff @(posedge clk_root) begin
    if (step) begin
      if (step_first) begin
        if (linear || first_round)
          chain_a <= start_chips;
      end else begin
        if (!active_b || step_preload)
          chain_a <= shifted(chain_a, head_chip, rebuild);
        if (active_b || step_preload)
          chain_b <= shifted(chain_b, head_chip, rebuild);
      end
    end
  end

  // ---- Linear window markers ----

  // Lane j of a linear round adds steps j to j + N - 1 only.
  always_ff @(posedge clk_root) begin
    if (step) begin
      if (step_first) begin
        window       <= {{(LANES-1){1'b0}}, 1'b1};
        window_first <= {{(LANES-1){1'b0}}, 1'b1};
      end else begin
        window       <= {window[LANES-2:0], head_window};
        window_first <= {window_first[LANES-2:0], 1'b0};
      end
    end
  end

  assign chip = active_b ? chain_b : chain_a;

endmodule
