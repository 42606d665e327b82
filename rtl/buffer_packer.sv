// -----------------------------------------------------------------------------
// buffer_packer.sv
// Incoming sample packing and write queue
// -----------------------------------------------------------------------------

module buffer_packer (
  input  logic        clk_h,
  input  logic        rst_h_n,
  input  logic        test_mode,
  input  logic [1:0]  slot,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  output logic        write_enable,
  output logic [9:0]  write_row,
  output logic [55:0] write_data,
  output logic [12:0] written
);

  logic        valid_delay;
  logic        sample_new;
  logic [23:0] sample;
  logic [12:0] sample_index;
  logic [23:0] even_half;
  logic [47:0] write_pair;
  logic        queue_valid;
  logic [11:0] write_addr;

  // ---- Sample capture ----
  // smp_valid is a clk_q flop held for two clk_h cycles, so only its rising edge counts.
  logic even_clk;
  logic word_clk;
  logic word_new;

  assign sample_new = smp_valid & ~valid_delay;
  assign sample     = {smp_q, smp_i};
  assign word_new   = sample_new & sample_index[0];

  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      valid_delay  <= 1'b0;
      sample_index <= '0;
    end else begin
      valid_delay <= smp_valid;

      if (sample_new) begin
        sample_index <= sample_index + 13'd1;
      end
    end
  end

  // Both gates stay open in test mode, so their flops shift with the chain.
  clock_gate u_even_gate (
    .clk     (clk_h),
    .enable  (sample_new & ~sample_index[0]),
    .scan_en (test_mode),
    .gclk    (even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_h_n) begin
    if (!rst_h_n) begin
      even_half <= '0;
    end else begin
      even_half <= sample;
    end
  end

  // ---- Word queue ----
  // Words arrive at least 16 clk_h cycles apart and wait at most three cycles for the
  // port 3 slot, so a single entry never overflows.
  assign write_enable = queue_valid & (write_addr[1:0] == slot + 2'd3);
  assign write_row    = write_addr[11:2];

  clock_gate u_word_gate (
    .clk     (clk_h),
    .enable  (word_new),
    .scan_en (test_mode),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_h_n) begin
    if (!rst_h_n) begin
      write_addr <= '0;
      write_pair <= '0;
    end else begin
      write_addr <= sample_index[12:1];
      write_pair <= {sample, even_half};
    end
  end

  // The 14-bit fields of the macro word are sign-extended here, so the queue
  // holds only the 12 bits of each part.
  for (genvar part = 0; part < 4; part++) begin : g_part
    assign write_data[14 * part +: 14] = {{2{write_pair[12 * part + 11]}}, write_pair[12 * part +: 12]};
  end

  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      queue_valid <= 1'b0;
      written     <= '0;
    end else begin
      if (word_new) begin
        queue_valid <= 1'b1;
      end else if (write_enable) begin
        queue_valid <= 1'b0;
      end

      // committed sample count
      if (write_enable) begin
        written <= {write_addr + 12'd1, 1'b0};
      end
    end
  end

endmodule
