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
  localparam logic [1:0] MODE_PN945   = pn_tables_pkg::MODE_PN945;
  localparam int         TAPS_SHORT   = pn_tables_pkg::TAPS_SHORT;
  localparam int         TAPS_LONG    = pn_tables_pkg::TAPS_LONG;
  localparam int         LINEAR_CHIPS = pn_tables_pkg::LINEAR_CHIPS;

  localparam int         GROUPS     = (LANES + 7) / 8;
  localparam logic [9:0] LANE_COUNT = 10'(LANES);

  // ---- Command ----

  logic       start;
  logic       start_rebuild;
  logic       start_linear;
  logic       pass_rebuild;
  logic       pass_first;
  logic       pass_branch;
  logic       rebuild_next;

  assign start         = cmd_start && !busy;
  assign start_rebuild = cmd_kind[1];
  assign start_linear  = !cmd_kind[1] && cmd_kind[0];
  assign rebuild_next  = start ? start_rebuild : pass_rebuild;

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
      pass_linear <= 1'b0;
      pass_long   <= 1'b0;
    end else begin
      pass_linear <= start_linear;
      pass_long   <= (cmd_mode == MODE_PN945);
    end
  end

  logic [9:0] tap_total;
  logic [9:0] valid_taps;
  logic [9:0] pass_length;
  logic [9:0] round_last;
  logic [9:0] round_reload;
  logic       half_shift;
  logic [9:0] preload_low;
  logic [9:0] preload_high;

  assign tap_total = pass_long ? 10'(TAPS_LONG) : 10'(TAPS_SHORT);

  always_comb begin
    if (pass_rebuild) begin
      valid_taps   = tap_total;
      pass_length  = tap_total;
      half_shift   = 1'b0;
      preload_low  = 10'd1;
      preload_high = LANE_COUNT;
    end else if (pass_linear) begin
      valid_taps   = 10'(LINEAR_CHIPS);
      pass_length  = 10'(LINEAR_CHIPS) + LANE_COUNT - 10'd1;
      half_shift   = 1'b0;
      preload_low  = 10'd1023;
      preload_high = 10'd0;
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
  logic       step;
  logic       estimate_step;
  logic       step_first;
  logic       step_last;
  logic       step_reload;
  logic       step_preload;
  logic       first_round;
  logic       last_round;
  logic [9:0] step_index;
  logic [9:0] index_next;
  logic [9:0] round_base;
  logic [9:0] capture_base;
  logic       lanes_done;
  logic [2:0] tap_pipe;

  assign estimate_step = busy && !pass_rebuild && !lanes_done && bc_valid;
  assign step          = pass_rebuild ? tap_pipe[2] : estimate_step;
  assign last_round    = (round_base + LANE_COUNT >= tap_total);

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
      round_base   <= 10'd0;
      capture_base <= 10'd0;
      first_round  <= 1'b1;
      lanes_done   <= 1'b0;
    end else if (start) begin
      round_base  <= 10'd0;
      first_round <= 1'b1;
      lanes_done  <= 1'b0;
    end else if (step && step_last) begin
      round_base   <= round_base + LANE_COUNT;
      capture_base <= round_base;
      first_round  <= 1'b0;
      lanes_done   <= last_round;
    end
  end

  // ---- Rebuild tap reads ----

  // Taps go out from d = D - 1 down to 0, so the chips of the next round
  // pass through the chains early in the current one. The last read of a
  // round waits until the previous round's results have all left the lanes.
  // Reads also wait for the ranked list, whose main tap sets the tap floor.
  logic       read_active;
  logic       read_issue;
  logic [9:0] read_address;
  logic [9:0] read_base;
  logic [5:0] results_left;

  assign read_issue = read_active && rank_done && !(read_address == 10'd0 && results_left != 6'd0);

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      read_active  <= 1'b0;
      read_address <= 10'd0;
      read_base    <= 10'd0;
      tap_pipe     <= 3'b000;
    end else begin
      tap_pipe <= {tap_pipe[1:0], read_issue};

      if (start) begin
        read_active  <= cmd_kind[1];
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

  chip_source #(
    .LANES (LANES)
  ) u_chip_source (
    .clk_root     (clk_root),
    .rst_root_n   (rst_root_n),
    .scan_en      (scan_en),
    .start        (start),
    .start_kind   (cmd_kind),
    .start_mode   (cmd_mode),
    .step         (step),
    .step_first   (step_first),
    .step_reload  (step_reload),
    .step_preload (step_preload),
    .first_round  (first_round),
    .chip         (chip),
    .window       (window),
    .window_first (window_first)
  );

  // ---- Lane groups ----

  logic [31:0] tap_data;
  logic [31:0] tap_word;
  logic        tap_above;
  logic [31:0] tap_kept;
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
      .tap          (tap_kept),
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
  logic [9:0]  results_remaining;
  logic [5:0]  capture_count;
  logic        result_zero;
  logic        rank_ready;

  assign results_remaining = tap_total - capture_base;
  assign capture_count     = (results_remaining > LANE_COUNT) ? 6'(LANES) : results_remaining[5:0];
  assign result_zero       = !pass_rebuild && (result_index >= valid_taps);
  assign out_take          = out_valid && (pass_rebuild ? res_ready : (!out_ranked || rank_ready));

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
      out_ranked <= pass_first && !pass_rebuild && !result_zero;
      out_index  <= result_index;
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
    end else if (start && !cmd_kind[1]) begin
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

  // ---- Tap floor ----

  // Each branch keeps the floor of its own first estimate, because the
  // second estimate of A runs after estimate B has replaced the ranked list.
  // The ranker's magnitude serves the tap reads of a rebuild as well as the
  // results of an estimate, since a pass has only one of them.
  logic        ranked_branch;
  logic [14:0] rank_floor;
  logic [14:0] branch_floor [2];
  logic [31:0] floor_word;
  logic [16:0] floor_magnitude;
  logic        above_floor;
  logic [31:0] result_kept;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n)
      ranked_branch <= 1'b0;
    else if (start && !cmd_kind[1] && cmd_first)
      ranked_branch <= cmd_branch;
  end

  for (genvar b = 0; b < 2; b++) begin : g_floor
    logic        floor_clock;
    logic [14:0] stored_floor;

    clock_gate u_floor_gate (
      .clk     (clk_root),
      .enable  (rank_done && (ranked_branch == 1'(b))),
      .scan_en (scan_en),
      .gclk    (floor_clock)
    );

    always_ff @(posedge floor_clock or negedge rst_root_n) begin
      if (!rst_root_n)
        stored_floor <= 15'd0;
      else
        stored_floor <= rank_floor;
    end

    assign branch_floor[b] = stored_floor;
  end

  assign floor_word  = pass_rebuild ? tap_data : {out_q, out_i};
  assign above_floor = floor_magnitude >= {2'b00, branch_floor[pass_branch]};

  // The tap word and its floor decision are registered apart and the clear is
  // applied after them. The memory read, the magnitude and the compare fill a
  // clk_root cycle, and the broadcast from these registers has slack to spare.
  logic tap_clock;

  clock_gate u_tap_gate (
    .clk     (clk_root),
    .enable  (tap_pipe[1]),
    .scan_en (scan_en),
    .gclk    (tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    tap_word  <= tap_data;
    tap_above <= above_floor;
  end

  assign tap_kept = tap_word & {32{tap_above}};

  // ---- Last kept lag ----

  // A rebuild reads its taps from D - 1 down, so the first tap above the
  // floor is the last kept lag. The main tap is always kept, so the count
  // settles within the first round and before its results leave the lanes.
  // The count takes the registered floor decision, because the compare and
  // the decrement in one cycle missed clk_root on the global route.
  logic lag_found;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      lag_found    <= 1'b0;
      res_last_lag <= 9'd0;
    end else if (start && start_rebuild) begin
      lag_found    <= 1'b0;
      res_last_lag <= 9'(tap_count(cmd_mode) - 10'd1);
    end else if (tap_pipe[2] && !lag_found) begin
      if (tap_above)
        lag_found <= 1'b1;
      else
        res_last_lag <= res_last_lag - 9'd1;
    end
  end

  // First estimates are stored whole, since their floor is known only after
  // the last tap has been ranked.
  assign result_kept = (above_floor || pass_first) ? {out_q, out_i} : 32'd0;

  // ---- Response memories ----

  // The bank has no test_mode pin, so the macros' test disable is held low here.
  response_store u_response_store (
    .clk_root      (clk_root),
    .test_mode     (1'b0),
    .write_enable  (out_take && !pass_rebuild),
    .write_branch  (pass_branch),
    .write_address (out_index[8:0]),
    .write_data    (result_kept),
    .tap_enable    (read_issue),
    .tap_branch    (pass_branch),
    .tap_address   (read_address[8:0]),
    .tap_data      (tap_data),
    .send_enable   (resp_rd_en),
    .send_branch   (resp_rd_branch),
    .send_address  (resp_rd_addr),
    .send_data     (resp_rd_data)
  );

  // ---- Ranking ----

  logic [8:0] rank_index;

  tap_ranker u_tap_ranker (
    .clk_root     (clk_root),
    .rst_root_n   (rst_root_n),
    .scan_en      (scan_en),
    .clear        (start && !cmd_kind[1] && cmd_first),
    .clear_floor  (cmd_kind[0]),
    .finish       (pass_end && !pass_rebuild && pass_first),
    .done         (rank_done),
    .floor        (rank_floor),
    .in_valid     (out_valid && out_ranked),
    .in_ready     (rank_ready),
    .in_index     (out_index[8:0]),
    .in_value     (floor_word),
    .in_magnitude (floor_magnitude),
    .read_address (rank_rd_addr),
    .read_valid   (rank_rd_valid),
    .read_index   (rank_index),
    .read_value   (rank_rd_value)
  );

  assign rank_rd_index = {1'b0, rank_index};

endmodule
