// -----------------------------------------------------------------------------
// spill_pass.sv
// Spill coefficients and body spill removal from the header
// -----------------------------------------------------------------------------
module spill_pass (
  input  logic        clk_root,
  input  logic        rst_root_n,
  input  logic        scan_en,
  input  logic        cfg_spill_enable,

  input  logic        coeff_start,
  output logic        coeff_done,
  output logic [9:0]  main_tap,

  input  logic        spill_start,
  input  logic [1:0]  spill_mode,
  input  logic [12:0] spill_body_start,
  input  logic [12:0] spill_header_start,
  output logic        spill_done,
  input  logic [9:0]  header_read,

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

  // ---- Coefficient step ----
  // Rank 0 gives the main tap and P0 (its own power on the MAC). Every other
  // rank gives u = h(d_i) * conj(h(d0)) on the MAC, then g by the dividers,
  // which run while the next rank is read and multiplied.
  typedef enum logic [2:0] {
    COEFF_IDLE,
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
  logic signed [32:0] tap_product_i;
  logic signed [32:0] tap_product_q;
  logic [4:0]         pushed_count;
  logic               coefficients_ready;
  logic [8:0]         max_delta;
  logic signed [10:0] rank_delta;

  logic               divider_start;
  logic               divider_busy;
  logic               divider_done;
  logic [15:0]        quotient_i;
  logic [15:0]        quotient_q;
  logic [8:0]         divider_delta;
  logic [31:0]        magnitude_i;
  logic [31:0]        magnitude_q;

  logic               ring_push;
  logic [41:0]        ring_push_entry;
  logic               unused_divider_busy;
  logic               unused_divider_done;

  assign rank_rd_addr  = coeff_rank;
  assign rank_delta    = $signed({1'b0, rank_rd_index}) - $signed({1'b0, main_tap});
  assign magnitude_i   = 32'(tap_product_i[32] ? -tap_product_i : tap_product_i);
  assign magnitude_q   = 32'(tap_product_q[32] ? -tap_product_q : tap_product_q);
  assign divider_start = (coeff_state == COEFF_HANDOFF) & tap_used & ~divider_busy & ~divider_done;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      coeff_state        <= COEFF_IDLE;
      coeff_rank         <= 5'd0;
      rank_wait          <= 2'd0;
      coeff_done         <= 1'b0;
      coefficients_ready <= 1'b0;
      main_tap           <= 10'd0;
    end else begin
      coeff_done <= 1'b0;
      case (coeff_state)
        COEFF_IDLE: begin
          if (coeff_start) begin
            coeff_rank         <= 5'd0;
            rank_wait          <= 2'd0;
            coefficients_ready <= 1'b0;
            coeff_state        <= COEFF_RANK;
          end
        end

        COEFF_RANK: begin
          rank_wait <= rank_wait + 2'd1;
          if (rank_wait == RANK_WAIT) begin
            rank_wait <= 2'd0;
            if (coeff_rank == 5'd0) begin
              main_tap    <= rank_rd_index;
              coeff_state <= rank_rd_valid ? COEFF_MULTIPLY : COEFF_FINISH;
            end else begin
              coeff_state <= (rank_rd_valid && rank_delta > 11'sd0) ? COEFF_MULTIPLY : COEFF_HANDOFF;
            end
          end
        end

        COEFF_MULTIPLY: begin
          if (mac_gnt) begin
            coeff_state <= COEFF_PRODUCT;
          end
        end

        COEFF_PRODUCT: begin
          if (mac_out_valid) begin
            if (coeff_rank == 5'd0) begin
              coeff_rank  <= 5'd1;
              coeff_state <= (mac_prod_i == 33'd0) ? COEFF_FINISH : COEFF_RANK;
            end else begin
              coeff_state <= COEFF_HANDOFF;
            end
          end
        end

        COEFF_HANDOFF: begin
          if (~divider_busy & ~divider_done) begin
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
    if (coeff_state == COEFF_RANK && rank_wait == RANK_WAIT) begin
      tap_value <= rank_rd_value;
      tap_delta <= rank_delta[8:0];
      tap_used  <= rank_rd_valid && rank_delta > 11'sd0;
      if (coeff_rank == 5'd0) begin
        main_value <= rank_rd_value;
        tap_used   <= 1'b1;
      end
    end

    if (coeff_state == COEFF_PRODUCT && mac_out_valid) begin
      tap_product_i <= mac_prod_i;
      tap_product_q <= mac_prod_q;
      if (coeff_rank == 5'd0) begin
        main_power <= mac_prod_i[31:0];
      end
    end

    if (divider_start) begin
      divider_delta <= tap_delta;
    end
  end

  coefficient_divider u_divider_i (
    .clk_root   (clk_root),
    .rst_root_n (rst_root_n),
    .start      (divider_start),
    .magnitude  (magnitude_i),
    .negative   (tap_product_i[32]),
    .divisor    (main_power),
    .busy       (divider_busy),
    .done       (divider_done),
    .quotient   (quotient_i)
  );

  coefficient_divider u_divider_q (
    .clk_root   (clk_root),
    .rst_root_n (rst_root_n),
    .start      (divider_start),
    .magnitude  (magnitude_q),
    .negative   (tap_product_q[32]),
    .divisor    (main_power),
    .busy       (unused_divider_busy),
    .done       (unused_divider_done),
    .quotient   (quotient_q)
  );

  // ---- Coefficient ring ----
  // Entries {g_i, g_q, delta, used} in rank order 1..31. The spill walks the
  // ring head by rotation, so no wide read multiplexer is needed.
  logic [41:0] ring [TAPS];
  logic        ring_rotate;
  logic [41:0] ring_head;

  assign ring_push       = divider_done |
                           ((coeff_state == COEFF_HANDOFF) & ~tap_used & ~divider_busy & ~divider_done);
  assign ring_push_entry = divider_done ? {quotient_i, quotient_q, divider_delta, 1'b1} : 42'd0;
  assign ring_head       = ring[0];

  // The ring has its own clock gate in place of 1302 enable multiplexers.
  logic ring_clk;

  clock_gate u_ring_clock_gate (
    .clk     (clk_root),
    .enable  (ring_push | ring_rotate),
    .scan_en (scan_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int j = 0; j < TAPS - 1; j++) begin
      ring[j] <= ring[j + 1];
    end
    ring[TAPS - 1] <= ring_push ? ring_push_entry : ring_head;
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      pushed_count <= 5'd0;
      max_delta    <= 9'd0;
    end else if (coeff_start && coeff_state == COEFF_IDLE) begin
      pushed_count <= 5'd0;
      max_delta    <= 9'd0;
    end else if (ring_push) begin
      pushed_count <= pushed_count + 5'd1;
      if (divider_done && divider_delta > max_delta) begin
        max_delta <= divider_delta;
      end
    end
  end

  // ---- Spill command ----
  logic [12:0] body_end;
  logic [12:0] header_index;
  logic [9:0]  last_sample;
  logic        spill_active;
  logic        spill_finish;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      spill_active <= 1'b0;
      spill_done   <= 1'b0;
      body_end     <= 13'd0;
      header_index <= 13'd0;
      last_sample  <= 10'd253;
    end else begin
      spill_done <= spill_finish;
      if (spill_start & ~spill_active) begin
        spill_active <= 1'b1;
        body_end     <= spill_body_start + BODY_LENGTH;
        header_index <= spill_header_start;
        case (spill_mode)
          2'd1:    last_sample <= 10'd254;
          2'd2:    last_sample <= 10'd509;
          default: last_sample <= 10'd253;
        endcase
      end else if (spill_finish) begin
        spill_active <= 1'b0;
      end
    end
  end

  // ---- Descriptor queue ----
  // The reader runs ahead of the MAC by up to two descriptors: a tap pass
  // {g, first, start half, live samples} or a block write-back.
  localparam int DESCRIPTOR_WIDTH = 45;

  logic [DESCRIPTOR_WIDTH-1:0] descriptor [2];
  logic [1:0]                  descriptor_count;
  logic                        descriptor_push;
  logic                        descriptor_pop;
  logic [DESCRIPTOR_WIDTH-1:0] descriptor_entry;
  logic                        descriptor_room;

  logic                        head_writeback;
  logic                        head_first;
  logic                        head_half;
  logic [4:0]                  head_limit;
  logic [15:0]                 head_g_i;
  logic [15:0]                 head_g_q;
  logic [4:0]                  head_block;

  assign descriptor_room = descriptor_count != 2'd2;
  assign {head_writeback, head_first, head_half, head_limit, head_g_i, head_g_q, head_block} = descriptor[0];

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      descriptor_count <= 2'd0;
    end else begin
      descriptor_count <= descriptor_count + {1'b0, descriptor_push} - {1'b0, descriptor_pop};
    end
  end

  always_ff @(posedge clk_root) begin
    if (descriptor_pop) begin
      descriptor[0] <= descriptor[1];
    end
    if (descriptor_push) begin
      if (descriptor_count == (descriptor_pop ? 2'd1 : 2'd0)) begin
        descriptor[0] <= descriptor_entry;
      end else begin
        descriptor[1] <= descriptor_entry;
      end
    end
  end

  // ---- Word queue ----
  localparam int WORDS = 4;

  logic [55:0] word_queue [WORDS];
  logic [1:0]  word_write;
  logic [1:0]  word_read;
  logic [2:0]  word_count;
  logic [2:0]  word_outstanding;
  logic        word_pop;
  logic [55:0] word_head;
  logic        word_room;

  assign word_head = word_queue[word_read];
  assign word_room = (word_count + word_outstanding) < 3'(WORDS);

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      word_write       <= 2'd0;
      word_read        <= 2'd0;
      word_count       <= 3'd0;
      word_outstanding <= 3'd0;
    end else begin
      word_count       <= word_count + {2'd0, p0_rvalid} - {2'd0, word_pop};
      word_outstanding <= word_outstanding + {2'd0, p0_req & p0_gnt} - {2'd0, p0_rvalid};
      if (p0_rvalid) begin
        word_write <= word_write + 2'd1;
      end
      if (word_pop) begin
        word_read <= word_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (p0_rvalid) begin
      word_queue[word_write] <= p0_rdata;
    end
  end

  // ---- Reader ----
  // Block b: every live tap (delta > 16b) in rank order reads its 16 body
  // samples, then the block's header words follow for the write-back.
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_SCAN,
    READ_PASS,
    READ_BLOCK_END,
    READ_HEADER,
    READ_FINISH
  } read_state_t;

  read_state_t read_state;
  logic [4:0]  block;
  logic [4:0]  scan_tap;
  logic        scan_last;
  logic        block_first;
  logic [11:0] read_word;
  logic [3:0]  read_left;

  logic [15:0] ring_g_i;
  logic [15:0] ring_g_q;
  logic [8:0]  ring_delta;
  logic        ring_used;
  logic [8:0]  block_offset;
  logic        tap_live;
  logic [12:0] sample_base;
  logic [8:0]  live_samples;
  logic [4:0]  pass_limit;
  logic [12:0] block_header;
  logic        skip_spill;

  assign {ring_g_i, ring_g_q, ring_delta, ring_used} = ring_head;

  assign block_offset = {block, 4'd0};
  assign tap_live     = ring_used & (ring_delta > block_offset);
  assign sample_base  = body_end + {4'd0, block_offset} - {4'd0, ring_delta};
  assign live_samples = ring_delta - block_offset;
  assign pass_limit   = (live_samples >= 9'd16) ? 5'd16 : live_samples[4:0];
  assign block_header = header_index + {4'd0, block_offset};
  assign skip_spill   = ~cfg_spill_enable | ~coefficients_ready | (max_delta == 9'd0);

  assign ring_rotate  = (read_state == READ_SCAN) & (~tap_live | descriptor_room);
  assign p0_req       = ((read_state == READ_PASS) | (read_state == READ_HEADER)) & word_room;
  assign p0_addr      = read_word;

  always_comb begin
    descriptor_push  = 1'b0;
    descriptor_entry = {1'b0, block_first, sample_base[0], pass_limit, ring_g_i, ring_g_q, block};
    if (read_state == READ_SCAN) begin
      descriptor_push = tap_live & descriptor_room;
    end else if (read_state == READ_BLOCK_END) begin
      descriptor_push  = descriptor_room;
      descriptor_entry = {1'b1, 1'b0, block_header[0], 5'd0, 16'd0, 16'd0, block};
    end
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      read_state  <= READ_IDLE;
      block       <= 5'd0;
      scan_tap    <= 5'd0;
      scan_last   <= 1'b0;
      block_first <= 1'b1;
      read_word   <= 12'd0;
      read_left   <= 4'd0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (spill_start & ~spill_active) begin
            block       <= 5'd0;
            scan_tap    <= 5'd0;
            scan_last   <= 1'b0;
            block_first <= 1'b1;
            read_state  <= skip_spill ? READ_FINISH : READ_SCAN;
          end
        end

        READ_SCAN: begin
          if (ring_rotate) begin
            scan_tap  <= scan_tap + 5'd1;
            scan_last <= scan_tap == 5'(TAPS - 1);
            if (tap_live) begin
              block_first <= 1'b0;
              read_word   <= sample_base[12:1];
              read_left   <= 4'd8 + {3'd0, sample_base[0]};
              read_state  <= READ_PASS;
            end else if (scan_tap == 5'(TAPS - 1)) begin
              read_state <= READ_BLOCK_END;
            end
          end
        end

        READ_PASS: begin
          if (p0_req & p0_gnt) begin
            read_word <= read_word + 12'd1;
            read_left <= read_left - 4'd1;
            if (read_left == 4'd1) begin
              read_state <= scan_last ? READ_BLOCK_END : READ_SCAN;
            end
          end
        end

        READ_BLOCK_END: begin
          if (descriptor_room) begin
            read_word  <= block_header[12:1];
            read_left  <= 4'd8 + {3'd0, block_header[0]};
            read_state <= READ_HEADER;
          end
        end

        READ_HEADER: begin
          if (p0_req & p0_gnt) begin
            read_word <= read_word + 12'd1;
            read_left <= read_left - 4'd1;
            if (read_left == 4'd1) begin
              block       <= block + 5'd1;
              scan_tap    <= 5'd0;
              scan_last   <= 1'b0;
              block_first <= 1'b1;
              read_state  <= ({1'b0, block_offset} + 10'd16 >= {1'b0, max_delta}) ? READ_FINISH : READ_SCAN;
            end
          end
        end

        default: begin
          if (spill_finish) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  // ---- MAC user ----
  // A pass issues 16 products into accumulators 0..15, zero past the tap's
  // live samples. The write-back reads each accumulator with a zero product
  // and cleans the header word by word.
  typedef enum logic [2:0] {
    USE_IDLE,
    USE_PASS,
    USE_DRAIN,
    USE_OPS,
    USE_RESULTS,
    USE_PUT
  } use_state_t;

  use_state_t  use_state;
  logic [3:0]  use_k;
  logic        use_half;
  logic        word_last;
  logic [1:0]  ops_count;
  logic [1:0]  results_count;
  logic        result_half;
  logic [3:0]  result_k;
  logic [11:0] header_word;
  logic [55:0] assembly;
  logic [1:0]  assembly_mask;
  logic [3:0]  ops_outstanding;

  logic [27:0] use_sample;
  logic [27:0] result_sample;
  logic        word_ready;
  logic [9:0]  block_need;
  logic [9:0]  block_samples;
  logic [9:0]  result_index;
  logic        use_gnt;
  logic        write_free;

  assign word_ready    = word_count != 3'd0;
  assign use_sample    = use_half ? word_head[55:28] : word_head[27:0];
  assign result_sample = result_half ? word_head[55:28] : word_head[27:0];
  assign block_samples = {1'b0, head_block, 4'd0} + 10'd16;
  assign block_need    = (block_samples > last_sample + 10'd1) ? last_sample + 10'd1 : block_samples;
  assign result_index  = {1'b0, head_block, result_k};
  assign use_gnt       = mac_req & mac_gnt;
  assign write_free    = ~write_req | write_gnt;

  assign word_pop = (use_state == USE_PASS & use_gnt & (use_half | use_k == 4'd15)) |
                    (use_state == USE_PUT  & write_free);

  assign descriptor_pop = (use_state == USE_PASS & use_gnt & use_k == 4'd15) |
                          (use_state == USE_PUT  & write_free & word_last);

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

  logic [27:0] cleaned;

  assign cleaned = {clean_part(result_sample[27:14], mac_spill_q), clean_part(result_sample[13:0], mac_spill_i)};

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      use_state       <= USE_IDLE;
      use_k           <= 4'd0;
      use_half        <= 1'b0;
      word_last       <= 1'b0;
      ops_count       <= 2'd0;
      results_count   <= 2'd0;
      result_half     <= 1'b0;
      result_k        <= 4'd0;
      header_word     <= 12'd0;
      assembly_mask   <= 2'd0;
      ops_outstanding <= 4'd0;
      write_req       <= 1'b0;
    end else begin
      ops_outstanding <= ops_outstanding + {3'd0, use_gnt} - {3'd0, mac_out_valid};

      if (write_gnt) begin
        write_req <= 1'b0;
      end

      if ((use_state == USE_OPS || use_state == USE_RESULTS) && mac_out_valid) begin
        results_count <= results_count + 2'd1;
        result_half   <= ~result_half;
        result_k      <= result_k + 4'd1;
        if (result_index <= last_sample) begin
          assembly_mask[result_half] <= 1'b1;
        end
      end

      case (use_state)
        USE_IDLE: begin
          if (descriptor_count != 2'd0) begin
            use_k     <= 4'd0;
            use_half  <= head_half;
            use_state <= head_writeback ? USE_DRAIN : USE_PASS;
          end
        end

        USE_PASS: begin
          if (use_gnt) begin
            use_k    <= use_k + 4'd1;
            use_half <= ~use_half;
            if (use_k == 4'd15) begin
              use_state <= USE_IDLE;
            end
          end
        end

        USE_DRAIN: begin
          if (ops_outstanding == 4'd0 && header_read >= block_need) begin
            header_word   <= block_header[12:1];
            ops_count     <= 2'd0;
            results_count <= 2'd0;
            result_half   <= head_half;
            result_k      <= 4'd0;
            assembly_mask <= 2'd0;
            use_state     <= USE_OPS;
          end
        end

        USE_OPS: begin
          if (use_gnt) begin
            ops_count <= ops_count + 2'd1;
            use_k     <= use_k + 4'd1;
            use_half  <= ~use_half;
            if (use_half || use_k == 4'd15) begin
              word_last <= use_k == 4'd15;
              use_state <= USE_RESULTS;
            end
          end
        end

        USE_RESULTS: begin
          if (results_count == ops_count) begin
            use_state <= USE_PUT;
          end
        end

        default: begin
          if (write_free) begin
            if (assembly_mask != 2'd0) begin
              write_req <= 1'b1;
            end
            header_word   <= header_word + 12'd1;
            ops_count     <= 2'd0;
            results_count <= 2'd0;
            assembly_mask <= 2'd0;
            use_state     <= word_last ? USE_IDLE : USE_OPS;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_root) begin
    if ((use_state == USE_OPS || use_state == USE_RESULTS) && mac_out_valid) begin
      if (result_half) begin
        assembly[55:28] <= cleaned;
      end else begin
        assembly[27:0] <= cleaned;
      end
    end

    if (use_state == USE_PUT && write_free && assembly_mask != 2'd0) begin
      write_addr <= header_word;
      write_mask <= assembly_mask;
      write_data <= assembly;
    end
  end

  // ---- MAC operands ----
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_live;

  assign sample_i    = 16'($signed(use_sample[13:0]));
  assign sample_q    = 16'($signed(use_sample[27:14]));
  assign sample_live = {1'b0, use_k} < head_limit;

  always_comb begin
    mac_req       = 1'b0;
    mac_a_i       = 16'd0;
    mac_a_q       = 16'd0;
    mac_b_i       = 16'd0;
    mac_b_q       = 16'd0;
    mac_conj_b    = 1'b0;
    mac_acc_sel   = use_k;
    mac_acc_clear = 1'b0;
    mac_acc_en    = 1'b1;
    if (coeff_state == COEFF_MULTIPLY) begin
      mac_req     = 1'b1;
      mac_a_i     = tap_value[15:0];
      mac_a_q     = tap_value[31:16];
      mac_b_i     = main_value[15:0];
      mac_b_q     = main_value[31:16];
      mac_conj_b  = 1'b1;
      mac_acc_sel = 4'd0;
      mac_acc_en  = 1'b0;
    end else if (use_state == USE_PASS) begin
      mac_req       = word_ready;
      mac_a_i       = head_g_i;
      mac_a_q       = head_g_q;
      mac_b_i       = sample_live ? sample_i : 16'd0;
      mac_b_q       = sample_live ? sample_q : 16'd0;
      mac_acc_clear = head_first;
    end else if (use_state == USE_OPS) begin
      mac_req = word_ready;
    end
  end

  // ---- Completion ----
  assign spill_finish = spill_active & (read_state == READ_FINISH) & (descriptor_count == 2'd0) &
                        (use_state == USE_IDLE) & ~write_req & (ops_outstanding == 4'd0);

endmodule
