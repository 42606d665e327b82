// -----------------------------------------------------------------------------
// sidelobe_canceller.sv
// PN595 sidelobe cancellation in both response memories
// -----------------------------------------------------------------------------

module sidelobe_canceller (
  input  logic             clk_root,
  input  logic             rst_root_n,
  input  logic             scan_en,

  // command
  input  logic             start,
  input  logic             start_branch,
  input  logic             start_first,
  input  logic [1:0]       rank_allow,
  output logic [1:0]       done,
  output logic [1:0][7:0]  last_lag,

  // response memories
  output logic [1:0]       mem_enable,
  output logic [1:0]       mem_write,
  output logic [1:0][8:0]  mem_address,
  output logic [31:0]      mem_write_data,
  input  logic [1:0][31:0] mem_read_data,

  // ranked list
  output logic             rank_clear,
  output logic             rank_finish,
  output logic             rank_valid,
  input  logic             rank_ready,
  output logic [8:0]       rank_index,
  output logic [31:0]      rank_value
);

  // Lags run from -48 to 255 as 9-bit two's complement, which is also the
  // memory address, so the early lags sit at 464 to 511.
  localparam int         PICKS             = 20;
  localparam int         FIRST_STOP_SHIFT  = 4;
  localparam int         SECOND_STOP_SHIFT = 5;
  localparam int         EARLY_STOP_SHIFT  = 3;
  localparam int         SHIFT             = 8;
  localparam int         QUEUE             = 3;
  localparam logic [8:0] FIRST_LAG         = 9'(-pn_tables_pkg::EARLY_LAGS);
  localparam logic [8:0] LAST_LAG          = 9'd255;

  localparam logic [1:0] PASS_SEARCH = 2'd0;
  localparam logic [1:0] PASS_APPLY  = 2'd1;
  localparam logic [1:0] PASS_RANK   = 2'd2;
  localparam logic [1:0] PASS_CLEAR  = 2'd3;

  localparam logic [1:0] STATE_IDLE      = 2'd0;
  localparam logic [1:0] STATE_ISSUE     = 2'd1;
  localparam logic [1:0] STATE_DRAIN     = 2'd2;
  localparam logic [1:0] STATE_RANK_WAIT = 2'd3;

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767)
      return 16'h7fff;
    else if (value < -17'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  function automatic logic [15:0] cancel_part(input logic [15:0] value, input logic signed [22:0] product);
    logic signed [14:0] sidelobe;
    sidelobe = 15'(product >>> SHIFT);
    return saturate(17'($signed(value)) - 17'(sidelobe));
  endfunction

  function automatic logic [16:0] magnitude(input logic [31:0] value);
    logic [16:0] part_i;
    logic [16:0] part_q;
    part_i = value[15] ? 17'd0 - {value[15], value[15:0]}  : {1'b0, value[15:0]};
    part_q = value[31] ? 17'd0 - {value[31], value[31:16]} : {1'b0, value[31:16]};
    return part_i + part_q;
  endfunction

  // ---- Slots ----

  // The two branches take turns: branch b reads its memory in the cycles
  // where slot equals b and writes it five cycles later, in the other
  // branch's slot, so each single-port macro sees a read and a write every
  // two cycles and the pipeline below runs full with both branches busy.
  logic slot;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n)
      slot <= 1'b0;
    else
      slot <= !slot;
  end

  // ---- Pipeline ----

  logic                    s1_valid;
  logic                    s1_branch;
  logic                    s1_apply;
  logic                    s1_rank;
  logic                    s1_clear;
  logic                    s1_picked;
  logic [8:0]              s1_lag;
  logic [9:0]              s1_offset;

  logic                    s2_valid;
  logic                    s2_branch;
  logic                    s2_apply;
  logic                    s2_rank;
  logic                    s2_clear;
  logic                    s2_picked;
  logic [8:0]              s2_lag;
  logic signed [6:0]       s2_factor;
  logic [31:0]             s2_pick;

  logic                    s3_valid;
  logic                    s3_branch;
  logic                    s3_apply;
  logic                    s3_rank;
  logic                    s3_clear;
  logic                    s3_picked;
  logic                    s3_candidate;
  logic [8:0]              s3_lag;
  logic signed [22:0]      s3_product_i;
  logic signed [22:0]      s3_product_q;
  logic [31:0]             s3_value;
  logic                    s3_kept;
  logic                    s3_drop;

  logic                    s4_valid;
  logic                    s4_branch;
  logic                    s4_write;
  logic                    s4_rank;
  logic                    s4_kept;
  logic                    s4_candidate;
  logic [8:0]              s4_lag;
  logic [31:0]             s4_value;
  logic [16:0]             s4_magnitude;

  logic                    s5_write;
  logic                    s5_candidate;
  logic                    s5_branch;
  logic [8:0]              s5_lag;
  logic [31:0]             s5_value;
  logic [16:0]             s5_magnitude;

  // per-branch state seen by the pipeline
  logic [1:0]              issue;
  logic [1:0]              issue_apply;
  logic [1:0]              issue_rank;
  logic [1:0]              issue_clear;
  logic [1:0]              issue_picked;
  logic [1:0]              issue_push;
  logic [1:0][8:0]         issue_lag;
  logic [1:0][9:0]         issue_offset;
  logic [1:0][31:0]        pick_value;
  logic [1:0][12:0]        stop_level;
  logic [1:0][13:0]        early_level;
  logic [1:0]              ranking;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      s1_valid     <= 1'b0;
      s2_valid     <= 1'b0;
      s3_valid     <= 1'b0;
      s4_valid     <= 1'b0;
      s5_write     <= 1'b0;
      s5_candidate <= 1'b0;
    end else begin
      s1_valid     <= |issue;
      s2_valid     <= s1_valid;
      s3_valid     <= s2_valid;
      s4_valid     <= s3_valid;
      s5_write     <= s4_valid && s4_write;
      s5_candidate <= s4_valid && s4_candidate &&
                      (!s4_lag[8] || s4_magnitude >= {3'd0, early_level[s4_branch]});
    end
  end

  // Read and table offset
  always_ff @(posedge clk_root) begin
    s1_branch <= slot;
    s1_apply  <= issue_apply[slot];
    s1_rank   <= issue_rank[slot];
    s1_clear  <= issue_clear[slot];
    s1_picked <= issue_picked[slot];
    s1_lag    <= issue_lag[slot];
    s1_offset <= issue_offset[slot];
  end

  // Multiplier operands, while the macro reads
  always_ff @(posedge clk_root) begin
    s2_branch <= s1_branch;
    s2_apply  <= s1_apply;
    s2_rank   <= s1_rank;
    s2_clear  <= s1_clear;
    s2_picked <= s1_picked;
    s2_lag    <= s1_lag;
    s2_factor <= s1_apply ? sidelobe_pkg::sidelobe(s1_offset) : 7'sd0;
    s2_pick   <= pick_value[s1_branch];
  end

  // Products, beside the registered read data
  always_ff @(posedge clk_root) begin
    s3_branch    <= s2_branch;
    s3_apply     <= s2_apply;
    s3_rank      <= s2_rank;
    s3_clear     <= s2_clear;
    s3_picked    <= s2_picked;
    s3_candidate <= !s2_clear && !s2_picked;
    s3_lag       <= s2_lag;
    s3_product_i <= s2_factor * $signed(s2_pick[15:0]);
    s3_product_q <= s2_factor * $signed(s2_pick[31:16]);
    s3_value     <= mem_read_data[s2_branch];
  end

  // A clear keeps the picks and every other tap at the stop, and never an
  // early lag. The magnitude is taken beside the subtraction, not after it,
  // because a clear pass cancels nothing.
  assign s3_kept = !s3_lag[8] && (s3_picked ||
                   ((s3_value != 32'd0) && (magnitude(s3_value) >= {4'd0, stop_level[s3_branch]})));
  assign s3_drop = s3_clear && !s3_kept;

  // Cancelled or cleared tap
  always_ff @(posedge clk_root) begin
    s4_branch    <= s3_branch;
    s4_write     <= s3_apply || s3_drop;
    s4_rank      <= s3_rank;
    s4_kept      <= s3_kept;
    s4_candidate <= s3_candidate;
    s4_lag       <= s3_lag;
    if (s3_drop)
      s4_value <= 32'd0;
    else
      s4_value <= {cancel_part(s3_value[31:16], s3_product_q), cancel_part(s3_value[15:0], s3_product_i)};
  end

  assign s4_magnitude = magnitude(s4_value);

  // Write-back and magnitude
  always_ff @(posedge clk_root) begin
    s5_branch    <= s4_branch;
    s5_lag       <= s4_lag;
    s5_value     <= s4_value;
    s5_magnitude <= s4_magnitude;
  end

  // ---- Memory ports ----

  // A pick is read back from the memory at the decision, two cycles before
  // the next pass needs it, so no copy of the best tap's value is kept.
  logic [1:0]      fetch;
  logic [1:0][8:0] fetch_lag;

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic write_here;

    assign write_here     = s5_write && (s5_branch == 1'(b));
    assign mem_enable[b]  = issue[b] || fetch[b] || write_here;
    assign mem_write[b]   = write_here;
    assign mem_address[b] = write_here ? s5_lag : fetch[b] ? fetch_lag[b] : issue_lag[b];
  end

  assign mem_write_data = s5_value;

  // ---- Rank queue ----

  // A rank pass reads a tap of lag 0 or later only while the queue has room
  // for every such read in flight, so a stall of the ranker never loses a
  // tap. Taps enter the queue as the clear leaves them, four cycles after
  // their read, so three entries keep one read every two cycles.
  logic [1:0]  rank_credit;
  logic [1:0]  rank_count;
  logic        rank_push;
  logic        rank_pop;
  logic [1:0]  push_slot;
  logic [39:0] push_entry;
  logic [39:0] rank_entry [QUEUE];

  assign rank_push  = s4_valid && s4_rank && !s4_lag[8];
  assign rank_pop   = rank_valid && rank_ready;
  assign push_slot  = rank_count - {1'b0, rank_pop};
  assign push_entry = {s4_lag[7:0], s4_value};

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      rank_credit <= 2'd0;
      rank_count  <= 2'd0;
    end else begin
      rank_credit <= rank_credit + {1'b0, |(issue & issue_push)} - {1'b0, rank_pop};
      rank_count  <= rank_count + {1'b0, rank_push} - {1'b0, rank_pop};
    end
  end

  for (genvar k = 0; k < QUEUE; k++) begin : g_queue
    localparam int NEXT = (k == QUEUE - 1) ? k : k + 1;

    logic entry_clock;
    logic shift_in;
    logic push_here;

    assign shift_in  = (k != QUEUE - 1) && rank_pop;
    assign push_here = rank_push && (push_slot == 2'(k));

    clock_gate u_entry_gate (
      .clk     (clk_root),
      .enable  (push_here || shift_in),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    logic [39:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= push_here ? push_entry : rank_entry[NEXT];
    end

    assign rank_entry[k] = stored;
  end

  assign rank_valid = rank_count != 2'd0;
  assign rank_index = {1'b0, rank_entry[0][39:32]};
  assign rank_value = rank_entry[0][31:0];

  // ---- Branch control ----

  logic [1:0] rank_start;
  logic [1:0] rank_end;

  assign rank_clear  = |rank_start;
  assign rank_finish = |rank_end;

  for (genvar b = 0; b < 2; b++) begin : g_branch
    logic        own_slot;
    logic        begin_here;
    logic        first;
    logic [1:0]  state;
    logic [1:0]  pass;
    logic [8:0]  address;
    logic [1:0]  wait_slots;
    logic [4:0]  pick_count;
    logic [8:0]  pick_lag;
    logic [31:0] pick_word;
    logic [1:0]  pick_load;
    logic [12:0] stop;
    logic [13:0] early_stop;
    logic [16:0] best_magnitude;
    logic [8:0]  best_lag;
    logic        best_update;
    logic        searching;
    logic        go_on;
    logic        decide;
    logic        take_pick;
    logic        finished;
    logic [7:0]  lag_held;
    logic        rank_room;
    logic        best_clock;
    logic        pick_clock;
    logic [PICKS-1:0]      picked_valid;
    logic [PICKS-1:0][8:0] picked_lag;
    logic [PICKS-1:0]      picked_hit;

    assign own_slot   = slot == 1'(b);
    assign begin_here = (state == STATE_IDLE) && start && (start_branch == 1'(b));
    assign rank_room  = (pass != PASS_RANK) || (rank_credit != 2'(QUEUE));
    assign issue[b]   = own_slot && (state == STATE_ISSUE) && rank_room;

    assign issue_apply[b]  = pass == PASS_APPLY;
    assign issue_rank[b]   = pass == PASS_RANK;
    assign issue_push[b]   = (pass == PASS_RANK) && !address[8];

    // The clear after the last pick is the ranking pass of a first estimate
    // and a pass of its own in a second estimate.
    assign issue_clear[b]  = (pass == PASS_RANK) || (pass == PASS_CLEAR);
    assign issue_lag[b]    = address;
    assign issue_offset[b] = {address[8], address} - {pick_lag[8], pick_lag};
    assign pick_value[b]   = pick_word;
    assign stop_level[b]   = stop;
    assign early_level[b]  = early_stop;
    assign ranking[b]      = (pass == PASS_RANK) && (state != STATE_IDLE);
    assign fetch[b]        = take_pick;
    assign fetch_lag[b]    = best_lag;

    for (genvar k = 0; k < PICKS; k++) begin : g_pick
      logic       entry_clock;
      logic [8:0] stored;

      clock_gate u_entry_gate (
        .clk     (clk_root),
        .enable  (take_pick && (pick_count == 5'(k))),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= best_lag;
      end

      assign picked_lag[k] = stored;
      assign picked_hit[k] = picked_valid[k] && (picked_lag[k] == address);
    end

    assign issue_picked[b] = |picked_hit;

    // The search pass only measures, and every apply pass finds the next
    // pick among the taps that it writes. Taps arrive in ascending lag
    // order, so a tie keeps the lower lag. An early lag below the early
    // stop never reaches this compare.
    assign best_update = s5_candidate && (s5_branch == 1'(b)) && (s5_magnitude > best_magnitude);
    assign searching   = (pass == PASS_SEARCH) || (pass == PASS_APPLY);
    assign go_on       = (pick_count != 5'(PICKS)) && (best_magnitude != 17'd0) &&
                         ((pass == PASS_SEARCH) || (best_magnitude >= {4'd0, stop}));
    assign decide      = own_slot && (state == STATE_DRAIN) && (wait_slots == 2'd0);
    assign take_pick   = decide && searching && go_on;

    assign rank_start[b] = own_slot && (state == STATE_RANK_WAIT) && rank_allow[b] && !ranking[1-b];
    assign rank_end[b]   = decide && (pass == PASS_RANK) && (rank_credit == 2'd0);

    always_ff @(posedge clk_root or negedge rst_root_n) begin
      if (!rst_root_n) begin
        state        <= STATE_IDLE;
        pass         <= PASS_SEARCH;
        first        <= 1'b0;
        address      <= FIRST_LAG;
        wait_slots   <= 2'd0;
        pick_count   <= 5'd0;
        pick_lag     <= 9'd0;
        pick_load    <= 2'd0;
        stop         <= 13'd0;
        early_stop   <= 14'd0;
        picked_valid <= '0;
        lag_held     <= 8'd0;
        finished     <= 1'b0;
      end else begin
        finished  <= 1'b0;
        pick_load <= {pick_load[0], take_pick};

        case (state)
          STATE_IDLE: begin
            if (begin_here) begin
              state        <= STATE_ISSUE;
              pass         <= PASS_SEARCH;
              first        <= start_first;
              address      <= FIRST_LAG;
              pick_count   <= 5'd0;
              early_stop   <= 14'd0;
              picked_valid <= '0;
              if (start_first)
                lag_held <= 8'd0;
            end
          end

          STATE_ISSUE: begin
            if (issue[b]) begin
              address <= address + 9'd1;
              if (address == LAST_LAG) begin
                state      <= STATE_DRAIN;
                wait_slots <= 2'd2;
              end
            end
          end

          STATE_DRAIN: begin
            // The last tap of a pass reaches the best-tap registers five
            // cycles after its read, so the decision waits three own slots.
            if (own_slot && wait_slots != 2'd0) begin
              wait_slots <= wait_slots - 2'd1;
            end else if (rank_end[b]) begin
              finished <= 1'b1;
              state    <= STATE_IDLE;
            end else if (take_pick) begin
              state      <= STATE_ISSUE;
              pass       <= PASS_APPLY;
              address    <= FIRST_LAG;
              pick_count <= pick_count + 5'd1;
              pick_lag   <= best_lag;
              picked_valid[pick_count] <= 1'b1;
              if (pass == PASS_SEARCH) begin
                stop       <= first ? 13'(best_magnitude >> FIRST_STOP_SHIFT) : 13'(best_magnitude >> SECOND_STOP_SHIFT);
                early_stop <= 14'(best_magnitude >> EARLY_STOP_SHIFT);
              end
            end else if (decide && searching) begin
              if (first) begin
                state <= STATE_RANK_WAIT;
              end else begin
                state   <= STATE_ISSUE;
                pass    <= PASS_CLEAR;
                address <= FIRST_LAG;
              end
            end else if (decide && pass == PASS_CLEAR) begin
              finished <= 1'b1;
              state    <= STATE_IDLE;
            end
          end

          default: begin
            if (rank_start[b]) begin
              state   <= STATE_ISSUE;
              pass    <= PASS_RANK;
              address <= FIRST_LAG;
            end
          end
        endcase

        // The last lag of 0 or later that a first estimate keeps. The
        // ranking pass reads in ascending lag order, so the last one wins.
        if (s4_valid && s4_rank && (s4_branch == 1'(b)) && !s4_lag[8] && s4_kept)
          lag_held <= s4_lag[7:0];
      end
    end

    // ---- Best tap ----

    // Cleared at every start and every pick, loaded by a larger tap
    clock_gate u_best_gate (
      .clk     (clk_root),
      .enable  (best_update || take_pick || begin_here),
      .scan_en (scan_en),
      .gclk    (best_clock)
    );

    always_ff @(posedge best_clock) begin
      best_magnitude <= best_update ? s5_magnitude : 17'd0;
      best_lag       <= s5_lag;
    end

    // The value of a pick, read back at the decision
    clock_gate u_pick_gate (
      .clk     (clk_root),
      .enable  (pick_load[1]),
      .scan_en (scan_en),
      .gclk    (pick_clock)
    );

    always_ff @(posedge pick_clock) begin
      pick_word <= mem_read_data[b];
    end

    assign done[b]     = finished;
    assign last_lag[b] = lag_held;
  end

endmodule
