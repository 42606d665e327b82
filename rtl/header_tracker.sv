// -----------------------------------------------------------------------------
// header_tracker.sv
// Header detection, confirmation and lock, one branch
// -----------------------------------------------------------------------------

module header_tracker (
  input  logic              clk_root,
  input  logic              rst_root_n,

  input  logic              enable,
  input  logic [8:0]        threshold,

  input  logic              result_valid,
  input  logic [2:0][7:0]   half_magnitude,

  output logic              window_loaded,
  output logic [12:0]       window_first,

  output logic              header_event,
  output logic              header_hit,
  output logic              header_first,
  output logic [1:0]        header_offset,
  output logic [12:0]       header_start,
  output logic [1:0]        mode,
  output logic              locked,
  output logic              lock_lost,
  output logic              timing_valid,
  output logic [2:0]        timing
);

  typedef enum logic [1:0] {
    SEARCH  = 2'd0,
    CONFIRM = 2'd1,
    LOCK    = 2'd2
  } state_t;

  // ---- Mode constants ----
  // frame length minus one, and header start to correlation peak (254 + pre)
  function automatic logic [12:0] frame_less_one(input logic [1:0] code);
    case (code)
      2'd0:    frame_less_one = 13'd4199;
      2'd1:    frame_less_one = 13'd4374;
      default: frame_less_one = 13'd4724;
    endcase
  endfunction

  function automatic logic [12:0] peak_offset(input logic [1:0] code);
    case (code)
      2'd0:    peak_offset = 13'd336;
      2'd1:    peak_offset = 13'd254;
      default: peak_offset = 13'd471;
    endcase
  endfunction

  // peak to the first sample of each look window, one before the look sample
  localparam logic [12:0] AHEAD_DISTANCE = 13'(pn_tables_pkg::PERIOD_420 - 1);

  function automatic logic [12:0] look_back_distance(input logic [1:0] code);
    case (code)
      2'd0:    look_back_distance = 13'd3944;
      default: look_back_distance = 13'd4213;
    endcase
  endfunction

  state_t      state;
  logic [12:0] sample_index;
  logic [1:0]  window_count;
  logic [7:0]  best_value;
  logic [1:0]  best_offset;
  logic        best_match;
  logic [7:0]  peak_value;
  logic [2:0]  miss_count;
  logic [12:0] position;
  logic        plan;
  logic        ahead;
  logic        reviewing;
  logic        advance;
  logic        announce;
  logic        announce_hit;
  logic        announce_first;
  logic [1:0]  announce_offset;
  logic        announce_timing;

  // ---- Candidate mode, largest magnitude, ties to the lower code ----
  // Magnitudes arrive halved and are doubled again for the threshold compare.
  logic [7:0] magnitude_420;
  logic [7:0] magnitude_595;
  logic [7:0] magnitude_945;
  logic [1:0] lead_mode;
  logic [7:0] lead_value;
  logic       lead_found;

  assign magnitude_420 = half_magnitude[0];
  assign magnitude_595 = half_magnitude[1];
  assign magnitude_945 = half_magnitude[2];

  always_comb begin
    if (magnitude_595 > magnitude_420) begin
      lead_mode  = 2'd1;
      lead_value = magnitude_595;
    end else begin
      lead_mode  = 2'd0;
      lead_value = magnitude_420;
    end
    if (magnitude_945 > lead_value) begin
      lead_mode  = 2'd2;
      lead_value = magnitude_945;
    end
    lead_found = ({lead_value, 1'b0} >= threshold);
  end

  // ---- Compare stage ----
  // The magnitudes are compared one cycle ahead of the state update. A result
  // arrives at most every 16 cycles, so mode and window_first have settled.
  // In SEARCH, current holds the magnitude of the candidate mode.
  logic       evaluate;
  logic [1:0] candidate_mode;
  logic       candidate_found;
  logic [7:0] current;
  logic       at_window_first;
  logic [1:0] current_mode;
  logic       current_match;

  assign current_mode = (state == SEARCH) ? lead_mode : mode;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      evaluate        <= 1'b0;
      candidate_mode  <= 2'd0;
      candidate_found <= 1'b0;
      current         <= 8'd0;
      at_window_first <= 1'b0;
    end else begin
      evaluate <= result_valid;
      if (result_valid) begin
        candidate_mode  <= lead_mode;
        candidate_found <= lead_found;
        current         <= half_magnitude[current_mode];
        at_window_first <= (sample_index == window_first);
      end
    end
  end

  assign current_match = candidate_found && (candidate_mode == mode);

  // ---- Window evaluation ----
  logic       window_last;
  logic       final_from_current;
  logic [7:0] final_value;
  logic [1:0] final_offset;
  logic       final_match;
  logic       final_hit;

  assign window_last        = (window_count == 2'd2);
  assign final_from_current = (current > best_value);
  assign final_value        = final_from_current ? current : best_value;
  assign final_offset       = final_from_current ? 2'd2 : best_offset;
  assign final_match        = final_from_current ? current_match : best_match;
  assign final_hit          = ({final_value, 1'b0} >= threshold);

  // ---- Looks one period away ----
  // PN420 and PN945 headers repeat part of the reference one period after the
  // true peak, and the PN420 prefix one period before it. A look is a window
  // of three samples like the final one. In PN420 its best sample must also
  // beat M(pos), which peak_value takes from best_value at every plan.
  logic periodic;
  logic prefix_repeats;
  logic look_moves;

  assign periodic       = (candidate_mode != 2'd1);
  assign prefix_repeats = (mode == 2'd0);
  assign look_moves     = final_match && (!prefix_repeats || (final_value > peak_value));

  // ---- Per-sample step ----
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      state           <= SEARCH;
      mode            <= 2'd0;
      sample_index    <= 13'd0;
      window_count    <= 2'd0;
      best_value      <= 8'd0;
      best_offset     <= 2'd0;
      best_match      <= 1'b0;
      peak_value      <= 8'd0;
      miss_count      <= 3'd0;
      position        <= 13'd0;
      plan            <= 1'b0;
      ahead           <= 1'b0;
      reviewing       <= 1'b0;
      advance         <= 1'b0;
      announce        <= 1'b0;
      announce_hit    <= 1'b0;
      announce_first  <= 1'b0;
      announce_offset <= 2'd0;
      announce_timing <= 1'b0;
      lock_lost       <= 1'b0;
    end else begin
      plan            <= 1'b0;
      advance         <= 1'b0;
      announce        <= 1'b0;
      announce_timing <= 1'b0;
      lock_lost       <= 1'b0;

      if (plan) begin
        peak_value <= best_value;
      end

      if (evaluate) begin
        sample_index <= sample_index + 13'd1;

        if (!enable) begin
          state        <= SEARCH;
          window_count <= 2'd0;
        end else if (state == SEARCH) begin
          if (candidate_found) begin
            state      <= CONFIRM;
            mode       <= candidate_mode;
            position   <= sample_index;
            plan       <= 1'b1;
            ahead      <= (candidate_mode == 2'd0);
            reviewing  <= periodic;
            best_value <= current;
          end
        end else if (window_count == 2'd0) begin
          if (at_window_first) begin
            window_count <= 2'd1;
            best_value   <= current;
            best_offset  <= 2'd0;
            best_match   <= current_match;
          end
        end else if (!window_last) begin
          window_count <= 2'd2;
          if (final_from_current) begin
            best_value  <= current;
            best_offset <= 2'd1;
            best_match  <= current_match;
          end
        end else if (reviewing) begin
          window_count <= 2'd0;
          if (look_moves) begin
            position   <= window_first + 13'(final_offset);
            best_value <= final_value;
            plan       <= 1'b1;
            ahead      <= prefix_repeats;
          end else begin
            ahead     <= 1'b0;
            reviewing <= ahead;
            advance   <= 1'b1;
          end
        end else begin
          window_count <= 2'd0;
          best_value   <= final_value;
          best_offset  <= final_offset;
          if (final_hit) begin
            state           <= LOCK;
            position        <= window_first + 13'(final_offset);
            miss_count      <= 3'd0;
            plan            <= 1'b1;
            announce        <= 1'b1;
            announce_hit    <= 1'b1;
            announce_first  <= (state == CONFIRM);
            announce_offset <= final_offset;
            announce_timing <= (state == LOCK);
          end else if (state == CONFIRM) begin
            state <= SEARCH;
          end else begin
            position     <= window_first + 13'd1;
            miss_count   <= miss_count + 3'd1;
            plan         <= 1'b1;
            announce        <= 1'b1;
            announce_hit    <= 1'b0;
            announce_first  <= 1'b0;
            announce_offset <= 2'd1;
            if (miss_count == 3'd3) begin
              state     <= SEARCH;
              lock_lost <= 1'b1;
            end
          end
        end
      end
    end
  end

  // ---- Next window and header event ----
  // After a plan, window_first names the window for the CFO estimator, then
  // each look sample in turn, and at last the window again.
  logic        load_window;
  logic [12:0] window_distance;

  assign load_window = plan || advance || (window_loaded && reviewing);

  always_comb begin
    if (plan) begin
      window_distance = frame_less_one(mode);
    end else if (ahead) begin
      window_distance = AHEAD_DISTANCE;
    end else if (reviewing) begin
      window_distance = look_back_distance(mode);
    end else begin
      window_distance = frame_less_one(mode);
    end
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      window_loaded <= 1'b0;
      window_first  <= 13'd0;
      header_event  <= 1'b0;
      header_hit    <= 1'b0;
      header_first  <= 1'b0;
      header_offset <= 2'd0;
      header_start  <= 13'd0;
      timing_valid  <= 1'b0;
      timing        <= 3'd0;
    end else begin
      window_loaded <= plan;
      header_event  <= announce;
      timing_valid  <= announce_timing;
      if (load_window) begin
        window_first <= position + window_distance;
      end
      if (announce) begin
        header_hit    <= announce_hit;
        header_first  <= announce_first;
        header_offset <= announce_offset;
        header_start  <= position - peak_offset(mode);
      end
      if (announce_timing) begin
        timing <= {1'b0, best_offset} - 3'd1;
      end
    end
  end

  assign locked = (state == LOCK);

endmodule
