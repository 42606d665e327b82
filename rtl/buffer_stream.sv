// -----------------------------------------------------------------------------
// buffer_stream.sv
// Lane broadcast stream of header window samples
// -----------------------------------------------------------------------------

module buffer_stream (
  input  logic        clk_root,
  input  logic        rst_root_n,

  // pass command
  input  logic        start,
  input  logic [12:0] window_start,
  input  logic [9:0]  round_length,
  input  logic [12:0] round_step,
  input  logic [7:0]  rounds,
  input  logic [7:0]  jump_rounds,
  input  logic [12:0] jump_start,
  output logic        active,

  // buffer read port P0
  output logic        req,
  output logic [11:0] addr,
  input  logic        gnt,

  // group register capture
  output logic        bc_valid,
  output logic [1:0]  bc_sel
);

  logic        running;
  logic [12:0] round_first;
  logic [12:0] round_last;
  logic [12:0] round_next;
  logic [9:0]  length;
  logic [12:0] step;
  logic [7:0]  rounds_left;
  logic [7:0]  jump_left;
  logic [12:0] jump_window;
  logic        jump;
  logic [11:0] word;
  logic        word_first;
  logic        word_last;
  logic        use_low;
  logic        use_high;
  logic [2:0]  pipe_valid;
  logic [1:0]  pipe_low;
  logic [2:0]  pipe_high;

  // ---- Round window ----
  // A round of odd length leaves one half of its first or last word unused, which costs
  // one root cycle a round. The word stream itself stays sequential at one word per clk_h.
  // The window moves to jump_start after jump_rounds rounds, and never when that count is 0.
  assign jump       = (jump_left == 8'd1);
  assign round_last = round_first + 13'(length) - 13'd1;
  assign round_next = jump ? jump_window : round_first + step;
  assign word_last  = (word == round_last[12:1]);
  assign use_low    = ~(word_first & round_first[0]);
  assign use_high   = ~(word_last & ~round_last[0]);

  assign req  = running;
  assign addr = word;

  // ---- Word requests ----
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      running     <= 1'b0;
      round_first <= '0;
      length      <= '0;
      step        <= '0;
      rounds_left <= '0;
      jump_left   <= '0;
      jump_window <= '0;
      word        <= '0;
      word_first  <= 1'b0;
    end else if (start) begin
      running     <= 1'b1;
      round_first <= window_start;
      length      <= round_length;
      step        <= round_step;
      rounds_left <= rounds;
      jump_left   <= jump_rounds;
      jump_window <= jump_start;
      word        <= window_start[12:1];
      word_first  <= 1'b1;
    end else if (gnt) begin
      if (word_last) begin
        running     <= (rounds_left != 8'd1);
        rounds_left <= rounds_left - 8'd1;
        round_first <= round_next;
        word        <= round_next[12:1];
        word_first  <= 1'b1;
        if (jump_left != 8'd0)
          jump_left <= jump_left - 8'd1;
      end else begin
        word       <= word + 12'd1;
        word_first <= 1'b0;
      end
    end
  end

  // ---- Capture timing ----
  // Read data sits in fb_word in the third and fourth root cycles after the grant.
  // Half 0 is captured at the end of the third, half 1 at the end of the fourth.
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      pipe_valid <= '0;
      pipe_low   <= '0;
      pipe_high  <= '0;
      bc_valid   <= 1'b0;
      bc_sel     <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], gnt & running};
      pipe_low   <= {pipe_low[0], use_low};
      pipe_high  <= {pipe_high[1:0], use_high};
      bc_valid   <= (pipe_valid[1] & pipe_low[1]) | (pipe_valid[2] & pipe_high[2]);
      bc_sel     <= {1'b0, pipe_valid[2] & pipe_high[2]};
    end
  end

  assign active = running | (|pipe_valid) | bc_valid;

endmodule
