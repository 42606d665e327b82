// -----------------------------------------------------------------------------
// complex_mac.sv
// Shared complex multiplier with sixteen accumulators
// -----------------------------------------------------------------------------
module complex_mac (
  input  logic        clk_root,
  input  logic        rst_root_n,
  input  logic        scan_en,

  input  logic        c_req,
  input  logic [15:0] c_a_i,
  input  logic [15:0] c_a_q,
  input  logic [15:0] c_b_i,
  input  logic [15:0] c_b_q,
  input  logic        c_conj_a,
  output logic        c_out_valid,
  output logic [32:0] c_prod_i,
  output logic [32:0] c_prod_q,

  input  logic        t_req,
  output logic        t_gnt,
  input  logic [15:0] t_a_i,
  input  logic [15:0] t_a_q,
  input  logic [15:0] t_b_i,
  input  logic [15:0] t_b_q,
  input  logic        t_conj_b,
  input  logic [3:0]  t_acc_sel,
  input  logic        t_acc_clear,
  input  logic        t_acc_en,
  output logic        t_out_valid,
  output logic [32:0] t_prod_i,
  output logic [32:0] t_prod_q,
  output logic [39:0] t_acc_i,
  output logic [39:0] t_acc_q
);

  // A spill sum holds at most 31 products of a 16-bit coefficient and a 14-bit
  // sample, each part below 2^29, so 35 signed bits hold it exactly. The port
  // shows the accumulator sign-extended to 40 bits.
  localparam int ACCUMULATOR_WIDTH = 35;
  localparam int SELECT_COPIES     = 5;

  // ---- Booth radix-4 digits ----
  // Digit d of b is -2*b[2d+1] + b[2d] + b[2d-1]. Its magnitude is coded as
  // one and two, and its sign is flipped for a subtracted product, which
  // negates the whole product.
  function automatic logic [7:0] digit_signs(input logic [15:0] b);
    logic [7:0] signs;
    for (int digit = 0; digit < 8; digit++) begin
      signs[digit] = b[2 * digit + 1];
    end
    return signs;
  endfunction

  function automatic logic [1:0][7:0] digit_magnitudes(input logic [15:0] b);
    logic [1:0][7:0] magnitudes;
    logic            low;
    for (int digit = 0; digit < 8; digit++) begin
      low                  = (digit == 0) ? 1'b0 : b[2 * digit - 1];
      magnitudes[0][digit] = b[2 * digit] ^ low;
      magnitudes[1][digit] = (b[2 * digit + 1] & ~b[2 * digit] & ~low) | (~b[2 * digit + 1] & b[2 * digit] & low);
    end
    return magnitudes;
  endfunction

  // ---- Booth rows ----
  // One row per digit, already shifted and negated by inversion. The +1 of
  // a negated row goes into a free low bit of the next row, and the last
  // row's goes to the caller.
  function automatic logic [7:0][32:0] booth_rows(input logic [15:0] a, input logic [1:0][7:0] magnitudes,
                                                   input logic [7:0] negative);
    logic [32:0] wide_a;
    logic [32:0] magnitude;
    logic [32:0] row;
    logic        carry_in;
    logic [7:0][32:0] rows;
    wide_a   = 33'($signed(a));
    carry_in = 1'b0;
    for (int digit = 0; digit < 8; digit++) begin
      magnitude = ({33{magnitudes[0][digit]}} & wide_a) | ({33{magnitudes[1][digit]}} & (wide_a << 1));
      row       = (magnitude ^ {33{negative[digit]}}) << (2 * digit);
      if (digit > 0) begin
        row[2 * digit - 2] = carry_in;
      end
      rows[digit] = row;
      carry_in    = negative[digit];
    end
    return rows;
  endfunction

  // ---- Carry-save tree ----
  function automatic logic [1:0][32:0] carry_save(input logic [32:0] x, input logic [32:0] y,
                                                   input logic [32:0] z);
    logic [1:0][32:0] pair;
    pair[0] = x ^ y ^ z;
    pair[1] = ((x & y) | (x & z) | (y & z)) << 1;
    return pair;
  endfunction

  // Seventeen rows down to a sum and a carry word in six levels.
  function automatic logic [1:0][32:0] compress(input logic [16:0][32:0] rows);
    logic [11:0][32:0] level_1;
    logic [7:0][32:0]  level_2;
    logic [5:0][32:0]  level_3;
    logic [3:0][32:0]  level_4;
    logic [2:0][32:0]  level_5;
    logic [1:0][32:0]  pair;
    for (int group = 0; group < 5; group++) begin
      pair = carry_save(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
      level_1[2 * group]     = pair[0];
      level_1[2 * group + 1] = pair[1];
    end
    level_1[11] = rows[16];
    level_1[10] = rows[15];
    for (int group = 0; group < 4; group++) begin
      pair = carry_save(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);
      level_2[2 * group]     = pair[0];
      level_2[2 * group + 1] = pair[1];
    end
    for (int group = 0; group < 2; group++) begin
      pair = carry_save(level_2[3 * group], level_2[3 * group + 1], level_2[3 * group + 2]);
      level_3[2 * group]     = pair[0];
      level_3[2 * group + 1] = pair[1];
    end
    level_3[5] = level_2[7];
    level_3[4] = level_2[6];
    for (int group = 0; group < 2; group++) begin
      pair = carry_save(level_3[3 * group], level_3[3 * group + 1], level_3[3 * group + 2]);
      level_4[2 * group]     = pair[0];
      level_4[2 * group + 1] = pair[1];
    end
    pair = carry_save(level_4[0], level_4[1], level_4[2]);
    level_5[0] = pair[0];
    level_5[1] = pair[1];
    level_5[2] = level_4[3];
    return carry_save(level_5[0], level_5[1], level_5[2]);
  endfunction

  // Two signed 16x16 products, each added or subtracted, as one word pair.
  function automatic logic [1:0][32:0] product_pair(input logic [15:0] a_first, input logic [1:0][7:0] b_first,
                                                     input logic [7:0] negative_first,
                                                     input logic [15:0] a_second, input logic [1:0][7:0] b_second,
                                                     input logic [7:0] negative_second);
    logic        last_first;
    logic        last_second;
    logic [32:0] last_row;
    last_first  = negative_first[7];
    last_second = negative_second[7];
    last_row    = 33'({last_first & last_second, last_first ^ last_second}) << 14;
    return compress({last_row,
                     booth_rows(a_second, b_second, negative_second),
                     booth_rows(a_first, b_first, negative_first)});
  endfunction

  // ---- Arbitration ----
  // The combiner is never refused, so the tail requester only gets idle cycles.
  logic take_tail;

  assign take_tail = t_req & ~c_req;
  assign t_gnt     = take_tail;

  // ---- Clock gate ----
  logic mac_clk;
  logic active;
  logic operand_valid;
  logic partial_valid;
  logic product_valid;
  logic result_valid;

  assign active = c_req | t_req | operand_valid | partial_valid | product_valid | result_valid;

  clock_gate u_clock_gate (
    .clk     (clk_root),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (mac_clk)
  );

  // ---- Stage 1: operands ----
  logic            operand_tail;
  logic [15:0]     operand_a_i;
  logic [15:0]     operand_a_q;
  logic [1:0][7:0] operand_b_i;
  logic [1:0][7:0] operand_b_q;
  logic [7:0]      operand_negative_rr;
  logic [7:0]      operand_negative_qq;
  logic [7:0]      operand_negative_rq;
  logic [7:0]      operand_negative_qr;
  logic [3:0]      operand_acc_sel;
  logic            operand_acc_clear;
  logic            operand_accumulate;

  always_ff @(posedge mac_clk or negedge rst_root_n) begin
    if (!rst_root_n) begin
      operand_valid      <= 1'b0;
      operand_tail       <= 1'b0;
      operand_accumulate <= 1'b0;
    end else begin
      operand_valid      <= c_req | t_req;
      operand_tail       <= take_tail;
      operand_accumulate <= take_tail & t_acc_en;
    end
  end

  // The b operands are held as Booth digits. The digit signs of the three
  // products that may be subtracted are flipped here, so the subtract
  // flags never fan out over whole rows.
  // a*b:       re = rr - qq, im = rq + qr
  // conj(a)*b: re = rr + qq, im = rq - qr
  // a*conj(b): re = rr + qq, im = qr - rq
  logic [15:0] next_b_i;
  logic [15:0] next_b_q;
  logic        next_conj_a;
  logic        next_conj_b;

  assign next_b_i    = c_req ? c_b_i : t_b_i;
  assign next_b_q    = c_req ? c_b_q : t_b_q;
  assign next_conj_a = c_req & c_conj_a;
  assign next_conj_b = ~c_req & t_conj_b;

  always_ff @(posedge mac_clk) begin
    operand_a_i         <= c_req ? c_a_i : t_a_i;
    operand_a_q         <= c_req ? c_a_q : t_a_q;
    operand_b_i         <= digit_magnitudes(next_b_i);
    operand_b_q         <= digit_magnitudes(next_b_q);
    operand_negative_rr <= digit_signs(next_b_i);
    operand_negative_qq <= digit_signs(next_b_q) ^ {8{~(next_conj_a | next_conj_b)}};
    operand_negative_rq <= digit_signs(next_b_q) ^ {8{next_conj_b}};
    operand_negative_qr <= digit_signs(next_b_i) ^ {8{next_conj_a}};
    operand_acc_sel     <= t_acc_sel;
    operand_acc_clear   <= t_acc_clear;
  end

  // ---- Stage 2: partial products ----
  logic                           partial_tail;
  logic                           partial_accumulate;
  logic                           partial_acc_clear;
  logic [1:0][32:0]               partial_re;
  logic [1:0][32:0]               partial_im;
  logic [SELECT_COPIES-1:0][3:0]  partial_acc_sel;
  logic [3:0]                     partial_acc_sel_main;

  always_ff @(posedge mac_clk or negedge rst_root_n) begin
    if (!rst_root_n) begin
      partial_valid      <= 1'b0;
      partial_tail       <= 1'b0;
      partial_accumulate <= 1'b0;
    end else begin
      partial_valid      <= operand_valid;
      partial_tail       <= operand_tail;
      partial_accumulate <= operand_accumulate;
    end
  end

  always_ff @(posedge mac_clk) begin
    partial_re        <= product_pair(operand_a_i, operand_b_i, operand_negative_rr,
                                      operand_a_q, operand_b_q, operand_negative_qq);
    partial_im        <= product_pair(operand_a_i, operand_b_q, operand_negative_rq,
                                      operand_a_q, operand_b_i, operand_negative_qr);
    partial_acc_clear <= operand_acc_clear;
  end

  // The op one stage ahead writes the bank at the edge that registers this
  // op's read, so a read of the same accumulator takes that op's new sum
  // instead. The match is found one stage early.
  logic [1:0] partial_forward;
  logic       forward_next;

  assign forward_next = ~operand_acc_clear & partial_accumulate & (operand_acc_sel == partial_acc_sel_main);

  for (genvar part = 0; part < 2; part++) begin : gen_forward
    (* keep *)
    always_ff @(posedge mac_clk) begin
      partial_forward[part] <= forward_next;
    end
  end

  // The bank read select drives every read mux bit, so it is held in
  // several copies, kept apart in synthesis, to keep each fan-out small.
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : gen_select_copy
    logic [3:0] select_copy;

    (* keep *)
    always_ff @(posedge mac_clk) begin
      select_copy <= operand_acc_sel;
    end

    assign partial_acc_sel[copy] = select_copy;
  end

  (* keep *)
  always_ff @(posedge mac_clk) begin
    partial_acc_sel_main <= operand_acc_sel;
  end

  // ---- Stage 3: product and bank read ----
  logic signed [32:0]                              product_i;
  logic signed [32:0]                              product_q;
  logic                                            product_tail;
  logic [ACCUMULATOR_WIDTH-1:0]                    read_i;
  logic [ACCUMULATOR_WIDTH-1:0]                    read_q;
  logic [ACCUMULATOR_WIDTH-1:0]                    sum_i;
  logic [ACCUMULATOR_WIDTH-1:0]                    sum_q;
  logic [15:0]                                     write_select;
  logic [15:0][ACCUMULATOR_WIDTH-1:0]              accumulator_i;
  logic [15:0][ACCUMULATOR_WIDTH-1:0]              accumulator_q;
  logic [ACCUMULATOR_WIDTH-1:0]                    bank_i;
  logic [ACCUMULATOR_WIDTH-1:0]                    bank_q;
  logic [SELECT_COPIES-1:0][ACCUMULATOR_WIDTH-1:0] read_copy_i;
  logic [SELECT_COPIES-1:0][ACCUMULATOR_WIDTH-1:0] read_copy_q;

  // Each copy of the select drives its own slice of the read muxes, and the
  // unused bits of every copy are removed in synthesis.
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : gen_read_copy
    assign read_copy_i[copy] = accumulator_i[partial_acc_sel[copy]];
    assign read_copy_q[copy] = accumulator_q[partial_acc_sel[copy]];
  end

  assign bank_i = {read_copy_i[2][34:28], read_copy_i[1][27:14], read_copy_i[0][13:0]};
  assign bank_q = {read_copy_q[2][34:28], read_copy_q[4][27:14], read_copy_q[3][13:0]};

  always_ff @(posedge mac_clk or negedge rst_root_n) begin
    if (!rst_root_n) begin
      product_valid <= 1'b0;
      product_tail  <= 1'b0;
      write_select  <= '0;
    end else begin
      product_valid <= partial_valid;
      product_tail  <= partial_tail;
      for (int k = 0; k < 16; k++) begin
        write_select[k] <= partial_accumulate & (partial_acc_sel_main == 4'(k));
      end
    end
  end

  always_ff @(posedge mac_clk) begin
    product_i <= partial_re[0] + partial_re[1];
    product_q <= partial_im[0] + partial_im[1];
    read_i    <= partial_forward[0] ? sum_i : (partial_acc_clear ? '0 : bank_i);
    read_q    <= partial_forward[1] ? sum_q : (partial_acc_clear ? '0 : bank_q);
  end

  assign c_out_valid = product_valid & ~product_tail;
  assign c_prod_i    = product_i;
  assign c_prod_q    = product_q;

  // ---- Stage 4: accumulate ----
  logic [32:0]                  result_prod_i;
  logic [32:0]                  result_prod_q;
  logic [ACCUMULATOR_WIDTH-1:0] result_acc_i;
  logic [ACCUMULATOR_WIDTH-1:0] result_acc_q;

  assign sum_i = read_i + ACCUMULATOR_WIDTH'(product_i);
  assign sum_q = read_q + ACCUMULATOR_WIDTH'(product_q);

  always_ff @(posedge mac_clk or negedge rst_root_n) begin
    if (!rst_root_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= product_valid & product_tail;
    end
  end

  always_ff @(posedge mac_clk) begin
    result_prod_i <= product_i;
    result_prod_q <= product_q;
    result_acc_i  <= sum_i;
    result_acc_q  <= sum_q;
  end

  // ---- Accumulator bank ----
  // Each accumulator gate runs from clk_root and takes the MAC enable with its
  // write select, so that no clock gate drives another.
  for (genvar k = 0; k < 16; k++) begin : gen_accumulator
    logic accumulator_clk;

    clock_gate u_accumulator_gate (
      .clk     (clk_root),
      .enable  (active & write_select[k]),
      .scan_en (scan_en),
      .gclk    (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      accumulator_i[k] <= sum_i;
      accumulator_q[k] <= sum_q;
    end
  end

  assign t_out_valid = result_valid;
  assign t_prod_i    = result_prod_i;
  assign t_prod_q    = result_prod_q;
  assign t_acc_i     = 40'($signed(result_acc_i));
  assign t_acc_q     = 40'($signed(result_acc_q));

endmodule
