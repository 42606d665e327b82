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
  input  logic             start_correction,
  input  logic [1:0]       rank_allow,
  output logic [1:0]       done,
  output logic [1:0][7:0]  last_lag,

  // first two early picks and window start
  output logic [1:0]       early_valid,
  output logic [1:0][8:0]  early_lag,
  output logic [1:0][31:0] early_value,
  output logic [1:0]       early2_valid,
  output logic [1:0][8:0]  early2_lag,
  output logic [1:0][31:0] early2_value,
  output logic [1:0][8:0]  window_start,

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

  // Lags run from -255 to 255 as 9-bit two's complement, which is also the
  // memory address. Address 256 is no lag, so it marks an empty pick.
  localparam int         BATCH             = 4;
  localparam int         APPLY_PASSES      = 10;
  localparam int         WIDE_PASSES       = 2;
  localparam int         GROUPS            = APPLY_PASSES - 1;
  localparam int         FIRST_PICKS       = 32;
  localparam int         FIRST_STOP_SHIFT  = 4;
  localparam int         LOW_STOP_SHIFT    = 5;
  localparam int         EARLY_STOP_SHIFT  = 3;
  localparam int         BATCH_SHIFT       = 2;
  localparam int         NARROW_EARLY_LAGS = 48;
  localparam int         SHIFT             = 8;
  localparam int         QUEUE             = 3;
  localparam logic [8:0] WIDE_FIRST_LAG    = 9'(-pn_tables_pkg::EARLY_LAGS);
  localparam logic [8:0] NARROW_FIRST_LAG  = 9'(-NARROW_EARLY_LAGS);
  localparam logic [8:0] LAST_LAG          = 9'd255;
  localparam logic [8:0] NO_LAG            = 9'h100;
  localparam logic [8:0] LAST_MERGE_READ   = 9'h1ff;
  localparam logic [8:0] CLEAN_START       = 9'd255;
  localparam logic [8:0] REACH_AFTER_EARLY = 9'd83;

  localparam logic [1:0] PASS_SEARCH = 2'd0;
  localparam logic [1:0] PASS_APPLY  = 2'd1;
  localparam logic [1:0] PASS_RANK   = 2'd2;
  localparam logic [1:0] PASS_MERGE  = 2'd3;

  localparam logic [1:0] STATE_IDLE      = 2'd0;
  localparam logic [1:0] STATE_ISSUE     = 2'd1;
  localparam logic [1:0] STATE_DRAIN     = 2'd2;
  localparam logic [1:0] STATE_RANK_WAIT = 2'd3;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'h7fff;
    else if (value < -18'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  function automatic logic [15:0] cancel_part(input logic [15:0] value, input logic signed [16:0] sidelobe);
    return saturate(18'($signed(value)) - 18'(sidelobe));
  endfunction

  function automatic logic [15:0] merge_part(input logic [15:0] value, input logic [15:0] correction);
    return saturate(18'($signed(value)) + 18'($signed(correction)));
  endfunction

  // The larger part plus half the smaller varies less with the phase than
  // |I| + |Q|, which the ranker keeps. Both sums are formed beside the
  // comparison, which then only selects.
  function automatic logic [16:0] magnitude(input logic [31:0] value);
    logic [16:0] part_i;
    logic [16:0] part_q;
    logic [16:0] sum_i;
    logic [16:0] sum_q;
    part_i = value[15] ? 17'd0 - {value[15], value[15:0]}  : {1'b0, value[15:0]};
    part_q = value[31] ? 17'd0 - {value[31], value[31:16]} : {1'b0, value[31:16]};
    sum_i  = part_i + (part_q >> 1);
    sum_q  = part_q + (part_i >> 1);
    return (part_i >= part_q) ? sum_i : sum_q;
  endfunction

  // From 340 lags after the first early pick p the window holds body k+1
  // through that path. The low byte of p is p + 256.
  function automatic logic beyond(input logic [8:0] lag, input logic bounded, input logic [7:0] early);
    return bounded && !lag[8] && ({1'b0, lag[7:0]} >= ({1'b0, early} + 9'd84));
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
  logic                    s1_merge;
  logic                    s1_add;
  logic                    s1_track;
  logic                    s1_picked;
  logic [8:0]              s1_lag;
  logic signed [6:0]       slot_factor [BATCH];
  logic signed [14:0]      s1_high_i [BATCH];
  logic signed [14:0]      s1_high_q [BATCH];
  logic signed [6:0]       s1_carry_i [BATCH];
  logic signed [6:0]       s1_carry_q [BATCH];

  logic                    s2_valid;
  logic                    s2_branch;
  logic                    s2_apply;
  logic                    s2_rank;
  logic                    s2_merge;
  logic                    s2_add;
  logic                    s2_track;
  logic                    s2_picked;
  logic [8:0]              s2_lag;
  logic signed [14:0]      s2_term_i [BATCH];
  logic signed [14:0]      s2_term_q [BATCH];

  logic                    s3_valid;
  logic                    s3_branch;
  logic                    s3_apply;
  logic                    s3_rank;
  logic                    s3_merge;
  logic                    s3_add;
  logic                    s3_track;
  logic                    s3_picked;
  logic [8:0]              s3_lag;
  logic signed [16:0]      s3_sum_i;
  logic signed [16:0]      s3_sum_q;
  logic [31:0]             s3_value;
  logic                    s3_kept;
  logic                    s3_drop;
  logic                    s3_inside;
  logic                    s3_low;
  logic [15:0]             s3_correction_i;
  logic [15:0]             s3_correction_q;

  logic                    s4_valid;
  logic                    s4_branch;
  logic                    s4_write;
  logic                    s4_rank;
  logic                    s4_kept;
  logic                    s4_track;
  logic                    s4_merge;
  logic                    s4_inside;
  logic [12:0]             s4_stop;
  logic                    s4_merge_kept;
  logic [8:0]              s4_lag;
  logic [31:0]             s4_value;

  logic                    s5_write;
  logic                    s5_track;
  logic                    s5_branch;
  logic [8:0]              s5_lag;
  logic signed [9:0]       s5_reach;
  logic [31:0]             s5_value;
  logic [16:0]             s5_magnitude;

  // per-branch state seen by the pipeline
  logic [1:0]              active;
  logic [1:0]              issue;
  logic [1:0]              issue_apply;
  logic [1:0]              issue_rank;
  logic [1:0]              issue_merge;
  logic [1:0]              issue_add;
  logic [1:0]              issue_track;
  logic [1:0]              issue_picked;
  logic [1:0]              issue_push;
  logic [1:0][8:0]         issue_lag;
  logic [1:0][16:0]        held_top;
  logic [1:0]              ranking;
  logic [1:0]              load;
  logic [1:0][BATCH-1:0][9:0]  load_offset;
  logic [1:0][BATCH-1:0][31:0] load_value;

  // ---- Batch context ----

  // The batch's table offsets and values swap between two register sets
  // every cycle while a branch is active, so the table and the products read
  // registers with no branch select in front. The other set feeds the table
  // a cycle ahead of the read, and the slot set the products in the cycle of
  // the read. A decision loads the other set.
  logic                         context_clock;
  logic [BATCH-1:0][9:0]        slot_offset;
  logic [BATCH-1:0][9:0]        other_offset;
  logic [BATCH-1:0][31:0]       slot_value;
  logic [BATCH-1:0][31:0]       other_value;

  clock_gate u_context_gate (
    .clk     (clk_root),
    .enable  (|active),
    .scan_en (scan_en),
    .gclk    (context_clock)
  );

  always_ff @(posedge context_clock or negedge rst_root_n) begin
    if (!rst_root_n) begin
      slot_offset  <= '0;
      other_offset <= '0;
      slot_value   <= '0;
      other_value  <= '0;
    end else begin
      slot_offset <= other_offset;
      slot_value  <= other_value;
      if (load[slot]) begin
        other_offset <= load_offset[slot];
        other_value  <= load_value[slot];
      end else begin
        for (int k = 0; k < BATCH; k++)
          other_offset[k] <= slot_offset[k] + 10'(|issue);
        other_value <= slot_value;
      end
    end
  end

  // ---- Stages ----

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_write <= 1'b0;
      s5_track <= 1'b0;
    end else begin
      s1_valid <= |issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_write <= s4_valid && s4_write;
      s5_track <= s4_valid && s4_track;
    end
  end

  // The table is read a cycle before the memory, from the other register
  // set, which then holds the offsets of the branch that reads next. That
  // branch's pass and lag are settled by then, because they change only
  // after its own slot. A target lag before 0 correlates the header's last
  // chips, so it takes the early table. Bit 8 of the lag is its sign.
  always_ff @(posedge clk_root) begin
    for (int k = 0; k < BATCH; k++) begin
      if (!issue_apply[!slot])
        slot_factor[k] <= 7'sd0;
      else if (issue_lag[!slot][8])
        slot_factor[k] <= sidelobe_pkg::early_sidelobe(other_offset[k]);
      else
        slot_factor[k] <= sidelobe_pkg::sidelobe(other_offset[k]);
    end
  end

  // Read
  always_ff @(posedge clk_root) begin
    s1_branch <= slot;
    s1_apply  <= issue_apply[slot];
    s1_rank   <= issue_rank[slot];
    s1_merge  <= issue_merge[slot];
    s1_add    <= issue_add[slot];
    s1_track  <= issue_track[slot];
    s1_picked <= issue_picked[slot];
    s1_lag    <= issue_lag[slot];
  end

  // Products, each shifted on its own, while the macro reads. Each product
  // takes two cycles, because one 7 by 16 bit product with its shift misses
  // the period. The factor times the high byte of the tap is exact after
  // the shift, and the low byte adds only its carry.
  for (genvar k = 0; k < BATCH; k++) begin : g_product
    logic signed [14:0] high_i;
    logic signed [14:0] high_q;
    logic signed [14:0] low_i;
    logic signed [14:0] low_q;

    assign high_i = slot_factor[k] * $signed(slot_value[k][15:8]);
    assign high_q = slot_factor[k] * $signed(slot_value[k][31:24]);
    assign low_i  = slot_factor[k] * $signed({1'b0, slot_value[k][7:0]});
    assign low_q  = slot_factor[k] * $signed({1'b0, slot_value[k][23:16]});

    always_ff @(posedge clk_root) begin
      s1_high_i[k]  <= high_i;
      s1_high_q[k]  <= high_q;
      s1_carry_i[k] <= 7'(low_i >>> SHIFT);
      s1_carry_q[k] <= 7'(low_q >>> SHIFT);
    end

    always_ff @(posedge clk_root) begin
      s2_term_i[k] <= s1_high_i[k] + 15'(s1_carry_i[k]);
      s2_term_q[k] <= s1_high_q[k] + 15'(s1_carry_q[k]);
    end
  end

  always_ff @(posedge clk_root) begin
    s2_branch <= s1_branch;
    s2_apply  <= s1_apply;
    s2_rank   <= s1_rank;
    s2_merge  <= s1_merge;
    s2_add    <= s1_add;
    s2_track  <= s1_track;
    s2_picked <= s1_picked;
    s2_lag    <= s1_lag;
  end

  // Sidelobe sums, beside the registered read data
  always_ff @(posedge clk_root) begin
    s3_branch <= s2_branch;
    s3_apply  <= s2_apply;
    s3_rank   <= s2_rank;
    s3_merge  <= s2_merge;
    s3_add    <= s2_add;
    s3_track  <= s2_track;
    s3_picked <= s2_picked;
    s3_lag    <= s2_lag;
    s3_sum_i  <= (17'(s2_term_i[0]) + 17'(s2_term_i[1])) + (17'(s2_term_i[2]) + 17'(s2_term_i[3]));
    s3_sum_q  <= (17'(s2_term_q[0]) + 17'(s2_term_q[1])) + (17'(s2_term_q[2]) + 17'(s2_term_q[3]));
    s3_value  <= mem_read_data[s2_branch];
  end

  // The ranking pass of a first cancellation keeps only its picks from lag 0
  // on, and clears the early lags that it reads.
  assign s3_kept = !s3_lag[8] && s3_picked;
  assign s3_drop = s3_rank && !s3_kept;

  // Merge bound W2 and stop. A lag that the first estimate holds keeps the
  // low stop, unless the branch made an early pick. Its first read sits in
  // s5 while the correction is in s3.
  assign s3_inside = !early_valid[s3_branch] || ({1'b0, s3_lag[7:0]} < window_start[s3_branch]);
  assign s3_low    = !early_valid[s3_branch] && (s5_value != 32'd0);

  // A merge reads lag d and then its correction at 256 + d in the next own
  // slot. The first read passes through unchanged, so it sits in s5 when the
  // correction reaches s3.
  assign s3_correction_i = s3_add ? s3_value[15:0]  : 16'd0;
  assign s3_correction_q = s3_add ? s3_value[31:16] : 16'd0;

  // Cancelled, cleared or merged tap
  always_ff @(posedge clk_root) begin
    s4_branch <= s3_branch;
    s4_write  <= s3_apply || s3_drop || s3_merge;
    s4_rank   <= s3_rank;
    s4_kept   <= s3_kept;
    s4_track  <= s3_track && !s3_picked;
    s4_merge  <= s3_merge;
    s4_inside <= s3_inside;
    s4_stop   <= s3_low ? 13'(held_top[s3_branch] >> LOW_STOP_SHIFT) : 13'(held_top[s3_branch] >> FIRST_STOP_SHIFT);
    s4_lag    <= s3_merge ? {1'b0, s3_lag[7:0]} : s3_lag;
    if (s3_drop)
      s4_value <= 32'd0;
    else if (s3_merge)
      s4_value <= {merge_part(s5_value[31:16], s3_correction_q), merge_part(s5_value[15:0], s3_correction_i)};
    else
      s4_value <= {cancel_part(s3_value[31:16], s3_sum_q), cancel_part(s3_value[15:0], s3_sum_i)};
  end

  // Merged tap at its stop and inside the bound
  assign s4_merge_kept = (s4_value != 32'd0) && (magnitude(s4_value) >= {4'd0, s4_stop}) && s4_inside;

  // Write-back and magnitude
  always_ff @(posedge clk_root) begin
    s5_branch    <= s4_branch;
    s5_lag       <= s4_lag;
    s5_reach     <= $signed({s4_lag[8], s4_lag}) + 10'sd339;
    s5_magnitude <= magnitude(s4_value);
    if (s4_merge && !s4_merge_kept)
      s5_value <= 32'd0;
    else
      s5_value <= s4_value;
  end

  // ---- Memory ports ----

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic write_here;

    assign write_here     = s5_write && (s5_branch == 1'(b));
    assign mem_enable[b]  = issue[b] || write_here;
    assign mem_write[b]   = write_here;
    assign mem_address[b] = write_here ? s5_lag : issue_lag[b];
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
    logic        correction;
    logic        lowered;
    logic        lower;
    logic        last_issue;
    logic [5:0]  room;
    logic [2:0]  room_used;
    logic [1:0]  state;
    logic [1:0]  pass;
    logic [3:0]  apply_count;
    logic [8:0]  address;
    logic [1:0]  wait_slots;
    logic [16:0] top;
    logic [12:0] stop;
    logic [13:0] early_stop;
    logic        offer;
    logic        early_reach;
    logic [8:0]  last_pick;
    logic [8:0]  next_last_pick;
    logic        searching;
    logic        go_on;
    logic        decide;
    logic        take_batch;
    logic        finished;
    logic [7:0]  lag_held;
    logic        rank_room;
    logic        batch_clock;
    logic        early_clock;
    logic        early_take;
    logic [8:0]  next_first_lag;

    logic [BATCH-1:0][8:0]  tracked_lag;
    logic [BATCH-1:0][31:0] tracked_value;
    logic [BATCH-1:0][16:0] tracked_magnitude;
    logic [BATCH-1:0]       member;
    logic [BATCH-1:0]       within_room;
    logic [BATCH-1:0]       early_entry;
    logic [BATCH-1:0][2:0]  ahead;
    logic [BATCH-1:0]       early_member;
    logic [BATCH-1:0][8:0]  batch_lag;
    logic [BATCH-1:0]       batch_hit;
    logic [GROUPS-1:0]      group_hit;
    logic [8:0]             early_pick_lag;
    logic [31:0]            early_pick_value;
    logic                   early_held;
    logic [8:0]             early_held_lag;
    logic [31:0]            early_held_value;
    logic                   early2_take;
    logic                   early2_held;
    logic                   early2_clock;
    logic [8:0]             early2_held_lag;
    logic [31:0]            early2_held_value;
    logic                   earliest_clock;
    logic [7:0]             earliest;
    logic [8:0]             window_reach;
    logic [8:0]             window_floor;
    logic [8:0]             window_next;
    logic [8:0]             window;

    assign own_slot   = slot == 1'(b);
    assign last_issue = (pass == PASS_MERGE) ? (address == LAST_MERGE_READ) : (address == LAST_LAG);
    assign begin_here = (state == STATE_IDLE) && start && (start_branch == 1'(b));
    assign rank_room  = (pass != PASS_RANK) || (rank_credit != 2'(QUEUE));
    assign issue[b]   = own_slot && (state == STATE_ISSUE) && rank_room;
    assign active[b]  = state != STATE_IDLE;

    assign issue_apply[b]  = pass == PASS_APPLY;
    assign issue_rank[b]   = pass == PASS_RANK;
    assign issue_track[b]  = (pass == PASS_SEARCH) || (pass == PASS_APPLY);
    assign issue_push[b]   = (pass == PASS_RANK) && !address[8];
    assign issue_merge[b]  = (pass == PASS_MERGE) && address[8];
    assign issue_add[b]    = (pass == PASS_MERGE) && address[8] && correction;
    assign issue_lag[b]    = address;
    assign ranking[b]      = (pass == PASS_RANK) && (state != STATE_IDLE);

    // Stops
    assign stop          = (first && !lowered) ? 13'(top >> FIRST_STOP_SHIFT) : 13'(top >> LOW_STOP_SHIFT);
    assign early_stop    = 14'(top >> EARLY_STOP_SHIFT);
    assign held_top[b]   = top;

    // ---- Picked lags ----

    // The current batch stays in batch_lag, and each earlier batch is copied
    // to its own group of the list at the decision that replaces it. Group 0
    // holds the single pick of the search pass.
    for (genvar k = 0; k < BATCH; k++) begin : g_batch_hit
      assign batch_hit[k] = batch_lag[k] == address;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int SIZE = (g == 0) ? 1 : BATCH;

      logic                 group_clock;
      logic [SIZE-1:0][8:0] stored;
      logic [SIZE-1:0]      match;

      clock_gate u_group_gate (
        .clk     (clk_root),
        .enable  (take_batch && (pass == PASS_APPLY) && (apply_count == 4'(g + 1))),
        .scan_en (scan_en),
        .gclk    (group_clock)
      );

      always_ff @(posedge group_clock) begin
        stored <= batch_lag[SIZE-1:0];
      end

      for (genvar k = 0; k < SIZE; k++) begin : g_entry
        assign match[k] = stored[k] == address;
      end

      assign group_hit[g] = (apply_count > 4'(g + 1)) && |match;
    end

    assign issue_picked[b] = |batch_hit || |group_hit;

    // ---- Next batch ----

    // The search pass and every apply pass offer the taps that they read,
    // less the picks. Taps before lag 0 need the early stop, and in an apply
    // pass no pick 340 lags or more after them, since body k reaches them
    // through such a path. The search pass ignores these rules and the
    // channel bound, because the main tap is its largest tap anywhere.
    assign early_reach = !s5_lag[8] || (pass != PASS_APPLY) ||
                         (s5_reach >= $signed({last_pick[8], last_pick}));
    assign offer = s5_track && (s5_branch == 1'(b)) && (s5_magnitude != 17'd0) &&
                   (s5_magnitude >= {4'd0, stop}) &&
                   (!s5_lag[8] || (s5_magnitude >= {3'd0, early_stop})) && early_reach &&
                   !beyond(s5_lag, early_held && (pass == PASS_APPLY), early_held_lag[7:0]);

    pick_tracker u_tracker (
      .clk_root        (clk_root),
      .scan_en         (scan_en),
      .clear           (begin_here || take_batch),
      .offer           (offer),
      .offer_lag       (s5_lag),
      .offer_value     (s5_value),
      .offer_magnitude (s5_magnitude),
      .lag             (tracked_lag),
      .value           (tracked_value),
      .magnitude       (tracked_magnitude)
    );

    // The search pass hands on its largest tap alone, and an apply pass every
    // tracked tap within a quarter of the largest. Those form a head of the
    // tracker, which is sorted. A lag before 0 joins only as the largest,
    // because the sidelobes of its batch mates can lift it.
    //
    // Picks from lag 0 on stop at FIRST_PICKS. Every entry ahead of a member
    // is a member unless it is an early lag, so the count of picks ahead of
    // entry k needs only the sign bits and runs beside the magnitude compare.
    for (genvar k = 0; k < BATCH; k++) begin : g_room
      assign early_entry[k] = tracked_lag[k][8];
      assign within_room[k] = early_entry[k] || ({3'd0, ahead[k]} < room);
    end

    always_comb begin
      ahead[0] = 3'd0;
      for (int k = 1; k < BATCH; k++)
        ahead[k] = ahead[k-1] + {2'd0, !early_entry[k-1]};
    end

    assign member[0] = (tracked_magnitude[0] != 17'd0) && within_room[0];

    for (genvar k = 1; k < BATCH; k++) begin : g_member
      assign member[k] = (pass == PASS_APPLY) && (tracked_magnitude[k] != 17'd0) && !tracked_lag[k][8] &&
                         (tracked_magnitude[k] >= (tracked_magnitude[0] >> BATCH_SHIFT)) && within_room[k];
    end

    always_comb begin
      room_used = 3'd0;
      for (int k = 0; k < BATCH; k++)
        room_used = room_used + {2'd0, member[k] && !early_entry[k]};
    end

    // Last picked lag
    always_comb begin
      next_last_pick = last_pick;
      for (int k = 0; k < BATCH; k++) begin
        if (member[k] && ($signed(tracked_lag[k]) > $signed(next_last_pick)))
          next_last_pick = tracked_lag[k];
      end
    end

    always_ff @(posedge clk_root or negedge rst_root_n) begin
      if (!rst_root_n)
        last_pick <= NO_LAG;
      else if (begin_here)
        last_pick <= NO_LAG;
      else if (take_batch)
        last_pick <= next_last_pick;
    end

    assign next_first_lag = (apply_count < 4'(WIDE_PASSES)) ? WIDE_FIRST_LAG : NARROW_FIRST_LAG;

    for (genvar k = 0; k < BATCH; k++) begin : g_load
      assign load_offset[b][k]  = {next_first_lag[8], next_first_lag} - {tracked_lag[k][8], tracked_lag[k]};
      assign load_value[b][k]   = member[k] ? tracked_value[k] : 32'd0;
      assign early_member[k]    = member[k] && tracked_lag[k][8];
    end

    // The first apply pass that leaves no candidate at all is followed by
    // one pass with an empty batch at the low stop. A batch that the pick
    // limit empties ends the cancellation instead.
    assign searching  = (pass == PASS_SEARCH) || (pass == PASS_APPLY);
    assign lower      = (pass == PASS_APPLY) && !lowered && (tracked_magnitude[0] == 17'd0);
    assign go_on      = (member[0] || lower) &&
                        ((pass == PASS_SEARCH) || (apply_count != 4'(APPLY_PASSES)));
    assign decide     = own_slot && (state == STATE_DRAIN) && (wait_slots == 2'd0);
    assign take_batch = decide && searching && go_on;
    assign load[b]    = take_batch;

    assign rank_start[b] = own_slot && (state == STATE_RANK_WAIT) && rank_allow[b] && !ranking[1-b];
    assign rank_end[b]   = decide && (pass == PASS_RANK) && (rank_credit == 2'd0);

    // Batch lags
    clock_gate u_batch_gate (
      .clk     (clk_root),
      .enable  (begin_here || take_batch),
      .scan_en (scan_en),
      .gclk    (batch_clock)
    );

    always_ff @(posedge batch_clock or negedge rst_root_n) begin
      if (!rst_root_n) begin
        batch_lag <= {BATCH{NO_LAG}};
      end else begin
        for (int k = 0; k < BATCH; k++)
          batch_lag[k] <= (member[k] && !begin_here) ? tracked_lag[k] : NO_LAG;
      end
    end

    // ---- Sequence ----

    always_ff @(posedge clk_root or negedge rst_root_n) begin
      if (!rst_root_n) begin
        state       <= STATE_IDLE;
        pass        <= PASS_SEARCH;
        first       <= 1'b0;
        address     <= WIDE_FIRST_LAG;
        wait_slots  <= 2'd0;
        apply_count <= 4'd0;
        top         <= 17'd0;
        lag_held    <= 8'd0;
        finished    <= 1'b0;
        correction  <= 1'b0;
        lowered     <= 1'b0;
        room        <= 6'(FIRST_PICKS);
      end else begin
        finished <= 1'b0;

        case (state)
          STATE_IDLE: begin
            // A second cancellation is the merge, which keeps the top of
            // the first.
            if (begin_here) begin
              state       <= STATE_ISSUE;
              first       <= start_first;
              correction  <= start_correction;
              apply_count <= 4'd0;
              lowered     <= 1'b0;
              room        <= 6'(FIRST_PICKS);
              if (start_first) begin
                pass     <= PASS_SEARCH;
                address  <= WIDE_FIRST_LAG;
                top      <= 17'd0;
                lag_held <= 8'd0;
              end else begin
                pass    <= PASS_MERGE;
                address <= 9'd0;
              end
            end
          end

          STATE_ISSUE: begin
            // A merge reads d and 256 + d in turn
            if (issue[b]) begin
              if (pass != PASS_MERGE)
                address <= address + 9'd1;
              else if (address[8])
                address <= {1'b0, address[7:0] + 8'd1};
              else
                address <= {1'b1, address[7:0]};
              if (last_issue) begin
                state      <= STATE_DRAIN;
                wait_slots <= 2'd2;
              end
            end
          end

          STATE_DRAIN: begin
            // The last tap of a pass reaches the tracker five cycles after
            // its read, so the decision waits three own slots.
            if (own_slot && wait_slots != 2'd0) begin
              wait_slots <= wait_slots - 2'd1;
            end else if (rank_end[b]) begin
              finished <= 1'b1;
              state    <= STATE_IDLE;
            end else if (take_batch) begin
              state       <= STATE_ISSUE;
              pass        <= PASS_APPLY;
              address     <= next_first_lag;
              apply_count <= apply_count + 4'd1;
              room        <= room - {3'd0, room_used};
              if (lower)
                lowered <= 1'b1;
              if (pass == PASS_SEARCH)
                top <= tracked_magnitude[0];
            end else if (decide && searching) begin
              state <= STATE_RANK_WAIT;
            end else if (decide && pass == PASS_MERGE) begin
              finished <= 1'b1;
              state    <= STATE_IDLE;
            end
          end

          default: begin
            if (rank_start[b]) begin
              state   <= STATE_ISSUE;
              pass    <= PASS_RANK;
              address <= NARROW_FIRST_LAG;
            end
          end
        endcase

        // The last pick of lag 0 or later. The ranking pass reads in
        // ascending lag order, so the last one wins.
        if (s4_valid && s4_rank && (s4_branch == 1'(b)) && !s4_lag[8] && s4_kept)
          lag_held <= s4_lag[7:0];
      end
    end

    // ---- Early picks ----

    // The first two picks before lag 0 of a first estimate, in the order in
    // which they are applied, each with its batch value. The first bounds the
    // channel from the pass that applies it. Only the largest member of a
    // batch can lie before lag 0, so a batch holds at most one.
    always_comb begin
      early_pick_lag   = tracked_lag[BATCH-1];
      early_pick_value = tracked_value[BATCH-1];
      for (int k = BATCH - 2; k >= 0; k--) begin
        if (early_member[k]) begin
          early_pick_lag   = tracked_lag[k];
          early_pick_value = tracked_value[k];
        end
      end
    end

    assign early_take  = take_batch && first && !early_held && |early_member;
    assign early2_take = take_batch && first && early_held && !early2_held && |early_member;

    always_ff @(posedge clk_root or negedge rst_root_n) begin
      if (!rst_root_n) begin
        early_held  <= 1'b0;
        early2_held <= 1'b0;
      end else if (begin_here && start_first) begin
        early_held  <= 1'b0;
        early2_held <= 1'b0;
      end else begin
        if (early_take)
          early_held <= 1'b1;
        if (early2_take)
          early2_held <= 1'b1;
      end
    end

    clock_gate u_early_gate (
      .clk     (clk_root),
      .enable  (early_take),
      .scan_en (scan_en),
      .gclk    (early_clock)
    );

    always_ff @(posedge early_clock or negedge rst_root_n) begin
      if (!rst_root_n) begin
        early_held_lag   <= 9'd0;
        early_held_value <= 32'd0;
      end else begin
        early_held_lag   <= early_pick_lag;
        early_held_value <= early_pick_value;
      end
    end

    clock_gate u_early2_gate (
      .clk     (clk_root),
      .enable  (early2_take),
      .scan_en (scan_en),
      .gclk    (early2_clock)
    );

    always_ff @(posedge early2_clock or negedge rst_root_n) begin
      if (!rst_root_n) begin
        early2_held_lag   <= 9'd0;
        early2_held_value <= 32'd0;
      end else begin
        early2_held_lag   <= early_pick_lag;
        early2_held_value <= early_pick_value;
      end
    end

    // Earlier of the two picks as q + 256, which is its low byte
    clock_gate u_earliest_gate (
      .clk     (clk_root),
      .enable  (early_take || early2_take),
      .scan_en (scan_en),
      .gclk    (earliest_clock)
    );

    always_ff @(posedge earliest_clock or negedge rst_root_n) begin
      if (!rst_root_n)
        earliest <= 8'd0;
      else if (!early_held || (early_pick_lag[7:0] < earliest))
        earliest <= early_pick_lag[7:0];
    end

    // ---- Window start ----

    // W2 = min(q + 339, max(q + 256, d_last + 1)) after an early pick q, set
    // when the ranking pass ends and d_last is final
    assign window_reach = {1'b0, earliest} + REACH_AFTER_EARLY;
    assign window_floor = (earliest > lag_held) ? {1'b0, earliest} : {1'b0, lag_held} + 9'd1;
    assign window_next  = !early_held ? CLEAN_START : ((window_floor > window_reach) ? window_reach : window_floor);

    always_ff @(posedge clk_root or negedge rst_root_n) begin
      if (!rst_root_n)
        window <= CLEAN_START;
      else if (rank_end[b])
        window <= window_next;
    end

    assign early_valid[b]  = early_held;
    assign early_lag[b]    = early_held_lag;
    assign early_value[b]  = early_held_value;
    assign early2_valid[b] = early2_held;
    assign early2_lag[b]   = early2_held_lag;
    assign early2_value[b] = early2_held_value;
    assign window_start[b] = window;
    assign done[b]         = finished;
    assign last_lag[b]     = lag_held;
  end

endmodule
