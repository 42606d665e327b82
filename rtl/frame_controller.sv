// -----------------------------------------------------------------------------
// frame_controller.sv
// Frame start, pass schedule and buffer port routing
// -----------------------------------------------------------------------------

module frame_controller #(
  parameter int LANES = 32
) (
  input  logic        clk_root,
  input  logic        rst_root_n,
  input  logic        clk_h,
  input  logic        rst_h_n,
  input  logic        scan_en,
  input  logic        half_phase,       // phase[0], high before a clk_h falling edge

  // header events
  input  logic        hdr_a_event,
  input  logic        hdr_b_event,
  input  logic [12:0] hdr_a_start,
  input  logic [12:0] hdr_b_start,
  input  logic [1:0]  hdr_a_mode,
  input  logic [1:0]  hdr_b_mode,
  input  logic        lock_a,
  input  logic        lock_b,
  input  logic [12:0] wr_index_a,
  input  logic [12:0] wr_index_b,
  input  logic [12:0] written_a,
  input  logic [12:0] written_b,

  // lanes
  output logic        cmd_start,
  output logic [1:0]  cmd_kind,
  output logic [1:0]  cmd_mode,
  output logic        cmd_branch,
  output logic        cmd_first,
  input  logic        lane_busy,
  input  logic        rank_done,
  output logic        cancel_start,
  output logic        cancel_branch,
  output logic        cancel_first,
  output logic [1:0]  cancel_rank_allow,
  input  logic [1:0]  cancel_done,
  input  logic [1:0][8:0]  cancel_window,
  output logic        bc_valid,
  output logic [1:0]  bc_sel,
  output logic        broadcast_branch,
  output logic        resp_rd_en,
  output logic        resp_rd_branch,
  output logic [8:0]  resp_rd_addr,
  input  logic [31:0] resp_rd_data,

  // tail removal commands
  output logic        restore_start,
  output logic        restore_branch,
  output logic [1:0]  restore_mode,
  output logic [12:0] restore_body_start,
  output logic [12:0] restore_header_start,
  input  logic        restore_done,
  output logic        coeff_start,
  input  logic        coeff_copied,
  input  logic        coeff_done,
  input  logic [9:0]  main_tap,
  output logic        spill_start,
  output logic        spill_branch,
  output logic [1:0]  spill_mode,
  output logic [12:0] spill_body_start,
  output logic [12:0] spill_header_start,
  input  logic        spill_done,

  // tail removal buffer ports
  input  logic        tr_p0_req,
  input  logic [11:0] tr_p0_addr,
  output logic        tr_p0_gnt,
  output logic        tr_p0_rvalid,
  output logic [55:0] tr_p0_rdata,
  input  logic        tr_p1_req,
  input  logic [11:0] tr_p1_addr,
  output logic        tr_p1_gnt,
  output logic        tr_p1_rvalid,
  output logic [55:0] tr_p1_rdata,
  input  logic        tr_p2_req,
  input  logic        tr_p2_branch,
  input  logic [11:0] tr_p2_addr,
  input  logic [1:0]  tr_p2_wmask,
  input  logic [55:0] tr_p2_wdata,
  output logic        tr_p2_gnt,

  // frame buffer ports, branch A
  output logic        a_p0_req,
  output logic [11:0] a_p0_addr,
  input  logic        a_p0_gnt,
  input  logic        a_p0_rvalid,
  input  logic [55:0] a_p0_rdata,
  output logic        a_p1_req,
  output logic [11:0] a_p1_addr,
  input  logic        a_p1_gnt,
  input  logic        a_p1_rvalid,
  input  logic [55:0] a_p1_rdata,
  output logic        a_p2_req,
  output logic [11:0] a_p2_addr,
  output logic [1:0]  a_p2_wmask,
  output logic [55:0] a_p2_wdata,
  input  logic        a_p2_gnt,

  // frame buffer ports, branch B
  output logic        b_p0_req,
  output logic [11:0] b_p0_addr,
  input  logic        b_p0_gnt,
  input  logic        b_p0_rvalid,
  input  logic [55:0] b_p0_rdata,
  output logic        b_p1_req,
  output logic [11:0] b_p1_addr,
  input  logic        b_p1_gnt,
  input  logic        b_p1_rvalid,
  input  logic [55:0] b_p1_rdata,
  output logic        b_p2_req,
  output logic [11:0] b_p2_addr,
  output logic [1:0]  b_p2_wmask,
  output logic [55:0] b_p2_wdata,
  input  logic        b_p2_gnt,

  // transform
  output logic        fft_out_valid,
  output logic        fft_out_first,
  output logic [1:0]  fft_out_kind,
  output logic [15:0] fft_out_i,
  output logic [15:0] fft_out_q,

  // status
  output logic        stat_busy,
  output logic        stat_mismatch,
  output logic        stat_overrun,
  output logic        stat_frame_done,
  output logic [31:0] stat_frame_cycles,
  output logic [9:0]  stat_main_tap_a,
  output logic [9:0]  stat_main_tap_b
);

  // ---- Mode constants ----
  localparam int          EARLY_LAGS    = pn_tables_pkg::EARLY_LAGS;
  localparam int          END_CHIP      = pn_tables_pkg::END_CHIP;
  localparam logic [1:0]  MODE_PN420    = 2'd0;
  localparam logic [1:0]  MODE_PN595    = 2'd1;
  localparam logic [1:0]  MODE_PN945    = 2'd2;
  localparam logic [7:0]  ROUNDS_256    = 8'((256 + LANES - 1) / LANES);
  localparam logic [7:0]  ROUNDS_EARLY  = 8'((EARLY_LAGS + LANES - 1) / LANES);
  localparam logic [7:0]  ROUNDS_LINEAR = ROUNDS_EARLY + ROUNDS_256;
  localparam logic [7:0]  ROUNDS_512    = 8'((512 + LANES - 1) / LANES);
  localparam logic [12:0] EARLY_OFFSET  = 13'(END_CHIP - EARLY_LAGS);

  localparam logic [1:0] KIND_CYCLIC     = 2'd0;
  localparam logic [1:0] KIND_LINEAR     = 2'd1;
  localparam logic [1:0] KIND_REBUILD    = 2'd2;
  localparam logic [1:0] KIND_CORRECTION = 2'd3;

  // The chip source fills its preload chain for LANES + 1 cycles after the
  // command before a correction estimate's first step, so that stream waits.
  localparam int         FILL_WAIT       = LANES + 4;
  localparam int         WAIT_BITS       = $clog2(FILL_WAIT + 1);

  localparam logic [2:0] STEP_ESTIMATE_A = 3'd0;
  localparam logic [2:0] STEP_REBUILD_A  = 3'd1;
  localparam logic [2:0] STEP_ESTIMATE_B = 3'd2;
  localparam logic [2:0] STEP_REBUILD_B  = 3'd3;
  localparam logic [2:0] STEP_SECOND_A   = 3'd4;
  localparam logic [2:0] STEP_SECOND_B   = 3'd5;
  localparam logic [2:0] STEP_FINISHED   = 3'd6;

  localparam logic [2:0] SEND_FINISHED   = 3'd4;

  function automatic logic [9:0] header_length(input logic [1:0] mode);
    case (mode)
      MODE_PN420: return 10'd420;
      MODE_PN595: return 10'd595;
      default:    return 10'd945;
    endcase
  endfunction

  // ---- Header tracking ----
  logic [1:0]       event_in;
  logic [1:0][12:0] start_in;
  logic [1:0][1:0]  mode_in;
  logic [1:0]       lock_in;
  logic [1:0][12:0] received;
  logic [1:0][12:0] stored;
  logic [1:0]       seen;
  logic [1:0]       pending;
  logic [1:0][12:0] start_previous;
  logic [1:0][12:0] start_next;
  logic [1:0][1:0]  mode_next;
  logic [1:0]       accepted;
  logic [1:0]       committed;
  logic             decide;

  assign event_in = {hdr_b_event, hdr_a_event};
  assign start_in = {hdr_b_start, hdr_a_start};
  assign mode_in  = {hdr_b_mode, hdr_a_mode};
  assign lock_in  = {lock_b, lock_a};
  assign received = {wr_index_b, wr_index_a};
  assign stored   = {written_b, written_a};

  // A header counts once its last sample is accepted (for frame_cycles) and once it is
  // in the buffer (for the start). Only a header with a previous event opens a frame.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      accepted[b]  = pending[b] & (13'(received[b] - start_next[b]) >= 13'(header_length(mode_next[b])));
      committed[b] = pending[b] & (13'(stored[b] - start_next[b]) >= 13'(header_length(mode_next[b])));
    end
  end

  assign decide = &committed;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      seen           <= '0;
      pending        <= '0;
      start_previous <= '0;
      start_next     <= '0;
      mode_next      <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (event_in[b]) begin
          seen[b]           <= 1'b1;
          pending[b]        <= seen[b];
          start_previous[b] <= start_next[b];
          start_next[b]     <= start_in[b];
          mode_next[b]      <= mode_in[b];
        end else if (!lock_in[b]) begin
          seen[b]    <= 1'b0;
          pending[b] <= 1'b0;
        end else if (decide) begin
          pending[b] <= 1'b0;
        end
      end
    end
  end

  // ---- Frame start ----
  logic             frame_active;
  logic             frame_start;
  logic [1:0]       frame_mode;
  logic [1:0][12:0] body_start;
  logic [1:0][12:0] header_start;
  logic             both_accepted;
  logic [5:0]       lead_cycles;
  logic [16:0]      frame_cycles;
  logic             frame_finish;
  logic             work_finish;

  assign both_accepted = &accepted;
  assign stat_mismatch = (&lock_in) & (hdr_a_mode != hdr_b_mode);
  assign frame_start   = decide & ~frame_active & (&lock_in) & (mode_next[0] == mode_next[1]);

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      frame_active    <= 1'b0;
      frame_mode      <= '0;
      body_start      <= '0;
      header_start    <= '0;
      stat_overrun    <= 1'b0;
      stat_frame_done <= 1'b0;
    end else begin
      stat_overrun    <= decide & frame_active;
      stat_frame_done <= frame_finish;

      if (frame_start) begin
        frame_active <= 1'b1;
        frame_mode   <= mode_next[0];
        for (int b = 0; b < 2; b++) begin
          body_start[b]   <= start_previous[b] + 13'(header_length(mode_next[b]));
          header_start[b] <= start_next[b];
        end
      end else if (frame_finish) begin
        frame_active <= 1'b0;
      end
    end
  end

  // ---- Frame cycles ----
  // Counted from the edge that accepts the later branch's last header sample to the end
  // of the last second estimate, including the write of its last taps. In PN595 the count
  // runs to the end of the second cancellation that finishes last.
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      lead_cycles       <= '0;
      frame_cycles      <= '0;
      stat_frame_cycles <= '0;
    end else begin
      if (!both_accepted) begin
        lead_cycles <= '0;
      end else if (lead_cycles != '1) begin
        lead_cycles <= lead_cycles + 6'd1;
      end

      if (frame_start) begin
        frame_cycles <= 17'(lead_cycles) + 17'd1;
      end else if (frame_cycles != '1) begin
        frame_cycles <= frame_cycles + 17'd1;
      end

      if (work_finish) begin
        stat_frame_cycles <= 32'(frame_cycles);
      end
    end
  end

  // ---- Lane schedule ----
  // A cyclic estimate B replaces the ranked list, so it waits until coefficients A have
  // copied it. PN595 estimates are ranked by the canceller, so estimate B follows estimate A
  // at once and runs while A is cancelled, and each rebuild waits for its cancellation.
  // Rebuild B waits for restoration A, because there is one restoration unit.
  logic        pn595;
  logic [2:0]  lane_step;
  logic [2:0]  lane_next;
  logic        lane_running;
  logic        lane_seen_busy;
  logic        lane_ready;
  logic        lane_issue;
  logic        lane_done;
  logic        lane_estimate;
  logic        lane_branch;
  logic [1:0]  restore_started;
  logic [1:0]  restore_finished;
  logic [1:0]  coeff_started;
  logic [1:0]  coeff_finished;
  logic        ranks_copied;
  logic [1:0]  spill_started;
  logic [1:0]  spill_finished;
  logic        stream_active;
  logic        stream_start;
  logic        stream_branch;
  logic        lane_correction;
  logic [8:0]  clean_start;
  logic [WAIT_BITS-1:0] stream_wait;
  logic [12:0] window_start;
  logic [9:0]  round_length;
  logic [12:0] round_step;
  logic [7:0]  round_count;
  logic [7:0]  jump_rounds;
  logic        stream_req;
  logic [11:0] stream_addr;
  logic        stream_gnt;

  // The case reads scalars only, because Icarus does not build a process
  // that selects bits of a vector.
  logic cleared_a;
  logic cleared_b;
  logic restored_a;
  logic restored_b;
  logic estimated_a;
  logic estimated_b;
  logic final_a;
  logic final_b;
  logic list_free;

  // The first estimate of a branch is final once its cancellation has ended in PN595,
  // and as soon as it is written in the cyclic modes.
  logic [1:0] first_cancelled;
  logic [1:0] second_cancelled;
  logic [1:0] second_now;

  assign pn595       = frame_mode == MODE_PN595;
  assign cleared_a   = spill_finished[0] & restore_finished[0];
  assign cleared_b   = spill_finished[1] & restore_finished[1];
  assign restored_a  = restore_finished[0];
  assign restored_b  = restore_finished[1];
  assign final_a     = ~pn595 | first_cancelled[0];
  assign final_b     = ~pn595 | first_cancelled[1];
  assign estimated_a = pn595 ? first_cancelled[0] : (lane_step > STEP_ESTIMATE_A);
  assign estimated_b = pn595 ? first_cancelled[1] : (lane_step > STEP_ESTIMATE_B);
  assign list_free   = pn595 | ranks_copied;

  always_comb begin
    case (lane_step)
      STEP_ESTIMATE_A: lane_ready = 1'b1;
      STEP_REBUILD_A:  lane_ready = final_a;
      STEP_ESTIMATE_B: lane_ready = list_free;
      STEP_REBUILD_B:  lane_ready = restored_a & final_b;
      STEP_SECOND_A:   lane_ready = cleared_a;
      STEP_SECOND_B:   lane_ready = cleared_b;
      default:         lane_ready = 1'b0;
    endcase
  end

  // PN595 runs both first estimates before the rebuilds.
  always_comb begin
    lane_next = lane_step + 3'd1;
    if (pn595) begin
      case (lane_step)
        STEP_ESTIMATE_A: lane_next = STEP_ESTIMATE_B;
        STEP_ESTIMATE_B: lane_next = STEP_REBUILD_A;
        STEP_REBUILD_A:  lane_next = STEP_REBUILD_B;
        default:         lane_next = lane_step + 3'd1;
      endcase
    end
  end

  assign lane_estimate = ~lane_step[0] | lane_step[2];
  assign lane_branch   = lane_step[2] ? lane_step[0] : lane_step[1];
  assign lane_issue    = frame_active & ~lane_running & lane_ready & ~lane_busy & ~stream_active;
  assign lane_done     = lane_running & lane_seen_busy & ~lane_busy & ~stream_active;

  // PN595 second estimate window from W2
  assign lane_correction = pn595 & lane_step[2];
  assign clean_start     = cancel_window[lane_branch];

  // ---- Sidelobe cancellation ----
  // A PN595 estimate is cancelled as soon as the lanes have written it. Ranking B
  // replaces ranked list A, so it waits until coefficients A have copied that list.
  assign second_now        = cancel_done & first_cancelled;
  assign cancel_rank_allow = {ranks_copied, 1'b1};
  assign work_finish       = pn595 ? ((second_now[0] | second_cancelled[0]) &
                                      (second_now[1] | second_cancelled[1]) & (|second_now))
                                   : (lane_done & (lane_step == STEP_SECOND_B));

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      cancel_start     <= 1'b0;
      cancel_branch    <= 1'b0;
      cancel_first     <= 1'b0;
      first_cancelled  <= '0;
      second_cancelled <= '0;
    end else begin
      cancel_start <= lane_done & lane_estimate & pn595;
      if (lane_done) begin
        cancel_branch <= lane_branch;
        cancel_first  <= ~lane_step[2];
      end

      if (frame_start) begin
        first_cancelled  <= '0;
        second_cancelled <= '0;
      end else begin
        first_cancelled  <= first_cancelled | cancel_done;
        second_cancelled <= second_cancelled | second_now;
      end
    end
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      lane_step      <= STEP_FINISHED;
      lane_running   <= 1'b0;
      lane_seen_busy <= 1'b0;
      cmd_start      <= 1'b0;
      cmd_kind       <= '0;
      cmd_mode       <= '0;
      cmd_branch     <= 1'b0;
      cmd_first      <= 1'b0;
      stream_start   <= 1'b0;
      stream_wait    <= '0;
      stream_branch  <= 1'b0;
      window_start   <= '0;
      round_length   <= '0;
      round_step     <= '0;
      round_count    <= '0;
      jump_rounds    <= '0;
    end else begin
      cmd_start    <= lane_issue;
      stream_start <= (lane_issue & lane_estimate & ~lane_correction) | (stream_wait == WAIT_BITS'(1));

      if (lane_issue && lane_correction)
        stream_wait <= WAIT_BITS'(FILL_WAIT);
      else if (stream_wait != '0)
        stream_wait <= stream_wait - 1'b1;

      if (frame_start) begin
        lane_step <= STEP_ESTIMATE_A;
      end else if (lane_done) begin
        lane_step <= lane_next;
      end

      if (lane_issue) begin
        lane_running   <= 1'b1;
        lane_seen_busy <= 1'b0;
        if (!lane_estimate)
          cmd_kind <= KIND_REBUILD;
        else if (lane_correction)
          cmd_kind <= KIND_CORRECTION;
        else if (pn595)
          cmd_kind <= KIND_LINEAR;
        else
          cmd_kind <= KIND_CYCLIC;
        cmd_mode       <= frame_mode;
        cmd_branch     <= lane_branch;
        cmd_first      <= lane_estimate & ~lane_step[2];
      end else if (lane_done) begin
        lane_running <= 1'b0;
      end else if (lane_busy) begin
        lane_seen_busy <= 1'b1;
      end

      // stream window of the estimate
      if (lane_issue && lane_estimate) begin
        stream_branch <= lane_branch;
        case (frame_mode)
          MODE_PN420: begin
            window_start <= header_start[lane_branch] + 13'd82;
            round_length <= 10'd255;
            round_step   <= 13'd0;
            round_count  <= ROUNDS_256;
            jump_rounds  <= 8'd0;
          end
          MODE_PN595: begin
            if (lane_step[2]) begin
              // one window from B, read again every round
              window_start <= header_start[lane_branch] + 13'(clean_start);
              round_length <= 10'd256;
              round_step   <= 13'd0;
              round_count  <= ROUNDS_256;
              jump_rounds  <= 8'd0;
            end else begin
              // early lags on the header's last 256 chips, then lags 0..255 from its start
              window_start <= header_start[lane_branch] + EARLY_OFFSET;
              round_length <= 10'(256 + LANES - 1);
              round_step   <= 13'(LANES);
              round_count  <= ROUNDS_LINEAR;
              jump_rounds  <= ROUNDS_EARLY;
            end
          end
          default: begin
            window_start <= header_start[lane_branch] + 13'd217;
            round_length <= 10'd511;
            round_step   <= 13'd0;
            round_count  <= ROUNDS_512;
            jump_rounds  <= 8'd0;
          end
        endcase
      end
    end
  end

  buffer_stream stream (
    .clk_root     (clk_root),
    .rst_root_n   (rst_root_n),
    .start        (stream_start),
    .window_start (window_start),
    .round_length (round_length),
    .round_step   (round_step),
    .rounds       (round_count),
    .jump_rounds  (jump_rounds),
    .jump_start   (header_start[stream_branch]),
    .active       (stream_active),
    .req          (stream_req),
    .addr         (stream_addr),
    .gnt          (stream_gnt),
    .bc_valid     (bc_valid),
    .bc_sel       (bc_sel)
  );

  assign broadcast_branch = stream_branch;

  // ---- Tail removal schedule ----
  logic coeff_issue;
  logic spill_issue;
  logic coeff_branch;
  logic spill_next;
  logic restore_issue;
  logic coeff_capture;

  assign restore_issue = lane_issue & (lane_step == STEP_REBUILD_A || lane_step == STEP_REBUILD_B);
  assign coeff_branch  = coeff_started[0];
  assign spill_next    = spill_started[0];
  assign coeff_issue   = frame_active & rank_done & ~coeff_started[1] &
                         (coeff_branch ? (spill_finished[0] & estimated_b)
                                       : (~coeff_started[0] & estimated_a));
  assign spill_issue   = frame_active & ~spill_started[1] & coeff_finished[spill_next] &
                         restore_started[spill_next];

  // branch of the latest restoration and spill pass
  assign restore_branch = restore_started[1];
  assign spill_branch   = spill_started[1];

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      restore_started      <= '0;
      restore_finished     <= '0;
      coeff_started        <= '0;
      coeff_finished       <= '0;
      ranks_copied         <= 1'b0;
      spill_started        <= '0;
      spill_finished       <= '0;
      restore_start        <= 1'b0;
      restore_mode         <= '0;
      restore_body_start   <= '0;
      restore_header_start <= '0;
      coeff_start          <= 1'b0;
      coeff_capture        <= 1'b0;
      spill_start          <= 1'b0;
      spill_mode           <= '0;
      spill_body_start     <= '0;
      spill_header_start   <= '0;
      stat_main_tap_a      <= '0;
      stat_main_tap_b      <= '0;
    end else begin
      restore_start <= restore_issue;
      coeff_start   <= coeff_issue;
      spill_start   <= spill_issue;
      coeff_capture <= coeff_done;

      if (frame_start) begin
        restore_started  <= '0;
        restore_finished <= '0;
        coeff_started    <= '0;
        coeff_finished   <= '0;
        ranks_copied     <= 1'b0;
        spill_started    <= '0;
        spill_finished   <= '0;
      end else begin
        if (restore_issue) begin
          restore_started[lane_branch] <= 1'b1;
        end
        if (restore_done) begin
          restore_finished[restore_started[1]] <= 1'b1;
        end
        if (coeff_issue) begin
          coeff_started[coeff_branch] <= 1'b1;
        end
        if (coeff_copied) begin
          ranks_copied <= 1'b1;
        end
        if (coeff_done) begin
          coeff_finished[coeff_started[1]] <= 1'b1;
        end
        if (spill_issue) begin
          spill_started[spill_next] <= 1'b1;
        end
        if (spill_done) begin
          spill_finished[spill_started[1]] <= 1'b1;
        end
      end

      if (restore_issue) begin
        restore_mode         <= frame_mode;
        restore_body_start   <= body_start[lane_branch];
        restore_header_start <= header_start[lane_branch];
      end

      // The coefficient step reads the mode too, because PN595 keeps the taps as they are
      if (coeff_issue || spill_issue) begin
        spill_mode <= frame_mode;
      end

      if (spill_issue) begin
        spill_body_start   <= body_start[spill_next];
        spill_header_start <= header_start[spill_next];
      end

      // main tap of the run just finished
      if (coeff_capture && !coeff_started[1]) begin
        stat_main_tap_a <= main_tap;
      end
      if (coeff_capture && coeff_started[1]) begin
        stat_main_tap_b <= main_tap;
      end
    end
  end

  // ---- Sends to the transform ----
  logic [2:0]  send_step;
  logic        send_ready;
  logic        send_accept;
  logic        send_idle;
  logic [1:0]  send_kind;
  logic        send_req;
  logic [11:0] send_addr;
  logic        send_gnt;
  logic        send_rvalid;
  logic [55:0] send_rdata;

  always_comb begin
    case (send_step)
      3'd0:    send_ready = restored_a;
      3'd1:    send_ready = restored_b;
      3'd2:    send_ready = (lane_step == STEP_FINISHED) & (~pn595 | (&second_cancelled));
      3'd3:    send_ready = 1'b1;
      default: send_ready = 1'b0;
    endcase
  end

  assign frame_finish = frame_active & (send_step == SEND_FINISHED) & send_idle &
                        (lane_step == STEP_FINISHED);

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      send_step <= SEND_FINISHED;
    end else if (frame_start) begin
      send_step <= '0;
    end else if (send_accept) begin
      send_step <= send_step + 3'd1;
    end
  end

  buffer_send send (
    .clk_root        (clk_root),
    .rst_root_n      (rst_root_n),
    .clk_h           (clk_h),
    .rst_h_n         (rst_h_n),
    .scan_en         (scan_en),
    .half_phase      (half_phase),
    .start           (frame_active & send_ready),
    .kind            (send_step[1:0]),
    .body_start      (body_start[send_step[0]]),
    .response_length ((frame_mode == MODE_PN945) ? 10'd512 : 10'd256),
    .accept          (send_accept),
    .idle            (send_idle),
    .block_kind      (send_kind),
    .req             (send_req),
    .addr            (send_addr),
    .gnt             (send_gnt),
    .rvalid          (send_rvalid),
    .rdata           (send_rdata),
    .resp_rd_en      (resp_rd_en),
    .resp_rd_addr    (resp_rd_addr),
    .resp_rd_data    (resp_rd_data),
    .fft_out_valid   (fft_out_valid),
    .fft_out_first   (fft_out_first),
    .fft_out_kind    (fft_out_kind),
    .fft_out_i       (fft_out_i),
    .fft_out_q       (fft_out_q)
  );

  assign resp_rd_branch = send_kind[0];

  // ---- Port routing ----
  // The stream owns P0 and the body send owns P1 of their branch while they run. The
  // schedule keeps tail_removal off those ports then, and its requests simply wait.
  // Spill reads follow the spill branch, restoration reads the restoration branch, and
  // every P2 write carries its own branch.
  logic [1:0] stream_owns;
  logic [1:0] send_owns;
  logic [1:0] spill_owns;
  logic [1:0] restore_owns;
  logic [1:0] write_owns;

  assign stream_owns = {stream_active & stream_branch, stream_active & ~stream_branch};
  assign send_owns   = {~send_idle & ~send_kind[1] & send_kind[0],
                        ~send_idle & ~send_kind[1] & ~send_kind[0]};
  assign spill_owns   = {spill_branch, ~spill_branch};
  assign restore_owns = {restore_branch, ~restore_branch};
  assign write_owns   = {tr_p2_branch, ~tr_p2_branch};

  assign a_p0_req    = stream_owns[0] ? stream_req : spill_owns[0] & tr_p0_req;
  assign a_p0_addr   = stream_owns[0] ? stream_addr : tr_p0_addr;
  assign b_p0_req    = stream_owns[1] ? stream_req : spill_owns[1] & tr_p0_req;
  assign b_p0_addr   = stream_owns[1] ? stream_addr : tr_p0_addr;
  assign stream_gnt  = |(stream_owns & {b_p0_gnt, a_p0_gnt});

  assign a_p1_req    = send_owns[0] ? send_req : restore_owns[0] & tr_p1_req;
  assign a_p1_addr   = send_owns[0] ? send_addr : tr_p1_addr;
  assign b_p1_req    = send_owns[1] ? send_req : restore_owns[1] & tr_p1_req;
  assign b_p1_addr   = send_owns[1] ? send_addr : tr_p1_addr;
  assign send_gnt    = send_kind[0] ? (b_p1_gnt & send_owns[1]) : (a_p1_gnt & send_owns[0]);
  assign send_rvalid = send_kind[0] ? (b_p1_rvalid & send_owns[1]) : (a_p1_rvalid & send_owns[0]);
  assign send_rdata  = send_kind[0] ? b_p1_rdata : a_p1_rdata;

  assign a_p2_req    = write_owns[0] & tr_p2_req;
  assign a_p2_addr   = tr_p2_addr;
  assign a_p2_wmask  = tr_p2_wmask;
  assign a_p2_wdata  = tr_p2_wdata;
  assign b_p2_req    = write_owns[1] & tr_p2_req;
  assign b_p2_addr   = tr_p2_addr;
  assign b_p2_wmask  = tr_p2_wmask;
  assign b_p2_wdata  = tr_p2_wdata;

  assign tr_p0_gnt    = spill_branch ? (b_p0_gnt & ~stream_owns[1]) : (a_p0_gnt & ~stream_owns[0]);
  assign tr_p0_rvalid = spill_branch ? (b_p0_rvalid & ~stream_owns[1]) : (a_p0_rvalid & ~stream_owns[0]);
  assign tr_p0_rdata  = spill_branch ? b_p0_rdata : a_p0_rdata;
  assign tr_p1_gnt    = restore_branch ? (b_p1_gnt & ~send_owns[1]) : (a_p1_gnt & ~send_owns[0]);
  assign tr_p1_rvalid = restore_branch ? (b_p1_rvalid & ~send_owns[1]) : (a_p1_rvalid & ~send_owns[0]);
  assign tr_p1_rdata  = restore_branch ? b_p1_rdata : a_p1_rdata;
  assign tr_p2_gnt    = tr_p2_branch ? b_p2_gnt : a_p2_gnt;

  assign stat_busy = frame_active;

endmodule
