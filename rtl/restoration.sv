// -----------------------------------------------------------------------------
// restoration.sv
// Body tail restoration from the rebuilt header tail
// -----------------------------------------------------------------------------
module restoration (
  input  logic        clk_root,
  input  logic        rst_root_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [1:0]  mode,
  input  logic [12:0] body_start,
  input  logic [12:0] header_start,
  output logic        done,
  output logic        busy,
  output logic [9:0]  header_read,

  input  logic        res_valid,
  output logic        res_ready,
  input  logic [9:0]  res_index,
  input  logic [15:0] res_i,
  input  logic [15:0] res_q,
  input  logic [8:0]  res_last_lag,

  output logic        p1_req,
  input  logic        p1_gnt,
  input  logic        p1_rvalid,
  input  logic [55:0] p1_rdata,
  output logic [11:0] p1_addr,

  output logic        write_req,
  input  logic        write_gnt,
  output logic [11:0] write_addr,
  output logic [1:0]  write_mask,
  output logic [55:0] write_data
);

  localparam int BODY   = 0;
  localparam int HEADER = 1;

  // ---- Mode limits ----
  // Samples n = 0 .. last_sample are read, and those up to res_last_lag are
  // also written (the last picked lag in PN595). The rebuild sends D results,
  // and every one is taken, the ones past last_sample being dropped.
  logic [9:0] last_sample;
  logic [9:0] last_result;
  logic [8:0] pair_count;
  logic [1:0] mode_hold;

  always_comb begin
    case (mode_hold)
      2'd1: begin
        last_sample = 10'd254;
        last_result = 10'd255;
        pair_count  = 9'd128;
      end
      2'd2: begin
        last_sample = 10'd509;
        last_result = 10'd511;
        pair_count  = 9'd256;
      end
      default: begin
        last_sample = 10'd253;
        last_result = 10'd255;
        pair_count  = 9'd128;
      end
    endcase
  end

  // ---- Command ----
  logic [12:0] body_index;
  logic [12:0] header_index;
  logic        results_done;
  logic        finish;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      busy         <= 1'b0;
      done         <= 1'b0;
      mode_hold    <= 2'd0;
      body_index   <= 13'd0;
      header_index <= 13'd0;
    end else begin
      done <= finish;
      if (start & ~busy) begin
        busy         <= 1'b1;
        mode_hold    <= mode;
        body_index   <= body_start;
        header_index <= header_start;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // ---- Word reads ----
  // Body and header words are requested alternately, pair by pair. A stream
  // gets a request only while its queue has room for everything in flight.
  logic [8:0]  read_pair;
  logic        read_stream;
  logic        read_active;
  logic [1:0]  outstanding [2];
  logic [1:0]  queue_count [2];
  logic        return_stream;
  logic        read_room;
  logic [11:0] next_base;
  logic [8:0]  next_pair;

  // The address of the next request is formed when the current one is
  // granted, so the port address comes from flops.
  assign read_room = (queue_count[read_stream] + outstanding[read_stream]) < 2'd2;
  assign next_base = read_stream ? body_index[12:1] : header_index[12:1];
  assign next_pair = read_stream ? read_pair + 9'd1 : read_pair;
  assign p1_req    = read_active & read_room;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      read_active   <= 1'b0;
      read_pair     <= 9'd0;
      read_stream   <= 1'b0;
      return_stream <= 1'b0;
      p1_addr       <= 12'd0;
      for (int s = 0; s < 2; s++) begin
        outstanding[s] <= 2'd0;
      end
    end else begin
      if (start & ~busy) begin
        p1_addr       <= body_start[12:1];
      end else if (p1_gnt & p1_req) begin
        p1_addr       <= next_base + {3'd0, next_pair};
      end

      if (start & ~busy) begin
        read_active   <= 1'b1;
        read_pair     <= 9'd0;
        read_stream   <= 1'b0;
        return_stream <= 1'b0;
      end else if (p1_gnt & p1_req) begin
        read_stream <= ~read_stream;
        if (read_stream) begin
          read_pair <= read_pair + 9'd1;
          if (read_pair == pair_count - 9'd1) begin
            read_active <= 1'b0;
          end
        end
      end

      if (p1_rvalid) begin
        return_stream <= ~return_stream;
      end

      for (int s = 0; s < 2; s++) begin
        outstanding[s] <= outstanding[s]
                        + {1'b0, p1_gnt & p1_req & (read_stream == 1'(s))}
                        - {1'b0, p1_rvalid & (return_stream == 1'(s))};
      end
    end
  end

  // ---- Word queues ----
  // Two words per stream. The half pointer marks the next sample of the head
  // word, so a word leaves the queue after its half 1 is used.
  logic [55:0] queue_word [2][2];
  logic        queue_half [2];
  logic        consume;
  logic        pop        [2];
  logic        push       [2];

  assign pop[BODY]    = consume & queue_half[BODY];
  assign pop[HEADER]  = consume & queue_half[HEADER];
  assign push[BODY]   = p1_rvalid & ~return_stream;
  assign push[HEADER] = p1_rvalid & return_stream;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      for (int s = 0; s < 2; s++) begin
        queue_count[s] <= 2'd0;
        queue_half[s]  <= 1'b0;
      end
    end else if (start & ~busy) begin
      queue_count[BODY]   <= 2'd0;
      queue_count[HEADER] <= 2'd0;
      queue_half[BODY]    <= body_start[0];
      queue_half[HEADER]  <= header_start[0];
    end else if (finish) begin
      queue_count[BODY]   <= 2'd0;
      queue_count[HEADER] <= 2'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        queue_count[s] <= queue_count[s] + {1'b0, push[s]} - {1'b0, pop[s]};
        if (consume) begin
          queue_half[s] <= ~queue_half[s];
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_queue
    logic        to_head;
    logic        head_clk;
    logic        tail_clk;
    logic [55:0] head_word;
    logic [55:0] tail_word;

    assign to_head = push[s] & (queue_count[s] == (pop[s] ? 2'd1 : 2'd0));

    clock_gate u_head_gate (
      .clk     (clk_root),
      .enable  (pop[s] | to_head),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    clock_gate u_tail_gate (
      .clk     (clk_root),
      .enable  (push[s] & ~to_head),
      .scan_en (scan_en),
      .gclk    (tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head_word <= to_head ? p1_rdata : tail_word;
    end

    always_ff @(posedge tail_clk) begin
      tail_word <= p1_rdata;
    end

    assign queue_word[s][0] = head_word;
    assign queue_word[s][1] = tail_word;
  end

  // ---- Header progress ----
  // Counts the header samples n >= 0 that have arrived, for the spill interlock.
  logic [8:0] header_words;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      header_words <= 9'd0;
    end else if (start & ~busy) begin
      header_words <= 9'd0;
    end else if (push[HEADER] && header_words != 9'h1ff) begin
      header_words <= header_words + 9'd1;
    end
  end

  assign header_read = (header_words == 9'd0) ? 10'd0 : {header_words, 1'b0} - {9'd0, header_index[0]};

  // ---- Restore ----
  // y(n) = sat14(body + header - t(n)) per part, over two stages. The first
  // adds the samples as the result is taken, the second subtracts the tail
  // and saturates into the write register.
  function automatic logic [14:0] pair_part(input logic [13:0] body, input logic [13:0] header);
    return 15'($signed(body)) + 15'($signed(header));
  endfunction

  function automatic logic [13:0] restore_part(input logic [14:0] pair, input logic [15:0] tail);
    logic signed [17:0] total;
    total = 18'($signed(pair)) - 18'($signed(tail));
    if (total > 18'sd8191) begin
      return 14'h1fff;
    end else if (total < -18'sd8192) begin
      return 14'h2000;
    end else begin
      return total[13:0];
    end
  endfunction

  logic [9:0]  sample_index;
  logic [27:0] body_sample;
  logic [27:0] header_sample;
  logic        samples_ready;
  logic        write_free;
  logic        stage_valid;
  logic        stage_free;
  logic        stage_move;
  logic        result_used;
  logic        result_take;
  logic        result_written;
  logic        write_take;
  logic [12:0] target_index;

  assign body_sample    = queue_half[BODY]   ? queue_word[BODY][0][55:28]   : queue_word[BODY][0][27:0];
  assign header_sample  = queue_half[HEADER] ? queue_word[HEADER][0][55:28] : queue_word[HEADER][0][27:0];
  assign samples_ready  = (queue_count[BODY] != 2'd0) & (queue_count[HEADER] != 2'd0);
  assign write_free     = ~write_req | write_gnt;
  assign stage_move     = stage_valid & write_free;
  assign stage_free     = ~stage_valid | write_free;
  assign result_used    = res_index <= last_sample;
  assign result_written = res_index <= {1'b0, res_last_lag};
  assign res_ready      = busy & ~results_done & (~result_used | (samples_ready & stage_free));
  assign result_take    = res_valid & res_ready;
  assign consume        = result_take & result_used;
  assign write_take     = consume & result_written;
  assign target_index   = body_index + {3'd0, sample_index};

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      sample_index <= 10'd0;
      results_done <= 1'b0;
      stage_valid  <= 1'b0;
      write_req    <= 1'b0;
    end else begin
      if (start & ~busy) begin
        sample_index <= 10'd0;
        results_done <= 1'b0;
      end else if (result_take) begin
        if (result_used) begin
          sample_index <= sample_index + 10'd1;
        end
        if (res_index == last_result) begin
          results_done <= 1'b1;
        end
      end

      if (write_take) begin
        stage_valid <= 1'b1;
      end else if (stage_move) begin
        stage_valid <= 1'b0;
      end

      if (stage_move) begin
        write_req <= 1'b1;
      end else if (write_gnt) begin
        write_req <= 1'b0;
      end
    end
  end

  logic [14:0] stage_pair_i;
  logic [14:0] stage_pair_q;
  logic [15:0] stage_tail_i;
  logic [15:0] stage_tail_q;
  logic [12:0] stage_index;
  logic [27:0] write_sample;

  always_ff @(posedge clk_root) begin
    if (write_take) begin
      stage_pair_i <= pair_part(body_sample[13:0], header_sample[13:0]);
      stage_pair_q <= pair_part(body_sample[27:14], header_sample[27:14]);
      stage_tail_i <= res_i;
      stage_tail_q <= res_q;
      stage_index  <= target_index;
    end
  end

  always_ff @(posedge clk_root) begin
    if (stage_move) begin
      write_addr   <= stage_index[12:1];
      write_mask   <= stage_index[0] ? 2'b10 : 2'b01;
      write_sample <= {restore_part(stage_pair_q, stage_tail_q), restore_part(stage_pair_i, stage_tail_i)};
    end
  end

  assign write_data = {write_sample, write_sample};

  // ---- Completion ----
  assign finish = busy & results_done & ~stage_valid & ~write_req & ~read_active &
                  (outstanding[BODY] == 2'd0) & (outstanding[HEADER] == 2'd0);

endmodule
