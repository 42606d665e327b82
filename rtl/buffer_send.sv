// -----------------------------------------------------------------------------
// buffer_send.sv
// Body and response blocks to the transform
// -----------------------------------------------------------------------------

module buffer_send (
  input  logic        clk_root,
  input  logic        rst_root_n,
  input  logic        clk_h,
  input  logic        rst_h_n,
  input  logic        scan_en,
  input  logic        half_phase,       // phase[0], high before a clk_h falling edge

  // block command, taken on a mid edge while idle
  input  logic        start,
  input  logic [1:0]  kind,
  input  logic [12:0] body_start,
  input  logic [9:0]  response_length,
  output logic        accept,
  output logic        idle,
  output logic [1:0]  block_kind,

  // buffer read port P1
  output logic        req,
  output logic [11:0] addr,
  input  logic        gnt,
  input  logic        rvalid,
  input  logic [55:0] rdata,

  // response memory read
  output logic        resp_rd_en,
  output logic [8:0]  resp_rd_addr,
  input  logic [31:0] resp_rd_data,

  // transform
  output logic        fft_out_valid,
  output logic        fft_out_first,
  output logic [1:0]  fft_out_kind,
  output logic [15:0] fft_out_i,
  output logic [15:0] fft_out_q
);

  localparam logic [12:0] BODY_LAST = 13'd3779;

  logic             fetching;
  logic             response;
  logic [11:0]      word_last;
  logic             first_odd;
  logic             last_even;
  logic             push_first;
  logic [8:0]       response_last;
  logic             issue;
  logic [1:0]       response_delay;
  logic [2:0]       outstanding;
  logic             room;
  logic [12:0]      body_last;

  logic [3:0][55:0] entry_data;
  logic [3:0]       entry_low;
  logic [3:0]       entry_high;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0]       head_pointer;
  logic [2:0]       count;
  logic             push;
  logic [55:0]      push_data;
  logic             push_low;
  logic             push_high;
  logic             present;
  logic             half_done;
  logic             half_now;
  logic             pop;
  logic             first_pending;
  logic [55:0]      head;
  logic [27:0]      value;

  // ---- Block start ----
  // Every register that clk_h reads changes only on mid edges, so a block starts on one.
  assign idle      = ~fetching & (outstanding == 3'd0) & (count == 3'd0);
  assign accept    = half_phase & start & idle;
  assign body_last = body_start + BODY_LAST;
  assign response  = block_kind[1];

  // ---- Fetch ----
  // Four entries cover the TDM pattern of a half-rate stream, which fetches four words
  // back to back and then waits four cycles for its slot.
  assign room  = ({1'b0, count} + {1'b0, outstanding}) < 4'd4;
  assign req   = fetching & ~response & room;
  assign issue = ~half_phase & fetching & response & room;

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      block_kind     <= '0;
      fetching       <= 1'b0;
      addr           <= '0;
      word_last      <= '0;
      first_odd      <= 1'b0;
      last_even      <= 1'b0;
      response_last  <= '0;
      resp_rd_en     <= 1'b0;
      resp_rd_addr   <= '0;
      response_delay <= '0;
      outstanding    <= '0;
    end else begin
      response_delay <= {response_delay[0], resp_rd_en};

      if (accept) begin
        block_kind    <= kind;
        fetching      <= 1'b1;
        addr          <= body_start[12:1];
        word_last     <= body_last[12:1];
        first_odd     <= body_start[0];
        last_even     <= ~body_last[0];
        response_last <= 9'(response_length - 10'd1);
        resp_rd_addr  <= '0;
      end

      // body words
      if (gnt) begin
        addr <= addr + 12'd1;
        if (addr == word_last) begin
          fetching <= 1'b0;
        end
      end

      // response values, issued so that data returns on a mid edge
      resp_rd_en <= issue;
      if (resp_rd_en) begin
        resp_rd_addr <= resp_rd_addr + 9'd1;
        if (resp_rd_addr == response_last) begin
          fetching <= 1'b0;
        end
      end

      outstanding <= outstanding + 3'(gnt | issue) - 3'(push);
    end
  end

  // ---- Entry queue ----
  assign push      = rvalid | response_delay[1];
  assign push_data = response ? {24'h000000, resp_rd_data} : rdata;
  assign push_low  = response | ~(push_first & first_odd);
  assign push_high = ~response & ~(~fetching & (outstanding == 3'd1) & last_even);

  assign head     = entry_data[head_pointer];
  assign present  = (count != 3'd0);
  assign half_now = half_done | ~entry_low[read_pointer];
  assign value    = half_now ? head[55:28] : head[27:0];
  assign pop      = half_phase & present & (half_now == entry_high[read_pointer]);

  // Each entry loads through its own clock gate.
  for (genvar k = 0; k < 4; k++) begin : gen_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk     (clk_root),
      .enable  (push & (write_pointer == 2'(k))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_root_n) begin
      if (!rst_root_n) begin
        entry_data[k] <= '0;
        entry_low[k]  <= 1'b0;
        entry_high[k] <= 1'b0;
      end else begin
        entry_data[k] <= push_data;
        entry_low[k]  <= push_low;
        entry_high[k] <= push_high;
      end
    end
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      half_done     <= 1'b0;
      first_pending <= 1'b0;
      push_first    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
        push_first    <= 1'b0;
      end

      if (accept) begin
        first_pending <= 1'b1;
        push_first    <= 1'b1;
      end

      // the value shown since the last mid edge was taken by clk_h
      if (half_phase && present) begin
        first_pending <= 1'b0;
        half_done     <= ~pop;
      end

      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end

      count <= count + 3'(push) - 3'(pop);
    end
  end

  // The head data mux has its own copy of the read pointer, which keeps the
  // pop logic off its fan-out.
  (* keep *)
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      head_pointer <= '0;
    end else if (pop) begin
      head_pointer <= head_pointer + 2'd1;
    end
  end

  // ---- Output registers ----
  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      fft_out_valid <= 1'b0;
      fft_out_first <= 1'b0;
      fft_out_kind  <= '0;
      fft_out_i     <= '0;
      fft_out_q     <= '0;
    end else begin
      fft_out_valid <= present;
      fft_out_first <= present & first_pending;
      fft_out_kind  <= block_kind;
      if (response) begin
        fft_out_i <= head[15:0];
        fft_out_q <= head[31:16];
      end else begin
        fft_out_i <= {{2{value[13]}}, value[13:0]};
        fft_out_q <= {{2{value[27]}}, value[27:14]};
      end
    end
  end

endmodule
