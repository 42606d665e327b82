// -----------------------------------------------------------------------------
// abstract_top.v
// Test top holding the block as its abstract
// -----------------------------------------------------------------------------

module abstract_top (
  clk_root,
  clk_ring,
  rst_n,
  ring_rst_n,
  test_mode,
  scan_en,
  scan_in,
  scan_out,
  clk_q_out,
  fe_a_i,
  fe_a_q,
  fe_b_i,
  fe_b_q,
  fe_a_valid,
  fe_b_valid,
  fe_a_timing,
  fe_b_timing,
  fe_a_timing_valid,
  fe_b_timing_valid,
  fe_cfo,
  fe_cfo_valid,
  fe_lock,
  fe_mode,
  clk_h_out,
  fft_out_valid,
  fft_out_first,
  fft_out_kind,
  fft_out_i,
  fft_out_q,
  fft_in_valid,
  fft_in_ya_i,
  fft_in_ya_q,
  fft_in_ha_i,
  fft_in_ha_q,
  fft_in_yb_i,
  fft_in_yb_q,
  fft_in_hb_i,
  fft_in_hb_q,
  eq_valid,
  eq_i,
  eq_q,
  eq_power,
  eq_exp,
  ring_in_valid,
  ring_in_data,
  ring_out_valid,
  ring_out_data
);

  input          clk_root;
  input          clk_ring;
  input          rst_n;
  input          ring_rst_n;
  input          test_mode;
  input          scan_en;
  input  [7:0]   scan_in;
  output [7:0]   scan_out;
  output         clk_q_out;
  input  [11:0]  fe_a_i;
  input  [11:0]  fe_a_q;
  input  [11:0]  fe_b_i;
  input  [11:0]  fe_b_q;
  input          fe_a_valid;
  input          fe_b_valid;
  output [3:0]   fe_a_timing;
  output [3:0]   fe_b_timing;
  output         fe_a_timing_valid;
  output         fe_b_timing_valid;
  output [15:0]  fe_cfo;
  output         fe_cfo_valid;
  output         fe_lock;
  output [1:0]   fe_mode;
  output         clk_h_out;
  output         fft_out_valid;
  output         fft_out_first;
  output [1:0]   fft_out_kind;
  output [15:0]  fft_out_i;
  output [15:0]  fft_out_q;
  input          fft_in_valid;
  input  [15:0]  fft_in_ya_i;
  input  [15:0]  fft_in_ya_q;
  input  [15:0]  fft_in_ha_i;
  input  [15:0]  fft_in_ha_q;
  input  [15:0]  fft_in_yb_i;
  input  [15:0]  fft_in_yb_q;
  input  [15:0]  fft_in_hb_i;
  input  [15:0]  fft_in_hb_q;
  output         eq_valid;
  output [15:0]  eq_i;
  output [15:0]  eq_q;
  output [15:0]  eq_power;
  output [4:0]   eq_exp;
  input          ring_in_valid;
  input  [31:0]  ring_in_data;
  output         ring_out_valid;
  output [31:0]  ring_out_data;

  bight_sync u_sync (
    .clk_root          (clk_root),
    .clk_ring          (clk_ring),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .clk_q_out         (clk_q_out),
    .fe_a_i            (fe_a_i),
    .fe_a_q            (fe_a_q),
    .fe_b_i            (fe_b_i),
    .fe_b_q            (fe_b_q),
    .fe_a_valid        (fe_a_valid),
    .fe_b_valid        (fe_b_valid),
    .fe_a_timing       (fe_a_timing),
    .fe_b_timing       (fe_b_timing),
    .fe_a_timing_valid (fe_a_timing_valid),
    .fe_b_timing_valid (fe_b_timing_valid),
    .fe_cfo            (fe_cfo),
    .fe_cfo_valid      (fe_cfo_valid),
    .fe_lock           (fe_lock),
    .fe_mode           (fe_mode),
    .clk_h_out         (clk_h_out),
    .fft_out_valid     (fft_out_valid),
    .fft_out_first     (fft_out_first),
    .fft_out_kind      (fft_out_kind),
    .fft_out_i         (fft_out_i),
    .fft_out_q         (fft_out_q),
    .fft_in_valid      (fft_in_valid),
    .fft_in_ya_i       (fft_in_ya_i),
    .fft_in_ya_q       (fft_in_ya_q),
    .fft_in_ha_i       (fft_in_ha_i),
    .fft_in_ha_q       (fft_in_ha_q),
    .fft_in_yb_i       (fft_in_yb_i),
    .fft_in_yb_q       (fft_in_yb_q),
    .fft_in_hb_i       (fft_in_hb_i),
    .fft_in_hb_q       (fft_in_hb_q),
    .eq_valid          (eq_valid),
    .eq_i              (eq_i),
    .eq_q              (eq_q),
    .eq_power          (eq_power),
    .eq_exp            (eq_exp),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data)
  );

endmodule
