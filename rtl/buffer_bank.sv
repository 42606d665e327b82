// -----------------------------------------------------------------------------
// buffer_bank.sv
// One branch of the frame buffer with its TDM ports
// -----------------------------------------------------------------------------

module buffer_bank (
  input  logic        clk_root,
  input  logic        rst_root_n,
  input  logic        clk_h,
  input  logic        rst_h_n,
  input  logic        test_mode,
  input  logic        half_phase,     // phase[0], high before a clk_h falling edge

  // incoming samples
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  output logic [12:0] written,

  // P0 stream read
  input  logic        p0_req,
  input  logic [11:0] p0_addr,
  output logic        p0_gnt,
  output logic        p0_rvalid,
  output logic [55:0] p0_rdata,

  // P1 read
  input  logic        p1_req,
  input  logic [11:0] p1_addr,
  output logic        p1_gnt,
  output logic        p1_rvalid,
  output logic [55:0] p1_rdata,

  // P2 half-word write
  input  logic        p2_req,
  input  logic [11:0] p2_addr,
  input  logic [1:0]  p2_wmask,
  input  logic [55:0] p2_wdata,
  output logic        p2_gnt,

  // P0 macro data ahead of its read register
  output logic [55:0] stream_data
);

  logic             mid;
  logic [1:0]       slot_next;
  logic [1:0]       match_slot;
  logic [3:0][1:0]  owner;
  logic [1:0]       stream_select;
  logic [1:0]       read_select;
  logic [2:0]       match;
  logic [2:0]       grant;
  logic [2:0]       stage_valid;
  logic [2:0][11:0] stage_addr;
  logic [1:0]       stage_wmask;
  logic [55:0]      stage_wdata;
  logic [1:0]       read_delay1;
  logic [1:0]       read_delay2;
  logic [1:0]       read_return;

  logic             pack_enable;
  logic [9:0]       pack_row;
  logic [55:0]      pack_data;

  logic [3:0]       macro_enable;
  logic [3:0]       macro_write;
  logic [3:0][9:0]  macro_addr;
  logic [3:0][63:0] macro_wdata;
  logic [3:0][63:0] macro_wmask;
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 63:56 are written 0 and never read
  logic [3:0][63:0] macro_rdata;
  logic [63:0]      stream_word;
  logic [63:0]      read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---- TDM phase ----
  // The phase drives the request match, every macro's port mux and both
  // read muxes, so each of them has its own registered copy of it. The match
  // copy is the slot counter, and it also serves the packer.
  // owner[m] is the port that owns macro m, (m - slot) mod 4.
  assign slot_next = match_slot + 2'd1;

  (* keep *)
  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      match_slot    <= '0;
      stream_select <= 2'd3;
      read_select   <= '0;
      for (int m = 0; m < 4; m++) begin
        owner[m] <= 2'(m);
      end
    end else begin
      match_slot    <= slot_next;
      stream_select <= match_slot;
      read_select   <= slot_next;
      for (int m = 0; m < 4; m++) begin
        owner[m] <= 2'(m) - slot_next;
      end
    end
  end

  // ---- Root request stage ----
  // Port p may only take the macro (slot + p) mod 4. The stage loads on mid edges of clk_h
  // (phase[0] high), so it is stable at every clk_h rising edge that reads it.
  logic stage_clk;

  assign mid      = half_phase;
  assign match[0] = p0_req & (p0_addr[1:0] == match_slot);
  assign match[1] = p1_req & (p1_addr[1:0] == match_slot + 2'd1);
  assign match[2] = p2_req & (p2_addr[1:0] == match_slot + 2'd2);

  // The gate stays open in test mode, so the stage shifts with its chain.
  clock_gate u_stage_gate (
    .clk     (clk_root),
    .enable  (mid),
    .scan_en (test_mode),
    .gclk    (stage_clk)
  );

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      grant <= '0;
    end else begin
      grant <= match & {3{mid}};
    end
  end

  always_ff @(posedge stage_clk or negedge rst_root_n) begin
    if (!rst_root_n) begin
      stage_valid <= '0;
      stage_addr  <= '0;
      stage_wmask <= '0;
      stage_wdata <= '0;
    end else begin
      stage_valid <= match;
      stage_addr  <= {p2_addr, p1_addr, p0_addr};
      stage_wmask <= p2_wmask;
      stage_wdata <= p2_wdata;
    end
  end

  assign p0_gnt = grant[0];
  assign p1_gnt = grant[1];
  assign p2_gnt = grant[2];

  // ---- Read return ----
  // Read data is in the read register three root cycles after the grant.
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      read_delay1 <= '0;
      read_delay2 <= '0;
      read_return <= '0;
    end else begin
      read_delay1 <= grant[1:0];
      read_delay2 <= read_delay1;
      read_return <= read_delay2;
    end
  end

  assign p0_rvalid = read_return[0];
  assign p1_rvalid = read_return[1];

  // ---- Incoming writes, port 3 ----
  buffer_packer packer (
    .clk_h        (clk_h),
    .rst_h_n      (rst_h_n),
    .test_mode    (test_mode),
    .slot         (match_slot),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .write_enable (pack_enable),
    .write_row    (pack_row),
    .write_data   (pack_data),
    .written      (written)
  );

  // ---- Macro ownership ----
  for (genvar m = 0; m < 4; m++) begin : gen_macro
    logic packer_owns;

    assign packer_owns = (owner[m] == 2'd3);

    assign macro_enable[m] = owner[m][1] ? (owner[m][0] ? pack_enable : stage_valid[2])
                                         : (owner[m][0] ? stage_valid[1] : stage_valid[0]);
    assign macro_addr[m]   = owner[m][1] ? (owner[m][0] ? pack_row : stage_addr[2][11:2])
                                         : (owner[m][0] ? stage_addr[1][11:2] : stage_addr[0][11:2]);
    assign macro_write[m]  = owner[m][1];
    assign macro_wdata[m]  = {8'h00, packer_owns ? pack_data : stage_wdata};
    assign macro_wmask[m]  = packer_owns ? '1 : {8'h00, {28{stage_wmask[1]}}, {28{stage_wmask[0]}}};

    sram_1024x64 memory (
      .clk       (clk_h),
      .test_mode (test_mode),
      .enable    (macro_enable[m]),
      .write     (macro_write[m]),
      .addr      (macro_addr[m]),
      .wdata     (macro_wdata[m]),
      .wmask     (macro_wmask[m]),
      .rdata     (macro_rdata[m])
    );
  end

  // ---- Read registers ----
  // A macro accessed in the previous cycle by port p is (slot - 1 + p) mod 4 now.
  assign stream_word = macro_rdata[stream_select];
  assign read_word   = macro_rdata[read_select];
  assign stream_data = stream_word[55:0];

  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      p0_rdata <= '0;
      p1_rdata <= '0;
    end else begin
      p0_rdata <= stream_data;
      p1_rdata <= read_word[55:0];
    end
  end

endmodule
