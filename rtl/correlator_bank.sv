// -----------------------------------------------------------------------------
// correlator_bank.sv
// Channel estimates and tail rebuilds on the lane array
// -----------------------------------------------------------------------------

module correlator_bank #(
  parameter int LANES = 32
) (
  input  logic        clk_root,
  input  logic        rst_root_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  phase,
  // verilator lint_on UNUSEDSIGNAL

  // command
  input  logic        cmd_start,
  input  logic [1:0]  cmd_kind,
  input  logic [1:0]  cmd_mode,
  input  logic        cmd_branch,
  input  logic        cmd_first,
  output logic        busy,

  // broadcast samples
  input  logic [55:0] fb_word,
  input  logic [55:0] fb_prefetch,
  input  logic        bc_valid,
  input  logic [1:0]  bc_sel,

  // rebuild results
  output logic        res_valid,
  input  logic        res_ready,
  output logic [9:0]  res_index,
  output logic [15:0] res_i,
  output logic [15:0] res_q,
  output logic [8:0]  res_last_lag,

  // sidelobe cancellation
  input  logic        cancel_start,
  input  logic        cancel_branch,
  input  logic        cancel_first,
  input  logic        cancel_correction,
  input  logic [1:0]  cancel_rank_allow,
  output logic [1:0]  cancel_done,
  output logic [1:0]       early_valid,
  output logic [1:0][8:0]  early_lag,
  output logic [1:0][31:0] early_value,
  output logic [1:0]       early2_valid,
  output logic [1:0][8:0]  early2_lag,
  output logic [1:0][31:0] early2_value,
  output logic [1:0][8:0]  window_start,

  // response send
  input  logic        resp_rd_en,
  input  logic        resp_rd_branch,
  input  logic [8:0]  resp_rd_addr,
  output logic [31:0] resp_rd_data,

  // ranked list
  input  logic [4:0]  rank_rd_addr,
  output logic        rank_rd_valid,
  output logic [9:0]  rank_rd_index,
  output logic [31:0] rank_rd_value,
  output logic        rank_done,

  // figures
  output logic [15:0] estimate_cycles,
  output logic [7:0]  estimate_rounds
);

  // ---- Package constants ----

  // Copied by scope, because Icarus binds no wildcard import in a file that is
  // read before the package.
  localparam logic [1:0] MODE_PN595   = pn_tables_pkg::MODE_PN595;
  localparam logic [1:0] MODE_PN945   = pn_tables_pkg::MODE_PN945;
  localparam int         TAPS_SHORT   = pn_tables_pkg::TAPS_SHORT;
  localparam int         TAPS_LONG    = pn_tables_pkg::TAPS_LONG;
  localparam int         LINEAR_CHIPS = pn_tables_pkg::LINEAR_CHIPS;
  localparam int         EARLY_LAGS   = pn_tables_pkg::EARLY_LAGS;

  localparam int         GROUPS     = (LANES + 7) / 8;
  localparam logic [9:0] LANE_COUNT = 10'(LANES);

  localparam logic [1:0] KIND_CYCLIC     = 2'd0;
  localparam logic [1:0] KIND_LINEAR     = 2'd1;
  localparam logic [1:0] KIND_REBUILD    = 2'd2;
  localparam logic [1:0] KIND_CORRECTION = 2'd3;

  // A correction estimate runs its rounds from the highest lags down to 0.
  localparam int         CORRECTION_ROUNDS = (TAPS_SHORT + LANES - 1) / LANES;
  localparam logic [9:0] CORRECTION_TOP    = 10'((CORRECTION_ROUNDS - 1) * LANES);

  // ---- Command ----

  logic       start;
  logic       start_rebuild;
  logic       start_linear;
  logic       start_correction;
  logic       pass_rebuild;
  logic       pass_first;
  logic       pass_branch;
  logic       rebuild_next;

  assign start            = cmd_start && !busy;
  assign start_rebuild    = (cmd_kind == KIND_REBUILD);
  assign start_linear     = (cmd_kind == KIND_LINEAR);
  assign start_correction = (cmd_kind == KIND_CORRECTION);
  assign rebuild_next     = start ? start_rebuild : pass_rebuild;

  // The groups hold copies of pass_rebuild and the lane pipeline below. These
  // are kept too, or synthesis may move the bank's loads onto a far group's copy.
  (* keep *)
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      pass_rebuild <= 1'b0;
      pass_first   <= 1'b0;
      pass_branch  <= 1'b0;
    end else if (start) begin
      pass_rebuild <= start_rebuild;
      pass_first   <= cmd_first;
      pass_branch  <= cmd_branch;
    end
  end

  // ---- Pass constants ----

  function automatic logic [9:0] tap_count(input logic [1:0] mode);
    return (mode == MODE_PN945) ? 10'(TAPS_LONG) : 10'(TAPS_SHORT);
  endfunction

  // The pass keeps only its kind and length. Every pass constant below is
  // decoded from them, since synthesis would merge the equal bits of
  // registered constants anyway.
  logic       pass_linear;
  logic       pass_correction;
  logic       pass_long;
  logic       pass_clock;

  clock_gate u_pass_gate (
    .clk     (clk_root),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (pass_clock)
  );

  always_ff @(posedge pass_clock or negedge rst_root_n) begin
    if (!rst_root_n) begin
      pass_linear     <= 1'b0;
      pass_correction <= 1'b0;
      pass_long       <= 1'b0;
    end else begin
      pass_linear     <= start_linear;
      pass_correction <= start_correction;
      pass_long       <= (cmd_mode == MODE_PN945);
    end
  end

  logic [9:0] tap_total;
  logic [9:0] lag_total;
  logic [9:0] valid_taps;
  logic [9:0] pass_length;
  logic [9:0] round_last;
  logic [9:0] round_reload;
  logic       half_shift;
  logic [9:0] preload_low;
  logic [9:0] preload_high;

  // A linear estimate also computes the early lags -EARLY_LAGS..-1, so its
  // lanes see lag index e = d + EARLY_LAGS, up to 510.
  assign tap_total = pass_long ? 10'(TAPS_LONG) : 10'(TAPS_SHORT);
  assign lag_total = pass_linear ? 10'(TAPS_SHORT + EARLY_LAGS) : tap_total;

  always_comb begin
    if (pass_rebuild) begin
      valid_taps   = tap_total;
      pass_length  = tap_total;
      half_shift   = 1'b0;
      preload_low  = 10'd1;
      preload_high = LANE_COUNT;
    end else if (pass_linear) begin
      valid_taps   = lag_total;
      pass_length  = 10'(LINEAR_CHIPS) + LANE_COUNT - 10'd1;
      half_shift   = 1'b0;
      preload_low  = 10'd1023;
      preload_high = 10'd0;
    end else if (pass_correction) begin
      valid_taps   = tap_total;
      pass_length  = tap_total;
      half_shift   = 1'b0;
      preload_low  = 10'd1;
      preload_high = LANE_COUNT;
    end else begin
      valid_taps   = tap_total - 10'd1;
      pass_length  = tap_total - 10'd1;
      half_shift   = pass_long;
      preload_low  = tap_total - LANE_COUNT - LANE_COUNT;
      preload_high = tap_total - LANE_COUNT - 10'd1;
    end
  end

  assign round_last   = pass_length - 10'd1;
  assign round_reload = pass_length - 10'd2;

  // ---- Rounds ----

  // The index flags are registered from the next index, so each one equals
  // its compare on step_index in every cycle and leaves the bank from a flop.
  // The early rounds of a linear estimate come first, from e = 0, on the
  // header's last LINEAR_CHIPS chips. Their last round, flagged by early_last,
  // drops its lanes from e = EARLY_LAGS on, since those lanes still read the
  // early window, and the main rounds go on from e = EARLY_LAGS.
  // A correction estimate counts its rounds down, so that each round's chips
  // lead the next round's first chips through the preload chain.
  logic       step;
  logic       estimate_step;
  logic       step_first;
  logic       step_last;
  logic       step_reload;
  logic       step_preload;
  logic       first_round;
  logic       last_round;
  logic       early_round;
  logic       early_last;
  logic [9:0] step_index;
  logic [9:0] index_next;
  logic [9:0] round_base;
  logic [9:0] round_end;
  logic [9:0] round_left;
  logic [9:0] capture_base;
  logic [5:0] capture_count;
  logic       lanes_done;
  logic [2:0] tap_pipe;

  assign estimate_step = busy && !pass_rebuild && !lanes_done && bc_valid;
  assign step          = pass_rebuild ? tap_pipe[2] : estimate_step;
  assign last_round    = pass_correction ? (round_base == 10'd0) : (round_base + LANE_COUNT >= lag_total);
  assign round_end     = early_round ? 10'(EARLY_LAGS) : lag_total;
  assign round_left    = round_end - round_base;

  always_comb begin
    if (start)
      index_next = 10'd0;
    else if (step && step_last)
      index_next = 10'd0;
    else if (step)
      index_next = step_index + 10'd1;
    else
      index_next = step_index;
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      step_index   <= 10'd0;
      step_first   <= 1'b1;
      step_last    <= 1'b0;
      step_reload  <= 1'b0;
      step_preload <= 1'b0;
    end else begin
      step_index   <= index_next;
      step_first   <= (index_next == 10'd0);
      step_last    <= !start && (index_next == round_last);
      step_reload  <= !start && (index_next == round_reload);
      step_preload <= !start && (index_next >= preload_low) && (index_next <= preload_high);
    end
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      round_base    <= 10'd0;
      capture_base  <= 10'd0;
      capture_count <= 6'd0;
      first_round   <= 1'b1;
      early_round   <= 1'b0;
      early_last    <= 1'b0;
      lanes_done    <= 1'b0;
    end else if (start) begin
      round_base  <= start_correction ? CORRECTION_TOP : 10'd0;
      first_round <= 1'b1;
      early_round <= start_linear;
      early_last  <= 1'b0;
      lanes_done  <= 1'b0;
    end else if (step && step_last) begin
      if (early_last)
        round_base <= 10'(EARLY_LAGS);
      else if (pass_correction)
        round_base <= round_base - LANE_COUNT;
      else
        round_base <= round_base + LANE_COUNT;
      capture_base  <= round_base;
      capture_count <= (round_left > LANE_COUNT) ? 6'(LANES) : round_left[5:0];
      first_round   <= 1'b0;
      early_round   <= early_round && !early_last;
      early_last    <= early_round && !early_last && (round_base >= 10'(EARLY_LAGS - 2 * LANES));
      lanes_done    <= last_round;
    end
  end

  // ---- Rebuild tap reads ----

  // Taps go out from d = D - 1 down to 0, so the chips of the next round
  // pass through the chains early in the current one. The last read of a
  // round waits until the previous round's results have all left the lanes.
  // A cyclic rebuild reads its first tap only once the ranking of its
  // estimate has ended, which holds PN420 and PN945 to their measured cycle
  // figures. A PN595 rebuild must not wait, because ranking B can run then.
  logic       read_active;
  logic       read_ranked;
  logic       read_issue;
  logic [9:0] read_address;
  logic [9:0] read_base;
  logic [5:0] results_left;

  assign read_issue = read_active && (rank_done || !read_ranked) && !(read_address == 10'd0 && results_left != 6'd0);

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      read_active  <= 1'b0;
      read_ranked  <= 1'b0;
      read_address <= 10'd0;
      read_base    <= 10'd0;
      tap_pipe     <= 3'b000;
    end else begin
      tap_pipe <= {tap_pipe[1:0], read_issue};

      if (start) begin
        read_active  <= start_rebuild;
        read_ranked  <= cmd_mode != MODE_PN595;
        read_address <= tap_count(cmd_mode) - 10'd1;
        read_base    <= 10'd0;
      end else if (read_issue) begin
        if (read_address != 10'd0) begin
          read_address <= read_address - 10'd1;
        end else if (read_base + LANE_COUNT >= tap_total) begin
          read_active <= 1'b0;
        end else begin
          read_address <= tap_total - 10'd1;
          read_base    <= read_base + LANE_COUNT;
        end
      end
    end
  end

  // ---- Lane pipeline ----

  // The lanes add two cycles after the step. They capture the low result
  // bits one cycle later and the high bits one cycle after that.
  logic step_delay;
  logic last_delay;
  logic last_accumulate;
  logic capture_low;
  logic capture_now;

  (* keep *)
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      step_delay      <= 1'b0;
      last_delay      <= 1'b0;
      last_accumulate <= 1'b0;
      capture_low     <= 1'b0;
      capture_now     <= 1'b0;
    end else begin
      step_delay      <= step;
      last_delay      <= step && step_last;
      last_accumulate <= last_delay;
      capture_low     <= last_accumulate;
      capture_now     <= capture_low;
    end
  end

  // ---- Chips ----

  logic [LANES-1:0] chip;
  logic [LANES-1:0] window;
  logic [LANES-1:0] window_first;
  logic [8:0]       clean_start;

  // Window start W2 of the branch, held by the canceller
  assign clean_start = window_start[cmd_branch];

  chip_source #(
    .LANES (LANES)
  ) u_chip_source (
    .clk_root     (clk_root),
    .rst_root_n   (rst_root_n),
    .scan_en      (scan_en),
    .start        (start),
    .start_kind   (cmd_kind),
    .start_mode   (cmd_mode),
    .start_offset (clean_start),
    .step         (step),
    .step_first   (step_first),
    .step_reload  (step_reload),
    .step_preload (step_preload),
    .first_round  (first_round),
    .early_round  (early_round),
    .early_last   (early_last),
    .chip         (chip),
    .window       (window),
    .window_first (window_first)
  );

  // ---- Lane groups ----

  logic [31:0] tap_data;
  logic [31:0] tap_word;
  logic        shift;
  logic [21:0] chain_i [GROUPS+1];
  logic [21:0] chain_q [GROUPS+1];

  assign chain_i[GROUPS] = 22'd0;
  assign chain_q[GROUPS] = 22'd0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = 8 * g;
    localparam int COUNT = (g == GROUPS - 1) ? LANES - FIRST : 8;

    lane_group #(
      .LANE_COUNT (COUNT)
    ) u_group (
      .clk_root     (clk_root),
      .rst_root_n   (rst_root_n),
      .scan_en      (scan_en),
      .group_enable (busy),
      .fb_word      (fb_word),
      .fb_prefetch  (fb_prefetch),
      .bc_sel       (bc_sel),
      .tap          (tap_word),
      .rebuild      (rebuild_next),
      .step         (step),
      .step_last    (step_last),
      .chip         (chip[FIRST +: COUNT]),
      .window       (window[FIRST +: COUNT]),
      .window_first (window_first[FIRST +: COUNT]),
      .shift        (shift),
      .shift_in_i   (chain_i[g+1]),
      .shift_in_q   (chain_q[g+1]),
      .shift_out_i  (chain_i[g]),
      .shift_out_q  (chain_q[g])
    );
  end

  // ---- Output stage ----

  function automatic logic [15:0] saturate(input logic [21:0] value, input logic halve);
    logic [21:0] scaled;
    scaled = halve ? {value[21], value[21:1]} : value;
    if (scaled[21:15] == {7{scaled[21]}})
      return scaled[15:0];
    else
      return scaled[21] ? 16'h8000 : 16'h7fff;
  endfunction

  logic        out_valid;
  logic        out_ranked;
  logic        out_take;
  logic [9:0]  out_index;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [9:0]  result_index;
  logic        result_zero;
  logic        rank_ready;

  assign result_zero = !pass_rebuild && (result_index >= valid_taps);
  assign out_take    = out_valid && (pass_rebuild ? res_ready : (!out_ranked || rank_ready));

  // shift is registered, because it opens the result clocks of every group.
  // It is raised only for a cycle in which the output register is sure to be
  // free, so the chain moves at most every second cycle.
  logic [5:0] left_next;
  logic       out_valid_next;

  always_comb begin
    if (capture_now)
      left_next = capture_count;
    else if (shift)
      left_next = results_left - 6'd1;
    else
      left_next = results_left;
  end

  assign out_valid_next = shift || (out_valid && !out_take);

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      results_left <= 6'd0;
      result_index <= 10'd0;
      shift        <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      results_left <= left_next;
      shift        <= (left_next != 6'd0) && !out_valid_next;

      if (capture_now)
        result_index <= capture_base;
      else if (shift)
        result_index <= result_index + 10'd1;

      if (shift)
        out_valid <= 1'b1;
      else if (out_take)
        out_valid <= 1'b0;
    end
  end

  // A linear estimate writes lag d = e - EARLY_LAGS at address d mod 512,
  // which puts the early lags at 257 to 511 and lags 0..255 at their own
  // addresses. Address 256 is not written. A correction estimate writes lag d
  // at 256 + d, so the first estimate stays beside it for the merge.
  logic out_clock;

  clock_gate u_out_gate (
    .clk     (clk_root),
    .enable  (shift),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock or negedge rst_root_n) begin
    if (!rst_root_n) begin
      out_ranked <= 1'b0;
      out_index  <= 10'd0;
    end else begin
      out_ranked <= pass_first && !pass_rebuild && !pass_linear && !result_zero;
      if (pass_linear)
        out_index <= result_index - 10'(EARLY_LAGS);
      else if (pass_correction)
        out_index <= result_index + 10'(TAPS_SHORT);
      else
        out_index <= result_index;
    end
  end

  always_ff @(posedge out_clock) begin
    out_i <= result_zero ? 16'd0 : saturate(chain_i[0], half_shift);
    out_q <= result_zero ? 16'd0 : saturate(chain_q[0], half_shift);
  end

  assign res_valid = out_valid && pass_rebuild;
  assign res_index = out_index;
  assign res_i     = out_i;
  assign res_q     = out_q;

  // ---- Pass end ----

  logic pass_end;

  assign pass_end = busy && lanes_done && !step_delay && !last_delay && !last_accumulate
                    && !capture_low && !capture_now && (results_left == 6'd0) && !out_valid;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (pass_end)
      busy <= 1'b0;
  end

  // ---- Figures ----

  // The counts run in place, and the registers that the ring reads take them
  // only when an estimate has ended.
  logic [15:0] cycle_count;
  logic [7:0]  round_count;
  logic        figures_clock;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      cycle_count <= 16'd0;
      round_count <= 8'd0;
    end else if (start && !start_rebuild) begin
      cycle_count <= 16'd0;
      round_count <= 8'd0;
    end else if (estimate_step) begin
      cycle_count <= cycle_count + 16'd1;
      if (step_last)
        round_count <= round_count + 8'd1;
    end
  end

  clock_gate u_figures_gate (
    .clk     (clk_root),
    .enable  (pass_end && !pass_rebuild),
    .scan_en (scan_en),
    .gclk    (figures_clock)
  );

  always_ff @(posedge figures_clock or negedge rst_root_n) begin
    if (!rst_root_n) begin
      estimate_cycles <= 16'd0;
      estimate_rounds <= 8'd0;
    end else begin
      estimate_cycles <= cycle_count;
      estimate_rounds <= round_count;
    end
  end

  // ---- Rebuild taps ----

  // The tap word is registered once more before its broadcast, which runs
  // from the response memories at the center along the block to every group.
  logic tap_clock;

  clock_gate u_tap_gate (
    .clk     (clk_root),
    .enable  (tap_pipe[1]),
    .scan_en (scan_en),
    .gclk    (tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    tap_word <= tap_data;
  end

  // ---- Restored span ----

  // A PN595 rebuild restores the body up to the last lag picked by the
  // cancellation of its first estimate, the cyclic modes up to D - 1.
  logic [1:0][7:0] cancel_last_lag;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n)
      res_last_lag <= 9'd0;
    else if (start && start_rebuild)
      res_last_lag <= (cmd_mode == MODE_PN595) ? {1'b0, cancel_last_lag[cmd_branch]}
                                               : 9'(tap_count(cmd_mode) - 10'd1);
  end

  // ---- Sidelobe cancellation ----

  logic [1:0]       cancel_enable;
  logic [1:0]       cancel_write;
  logic [1:0][8:0]  cancel_address;
  logic [31:0]      cancel_write_data;
  logic [1:0][31:0] cancel_read_data;
  logic             cancel_rank_clear;
  logic             cancel_rank_finish;
  logic             cancel_rank_valid;
  logic [8:0]       cancel_rank_index;
  logic [31:0]      cancel_rank_value;

  sidelobe_canceller u_canceller (
    .clk_root         (clk_root),
    .rst_root_n       (rst_root_n),
    .scan_en          (scan_en),
    .start            (cancel_start),
    .start_branch     (cancel_branch),
    .start_first      (cancel_first),
    .start_correction (cancel_correction),
    .rank_allow       (cancel_rank_allow),
    .done             (cancel_done),
    .last_lag         (cancel_last_lag),
    .mem_enable       (cancel_enable),
    .mem_write        (cancel_write),
    .mem_address      (cancel_address),
    .mem_write_data   (cancel_write_data),
    .mem_read_data    (cancel_read_data),
    .rank_clear       (cancel_rank_clear),
    .rank_finish      (cancel_rank_finish),
    .rank_valid       (cancel_rank_valid),
    .rank_ready       (rank_ready),
    .rank_index       (cancel_rank_index),
    .rank_value       (cancel_rank_value),
    .early_valid      (early_valid),
    .early_lag        (early_lag),
    .early_value      (early_value),
    .early2_valid     (early2_valid),
    .early2_lag       (early2_lag),
    .early2_value     (early2_value),
    .window_start     (window_start)
  );

  // ---- Response memories ----

  // The bank has no test_mode pin, so the macros' test disable is held low here.
  response_store u_response_store (
    .clk_root       (clk_root),
    .test_mode      (1'b0),
    .write_enable   (out_take && !pass_rebuild),
    .write_branch   (pass_branch),
    .write_address  (out_index[8:0]),
    .write_data     ({out_q, out_i}),
    .tap_enable     (read_issue),
    .tap_branch     (pass_branch),
    .tap_address    (read_address[8:0]),
    .tap_data       (tap_data),
    .send_enable    (resp_rd_en),
    .send_branch    (resp_rd_branch),
    .send_address   (resp_rd_addr),
    .send_data      (resp_rd_data),
    .cancel_enable  (cancel_enable),
    .cancel_write   (cancel_write),
    .cancel_address (cancel_address),
    .cancel_data    (cancel_write_data),
    .cancel_read    (cancel_read_data)
  );

  // ---- Ranking ----

  // Cyclic first estimates are ranked as the lanes write them, PN595 first
  // estimates by the canceller once their sidelobes are gone.
  logic [8:0]  rank_index;
  logic        rank_clear;
  logic        rank_finish;
  logic        rank_in_valid;
  logic [8:0]  rank_in_index;
  logic [31:0] rank_in_value;

  assign rank_clear    = (start && (cmd_kind == KIND_CYCLIC) && cmd_first) || cancel_rank_clear;
  assign rank_finish   = (pass_end && !pass_rebuild && !pass_linear && pass_first) || cancel_rank_finish;
  assign rank_in_valid = (out_valid && out_ranked) || cancel_rank_valid;
  assign rank_in_index = cancel_rank_valid ? cancel_rank_index : out_index[8:0];
  assign rank_in_value = cancel_rank_valid ? cancel_rank_value : {out_q, out_i};

  tap_ranker u_tap_ranker (
    .clk_root     (clk_root),
    .rst_root_n   (rst_root_n),
    .scan_en      (scan_en),
    .clear        (rank_clear),
    .finish       (rank_finish),
    .done         (rank_done),
    .in_valid     (rank_in_valid),
    .in_ready     (rank_ready),
    .in_index     (rank_in_index),
    .in_value     (rank_in_value),
    .read_address (rank_rd_addr),
    .read_valid   (rank_rd_valid),
    .read_index   (rank_index),
    .read_value   (rank_rd_value)
  );

  assign rank_rd_index = {1'b0, rank_index};

endmodule
