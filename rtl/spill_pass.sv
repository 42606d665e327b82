// -----------------------------------------------------------------------------
// spill_pass.sv
// Spill coefficients and body spill removal from the header
// -----------------------------------------------------------------------------
module spill_pass (
  input  logic        clk_root,
  input  logic        rst_root_n,
  input  logic        scan_en,
  input  logic        half_phase,
  input  logic        cfg_spill_enable,

  input  logic        coeff_start,
  output logic        coeff_copied,
  output logic        coeff_done,
  output logic [9:0]  main_tap,

  input  logic        spill_start,
  input  logic [1:0]  spill_mode,
  input  logic [12:0] spill_body_start,
  input  logic [12:0] spill_header_start,
  output logic        spill_done,
  input  logic [9:0]  header_read,

  input  logic        early_valid,
  input  logic [8:0]  early_lag,
  input  logic [31:0] early_value,
  input  logic        early2_valid,
  input  logic [8:0]  early2_lag,
  input  logic [31:0] early2_value,
  input  logic [8:0]  window_start,

  output logic [4:0]  rank_rd_addr,
  input  logic        rank_rd_valid,
  input  logic [9:0]  rank_rd_index,
  input  logic [31:0] rank_rd_value,

  output logic        p0_req,
  input  logic        p0_gnt,
  input  logic        p0_rvalid,
  input  logic [55:0] p0_rdata,
  output logic [11:0] p0_addr,

  output logic        write_req,
  input  logic        write_gnt,
  output logic [11:0] write_addr,
  output logic [1:0]  write_mask,
  output logic [55:0] write_data,

  output logic        mac_req,
  input  logic        mac_gnt,
  output logic [15:0] mac_a_i,
  output logic [15:0] mac_a_q,
  output logic [15:0] mac_b_i,
  output logic [15:0] mac_b_q,
  output logic        mac_conj_b,
  output logic [3:0]  mac_acc_sel,
  output logic        mac_acc_clear,
  output logic        mac_acc_en,
  input  logic        mac_out_valid,
  input  logic [32:0] mac_prod_i,
  input  logic [32:0] mac_prod_q,
  input  logic [25:0] mac_spill_i,
  input  logic [25:0] mac_spill_q
);

  localparam int          TAPS        = 31;
  localparam logic [1:0]  RANK_WAIT   = 2'd2;
  localparam logic [12:0] BODY_LENGTH = 13'd3780;
  localparam logic [1:0]  MODE_PN595  = pn_tables_pkg::MODE_PN595;
  localparam logic [8:0]  NO_LAG      = 9'h1ff;

  // Copied by scope, because Icarus binds no wildcard import in a file that is
  // read before the package
  localparam logic [1023:0] TABLE_595 = pn_tables_pkg::TABLE_595;

  function automatic logic [31:0] absolute(input logic [32:0] value);
    return 32'(value[32] ? -value : value);
  endfunction

  // ---- Coefficient step ----
  // The ranked list is copied first, rank 0 into main_tap and main_value and
  // ranks 1 to 31 into the coefficient ring as {h, lag}, so that the next
  // estimate can replace the list while combining holds the MAC. An unused
  // rank gets NO_LAG, which no block reaches. The power step then puts rank 0
  // on the MAC for P0. PN595 takes the own signal from the copied list, so
  // its step ends there. Otherwise every rank after the main tap gives
  // u = h(d_i) * conj(h(d0)) on the MAC, then g by the divider, whose Q part
  // runs while the next rank is multiplied. Each g replaces its h in the ring
  // with delta = d_i - d0.
  typedef enum logic [3:0] {
    COEFF_IDLE,
    COEFF_COPY,
    COEFF_POWER,
    COEFF_POWER_WAIT,
    COEFF_CHOOSE,
    COEFF_RANK,
    COEFF_MULTIPLY,
    COEFF_PRODUCT,
    COEFF_HANDOFF,
    COEFF_DRAIN,
    COEFF_FINISH
  } coeff_state_t;

  coeff_state_t       coeff_state;
  logic [4:0]         coeff_rank;
  logic [1:0]         rank_wait;
  logic [31:0]        main_value;
  logic [31:0]        main_power;
  logic [31:0]        tap_value;
  logic [8:0]         tap_delta;
  logic               tap_used;
  logic               copy_read;
  logic               copy_push;
  logic [8:0]         copy_delta;
  logic [31:0]        tap_magnitude_q;
  logic               tap_negative_q;
  logic [31:0]        divide_magnitude;
  logic               divide_negative;
  logic [4:0]         pushed_count;
  logic               coefficients_ready;
  logic [8:0]         max_delta;
  logic [8:0]         tap_lag;
  logic [3:0]         ops_outstanding;

  logic               divider_start;
  logic               divider_idle;
  logic               divider_busy;
  logic               divider_done;
  logic [15:0]        quotient;
  logic [15:0]        quotient_i;
  logic [8:0]         divider_delta;
  logic               start_i;
  logic               start_q;
  logic               done_i;
  logic               done_q;
  logic               i_finished;
  logic               divide_q;
  logic [31:0]        magnitude;
  logic               negative;

  logic               ring_push;
  logic [40:0]        ring_push_entry;
  logic               own_signal;
  logic               start_own;
  logic               spill_active;

  assign rank_rd_addr  = coeff_rank;
  assign copy_read     = (coeff_state == COEFF_COPY) & (rank_wait == RANK_WAIT);
  assign copy_push     = copy_read & (coeff_rank != 5'd0);
  assign copy_delta    = copy_push ? (rank_rd_valid ? rank_rd_index[8:0] : NO_LAG) : 9'd0;

  // Every PN595 frame subtracts the header's own signal. The mode comes
  // with the coefficient start.
  assign start_own = spill_mode == MODE_PN595;

  // One divider takes the I part and then the Q part of each rank. The
  // rank stays in its handoff step until the Q part starts, so the Q
  // magnitude is still held then.
  assign divider_idle  = ~divider_busy & ~divider_done;
  assign start_i       = (coeff_state == COEFF_HANDOFF) & tap_used & divider_idle & ~i_finished;
  assign start_q       = (coeff_state == COEFF_HANDOFF) & i_finished;
  assign done_i        = divider_done & ~divide_q;
  assign done_q        = divider_done & divide_q;
  assign divider_start = start_i | start_q;
  assign magnitude     = divide_magnitude;
  assign negative      = divide_negative;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      coeff_state        <= COEFF_IDLE;
      coeff_rank         <= 5'd0;
      rank_wait          <= 2'd0;
      coeff_copied       <= 1'b0;
      coeff_done         <= 1'b0;
      coefficients_ready <= 1'b0;
      main_tap           <= 10'd0;
    end else begin
      coeff_copied <= 1'b0;
      coeff_done   <= 1'b0;
      case (coeff_state)
        COEFF_IDLE: begin
          if (coeff_start) begin
            coeff_rank         <= 5'd0;
            rank_wait          <= 2'd0;
            coefficients_ready <= 1'b0;
            coeff_state        <= COEFF_COPY;
          end
        end

        COEFF_COPY: begin
          rank_wait <= rank_wait + 2'd1;
          if (copy_read) begin
            rank_wait  <= 2'd0;
            coeff_rank <= coeff_rank + 5'd1;
            if (coeff_rank == 5'd0) begin
              main_tap <= rank_rd_index;
              if (!rank_rd_valid) begin
                coeff_copied <= 1'b1;
                coeff_state  <= COEFF_FINISH;
              end
            end else if (coeff_rank == 5'(TAPS)) begin
              coeff_rank   <= 5'd0;
              coeff_copied <= 1'b1;
              coeff_state  <= COEFF_POWER;
            end
          end
        end

        COEFF_POWER: begin
          if (mac_gnt) begin
            coeff_state <= COEFF_POWER_WAIT;
          end
        end

        COEFF_POWER_WAIT: begin
          if (ops_outstanding == 4'd0) begin
            coeff_state <= COEFF_CHOOSE;
          end
        end

        COEFF_CHOOSE: begin
          coeff_rank <= 5'd1;
          if (main_power == 32'd0) begin
            coeff_state <= COEFF_FINISH;
          end else if (own_signal) begin
            coefficients_ready <= 1'b1;
            coeff_done         <= 1'b1;
            coeff_state        <= COEFF_IDLE;
          end else begin
            coeff_state <= COEFF_RANK;
          end
        end

        COEFF_RANK: begin
          if (tap_used) begin
            coeff_state <= COEFF_MULTIPLY;
          end else begin
            coeff_state <= COEFF_HANDOFF;
          end
        end

        COEFF_MULTIPLY: begin
          if (mac_gnt) begin
            coeff_state <= COEFF_PRODUCT;
          end
        end

        COEFF_PRODUCT: begin
          if (mac_out_valid) begin
            coeff_state <= COEFF_HANDOFF;
          end
        end

        COEFF_HANDOFF: begin
          if ((~tap_used & divider_idle) | start_q) begin
            if (coeff_rank == 5'(TAPS)) begin
              coeff_state <= COEFF_DRAIN;
            end else begin
              coeff_rank  <= coeff_rank + 5'd1;
              coeff_state <= COEFF_RANK;
            end
          end
        end

        COEFF_DRAIN: begin
          if (pushed_count == 5'(TAPS)) begin
            coefficients_ready <= 1'b1;
            coeff_done         <= 1'b1;
            coeff_state        <= COEFF_IDLE;
          end
        end

        default: begin
          coeff_done  <= 1'b1;
          coeff_state <= COEFF_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_root) begin
    if (copy_read && coeff_rank == 5'd0) begin
      main_value <= rank_rd_value;
    end

    // Divider operand
    // The I part is loaded with the product and the Q part when the I part is done, so the
    // divider reads a register and not a mux on i_finished, whose fanout over the 33 operand
    // bits missed setup by 0.154 ns in run r18.
    if (coeff_state == COEFF_PRODUCT && mac_out_valid) begin
      divide_magnitude <= absolute(mac_prod_i);
      divide_negative  <= mac_prod_i[32];
      tap_magnitude_q  <= absolute(mac_prod_q);
      tap_negative_q   <= mac_prod_q[32];
    end

    if (start_i) begin
      divider_delta <= tap_delta;
    end

    if (done_i) begin
      quotient_i       <= quotient;
      divide_magnitude <= tap_magnitude_q;
      divide_negative  <= tap_negative_q;
    end
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      i_finished <= 1'b0;
      divide_q   <= 1'b0;
    end else begin
      if (done_i) begin
        i_finished <= 1'b1;
      end else if (start_q) begin
        i_finished <= 1'b0;
      end

      if (start_q) begin
        divide_q <= 1'b1;
      end else if (done_q) begin
        divide_q <= 1'b0;
      end
    end
  end

  // ---- Main tap power ----
  logic power_result;

  assign power_result = ((coeff_state == COEFF_POWER) | (coeff_state == COEFF_POWER_WAIT)) & mac_out_valid;

  always_ff @(posedge clk_root) begin
    if (power_result) begin
      main_power <= mac_prod_i[31:0];
    end
  end

  coefficient_divider u_divider (
    .clk_root   (clk_root),
    .rst_root_n (rst_root_n),
    .start      (divider_start),
    .magnitude  (magnitude),
    .negative   (negative),
    .divisor    (main_power),
    .busy       (divider_busy),
    .done       (divider_done),
    .quotient   (quotient)
  );

  // ---- Coefficient ring ----
  // Entries {h_i, h_q, lag} in rank order 1..31 after the copy, and
  // {g_i, g_q, delta} after the relative coefficients. The spill walks the
  // ring head by rotation, so no wide read multiplexer is needed. A rank
  // that takes no part in the relative spill is stored with delta 0, which
  // no block takes as live, and its g fields hold whatever the rank port
  // shows. The own signal also needs rank 0, which the scanner takes from
  // main_value.
  localparam int ENTRY = 41;

  logic [TAPS*ENTRY-1:0] ring;
  logic                  ring_rotate;
  logic [ENTRY-1:0]      ring_head;

  assign ring_push       = done_q | ((coeff_state == COEFF_HANDOFF) & ~tap_used & divider_idle) | copy_push;
  assign ring_head       = ring[ENTRY-1:0];

  assign ring_push_entry = done_q ? {quotient_i, quotient, divider_delta} :
                                    {rank_rd_value[15:0], rank_rd_value[31:16], copy_delta};

  // Rank i's g is pushed when its Q part is done, which can come after rank
  // i + 1 has started. While that Q part runs, rank i's h is still the head,
  // so the current rank is the second entry.
  logic [ENTRY-1:0] ring_rank;

  assign ring_rank = divide_q ? ring[2*ENTRY-1:ENTRY] : ring_head;
  assign tap_value = {ring_rank[24:9], ring_rank[ENTRY-1:25]};
  assign tap_lag   = ring_rank[8:0];
  assign tap_delta = tap_lag - main_tap[8:0];
  assign tap_used  = (tap_lag != NO_LAG) & (tap_lag > main_tap[8:0]);

  // The ring has its own clock gate in place of an enable multiplexer per bit.
  logic ring_clk;

  clock_gate u_ring_clock_gate (
    .clk     (clk_root),
    .enable  (ring_push | ring_rotate),
    .scan_en (scan_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring <= {ring_push ? ring_push_entry : ring_head, ring[TAPS*ENTRY-1:ENTRY]};
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      pushed_count <= 5'd0;
      max_delta    <= 9'd0;
    end else if (coeff_start && coeff_state == COEFF_IDLE) begin
      pushed_count <= 5'd0;
      max_delta    <= 9'd0;
    end else if (coeff_copied) begin
      pushed_count <= 5'd0;
    end else if (ring_push) begin
      pushed_count <= pushed_count + 5'd1;
      if (done_q && divider_delta > max_delta) begin
        max_delta <= divider_delta;
      end
    end
  end

  // ---- Spill command ----
  // PN595 cleans header samples W2 .. W2 + 255, from the window start that
  // the canceller holds. Its passes count chip indices from W2 where the
  // other modes count body samples from the body end.
  logic [8:0]  clean_start;
  logic [12:0] pass_origin;
  logic [8:0]  header_origin;
  logic [12:0] header_index;
  logic        header_shared;
  logic [9:0]  last_sample;
  logic [9:0]  restored_last;
  logic        spill_finish;

  assign clean_start = window_start;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      spill_active  <= 1'b0;
      spill_done    <= 1'b0;
      pass_origin   <= 13'd0;
      header_origin <= 9'd0;
      header_index  <= 13'd0;
      header_shared <= 1'b0;
      last_sample   <= 10'd253;
      restored_last <= 10'd253;
    end else begin
      spill_done <= spill_finish;
      if (spill_start & ~spill_active) begin
        spill_active  <= 1'b1;
        pass_origin   <= own_signal ? {4'd0, clean_start} : spill_body_start + BODY_LENGTH;
        header_origin <= own_signal ? clean_start : 9'd0;
        header_index  <= spill_header_start + (own_signal ? {4'd0, clean_start} : 13'd0);
        // Header sample 0 only, which PN595 never writes because B >= 1
        header_shared <= ~own_signal & ((spill_header_start + 13'd1) == (spill_body_start + BODY_LENGTH));
        case (spill_mode)
          2'd1: begin
            last_sample   <= 10'd255;
            restored_last <= 10'd254;
          end
          2'd2: begin
            last_sample   <= 10'd509;
            restored_last <= 10'd509;
          end
          default: begin
            last_sample   <= 10'd253;
            restored_last <= 10'd253;
          end
        endcase
      end else if (spill_finish) begin
        spill_active <= 1'b0;
      end
    end
  end

  // The form holds from the coefficient step to the end of its spill pass
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      own_signal <= 1'b0;
    end else if (coeff_start & (coeff_state == COEFF_IDLE)) begin
      own_signal <= start_own;
    end
  end

  // ---- Descriptor queue ----
  // One descriptor per live tap pass and one per block write-back. The reader
  // and the MAC user walk the queue with their own pointers, and an entry is
  // freed when the MAC user takes it. An odd descriptor starts on the high
  // half of its first word. A cached one skips that word and takes its first
  // sample from the boundary cache, and a kept one leaves the high half of
  // its last word there for the next block.
  localparam int DESCRIPTORS = 4;

  typedef struct packed {
    logic        header;
    logic        first;
    logic        odd;
    logic        cached;
    logic        keep;
    logic [4:0]  limit;
    logic [15:0] g_i;
    logic [15:0] g_q;
    logic [11:0] word;
    logic [4:0]  block;
  } descriptor_t;

  descriptor_t descriptor [DESCRIPTORS];
  descriptor_t descriptor_entry;
  descriptor_t read_head;
  descriptor_t use_head;
  logic [2:0]  descriptor_write;
  logic [2:0]  descriptor_read;
  logic [2:0]  descriptor_use;
  logic [2:0]  descriptor_count;
  logic [3:0]  read_select;
  logic [3:0]  use_select;
  logic        descriptor_push;
  logic        descriptor_take;
  logic        descriptor_pop;
  logic        descriptor_room;
  logic        read_available;
  logic        use_available;

  // The heads are selected by one-hot copies of the read and use pointers,
  // and the room test by a count, so no pointer drives a wide mux.
  assign descriptor_room = descriptor_count != 3'(DESCRIPTORS);
  assign read_available  = descriptor_read != descriptor_write;
  assign use_available   = descriptor_use != descriptor_read;
  assign read_head       = ({$bits(descriptor_t){read_select[0]}} & descriptor[0]) |
                           ({$bits(descriptor_t){read_select[1]}} & descriptor[1]) |
                           ({$bits(descriptor_t){read_select[2]}} & descriptor[2]) |
                           ({$bits(descriptor_t){read_select[3]}} & descriptor[3]);
  assign use_head        = ({$bits(descriptor_t){use_select[0]}} & descriptor[0]) |
                           ({$bits(descriptor_t){use_select[1]}} & descriptor[1]) |
                           ({$bits(descriptor_t){use_select[2]}} & descriptor[2]) |
                           ({$bits(descriptor_t){use_select[3]}} & descriptor[3]);

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      descriptor_write <= 3'd0;
      descriptor_read  <= 3'd0;
      descriptor_use   <= 3'd0;
      descriptor_count <= 3'd0;
      read_select      <= 4'd1;
      use_select       <= 4'd1;
    end else begin
      descriptor_count <= descriptor_count + {2'd0, descriptor_push} - {2'd0, descriptor_pop};
      if (descriptor_push) begin
        descriptor_write <= descriptor_write + 3'd1;
      end
      if (descriptor_take) begin
        descriptor_read <= descriptor_read + 3'd1;
        read_select     <= {read_select[2:0], read_select[3]};
      end
      if (descriptor_pop) begin
        descriptor_use <= descriptor_use + 3'd1;
        use_select     <= {use_select[2:0], use_select[3]};
      end
    end
  end

  for (genvar j = 0; j < DESCRIPTORS; j++) begin : g_descriptor
    logic        descriptor_clk;
    descriptor_t stored_descriptor;

    clock_gate u_descriptor_gate (
      .clk     (clk_root),
      .enable  (descriptor_push & (descriptor_write[1:0] == 2'(j))),
      .scan_en (scan_en),
      .gclk    (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      stored_descriptor <= descriptor_entry;
    end

    assign descriptor[j] = stored_descriptor;
  end

  // ---- Scanner ----
  // Block b: every live tap (delta > 16b) in rank order, then the block's
  // write-back. Dead taps cost one ring step each. PN595 always runs 16
  // blocks. There a tap is live once d_i <= W2 + 16b + 15, rank 0 follows
  // the ring as a 32nd step, and the chip index W2 + 16b - d_i of the pass's
  // first sample travels as its word and odd fields. The early picks that
  // the canceller holds are a 33rd and 34th step, live in every block.
  // Every PN595 block therefore has a live tap, either rank 0 (W2 = 255) or
  // an early pick.
  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_TAPS,
    SCAN_HEADER,
    SCAN_FINISH
  } scan_state_t;

  scan_state_t scan_state;
  logic [4:0]  block;
  logic [5:0]  scan_tap;
  logic        block_first;

  logic [15:0] ring_g_i;
  logic [15:0] ring_g_q;
  logic [8:0]  ring_delta;
  logic        main_turn;
  logic        early_turn;
  logic        early2_turn;
  logic        early_used;
  logic        early2_used;
  logic [5:0]  last_turn;
  logic [12:0] scan_offset;
  logic        scan_advance;
  logic [15:0] scan_g_i;
  logic [15:0] scan_g_q;
  logic [8:0]  scan_delta;
  logic [8:0]  block_offset;
  logic [9:0]  live_limit;
  logic        tap_live;
  logic        tap_stays;
  logic        last_block;
  logic [12:0] sample_base;
  logic [8:0]  live_samples;
  logic [4:0]  pass_limit;
  logic        pass_cached;
  logic [12:0] block_header;
  logic        header_cached;
  logic        skip_spill;

  assign {ring_g_i, ring_g_q, ring_delta} = ring_head;

  // The canceller holds a second early pick only beside a first one
  assign early_used  = own_signal & early_valid;
  assign early2_used = early_used & early2_valid;
  assign main_turn   = own_signal & (scan_tap == 6'(TAPS));
  assign early_turn  = own_signal & (scan_tap == 6'(TAPS + 1));
  assign early2_turn = own_signal & (scan_tap == 6'(TAPS + 2));

  always_comb begin
    if (!own_signal)
      last_turn = 6'(TAPS - 1);
    else if (early2_used)
      last_turn = 6'(TAPS + 2);
    else if (early_used)
      last_turn = 6'(TAPS + 1);
    else
      last_turn = 6'(TAPS);
  end

  // Early lags are negative (-255..-1), so they enter the index sign-extended
  always_comb begin
    if (early2_turn) begin
      scan_g_i    = early2_value[15:0];
      scan_g_q    = early2_value[31:16];
      scan_offset = {{4{early2_lag[8]}}, early2_lag};
    end else if (early_turn) begin
      scan_g_i    = early_value[15:0];
      scan_g_q    = early_value[31:16];
      scan_offset = {{4{early_lag[8]}}, early_lag};
    end else if (main_turn) begin
      scan_g_i    = main_value[15:0];
      scan_g_q    = main_value[31:16];
      scan_offset = {5'd0, main_tap[7:0]};
    end else begin
      scan_g_i    = ring_g_i;
      scan_g_q    = ring_g_q;
      scan_offset = {4'd0, ring_delta};
    end
  end

  assign scan_delta  = main_turn ? {1'b0, main_tap[7:0]} : ring_delta;

  assign block_offset  = {block, 4'd0};
  assign tap_live      = early_turn | early2_turn | (own_signal ? ({1'b0, scan_delta} <= live_limit) : (scan_delta > block_offset));
  assign tap_stays     = {1'b0, scan_delta} > {1'b0, block_offset} + 10'd16;
  assign last_block    = own_signal ? (block == 5'd15) : ({1'b0, block_offset} + 10'd16 >= {1'b0, max_delta});
  assign sample_base   = pass_origin + {4'd0, block_offset} - scan_offset;
  assign live_samples  = scan_delta - block_offset;
  assign pass_limit    = (live_samples >= 9'd16) ? 5'd16 : live_samples[4:0];
  assign pass_cached   = sample_base[0] & (block != 5'd0) & ~own_signal;
  assign block_header  = header_index + {4'd0, block_offset};
  assign header_cached = block_header[0] & (block != 5'd0);
  assign skip_spill    = ~cfg_spill_enable | ~coefficients_ready | (~own_signal & (max_delta == 9'd0));

  assign scan_advance  = (scan_state == SCAN_TAPS) & (~tap_live | descriptor_room);
  assign ring_rotate   = scan_advance & ~main_turn & ~early_turn & ~early2_turn;

  logic scan_header;
  logic pass_odd;
  logic header_odd;

  assign scan_header             = scan_state == SCAN_HEADER;
  assign pass_odd                = sample_base[0];
  assign header_odd              = block_header[0];
  assign descriptor_push         = ((scan_state == SCAN_TAPS) & tap_live & descriptor_room) |
                                   (scan_header & descriptor_room);
  assign descriptor_entry.header = scan_header;
  assign descriptor_entry.first  = block_first;
  assign descriptor_entry.odd    = scan_header ? header_odd : pass_odd;
  assign descriptor_entry.cached = scan_header ? header_cached : pass_cached;
  assign descriptor_entry.keep   = scan_header ? header_odd & ~last_block : pass_odd & tap_stays;
  assign descriptor_entry.limit  = scan_header ? 5'd16 : pass_limit;
  assign descriptor_entry.g_i    = scan_header ? 16'd0 : scan_g_i;
  assign descriptor_entry.g_q    = scan_header ? 16'd0 : scan_g_q;
  assign descriptor_entry.word   = scan_header ? block_header[12:1] + {11'd0, header_cached} :
                                                 sample_base[12:1] + {11'd0, pass_cached};
  assign descriptor_entry.block  = block;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      scan_state  <= SCAN_IDLE;
      block       <= 5'd0;
      scan_tap    <= 6'd0;
      block_first <= 1'b1;
      live_limit  <= 10'd0;
    end else begin
      case (scan_state)
        SCAN_IDLE: begin
          if (spill_start & ~spill_active) begin
            block       <= 5'd0;
            scan_tap    <= 6'd0;
            block_first <= 1'b1;
            live_limit  <= {1'b0, clean_start} + 10'd15;
            if (skip_spill) begin
              scan_state <= SCAN_FINISH;
            end else begin
              scan_state <= SCAN_TAPS;
            end
          end
        end

        SCAN_TAPS: begin
          if (scan_advance) begin
            scan_tap <= scan_tap + 6'd1;
            if (tap_live) begin
              block_first <= 1'b0;
            end
            if (scan_tap == last_turn) begin
              scan_state <= SCAN_HEADER;
            end
          end
        end

        SCAN_HEADER: begin
          if (descriptor_room) begin
            block       <= block + 5'd1;
            scan_tap    <= 6'd0;
            block_first <= 1'b1;
            live_limit  <= live_limit + 10'd16;
            if (last_block) begin
              scan_state <= SCAN_FINISH;
            end else begin
              scan_state <= SCAN_TAPS;
            end
          end
        end

        default: begin
          if (spill_finish) begin
            scan_state <= SCAN_IDLE;
          end
        end
      endcase
    end
  end

  // ---- Slot tracking ----
  // Root-domain copy of the TDM phase, taken from the last grant and advanced
  // on every request edge. It only picks the first word of a pass, so a wrong
  // guess costs cycles, never data.
  logic [1:0] next_slot;
  logic [1:0] target_slot;

  assign target_slot = half_phase ? next_slot + 2'd1 : (p0_gnt ? p0_addr[1:0] + 2'd1 : next_slot);

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      next_slot <= 2'd0;
    end else if (p0_gnt) begin
      next_slot <= p0_addr[1:0] + 2'd1;
    end else if (half_phase) begin
      next_slot <= next_slot + 2'd1;
    end
  end

  // ---- Reader ----
  // Words of one descriptor go out back to back across descriptor edges. An
  // eight-word run starts at the word that owns the next slot and wraps, so
  // every word meets its slot. A nine-word run starts at its first word.
  // A PN595 tap pass reads no word, so its descriptor passes straight to
  // the MAC user.
  localparam int WORDS = 6;

  logic [11:0] read_base;
  logic [3:0]  read_offset;
  logic [3:0]  read_left;
  logic [3:0]  read_final;
  logic        read_wrap;
  logic        read_keep;
  logic        read_odd;
  logic        read_cached;
  logic [3:0]  word_alloc;
  logic        request_free;
  logic        raise_start;
  logic        raise_next;
  logic        start_wrap;
  logic [3:0]  start_offset;
  logic [3:0]  next_offset;
  logic [6:0]  raise_tag;
  logic [2:0]  tag_write;

  logic [6:0]       word_tag [WORDS];
  logic [55:0]      word_data [WORDS];
  logic [2:0]       word_write;
  logic [WORDS-1:0] word_follow;
  logic [3:0]       word_count;
  logic             word_pop;
  logic [6:0]       arrival_tag;

  assign request_free    = ~p0_req | p0_gnt;
  assign raise_next      = request_free & (word_alloc < 4'(WORDS)) & (read_left != 4'd0);
  assign raise_start     = request_free & (word_alloc < 4'(WORDS)) & (read_left == 4'd0) & read_available &
                           (~own_signal | read_head.header);
  assign descriptor_take = raise_start | (own_signal & read_available & ~read_head.header);
  assign start_wrap      = ~read_head.odd | read_head.cached;
  assign start_offset    = start_wrap ? {2'd0, target_slot - read_head.word[1:0]} : 4'd0;
  assign next_offset     = read_wrap ? {1'b0, read_offset[2:0] + 3'd1} : read_offset + 4'd1;

  logic [6:0] start_tag;
  logic [6:0] next_tag;
  logic       start_keep;
  logic       start_cached;
  logic       start_odd;

  assign start_keep   = read_head.keep;
  assign start_cached = read_head.cached;
  assign start_odd    = read_head.odd;
  assign start_tag    = {start_keep & (start_offset == (start_wrap ? 4'd7 : 4'd8)), start_cached, start_odd, start_offset};
  assign next_tag     = {read_keep & (next_offset == read_final), read_cached, read_odd, next_offset};
  assign raise_tag    = raise_start ? start_tag : next_tag;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      p0_req      <= 1'b0;
      p0_addr     <= 12'd0;
      read_base   <= 12'd0;
      read_offset <= 4'd0;
      read_left   <= 4'd0;
      read_final  <= 4'd0;
      read_wrap   <= 1'b0;
      read_keep   <= 1'b0;
      read_odd    <= 1'b0;
      read_cached <= 1'b0;
      tag_write   <= 3'd0;
    end else begin
      if (raise_start) begin
        p0_req      <= 1'b1;
        p0_addr     <= read_head.word + {8'd0, start_offset};
        read_base   <= read_head.word;
        read_offset <= start_offset;
        read_left   <= start_wrap ? 4'd7 : 4'd8;
        read_final  <= start_wrap ? 4'd7 : 4'd8;
        read_wrap   <= start_wrap;
        read_keep   <= read_head.keep;
        read_odd    <= read_head.odd;
        read_cached <= read_head.cached;
      end else if (raise_next) begin
        p0_req      <= 1'b1;
        p0_addr     <= read_base + {8'd0, next_offset};
        read_offset <= next_offset;
        read_left   <= read_left - 4'd1;
      end else if (request_free) begin
        p0_req <= 1'b0;
      end
      if (raise_start | raise_next) begin
        tag_write <= (tag_write == 3'(WORDS - 1)) ? 3'd0 : tag_write + 3'd1;
      end
    end
  end

  // ---- Word queue ----
  // An entry is claimed when its read is raised, so a raised request is never
  // withdrawn. The tag {keep, cached, odd, offset} follows the word.
  // word_follow marks the entry behind the head one-hot, so the head load
  // reads the queue through an AND-OR instead of a wide counter mux.
  assign arrival_tag = word_tag[word_write];

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      word_write  <= 3'd0;
      word_follow <= WORDS'(2);
      word_count  <= 4'd0;
      word_alloc  <= 4'd0;
    end else begin
      word_count <= word_count + {3'd0, p0_rvalid} - {3'd0, word_pop};
      word_alloc <= word_alloc + {3'd0, raise_start | raise_next} - {3'd0, word_pop};
      if (p0_rvalid) begin
        word_write <= (word_write == 3'(WORDS - 1)) ? 3'd0 : word_write + 3'd1;
      end
      if (word_pop) begin
        word_follow <= {word_follow[WORDS-2:0], word_follow[WORDS-1]};
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (raise_start | raise_next) begin
      word_tag[tag_write] <= raise_tag;
    end
  end

  for (genvar j = 0; j < WORDS; j++) begin : g_word
    logic        word_clk;
    logic [55:0] stored_word;

    clock_gate u_word_gate (
      .clk     (clk_root),
      .enable  (p0_rvalid & (word_write == 3'(j))),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored_word <= p0_rdata;
    end

    assign word_data[j] = stored_word;
  end

  // ---- Entry behind the head ----
  logic [55:0]      follow_data;
  logic [5:0]       follow_tag;
  logic [WORDS-1:0] follow_column_data [56];
  logic [WORDS-1:0] follow_column_tag  [6];

  for (genvar b = 0; b < 56; b++) begin : g_follow_data
    for (genvar j = 0; j < WORDS; j++) begin : g_entry
      assign follow_column_data[b][j] = word_data[j][b];
    end
    assign follow_data[b] = |(follow_column_data[b] & word_follow);
  end

  for (genvar b = 0; b < 6; b++) begin : g_follow_tag
    for (genvar j = 0; j < WORDS; j++) begin : g_entry
      assign follow_column_tag[b][j] = word_tag[j][b];
    end
    assign follow_tag[b] = |(follow_column_tag[b] & word_follow);
  end

  // ---- Word head ----
  // The head word and the accumulator indices of its two samples are held
  // in registers, loaded from the entry behind the head or from the word
  // arriving into an empty queue.
  typedef struct packed {
    logic       low_valid;
    logic       high_valid;
    logic [3:0] low_k;
    logic [3:0] high_k;
  } lanes_t;

  function automatic lanes_t word_lanes(input logic [5:0] tag);
    logic [3:0] position;
    lanes_t     lanes;
    position         = tag[3:0] + {3'd0, tag[5]};
    lanes.low_valid  = ~tag[4] | (position != 4'd0);
    lanes.high_valid = ~tag[4] | (position != 4'd8);
    lanes.low_k      = {position[2:0], 1'b0} - {3'd0, tag[4]};
    lanes.high_k     = {position[2:0], 1'b1} - {3'd0, tag[4]};
    return lanes;
  endfunction

  logic [55:0] head_data;
  lanes_t      head_lanes;
  logic        head_load;
  logic        head_behind;

  assign head_load   = word_pop | (word_count == 4'd0);
  assign head_behind = word_pop & (word_count > 4'd1);

  always_ff @(posedge clk_root) begin
    if (head_load) begin
      head_data  <= head_behind ? follow_data : p0_rdata;
      head_lanes <= head_behind ? word_lanes(follow_tag) : word_lanes(arrival_tag[5:0]);
    end
  end

  // ---- Boundary cache ----
  // An odd run needs nine words, and its last sample is the first sample of
  // the same tap's run (or the header's) in the next block. Keeping that
  // sample saves a word on every later run, which holds the read stream at
  // the MAC rate. Runs come in the same order every block, so a first-in
  // first-out list serves. It holds one block of 31 taps and the header,
  // and one more entry because a run's last word may arrive before the
  // MAC user has taken the run's own cached sample.
  localparam int CACHED = 33;

  logic [CACHED*28-1:0] cache;
  logic [CACHED:0]      cache_oldest;
  logic [27:0]          cache_select;
  logic                 cache_push;
  logic                 cache_pop;
  logic [27:0]          cache_value;
  logic                 cache_fresh;
  logic                 cache_clk;

  assign cache_push = p0_rvalid & arrival_tag[6];

  clock_gate u_cache_clock_gate (
    .clk     (clk_root),
    .enable  (cache_push),
    .scan_en (scan_en),
    .gclk    (cache_clk)
  );

  always_ff @(posedge cache_clk) begin
    cache <= {cache[(CACHED-1)*28-1:0], p0_rdata[55:28]};
  end

  // The oldest entry is marked one-hot, with bit 0 for an empty list, so
  // its read is an AND-OR over the entries instead of a counter-driven mux.
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      cache_oldest <= (CACHED + 1)'(1);
      cache_fresh  <= 1'b0;
    end else begin
      if (cache_push & ~cache_pop) begin
        cache_oldest <= {cache_oldest[CACHED-1:0], 1'b0};
      end else if (cache_pop & ~cache_push) begin
        cache_oldest <= {1'b0, cache_oldest[CACHED:1]};
      end
      cache_fresh <= ~cache_pop & ~cache_oldest[0];
    end
  end

  // The oldest entry is read through a register a cycle late. A push into a
  // filled list leaves the oldest value where it was, so the copy is current
  // unless the list was empty or popped in the cycle before.
  logic [CACHED-1:0] cache_column [28];

  for (genvar b = 0; b < 28; b++) begin : g_cache_bit
    for (genvar j = 0; j < CACHED; j++) begin : g_entry
      assign cache_column[b][j] = cache[j*28 + b];
    end
    assign cache_select[b] = |(cache_column[b] & cache_oldest[CACHED:1]);
  end

  always_ff @(posedge clk_root) begin
    cache_value <= cache_select;
  end

  // ---- MAC user ----
  // A pass issues 16 products into accumulators 0..15, zero past the tap's
  // live samples. A write-back reads each accumulator with a zero product
  // against its header sample. Order within a pass follows the words.
  // A PN595 tap pass issues k = 0..15 from counters, with the chip
  // c_595[W2 + 16b + k - d_i] times 1024 for its source, zero while that
  // index is negative. The index runs from -254 to 593 in eleven signed bits.
  // Its write-back reads the header words as in the other modes.
  typedef enum logic [1:0] {
    USE_IDLE,
    USE_HOLD,
    USE_CACHE,
    USE_WORDS
  } use_state_t;

  use_state_t  use_state;
  logic        use_header;
  logic        use_first;
  logic        use_cached;
  logic [4:0]  use_limit;
  logic [15:0] use_g_i;
  logic [15:0] use_g_q;
  logic [4:0]  use_block;
  logic [3:0]  use_words;
  logic        low_done;
  logic [3:0]  use_k;
  logic [10:0] use_index;
  logic [13:0] chip_sample;
  logic        chip_pass;

  logic        op_high;
  logic        op_last;
  logic [3:0]  op_k;
  logic [27:0] op_sample;
  logic        op_live;
  logic        op_request;
  logic        op_grant;
  logic        offer_room;
  logic        write_room;
  logic        pass_end;
  logic        head_ready;
  logic        hold_ready;
  logic        use_gnt;

  // Restoration reads header samples 0 .. last as received, so a block
  // waits for the ones among its own samples, and a block past them waits
  // for none.
  function automatic logic [9:0] block_need(input logic [4:0] block_number, input logic [8:0] origin,
                                            input logic [9:0] last);
    logic [9:0] first;
    logic [9:0] samples;
    first   = {1'b0, origin} + {1'b0, block_number, 4'd0};
    samples = first + 10'd16;
    if (first > last) begin
      return 10'd0;
    end
    return (samples > last + 10'd1) ? last + 10'd1 : samples;
  endfunction

  assign chip_pass = own_signal & ~use_header;
  assign op_high   = low_done | ~head_lanes.low_valid;
  assign op_last   = (use_state == USE_CACHE) | op_high | ~head_lanes.high_valid;
  assign op_k      = chip_pass ? use_k :
                     ((use_state == USE_CACHE) ? 4'd0 : (op_high ? head_lanes.high_k : head_lanes.low_k));
  assign op_live   = ~use_header & (own_signal ? ~use_index[10] : ({1'b0, op_k} < use_limit));

  assign chip_sample = TABLE_595[use_index[9:0]] ? -14'sd1024 : 14'sd1024;

  logic [27:0] head_low;
  logic [27:0] head_high;

  assign head_low  = head_data[27:0];
  assign head_high = head_data[55:28];
  assign op_sample = chip_pass ? {14'd0, chip_sample} :
                                 ((use_state == USE_CACHE) ? cache_value : (op_high ? head_high : head_low));

  assign op_request = (((use_state == USE_CACHE) & cache_fresh) |
                       ((use_state == USE_WORDS) & ((word_count != 4'd0) | chip_pass))) &
                      (~use_header | write_room);
  assign use_gnt    = mac_req & mac_gnt;
  assign op_grant   = op_request & offer_room;
  assign word_pop   = op_grant & (use_state == USE_WORDS) & op_last & ~chip_pass;
  assign pass_end   = chip_pass ? (op_grant & (use_k == 4'd15)) : (word_pop & (use_words == 4'd1));
  assign head_ready = header_read >= block_need(use_head.block, header_origin, restored_last);
  assign hold_ready = header_read >= block_need(use_block, header_origin, restored_last);

  assign cache_pop      = op_grant & (use_state == USE_CACHE);
  assign descriptor_pop = ((use_state == USE_IDLE) | pass_end) & use_available;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      use_state  <= USE_IDLE;
      use_header <= 1'b0;
      use_first  <= 1'b0;
      use_cached <= 1'b0;
      use_limit  <= 5'd0;
      use_g_i    <= 16'd0;
      use_g_q    <= 16'd0;
      use_block  <= 5'd0;
      use_words  <= 4'd0;
      low_done   <= 1'b0;
      use_k      <= 4'd0;
      use_index  <= 11'd0;
    end else begin
      if (op_grant) begin
        use_k     <= use_k + 4'd1;
        use_index <= use_index + 11'd1;
      end
      if (descriptor_pop) begin
        use_k      <= 4'd0;
        use_index  <= {use_head.word[9:0], use_head.odd};
        use_header <= use_head.header;
        use_first  <= use_head.first;
        use_cached <= use_head.cached;
        use_limit  <= use_head.limit;
        use_g_i    <= use_head.g_i;
        use_g_q    <= use_head.g_q;
        use_block  <= use_head.block;
        use_words  <= (use_head.odd & ~use_head.cached) ? 4'd9 : 4'd8;
        low_done   <= 1'b0;
        if (use_head.header & ~head_ready) begin
          use_state <= USE_HOLD;
        end else if (use_head.cached) begin
          use_state <= USE_CACHE;
        end else begin
          use_state <= USE_WORDS;
        end
      end else if (pass_end) begin
        use_state <= USE_IDLE;
      end else begin
        case (use_state)
          USE_HOLD: begin
            if (hold_ready & use_cached) begin
              use_state <= USE_CACHE;
            end else if (hold_ready) begin
              use_state <= USE_WORDS;
            end
          end

          USE_CACHE: begin
            if (op_grant) begin
              use_state <= USE_WORDS;
            end
          end

          USE_WORDS: begin
            if (op_grant) begin
              if (word_pop) begin
                use_words <= use_words - 4'd1;
                low_done  <= 1'b0;
              end else begin
                low_done <= 1'b1;
              end
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // ---- Operand offer ----
  // Ops wait in a two-entry queue whose room is a register, so the MAC grant
  // never reaches the op selection and the MAC still takes one op a cycle.
  typedef struct packed {
    logic        header;
    logic        last;
    logic        clear;
    logic        live;
    logic [3:0]  k;
    logic [15:0] g_i;
    logic [15:0] g_q;
    logic [27:0] sample;
  } offer_t;

  offer_t      offer_entry;
  offer_t      offer_head;
  offer_t      offer_next;
  logic [1:0]  offer_count;
  logic        head_offer_load;
  logic        next_offer_load;
  logic        head_offer_clk;
  logic        next_offer_clk;
  logic        offer_take;
  logic        coeff_multiply;
  logic        main_step;

  assign coeff_multiply     = (coeff_state == COEFF_MULTIPLY) | (coeff_state == COEFF_POWER);
  assign main_step          = coeff_state == COEFF_POWER;
  assign offer_room         = offer_count != 2'd2;
  assign offer_take         = mac_gnt & ~coeff_multiply & (offer_count != 2'd0);

  assign offer_entry.header = use_header;
  assign offer_entry.last   = op_last;
  assign offer_entry.clear  = use_first & ~use_header;
  assign offer_entry.live   = op_live;
  assign offer_entry.k      = op_k;
  assign offer_entry.g_i    = use_header ? 16'd0 : use_g_i;
  assign offer_entry.g_q    = use_header ? 16'd0 : use_g_q;
  assign offer_entry.sample = op_sample;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      offer_count <= 2'd0;
    end else begin
      offer_count <= offer_count + {1'b0, op_grant} - {1'b0, offer_take};
    end
  end

  // The head entry drives the MAC operands straight from its flops. The
  // second entry moves up when the head is taken from a full queue.
  assign head_offer_load = (offer_take & (offer_count == 2'd2)) |
                           (op_grant & ((offer_count == 2'd0) | ((offer_count == 2'd1) & offer_take)));
  assign next_offer_load = op_grant & (offer_count == 2'd1) & ~offer_take;

  clock_gate u_head_offer_gate (
    .clk     (clk_root),
    .enable  (head_offer_load),
    .scan_en (scan_en),
    .gclk    (head_offer_clk)
  );

  clock_gate u_next_offer_gate (
    .clk     (clk_root),
    .enable  (next_offer_load),
    .scan_en (scan_en),
    .gclk    (next_offer_clk)
  );

  always_ff @(posedge head_offer_clk) begin
    offer_head <= (offer_count == 2'd2) ? offer_next : offer_entry;
  end

  always_ff @(posedge next_offer_clk) begin
    offer_next <= offer_entry;
  end

  // ---- Write-back ----
  // The MAC returns every op exactly four cycles after its grant, so the
  // header samples of the accumulator reads follow in a matching delay line.
  localparam int READOUT_DELAY = 4;
  localparam int WRITES        = 4;

  logic        readout_valid [READOUT_DELAY];
  logic        readout_last [READOUT_DELAY];
  logic [3:0]  readout_k [READOUT_DELAY];
  logic [27:0] readout_sample [READOUT_DELAY];

  logic [11:0] result_word;
  logic        result_cached;
  logic [11:0] result_base;
  logic        result_odd;
  logic [4:0]  result_block;
  logic        result_valid;
  logic        result_last;
  logic [4:0]  result_position;
  logic        result_half;
  logic        result_live;
  logic        result_shared;
  logic [1:0]  result_mask;
  logic [55:0] result_data;
  logic [55:0] assembly;
  logic [1:0]  assembly_mask;

  logic [11:0] write_queue_addr [WRITES];
  logic [1:0]  write_queue_mask [WRITES];
  logic [55:0] write_queue_data [WRITES];
  logic [1:0]  write_in;
  logic [1:0]  write_out;
  logic [2:0]  write_count;
  logic        write_take;
  logic [2:0]  write_pending;
  logic        write_push;
  logic        write_claim;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      for (int j = 0; j < READOUT_DELAY; j++) begin
        readout_valid[j] <= 1'b0;
      end
    end else begin
      readout_valid[0] <= offer_take & offer_head.header;
      for (int j = 1; j < READOUT_DELAY; j++) begin
        readout_valid[j] <= readout_valid[j - 1];
      end
    end
  end

  always_ff @(posedge clk_root) begin
    readout_last[0]   <= offer_head.last;
    readout_k[0]      <= offer_head.k;
    readout_sample[0] <= offer_head.sample;
    for (int j = 1; j < READOUT_DELAY; j++) begin
      readout_last[j]   <= readout_last[j - 1];
      readout_k[j]      <= readout_k[j - 1];
      readout_sample[j] <= readout_sample[j - 1];
    end
  end

  // The next block's accumulator reads come at least one pass later, so
  // the block's word base may change as soon as its descriptor is taken.
  always_ff @(posedge clk_root) begin
    if (descriptor_pop & use_head.header) begin
      result_word   <= use_head.word;
      result_cached <= use_head.cached;
      result_odd    <= use_head.odd;
      result_block  <= use_head.block;
    end
  end

  // The base is taken one cycle after the descriptor, well before the
  // first accumulator read of its block returns.
  always_ff @(posedge clk_root) begin
    result_base <= result_word - {11'd0, result_cached};
  end

  // ---- Cleaned sample ----
  function automatic logic [13:0] clean_part(input logic [13:0] header, input logic [25:0] spill);
    logic signed [26:0] total;
    total = 27'($signed(header)) - 27'($signed(spill));
    if (total > 27'sd8191) begin
      return 14'h1fff;
    end else if (total < -27'sd8192) begin
      return 14'h2000;
    end else begin
      return total[13:0];
    end
  endfunction

  logic [27:0] result_sample;
  logic [27:0] cleaned;

  assign result_valid    = readout_valid[READOUT_DELAY - 1];
  assign result_last     = readout_last[READOUT_DELAY - 1];
  assign result_sample   = readout_sample[READOUT_DELAY - 1];
  assign result_position = {1'b0, readout_k[READOUT_DELAY - 1]} + {4'd0, result_odd};
  assign result_half     = result_position[0];
  // A header sample 0 that is also body sample 3,779 is left as received. The
  // body send and the later source reads of this pass may come before or
  // after its write-back, so a cleaned copy there would depend on combining.
  assign result_shared   = header_shared & ({result_block, readout_k[READOUT_DELAY - 1]} == 9'd0);
  assign result_live     = ({1'b0, result_block, readout_k[READOUT_DELAY - 1]} <= last_sample) & ~result_shared;
  assign cleaned         = {clean_part(result_sample[27:14], mac_spill_q), clean_part(result_sample[13:0], mac_spill_i)};
  assign result_mask     = assembly_mask | (result_half ? {result_live, 1'b0} : {1'b0, result_live});
  assign result_data     = result_half ? {cleaned, assembly[27:0]} : {assembly[55:28], cleaned};
  assign write_push      = result_valid & result_last & (result_mask != 2'd0);
  assign write_claim     = op_grant & use_header & op_last;
  assign write_room      = (write_count + write_pending) < 3'(WRITES);
  assign write_take      = (write_count != 3'd0) & (~write_req | write_gnt);

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      assembly_mask <= 2'd0;
      write_in      <= 2'd0;
      write_out     <= 2'd0;
      write_count   <= 3'd0;
      write_req     <= 1'b0;
      write_pending <= 3'd0;
    end else begin
      if (result_valid) begin
        assembly_mask <= result_last ? 2'd0 : result_mask;
      end
      write_pending <= write_pending + {2'd0, write_claim} - {2'd0, result_valid & result_last};
      write_count   <= write_count + {2'd0, write_push} - {2'd0, write_take};
      if (write_push) begin
        write_in <= write_in + 2'd1;
      end
      if (write_take) begin
        write_out <= write_out + 2'd1;
      end
      if (write_take) begin
        write_req <= 1'b1;
      end else if (write_gnt) begin
        write_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (result_valid & ~result_last) begin
      assembly <= result_data;
    end
  end

  logic [11:0] result_addr;

  assign result_addr = result_base + {8'd0, result_position[4:1]};

  for (genvar j = 0; j < WRITES; j++) begin : g_write
    logic        write_clk;
    logic [11:0] stored_addr;
    logic [1:0]  stored_mask;
    logic [55:0] stored_data;

    clock_gate u_write_gate (
      .clk     (clk_root),
      .enable  (write_push & (write_in == 2'(j))),
      .scan_en (scan_en),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      stored_addr <= result_addr;
      stored_mask <= result_mask;
      stored_data <= result_data;
    end

    assign write_queue_addr[j] = stored_addr;
    assign write_queue_mask[j] = stored_mask;
    assign write_queue_data[j] = stored_data;
  end

  // The port is driven from a head register, because the write port lies
  // across the die and the queue select has a wide fan-out.
  logic head_write_clk;

  clock_gate u_head_write_gate (
    .clk     (clk_root),
    .enable  (write_take),
    .scan_en (scan_en),
    .gclk    (head_write_clk)
  );

  always_ff @(posedge head_write_clk) begin
    write_addr <= write_queue_addr[write_out];
    write_mask <= write_queue_mask[write_out];
    write_data <= write_queue_data[write_out];
  end

  // ---- MAC operands ----
  logic [15:0] sample_i;
  logic [15:0] sample_q;

  assign sample_i = offer_head.live ? 16'($signed(offer_head.sample[13:0])) : 16'd0;
  assign sample_q = offer_head.live ? 16'($signed(offer_head.sample[27:14])) : 16'd0;

  assign mac_req       = coeff_multiply | (offer_count != 2'd0);
  assign mac_a_i       = coeff_multiply ? (main_step ? main_value[15:0] : tap_value[15:0]) : offer_head.g_i;
  assign mac_a_q       = coeff_multiply ? (main_step ? main_value[31:16] : tap_value[31:16]) : offer_head.g_q;
  assign mac_b_i       = coeff_multiply ? main_value[15:0] : sample_i;
  assign mac_b_q       = coeff_multiply ? main_value[31:16] : sample_q;
  assign mac_conj_b    = coeff_multiply;
  assign mac_acc_sel   = coeff_multiply ? 4'd0 : offer_head.k;
  assign mac_acc_clear = ~coeff_multiply & offer_head.clear;
  assign mac_acc_en    = ~coeff_multiply;

  // ---- Unused fields ----
  logic unused_fields;

  assign unused_fields = use_head.keep | read_head.first | (|read_head.limit) | (|read_head.g_i) |
                         (|read_head.g_q) | (|read_head.block);

  // ---- Completion ----
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      ops_outstanding <= 4'd0;
    end else begin
      ops_outstanding <= ops_outstanding + {3'd0, use_gnt} - {3'd0, mac_out_valid};
    end
  end

  assign spill_finish = spill_active & (scan_state == SCAN_FINISH) & (descriptor_use == descriptor_write) &
                        (use_state == USE_IDLE) & (offer_count == 2'd0) & (ops_outstanding == 4'd0) & (word_alloc == 4'd0) &
                        ~p0_req &
                        (write_count == 3'd0) & (write_pending == 3'd0) & ~write_req;

endmodule
