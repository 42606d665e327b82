// -----------------------------------------------------------------------------
// restoration.sv
// Body tail restoration from the rebuilt header tail
// -----------------------------------------------------------------------------
module restoration (
  input  logic        clk_root,
  input  logic        rst_root_n,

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
  // Samples n = 0 .. last_sample are restored. The rebuild sends D results,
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
  logic [11:0] read_base;

  assign read_room = (queue_count[read_stream] + outstanding[read_stream]) < 2'd2;
  assign read_base = read_stream ? header_index[12:1] : body_index[12:1];
  assign p1_req    = read_active & read_room;
  assign p1_addr   = read_base + {3'd0, read_pair};

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      read_active   <= 1'b0;
      read_pair     <= 9'd0;
      read_stream   <= 1'b0;
      return_stream <= 1'b0;
      outstanding   <= '{2'd0, 2'd0};
    end else begin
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

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pop[s]  = consume & queue_half[s];
      push[s] = p1_rvalid & (return_stream == 1'(s));
    end
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      queue_count <= '{2'd0, 2'd0};
      queue_half  <= '{1'b0, 1'b0};
    end else if (start & ~busy) begin
      queue_count <= '{2'd0, 2'd0};
      queue_half  <= '{body_start[0], header_start[0]};
    end else if (finish) begin
      queue_count <= '{2'd0, 2'd0};
    end else begin
      for (int s = 0; s < 2; s++) begin
        queue_count[s] <= queue_count[s] + {1'b0, push[s]} - {1'b0, pop[s]};
        if (consume) begin
          queue_half[s] <= ~queue_half[s];
        end
      end
    end
  end

  always_ff @(posedge clk_root) begin
    for (int s = 0; s < 2; s++) begin
      if (pop[s]) begin
        queue_word[s][0] <= queue_word[s][1];
      end
      if (push[s]) begin
        if (queue_count[s] == (pop[s] ? 2'd1 : 2'd0)) begin
          queue_word[s][0] <= p1_rdata;
        end else begin
          queue_word[s][1] <= p1_rdata;
        end
      end
    end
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
  // y(n) = sat14(body + header - t(n)) per part.
  function automatic logic [13:0] restore_part(input logic [13:0] body, input logic [13:0] header,
                                               input logic [15:0] tail);
    logic signed [17:0] total;
    total = 18'($signed(body)) + 18'($signed(header)) - 18'($signed(tail));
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
  logic        result_used;
  logic        result_take;
  logic [12:0] target_index;

  assign body_sample   = queue_half[BODY]   ? queue_word[BODY][0][55:28]   : queue_word[BODY][0][27:0];
  assign header_sample = queue_half[HEADER] ? queue_word[HEADER][0][55:28] : queue_word[HEADER][0][27:0];
  assign samples_ready = (queue_count[BODY] != 2'd0) & (queue_count[HEADER] != 2'd0);
  assign write_free    = ~write_req | write_gnt;
  assign result_used   = res_index <= last_sample;
  assign res_ready     = busy & ~results_done & (~result_used | (samples_ready & write_free));
  assign result_take   = res_valid & res_ready;
  assign consume       = result_take & result_used;
  assign target_index  = body_index + {3'd0, sample_index};

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      sample_index <= 10'd0;
      results_done <= 1'b0;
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

      if (consume) begin
        write_req <= 1'b1;
      end else if (write_gnt) begin
        write_req <= 1'b0;
      end
    end
  end

  logic [27:0] restored;

  assign restored = {restore_part(body_sample[27:14], header_sample[27:14], res_q),
                     restore_part(body_sample[13:0],  header_sample[13:0],  res_i)};

  always_ff @(posedge clk_root) begin
    if (consume) begin
      write_addr <= target_index[12:1];
      write_mask <= target_index[0] ? 2'b10 : 2'b01;
      write_data <= {restored, restored};
    end
  end

  // ---- Completion ----
  assign finish = busy & results_done & ~write_req & ~read_active &
                  (outstanding[BODY] == 2'd0) & (outstanding[HEADER] == 2'd0);

endmodule
