// -----------------------------------------------------------------------------
// bight_sync_tb.sv
// Self-checking top-level testbench of Bight-SYNC
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module bight_sync_tb;

  import bight_sync_tb_pkg::*;

  // ---- Sizes and timing ----

  localparam int STIMULUS_DEPTH = 65536;
  localparam int CARRIER_DEPTH  = 8192;
  localparam int FFT_DEPTH      = 65536;
  localparam int EVENT_DEPTH    = 1024;
  localparam int FRAME_DEPTH    = 64;
  localparam int PROBE_BASE     = CARRIER_DEPTH - 256;
  localparam int SCRATCH_BASE   = STIMULUS_DEPTH - 256;
  localparam int REPORT_LIMIT   = 8;

  localparam real RING_PERIOD_NS    = 40.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  CONFIG_CYCLES     = 8;
  localparam int  SNAPSHOT_CYCLES   = 16;
  localparam int  EQ_LATENCY        = 6;
  localparam int  BUFFER_SAMPLES    = 8192;
  localparam int  LOCK_THRESHOLD    = 510;
  localparam int  LOCK_SAMPLES      = 4600;

  // The output pipelines after a buffer read and after the last accumulate have no specified
  // length, so these bench allowances in root cycles bound them.
  localparam int  OUTPUT_MARGIN     = 16;
  localparam int  FRAME_MARGIN      = 64;

  // Neighbour timing in clk_root periods: inputs change this long after the forwarded edge,
  // outputs are taken a quarter period before the next one.
  localparam real FE_INPUT_DELAY  = 1.5;
  localparam real FFT_INPUT_DELAY = 0.5;
  localparam real FE_STROBE       = 3.75;
  localparam real FFT_STROBE      = 1.75;

  localparam string RESET_CASE = "pn420";

  // ---- Registers ----

  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_CONTROL         = 8'h01;
  localparam logic [7:0] REG_THRESHOLD       = 8'h02;
  localparam logic [7:0] REG_STATUS          = 8'h03;
  localparam logic [7:0] REG_ERRORS          = 8'h04;
  localparam logic [7:0] REG_FRAMES          = 8'h05;
  localparam logic [7:0] REG_CFO             = 8'h06;
  localparam logic [7:0] REG_LANES           = 8'h07;
  localparam logic [7:0] REG_FRAME_CYCLES_LO = 8'h08;
  localparam logic [7:0] REG_FRAME_CYCLES_HI = 8'h09;
  localparam logic [7:0] REG_ESTIMATE_CYCLES = 8'h0A;
  localparam logic [7:0] REG_ESTIMATE_ROUNDS = 8'h0B;
  localparam logic [7:0] REG_MAIN_TAP_A      = 8'h0C;
  localparam logic [7:0] REG_MAIN_TAP_B      = 8'h0D;

  localparam logic [15:0] CONTROL_DEFAULT    = 16'h0007;
  localparam logic [15:0] CONTROL_NO_COMBINE = 16'h0005;
  localparam logic [15:0] THRESHOLD_DEFAULT  = 16'd200;
  localparam logic [15:0] STATUS_IN_RESET    = 16'h0100;

  // Carrier expectations
  localparam int CARRIER_IGNORED   = 0;
  localparam int CARRIER_REFERENCE = 1;
  localparam int CARRIER_CASE      = 2;

  // ---- Run settings ----

  real   period_ns     = 8.2672;
  real   ring_phase_ns = 3.1;
  real   watchdog_ns   = 2.0e6;
  string test_name     = "";
  int    failures      = 0;
  string first_failure = "";

  // ---- Clocks, resets and ports ----

  logic        clk_root   = 1'b0;
  logic        clk_ring   = 1'b0;
  logic        rst_n      = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  logic        clk_q_out;
  logic [11:0] fe_a_i     = '0;
  logic [11:0] fe_a_q     = '0;
  logic [11:0] fe_b_i     = '0;
  logic [11:0] fe_b_q     = '0;
  logic        fe_a_valid = 1'b0;
  logic        fe_b_valid = 1'b0;
  logic [3:0]  fe_a_timing;
  logic [3:0]  fe_b_timing;
  logic        fe_a_timing_valid;
  logic        fe_b_timing_valid;
  logic [15:0] fe_cfo;
  logic        fe_cfo_valid;
  logic        fe_lock;
  logic [1:0]  fe_mode;

  logic        clk_h_out;
  logic        fft_out_valid;
  logic        fft_out_first;
  logic [1:0]  fft_out_kind;
  logic [15:0] fft_out_i;
  logic [15:0] fft_out_q;
  logic        fft_in_valid = 1'b0;
  logic [15:0] fft_in_ya_i  = '0;
  logic [15:0] fft_in_ya_q  = '0;
  logic [15:0] fft_in_ha_i  = '0;
  logic [15:0] fft_in_ha_q  = '0;
  logic [15:0] fft_in_yb_i  = '0;
  logic [15:0] fft_in_yb_q  = '0;
  logic [15:0] fft_in_hb_i  = '0;
  logic [15:0] fft_in_hb_q  = '0;
  logic        eq_valid;
  logic [15:0] eq_i;
  logic [15:0] eq_q;
  logic [15:0] eq_power;
  logic [4:0]  eq_exp;

  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  // ---- Device under test ----

  bight_sync dut (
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

  ring_agent ring (
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  clock_monitor clocks (
    .clk_root  (clk_root),
    .rst_n     (rst_n),
    .clk_h_out (clk_h_out),
    .clk_q_out (clk_q_out),
    .period_ns (period_ns)
  );

  // ---- Verdict ----

  task automatic mismatch(input string reason);
    failures++;
    if (failures == 1)
      first_failure = reason;
    if (failures <= REPORT_LIMIT)
      $display("MISMATCH at %0.1f ns: %s", $realtime, reason);
  endtask

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d mismatches, first: %s", test_name, failures, first_failure);
    $finish;
  endtask

  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        mismatch($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // ---- Clock generation ----

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5);
      clk_root = ~clk_root;
    end
  end

  // clk_ring starts at a random odd phase and drifts against clk_root
  initial begin
    ring_phase_ns = 2.77 + 0.0331 * $urandom_range(0, 999);
    #(ring_phase_ns);
    forever begin
      clk_ring = ~clk_ring;
      #(RING_PERIOD_NS * 0.5);
    end
  end

  task automatic wait_root(input int cycles);
    repeat (cycles) @(posedge clk_root);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  function automatic real random_fraction();
    return 0.15 + 0.007 * $urandom_range(0, 99);
  endfunction

  // ---- Stimulus and case data ----

  logic [47:0]  stimulus       [0:STIMULUS_DEPTH-1];
  real          sample_time    [0:STIMULUS_DEPTH-1];
  logic [127:0] carriers       [0:CARRIER_DEPTH-1];
  logic [31:0]  case_info      [0:15];
  logic [52:0]  case_eq        [0:CARRIER_DEPTH-1];
  logic [34:0]  case_fft       [0:FFT_DEPTH-1];
  logic [15:0]  case_cfo       [0:EVENT_DEPTH-1];
  logic [3:0]   case_timing_a  [0:EVENT_DEPTH-1];
  logic [3:0]   case_timing_b  [0:EVENT_DEPTH-1];

  int sample_count   = 0;
  int carrier_count  = 0;
  int burst_sample   = -1;
  int case_fft_count = 0;
  int case_cfo_count = 0;
  int case_timing_a_count = 0;
  int case_timing_b_count = 0;
  int case_mode      = 0;
  int case_main_tap_a = 0;
  int case_main_tap_b = 0;
  int case_frames    = 0;
  int case_eq_count  = 0;
  int case_drain     = 0;
  int case_threshold = THRESHOLD_DEFAULT;
  int case_control   = CONTROL_DEFAULT;

  function automatic logic [47:0] random_sample();
    logic [63:0] bits;
    bits = {$urandom, $urandom};
    return bits[47:0];
  endfunction

  function automatic logic [127:0] random_carrier();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic read_case_file(input string folder, input string name, input int lines, output bit present);
    int handle;
    handle = $fopen({folder, name}, "r");
    present = handle != 0;
    if (present)
      $fclose(handle);
    else if (lines > 0)
      mismatch($sformatf("case file %s%s is missing", folder, name));
  endtask

  task automatic load_case(input string name);
    string folder;
    bit present;
    folder = {"tests/cases/", name, "/"};
    read_case_file(folder, "info.hex", 1, present);
    if (!present)
      finish_run();
    $readmemh({folder, "info.hex"}, case_info);

    sample_count        = case_info[0];
    carrier_count       = case_info[1];
    burst_sample        = case_info[2];
    case_fft_count      = case_info[3];
    case_cfo_count      = case_info[4];
    case_timing_a_count = case_info[5];
    case_timing_b_count = case_info[6];
    case_mode           = case_info[7];
    case_main_tap_a     = case_info[8];
    case_main_tap_b     = case_info[9];
    case_frames         = case_info[10];
    case_eq_count       = carrier_count;
    case_drain          = case_info[11];
    case_threshold      = case_info[12];
    case_control        = case_info[13];

    if (sample_count > SCRATCH_BASE || carrier_count > PROBE_BASE || case_fft_count > FFT_DEPTH ||
        case_cfo_count > EVENT_DEPTH || case_timing_a_count > EVENT_DEPTH || case_timing_b_count > EVENT_DEPTH) begin
      mismatch($sformatf("case %s is larger than the bench's buffers", name));
      finish_run();
    end
    if (carrier_count == 0)
      burst_sample = -1;

    read_case_file(folder, "input.hex", sample_count, present);
    if (present && sample_count > 0)
      $readmemh({folder, "input.hex"}, stimulus);
    read_case_file(folder, "fft_in.hex", carrier_count, present);
    if (present && carrier_count > 0)
      $readmemh({folder, "fft_in.hex"}, carriers);
    read_case_file(folder, "expect_eq.hex", carrier_count, present);
    if (present && carrier_count > 0)
      $readmemh({folder, "expect_eq.hex"}, case_eq);
    read_case_file(folder, "expect_fft.hex", case_fft_count, present);
    if (present && case_fft_count > 0)
      $readmemh({folder, "expect_fft.hex"}, case_fft);
    read_case_file(folder, "expect_cfo.hex", case_cfo_count, present);
    if (present && case_cfo_count > 0)
      $readmemh({folder, "expect_cfo.hex"}, case_cfo);
    read_case_file(folder, "expect_timing_a.hex", case_timing_a_count, present);
    if (present && case_timing_a_count > 0)
      $readmemh({folder, "expect_timing_a.hex"}, case_timing_a);
    read_case_file(folder, "expect_timing_b.hex", case_timing_b_count, present);
    if (present && case_timing_b_count > 0)
      $readmemh({folder, "expect_timing_b.hex"}, case_timing_b);
    if (failures > 0)
      finish_run();

    if (case_threshold < 1 || case_threshold > 511) begin
      mismatch($sformatf("case %s gives the threshold %0d", name, case_threshold));
      finish_run();
    end
    reference_search(sample_count, case_threshold);
    reference_cfo_events(sample_count);
    if (cfo_event_count != case_cfo_count)
      mismatch($sformatf("case %s expects %0d CFO values, the reference search gives %0d", name, case_cfo_count, cfo_event_count));
    for (int k = 0; k < cfo_event_count && k < case_cfo_count; k++)
      if (cfo_event_value[k] !== case_cfo[k])
        mismatch($sformatf("case %s expects CFO %0d as %h, the bench's reference gives %h", name, k, case_cfo[k], cfo_event_value[k]));
    $display("case %s: %0d samples, %0d carriers from sample %0d, mode %0d, %0d values out, %0d frames",
             name, sample_count, carrier_count, burst_sample, case_mode, case_fft_count, case_frames);
    $display("reference search: %0d and %0d header events, %0d frame windows, the last opening at sample %0d",
             reference_event_count[0], reference_event_count[1], frame_window_count,
             (frame_window_count > 0) ? frame_window_sample[frame_window_count - 1] : -1);
  endtask

  function automatic logic [11:0] noise_value();
    return 12'($urandom_range(0, 2047) - 1024);
  endfunction

  // Headers of 512 (1 + j) per chip from the first chip of the m-sequence core on, so that the
  // first correlation window fills exactly with the first sample. Only the first header_frames
  // frames carry a header, and with both_branches at 0 branch B carries noise alone.
  // The headers keep the reference's own chip signs. An inverted header would also peak at
  // 510, but with every chip wrong, which hides a miscounted chip.
  task automatic build_lock_stimulus(input int count, input int header_frames,
                                     input int mode = MODE_PN420, input bit both_branches = 1'b1);
    logic [1022:0] chips;
    int period;
    int position;
    int frame;
    logic [11:0] chip_value;
    period = (mode == MODE_PN420) ? 255 : (mode == MODE_PN595) ? 1023 : 511;
    chips  = m_sequence(period);
    for (int k = 0; k < count; k++) begin
      position = (k + core_start(mode)) % frame_length(mode);
      frame    = (k + core_start(mode)) / frame_length(mode);
      if (position < header_length(mode) && frame < header_frames) begin
        chip_value  = chips[(position - core_start(mode) + period) % period] ? -12'sd512 : 12'sd512;
        stimulus[k] = {chip_value, chip_value, chip_value, chip_value};
        if (!both_branches)
          stimulus[k][23:0] = {noise_value(), noise_value()};
      end else begin
        stimulus[k] = {noise_value(), noise_value(), noise_value(), noise_value()};
      end
    end
    sample_count = count;
    burst_sample = -1;
  endtask

  // ---- Header search reference ----

  // Detection on both branches, for the frame windows seen at the ports
  int reference_event_count [0:1];
  int reference_event_start [0:1][0:EVENT_DEPTH-1];
  int reference_event_mode  [0:1][0:EVENT_DEPTH-1];
  int reference_event_lock  [0:1][0:EVENT_DEPTH-1];
  bit reference_event_hit   [0:1][0:EVENT_DEPTH-1];
  int frame_window_count = 0;
  int frame_window_sample [0:FRAME_DEPTH-1];
  int frame_body_start    [0:1][0:FRAME_DEPTH-1];

  function automatic logic sample_sign(input int branch, input bit quadrature, input int index);
    if (index < 0)
      return 1'b0;
    case ({branch[0], quadrature})
      2'b00:   return stimulus[index][47];
      2'b01:   return stimulus[index][35];
      2'b10:   return stimulus[index][23];
      default: return stimulus[index][11];
    endcase
  endfunction

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  task automatic reference_search(input int count, input int threshold);
    logic [1022:0] chips;
    logic [254:0]  reference [0:2];
    logic [254:0]  window_i;
    logic [254:0]  window_q;
    int metric [0:2][0:2];
    int state;
    int mode;
    int position;
    int misses;
    int lock_run;
    int best;
    int best_age;
    int expected;
    int events;

    chips = m_sequence(255);
    reference[MODE_PN420] = chips[254:0];
    chips = m_sequence(1023);
    reference[MODE_PN595] = chips[254:0];
    chips = m_sequence(511);
    reference[MODE_PN945] = chips[254:0];

    for (int branch = 0; branch < 2; branch++) begin
      window_i = '0;
      window_q = '0;
      for (int m = 0; m < 3; m++)
        for (int age = 0; age < 3; age++)
          metric[m][age] = 0;
      state    = 0;
      mode     = 0;
      position = 0;
      misses   = 0;
      lock_run = 0;
      events   = 0;

      for (int n = 0; n < count; n++) begin
        window_i = {sample_sign(branch, 1'b0, n), window_i[254:1]};
        window_q = {sample_sign(branch, 1'b1, n), window_q[254:1]};
        for (int m = 0; m < 3; m++) begin
          metric[m][2] = metric[m][1];
          metric[m][1] = metric[m][0];
          metric[m][0] = magnitude(255 - 2 * $countones(reference[m] ^ window_i)) +
                         magnitude(255 - 2 * $countones(reference[m] ^ window_q));
        end

        // Search, confirm, lock
        case (state)
          0: begin
            best = -1;
            for (int m = 0; m < 3; m++)
              if (metric[m][0] >= threshold && (best < 0 || metric[m][0] > metric[best][0]))
                best = m;
            if (best >= 0) begin
              mode     = best;
              position = n;
              state    = 1;
            end
          end
          default: begin
            expected = position + frame_length(mode);
            if (n == expected + 1) begin
              best_age = 2;
              for (int age = 1; age >= 0; age--)
                if (metric[mode][age] > metric[mode][best_age])
                  best_age = age;
              if (metric[mode][best_age] >= threshold) begin
                position = n - best_age;
                if (state == 1)
                  lock_run++;
                state  = 2;
                misses = 0;
                if (events < EVENT_DEPTH) begin
                  reference_event_start[branch][events] = position - 254 - core_start(mode);
                  reference_event_mode[branch][events]  = mode;
                  reference_event_lock[branch][events]  = lock_run;
                  reference_event_hit[branch][events]   = 1'b1;
                  events++;
                end
              end else if (state == 1) begin
                state = 0;
              end else begin
                position = expected;
                misses++;
                if (events < EVENT_DEPTH) begin
                  reference_event_start[branch][events] = position - 254 - core_start(mode);
                  reference_event_mode[branch][events]  = mode;
                  reference_event_lock[branch][events]  = lock_run;
                  reference_event_hit[branch][events]   = 1'b0;
                  events++;
                end
                if (misses == 4)
                  state = 0;
              end
            end
          end
        endcase
      end
      reference_event_count[branch] = events;
    end

    // Frame windows: consecutive headers of one lock in both branches
    frame_window_count = 0;
    for (int j = 1; j < reference_event_count[0]; j++) begin
      if (reference_event_lock[0][j] != reference_event_lock[0][j - 1])
        continue;
      for (int i = 1; i < reference_event_count[1]; i++) begin
        if (reference_event_lock[1][i] != reference_event_lock[1][i - 1] ||
            reference_event_mode[1][i] != reference_event_mode[0][j] ||
            magnitude(reference_event_start[1][i] - reference_event_start[0][j]) > frame_length(reference_event_mode[0][j]) / 2)
          continue;
        if (frame_window_count < FRAME_DEPTH) begin
          mode = reference_event_mode[0][j];
          frame_window_sample[frame_window_count] = header_length(mode) - 1 +
            ((reference_event_start[0][j] > reference_event_start[1][i]) ? reference_event_start[0][j] : reference_event_start[1][i]);
          frame_body_start[0][frame_window_count] = reference_event_start[0][j - 1] + header_length(mode);
          frame_body_start[1][frame_window_count] = reference_event_start[1][i - 1] + header_length(mode);
          frame_window_count++;
        end
      end
    end
  endtask

  // ---- Frequency offset reference ----

  // CFO estimates of branch A in event order: the last header sample, the value and its refinement
  int          cfo_event_count = 0;
  int          cfo_event_last    [0:EVENT_DEPTH-1];
  logic [15:0] cfo_event_value   [0:EVENT_DEPTH-1];
  bit          cfo_event_refined [0:EVENT_DEPTH-1];

  // Window angles of branch A's header despread with its own chips from sample start
  task automatic header_angles(input int start, input int mode, output logic [15:0] theta_1, output logic [15:0] theta_2);
    logic [1022:0] chips;
    int period;
    int index;
    longint sum_re;
    longint sum_im;
    longint sample_re;
    longint sample_im;
    logic [15:0] theta;

    period = (mode == MODE_PN420) ? 255 : (mode == MODE_PN595) ? 1023 : 511;
    chips  = m_sequence(period);
    for (int window = 1; window <= 2; window++) begin
      sum_re = 0;
      sum_im = 0;
      for (int i = cfo_window_start(mode, window); i < cfo_window_start(mode, window) + cfo_window_length(mode); i++) begin
        index = start + i;
        if (index < 0 || index >= STIMULUS_DEPTH)
          continue;
        sample_re = longint'($signed(stimulus[index][47:36]));
        sample_im = longint'($signed(stimulus[index][35:24]));
        if (chips[(i - core_start(mode) + period) % period]) begin
          sum_re -= sample_re;
          sum_im -= sample_im;
        end else begin
          sum_re += sample_re;
          sum_im += sample_im;
        end
      end
      theta = angle(sum_re >>> 1, sum_im >>> 1);
      if (window == 1)
        theta_1 = theta;
      else
        theta_2 = theta;
    end
  endtask

  // Every event gives an estimate in PN420 and PN945, only hits in PN595, and none without the
  // header's last sample among the first count samples
  task automatic reference_cfo_events(input int count);
    logic [15:0] theta_1;
    logic [15:0] theta_2;
    logic [15:0] theta_1_prev;
    logic [15:0] theta_2_prev;
    int mode;
    int start;
    bit refined;

    cfo_event_count = 0;
    theta_1_prev    = '0;
    theta_2_prev    = '0;
    for (int j = 0; j < reference_event_count[0]; j++) begin
      mode  = reference_event_mode[0][j];
      start = reference_event_start[0][j];
      header_angles(start, mode, theta_1, theta_2);
      refined = mode == MODE_PN595 && reference_event_hit[0][j] && j > 0 && reference_event_hit[0][j - 1] &&
                reference_event_mode[0][j - 1] == MODE_PN595 && reference_event_lock[0][j - 1] == reference_event_lock[0][j];
      if ((mode != MODE_PN595 || reference_event_hit[0][j]) && start + header_length(mode) - 1 < count &&
          cfo_event_count < EVENT_DEPTH) begin
        cfo_event_last[cfo_event_count]  = start + header_length(mode) - 1;
        cfo_event_value[cfo_event_count] = cfo_coarse(mode, theta_1, theta_2);
        if (refined)
          cfo_event_value[cfo_event_count] = cfo_refine(cfo_event_value[cfo_event_count], theta_1, theta_2,
                                                        theta_1_prev, theta_2_prev);
        cfo_event_refined[cfo_event_count] = refined;
        cfo_event_count++;
      end
      theta_1_prev = theta_1;
      theta_2_prev = theta_2;
    end
  endtask

  // ---- Expectations ----

  logic [52:0] expect_eq         [0:CARRIER_DEPTH-1];
  longint      expect_eq_edge    [0:CARRIER_DEPTH-1];
  real         expect_eq_capture [0:CARRIER_DEPTH-1];
  int eq_expected_count = 0;
  int eq_edges_known    = 0;
  int eq_seen           = 0;
  int fft_expected_count = 0;
  int fft_seen           = 0;
  real fft_time [0:FFT_DEPTH-1];
  logic [15:0] expect_cfo [0:EVENT_DEPTH-1];
  int cfo_expected_count = 0;
  int cfo_seen           = 0;
  bit cfo_ignored        = 1'b0;
  bit fft_ignored        = 1'b0;
  int timing_a_expected_count = 0;
  int timing_b_expected_count = 0;
  int timing_a_seen = 0;
  int timing_b_seen = 0;
  bit case_compare  = 1'b0;
  real lock_time    = -1.0;
  logic fe_lock_now = 1'b0;
  logic [1:0] fe_mode_now = 2'd0;

  // Expectations after a reset
  task automatic restart_compare(input bit from_case);
    eq_seen        = 0;
    eq_edges_known = 0;
    fft_seen       = 0;
    cfo_seen       = 0;
    timing_a_seen  = 0;
    timing_b_seen  = 0;
    lock_time      = -1.0;
    case_compare   = from_case;
    cfo_ignored    = 1'b0;
    fft_ignored    = 1'b0;
    if (from_case) begin
      for (int k = 0; k < case_eq_count; k++)
        expect_eq[k] = case_eq[k];
      for (int k = 0; k < case_cfo_count; k++)
        expect_cfo[k] = case_cfo[k];
      eq_expected_count       = case_eq_count;
      fft_expected_count      = case_fft_count;
      cfo_expected_count      = case_cfo_count;
      timing_a_expected_count = case_timing_a_count;
      timing_b_expected_count = case_timing_b_count;
    end else begin
      eq_expected_count       = 0;
      fft_expected_count      = 0;
      cfo_expected_count      = 0;
      timing_a_expected_count = 0;
      timing_b_expected_count = 0;
    end
  endtask

  // CFO expectations of a run from the bench's own reference
  task automatic expect_reference_cfo(input string step);
    string kind;
    for (int k = 0; k < cfo_event_count; k++) begin
      expect_cfo[k] = cfo_event_value[k];
      kind = cfo_event_refined[k] ? "refined" : "coarse";
      $display("%s: reference CFO %0d is %h, %s, from the header ending at sample %0d",
               step, k, cfo_event_value[k], kind, cfo_event_last[k]);
    end
    cfo_expected_count = cfo_event_count;
  endtask

  function automatic bit outputs_complete();
    return eq_seen >= eq_expected_count && (fft_ignored || fft_seen >= fft_expected_count) &&
           (cfo_ignored || cfo_seen >= cfo_expected_count) &&
           timing_a_seen >= timing_a_expected_count && timing_b_seen >= timing_b_expected_count;
  endfunction

  task automatic check_counts(input string step);
    if (eq_seen != eq_expected_count)
      mismatch($sformatf("%s: %0d eq values, expected %0d", step, eq_seen, eq_expected_count));
    if (!fft_ignored && fft_seen != fft_expected_count)
      mismatch($sformatf("%s: %0d fft_out values, expected %0d", step, fft_seen, fft_expected_count));
    if (!cfo_ignored && cfo_seen != cfo_expected_count)
      mismatch($sformatf("%s: %0d CFO corrections, expected %0d", step, cfo_seen, cfo_expected_count));
    if (timing_a_seen != timing_a_expected_count)
      mismatch($sformatf("%s: %0d timing corrections A, expected %0d", step, timing_a_seen, timing_a_expected_count));
    if (timing_b_seen != timing_b_expected_count)
      mismatch($sformatf("%s: %0d timing corrections B, expected %0d", step, timing_b_seen, timing_b_expected_count));
  endtask

  // Output wait limit in root cycles
  function automatic int output_limit();
    return (case_drain > 0) ? case_drain + case_drain / 2 + 4000 : 120000;
  endfunction

  task automatic wait_outputs(input int limit_cycles, input int drain_cycles);
    int cycles;
    cycles = 0;
    while (!outputs_complete() && cycles < limit_cycles) begin
      @(posedge clk_root);
      cycles++;
    end
    wait_root(drain_cycles);
  endtask

  // ---- Reset control ----

  int  reset_epoch       = 0;

  // Valid inputs are offered on the core ports for the whole reset, so that any transfer that
  // a port accepts in reset shows up at the outputs.
  task automatic core_reset_assert();
    rst_n        = 1'b0;
    reset_epoch++;
    fe_a_valid   = 1'b1;
    fe_b_valid   = 1'b1;
    {fe_a_i, fe_a_q, fe_b_i, fe_b_q} = random_sample();
    fft_in_valid = 1'b1;
    {fft_in_ya_i, fft_in_ya_q, fft_in_ha_i, fft_in_ha_q,
     fft_in_yb_i, fft_in_yb_q, fft_in_hb_i, fft_in_hb_q} = random_carrier();
  endtask

  task automatic core_reset_release();
    rst_n        = 1'b1;
    fe_a_valid   = 1'b0;
    fe_b_valid   = 1'b0;
    fft_in_valid = 1'b0;
  endtask

  task automatic core_reset(input int cycles);
    core_reset_assert();
    #(period_ns * cycles);
    core_reset_release();
  endtask

  task automatic ring_reset(input int cycles);
    ring_rst_n = 1'b0;
    #(RING_PERIOD_NS * cycles);
    ring_rst_n = 1'b1;
  endtask

  // Power-on reset of both domains
  task automatic power_on_reset();
    #(1.0);
    ring_rst_n = 1'b0;
    core_reset_assert();
    wait_root(24);
    wait_ring(6);
    #(16.0);
    ring_rst_n = 1'b1;
    wait_root(2);
    #(period_ns * random_fraction());
    restart_compare(1'b0);
    core_reset_release();
  endtask

  // North and south outputs hold 0 while the core is in reset
  int root_edges_in_reset = 0;

  always @(posedge clk_root) begin
    root_edges_in_reset = rst_n ? 0 : root_edges_in_reset + 1;
    if (!rst_n && root_edges_in_reset >= 2) begin
      if ({fe_a_timing, fe_b_timing, fe_a_timing_valid, fe_b_timing_valid, fe_cfo, fe_cfo_valid, fe_lock, fe_mode} != '0)
        mismatch("a north output is not 0 while the core is in reset");
      if ({fft_out_valid, fft_out_first, fft_out_kind, fft_out_i, fft_out_q} != '0)
        mismatch($sformatf("fft_out %b %b %0d %h %h while the core is in reset",
                           fft_out_valid, fft_out_first, fft_out_kind, fft_out_i, fft_out_q));
      if ({eq_valid, eq_i, eq_q, eq_power, eq_exp} != '0)
        mismatch($sformatf("eq %b %h %h %h %h while the core is in reset", eq_valid, eq_i, eq_q, eq_power, eq_exp));
    end
  end

  // ---- Front-end driver ----

  int   samples_captured = 0;
  logic burst_go         = 1'b0;

  // Each sample is offered for one clk_q cycle and followed by three idle cycles of noise. The
  // sample driven after edge n is captured on edge n + 1.
  task automatic drive_samples(input int first, input int count, input int epoch);
    for (int k = first; k < first + count; k++) begin
      @(posedge clk_q_out);
      #(period_ns * FE_INPUT_DELAY);
      if (reset_epoch != epoch)
        return;
      fe_a_valid = 1'b1;
      fe_b_valid = 1'b1;
      {fe_a_i, fe_a_q, fe_b_i, fe_b_q} = stimulus[k];
      if (k == burst_sample)
        burst_go = 1'b1;
      for (int gap = 0; gap < 3; gap++) begin
        @(posedge clk_q_out);
        if (gap == 0 && reset_epoch == epoch) begin
          sample_time[k]   = $realtime;
          samples_captured = k + 1;
        end
        #(period_ns * FE_INPUT_DELAY);
        if (reset_epoch != epoch)
          return;
        fe_a_valid = 1'b0;
        fe_b_valid = 1'b0;
        {fe_a_i, fe_a_q, fe_b_i, fe_b_q} = random_sample();
      end
    end
  endtask

  // ---- Transform driver ----

  longint clk_h_edges = 0;

  always @(posedge clk_h_out)
    clk_h_edges++;

  task automatic drive_carriers(input int first, input int count, input int expectation, input int epoch);
    for (int k = first; k < first + count; k++) begin
      @(posedge clk_h_out);
      #(period_ns * FFT_INPUT_DELAY);
      if (reset_epoch != epoch)
        return;
      fft_in_valid = 1'b1;
      {fft_in_ya_i, fft_in_ya_q, fft_in_ha_i, fft_in_ha_q,
       fft_in_yb_i, fft_in_yb_q, fft_in_hb_i, fft_in_hb_q} = carriers[k];
      if (expectation != CARRIER_IGNORED) begin
        expect_eq_edge[eq_edges_known]    = clk_h_edges + 1 + EQ_LATENCY;
        expect_eq_capture[eq_edges_known] = $realtime + period_ns * (2.0 - FFT_INPUT_DELAY);
        if (expectation == CARRIER_REFERENCE) begin
          expect_eq[eq_edges_known] = combine(carriers[k]);
          eq_expected_count         = eq_edges_known + 1;
        end
        eq_edges_known++;
      end
    end
    @(posedge clk_h_out);
    #(period_ns * FFT_INPUT_DELAY);
    if (reset_epoch == epoch) begin
      fft_in_valid = 1'b0;
      {fft_in_ya_i, fft_in_ya_q, fft_in_ha_i, fft_in_ha_q,
       fft_in_yb_i, fft_in_yb_q, fft_in_hb_i, fft_in_hb_q} = random_carrier();
    end
  endtask

  // Combiner probe
  task automatic probe_combiner(input int count, input bit expect_output);
    for (int k = 0; k < count; k++)
      carriers[PROBE_BASE + k] = random_carrier();
    drive_carriers(PROBE_BASE, count, expect_output ? CARRIER_REFERENCE : CARRIER_IGNORED, reset_epoch);
    repeat (EQ_LATENCY + 4) @(posedge clk_h_out);
    if (eq_seen != eq_expected_count)
      mismatch($sformatf("combiner probe: %0d eq values, expected %0d", eq_seen, eq_expected_count));
  endtask

  // ---- Case traffic ----

  // Called right after clk_q_out edge 1 after the release, so that sample 0 lands on edge 3
  task automatic stream_case();
    int epoch;
    epoch            = reset_epoch;
    burst_go         = 1'b0;
    samples_captured = 0;
    fork
      drive_samples(0, sample_count, epoch);
      begin
        if (burst_sample >= 0) begin
          wait (burst_go || reset_epoch != epoch);
          if (reset_epoch == epoch)
            drive_carriers(0, carrier_count, CARRIER_CASE, epoch);
        end
      end
    join
  endtask

  task automatic stream_case_after_release();
    @(posedge clk_q_out);
    stream_case();
  endtask

  // ---- Output checkers ----

  always @(posedge clk_q_out) begin
    #(period_ns * FE_STROBE);
    if (rst_n) begin
      fe_lock_now = fe_lock;
      fe_mode_now = fe_mode;
      if (fe_lock && lock_time < 0.0)
        lock_time = $realtime;
      if (fe_a_timing_valid) begin
        if (timing_a_seen >= timing_a_expected_count)
          mismatch($sformatf("unexpected timing correction A %h", fe_a_timing));
        else if (fe_a_timing !== case_timing_a[timing_a_seen])
          mismatch($sformatf("timing correction A %0d is %h, expected %h", timing_a_seen, fe_a_timing, case_timing_a[timing_a_seen]));
        timing_a_seen++;
      end
      if (fe_b_timing_valid) begin
        if (timing_b_seen >= timing_b_expected_count)
          mismatch($sformatf("unexpected timing correction B %h", fe_b_timing));
        else if (fe_b_timing !== case_timing_b[timing_b_seen])
          mismatch($sformatf("timing correction B %0d is %h, expected %h", timing_b_seen, fe_b_timing, case_timing_b[timing_b_seen]));
        timing_b_seen++;
      end
      if (fe_cfo_valid && !cfo_ignored) begin
        if (cfo_seen >= cfo_expected_count)
          mismatch($sformatf("unexpected CFO correction %h", fe_cfo));
        else if (fe_cfo !== expect_cfo[cfo_seen])
          mismatch($sformatf("CFO correction %0d is %h, expected %h", cfo_seen, fe_cfo, expect_cfo[cfo_seen]));
        cfo_seen++;
      end
    end
  end

  always @(posedge clk_h_out) begin
    longint launch_edge;
    logic [34:0] value;
    logic [52:0] combined;
    #(period_ns * FFT_STROBE);
    launch_edge = clk_h_edges;
    if (rst_n) begin
      if (eq_valid) begin
        combined = {eq_i, eq_q, eq_power, eq_exp};
        if (eq_seen >= eq_expected_count)
          mismatch($sformatf("unexpected eq value %h", combined));
        else if (combined !== expect_eq[eq_seen])
          mismatch($sformatf("eq value %0d is %h, expected %h", eq_seen, combined, expect_eq[eq_seen]));
        else if (eq_seen < eq_edges_known && launch_edge != expect_eq_edge[eq_seen])
          mismatch($sformatf("eq value %0d left %0d clk_h cycles after its carrier, expected %0d",
                             eq_seen, launch_edge - expect_eq_edge[eq_seen] + EQ_LATENCY, EQ_LATENCY));
        eq_seen++;
      end
      if (fft_out_valid && !fft_ignored) begin
        value = {fft_out_kind, fft_out_first, fft_out_i, fft_out_q};
        if (fft_seen >= fft_expected_count)
          mismatch($sformatf("unexpected fft_out value %h", value));
        else if (value !== case_fft[fft_seen])
          mismatch($sformatf("fft_out value %0d is %h, expected %h", fft_seen, value, case_fft[fft_seen]));
        if (fft_seen < FFT_DEPTH)
          fft_time[fft_seen] = $realtime;
        fft_seen++;
      end
    end
  end

  // ---- Ring helpers ----

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    ring.read(address, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] value, input string step);
    logic [15:0] seen;
    ring.read(address, seen);
    if (seen !== value)
      mismatch($sformatf("%s: register %h reads %h, expected %h", step, address, seen, value));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data, input string step);
    logic [15:0] held;
    ring.write(address, data, held);
    if (held !== data)
      mismatch($sformatf("%s: write of %h to register %h acknowledged with %h", step, data, address, held));
  endtask

  // Configuration write, applied by the core
  task automatic write_config(input logic [7:0] address, input logic [15:0] data, input string step);
    write_register(address, data, step);
    wait_ring(CONFIG_CYCLES + 1);
  endtask

  // The halves are not latched together, so HI is read again until it repeats
  task automatic read_frame_cycles(output logic [15:0] low, output logic [15:0] high);
    logic [15:0] again;
    read_register(REG_FRAME_CYCLES_HI, high);
    for (int attempt = 0; attempt < 4; attempt++) begin
      read_register(REG_FRAME_CYCLES_LO, low);
      read_register(REG_FRAME_CYCLES_HI, again);
      if (again == high)
        break;
      high = again;
    end
  endtask

  function automatic int frame_cycles_of(input logic [15:0] low, input logic [15:0] high);
    return int'({high, low});
  endfunction

  // ---- Case checks ----

  localparam int FRAMES_EXACT    = 0;
  localparam int FRAMES_AT_LEAST = 1;
  localparam int FRAMES_AT_MOST  = 2;

  task automatic check_case_registers(input string step, input int frames_rule);
    logic [15:0] status;
    logic [15:0] lanes;
    logic [15:0] frames;
    int lane_count;

    read_register(REG_STATUS, status);
    if (status[8])
      mismatch($sformatf("%s: STATUS %h shows the core in reset", step, status));
    if (status[7:6] != 2'b00)
      mismatch($sformatf("%s: STATUS %h shows a mode mismatch or a busy frame at the end", step, status));
    if (fe_lock_now !== (status[0] && status[1] && status[3:2] == status[5:4]))
      mismatch($sformatf("%s: fe_lock %b disagrees with STATUS %h", step, fe_lock_now, status));
    if (status[0] && fe_mode_now !== status[3:2])
      mismatch($sformatf("%s: fe_mode %0d disagrees with STATUS %h", step, fe_mode_now, status));
    if (status[0] && timing_a_expected_count > 0 && status[3:2] != case_mode[1:0])
      mismatch($sformatf("%s: STATUS %h, header mode %0d expected", step, status, case_mode));
    expect_register(REG_ERRORS, 16'h0000, step);
    read_register(REG_FRAMES, frames);
    if (frames_rule == FRAMES_EXACT && frames != case_frames ||
        frames_rule == FRAMES_AT_LEAST && frames < case_frames ||
        frames_rule == FRAMES_AT_MOST && frames > case_frames)
      mismatch($sformatf("%s: FRAMES reads %0d for %0d frames of the case", step, frames, case_frames));
    if (case_cfo_count > 0)
      expect_register(REG_CFO, case_cfo[case_cfo_count - 1], step);

    read_register(REG_LANES, lanes);
    lane_count = lanes;
    if (lane_count < 28 || lane_count > 40) begin
      mismatch($sformatf("%s: LANES reads %0d", step, lane_count));
      lane_count = 32;
    end
    if (case_frames > 0) begin
      expect_register(REG_MAIN_TAP_A, case_main_tap_a[15:0], step);
      expect_register(REG_MAIN_TAP_B, case_main_tap_b[15:0], step);
      expect_register(REG_ESTIMATE_ROUNDS, 16'(estimate_rounds(case_mode, lane_count)), step);
      expect_register(REG_ESTIMATE_CYCLES, 16'(estimate_cycles(case_mode, lane_count)), step);
    end
  endtask

  // The window of a frame opens on the capture of the last sample of the later header k+1. The
  // first value of response A follows the end of the last second estimate.
  // Only a frame in which the lanes finish after the body sends bounds the send from above.
  task automatic check_frame_at_ports(input int register_cycles, input bit bounded, output int port_cycles);
    real window_time;
    int frame;
    port_cycles = -1;
    for (int k = 0; k < fft_seen && k < FFT_DEPTH; k++) begin
      if (case_fft[k][34:33] != 2'd2 || !case_fft[k][32])
        continue;
      frame = -1;
      for (int f = 0; f < frame_window_count; f++)
        if (frame_window_sample[f] < samples_captured && sample_time[frame_window_sample[f]] < fft_time[k])
          frame = f;
      if (frame < 0) begin
        mismatch("response block without a frame window in the reference search");
        continue;
      end
      window_time = sample_time[frame_window_sample[frame]];
      port_cycles = int'((fft_time[k] - window_time) / period_ns);
    end
    if (port_cycles < 0) begin
      mismatch("no response block to measure frame_cycles at the ports");
    end else if (port_cycles < register_cycles || bounded && port_cycles > register_cycles + FRAME_MARGIN) begin
      mismatch($sformatf("frame_cycles reads %0d, the ports show %0d root cycles to the first response value",
                         register_cycles, port_cycles));
    end
  endtask

  // Body reads before overwrite
  task automatic check_body_reads();
    int frame;
    int branch;
    int overwriter;
    for (int k = 0; k < fft_seen && k < FFT_DEPTH; k++) begin
      if (case_fft[k][34:33] > 2'd1 || !case_fft[k][32])
        continue;
      branch = case_fft[k][33];
      frame  = -1;
      for (int f = 0; f < frame_window_count; f++)
        if (frame_window_sample[f] < samples_captured && sample_time[frame_window_sample[f]] < fft_time[k])
          frame = f;
      if (frame < 0)
        continue;
      for (int n = 0; n < BODY_LENGTH && k + n < fft_seen; n++) begin
        overwriter = frame_body_start[branch][frame] + n + BUFFER_SAMPLES;
        if (overwriter < samples_captured && fft_time[k + n] > sample_time[overwriter] + OUTPUT_MARGIN * period_ns) begin
          mismatch($sformatf("body %0d value %0d left after its buffer word was overwritten", branch, n));
          break;
        end
      end
    end
  endtask

  // ---- Runs: header cases ----

  task automatic run_case(input string name, input bit figures);
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] estimate;
    logic [15:0] rounds;
    logic [15:0] lanes;
    int port_cycles;

    load_case(name);
    watchdog_ns = (sample_count * 16.0 + 250000.0) * period_ns;
    power_on_reset();
    restart_compare(1'b1);

    // Case configuration, applied before the first sample
    if (case_threshold != THRESHOLD_DEFAULT || case_control != CONTROL_DEFAULT)
      wait_ring(RING_RESET_CYCLES);
    if (case_threshold != THRESHOLD_DEFAULT)
      write_config(REG_THRESHOLD, 16'(case_threshold), name);
    if (case_control != CONTROL_DEFAULT)
      write_config(REG_CONTROL, 16'(case_control), name);

    stream_case_after_release();
    wait_outputs(output_limit(), 2000);
    check_counts(name);
    check_case_registers(name, FRAMES_EXACT);
    check_body_reads();

    if (case_frames > 0) begin
      read_frame_cycles(low, high);
      check_frame_at_ports(frame_cycles_of(low, high), figures, port_cycles);
      $display("frame window at the ports: %0d root cycles, FRAME_CYCLES %0d", port_cycles, frame_cycles_of(low, high));
    end

    if (figures) begin
      read_register(REG_ESTIMATE_CYCLES, estimate);
      read_register(REG_ESTIMATE_ROUNDS, rounds);
      read_register(REG_LANES, lanes);
      $display("FIGURE frame_cycles %0d", frame_cycles_of(low, high));
      $display("FIGURE estimate_cycles %0d", estimate);
      $display("FIGURE estimate_rounds %0d", rounds);
      $display("FIGURE lanes %0d", lanes);
    end
  endtask

  // ---- Runs: resets in traffic ----

  // Back-to-back STATUS reads across a minimum core reset. Reads that see the reset return
  // exactly 0x0100, and at least one must see it.
  task automatic core_reset_under_reads(input string step);
    int seen_in_reset;
    for (int i = 0; i < 32; i++) begin
      ring.burst_word[i]  = ring_packet(2'd0, NODE_ID, REG_STATUS, 16'h0000);
      ring.burst_valid[i] = 1'b1;
    end
    fork
      ring.send_burst(32);
      begin
        #(RING_PERIOD_NS * 4.0 + period_ns * random_fraction());
        core_reset(CORE_RESET_CYCLES);
      end
    join
    seen_in_reset = 0;
    for (int i = 0; i < 32; i++) begin
      if (ring.answer_valid[i] && ring.answer_word[i][8]) begin
        seen_in_reset++;
        if (ring.answer_word[i][15:0] != STATUS_IN_RESET)
          mismatch($sformatf("%s: STATUS reads %h during core reset", step, ring.answer_word[i][15:0]));
      end
    end
    if (seen_in_reset == 0)
      mismatch($sformatf("%s: no STATUS read showed the core reset", step));
    wait_ring(SNAPSHOT_CYCLES + 4);
    expect_register_bits(REG_STATUS, 16'h0100, 16'h0000, step);
  endtask

  task automatic expect_register_bits(input logic [7:0] address, input logic [15:0] mask, input logic [15:0] value,
                                      input string step);
    logic [15:0] seen;
    ring.read(address, seen);
    if ((seen & mask) !== value)
      mismatch($sformatf("%s: register %h reads %h, expected %h under mask %h", step, address, seen, value, mask));
  endtask

  // Random point of a case run
  task automatic wait_random_point();
    int cycles;
    cycles = 16 * 8 + $urandom_range(0, 16 * sample_count + ((case_drain > 0) ? case_drain : 60000));
    wait_root(cycles);
    #(period_ns * random_fraction());
    $display("reset %0d root cycles into the case, after sample %0d", cycles, samples_captured);
  endtask

  // Long core reset after the case
  task automatic long_core_reset(input string step);
    logic [15:0] lanes;
    read_register(REG_LANES, lanes);
    @(posedge clk_root);
    #(period_ns * random_fraction());
    core_reset_assert();
    wait_ring(SNAPSHOT_CYCLES + 8);
    expect_register(REG_STATUS, STATUS_IN_RESET, step);
    expect_register(REG_ERRORS, 16'h0000, step);
    expect_register(REG_FRAMES, 16'h0000, step);
    expect_register(REG_CFO, 16'h0000, step);
    for (logic [7:0] address = REG_FRAME_CYCLES_LO; address <= REG_MAIN_TAP_B; address++)
      expect_register(address, 16'h0000, step);
    expect_register(REG_ID, 16'hB5C1, step);
    expect_register(REG_LANES, lanes, step);
    expect_register(REG_CONTROL, CONTROL_DEFAULT, step);
    expect_register(REG_THRESHOLD, THRESHOLD_DEFAULT, step);
    restart_compare(1'b0);
    core_reset_release();
    wait_ring(SNAPSHOT_CYCLES + 4);
    expect_register_bits(REG_STATUS, 16'h0100, 16'h0000, step);
  endtask

  task automatic run_reset_core();
    load_case(RESET_CASE);
    watchdog_ns = (sample_count * 32.0 + 400000.0) * period_ns;
    power_on_reset();
    restart_compare(1'b1);
    fork
      stream_case_after_release();
    join_none
    wait_random_point();
    core_reset_under_reads("core reset in traffic");

    // The ring kept its registers, and the case runs again from its start
    restart_compare(1'b1);
    fork
      stream_case_after_release();
      begin
        expect_register(REG_CONTROL, CONTROL_DEFAULT, "after core reset");
        expect_register(REG_THRESHOLD, THRESHOLD_DEFAULT, "after core reset");
      end
    join
    wait_outputs(output_limit(), 2000);
    check_counts("after core reset");
    check_case_registers("after core reset", FRAMES_AT_LEAST);
    long_core_reset("long core reset");
  endtask

  task automatic run_reset_ring();
    logic valid;
    logic [31:0] answer;

    load_case(RESET_CASE);
    watchdog_ns = (sample_count * 16.0 + 400000.0) * period_ns;
    power_on_reset();
    restart_compare(1'b0);
    wait_ring(4);

    // The core keeps combining disabled while the ring is in reset, then takes the reset values
    write_config(REG_CONTROL, CONTROL_NO_COMBINE, "before ring reset");
    for (int k = 0; k < 7; k++)
      carriers[PROBE_BASE + k] = random_carrier();
    @(posedge clk_ring);
    #(RING_PERIOD_NS * random_fraction());
    fork
      ring_reset(RING_RESET_CYCLES);
      begin
        #(1.0);
        drive_carriers(PROBE_BASE, 7, CARRIER_IGNORED, reset_epoch);
      end
    join
    repeat (EQ_LATENCY + 4) @(posedge clk_h_out);
    if (eq_seen != 0)
      mismatch("combining came back while the ring was in reset");
    wait_ring(CONFIG_CYCLES + 1);
    expect_register(REG_CONTROL, CONTROL_DEFAULT, "after ring reset");
    probe_combiner(4, 1'b1);

    // Case traffic through a ring reset at a random point
    @(posedge clk_root);
    #(period_ns * random_fraction());
    core_reset(CORE_RESET_CYCLES);
    restart_compare(1'b1);
    fork
      stream_case_after_release();
      begin
        wait_random_point();
        for (int i = 0; i < 16; i++) begin
          ring.burst_word[i]  = ring_packet(2'd0, NODE_ID, REG_ID, 16'h0000);
          ring.burst_valid[i] = 1'b1;
        end
        fork
          ring.send_burst(16);
          begin
            #(RING_PERIOD_NS * 3.0 + RING_PERIOD_NS * random_fraction());
            ring_reset(RING_RESET_CYCLES);
          end
        join
        ring.request(ring_packet(2'd0, NODE_ID, REG_STATUS, 16'h0000), valid, answer);
        if (!valid)
          mismatch("ring not answering after its reset");
      end
    join
    wait_outputs(output_limit(), 2000);
    check_counts("through ring reset");
    check_case_registers("through ring reset", FRAMES_AT_MOST);
    expect_register(REG_CONTROL, CONTROL_DEFAULT, "through ring reset");
    expect_register(REG_THRESHOLD, THRESHOLD_DEFAULT, "through ring reset");
  endtask

  task automatic run_reset_both();
    load_case(RESET_CASE);
    watchdog_ns = (sample_count * 32.0 + 400000.0) * period_ns;
    power_on_reset();
    restart_compare(1'b1);
    fork
      stream_case_after_release();
    join_none
    wait_random_point();

    for (int i = 0; i < 24; i++) begin
      ring.burst_word[i]  = ring_packet(2'd0, NODE_ID, (i % 2 == 0) ? REG_STATUS : REG_ID, 16'h0000);
      ring.burst_valid[i] = 1'b1;
    end
    fork
      ring.send_burst(24);
      begin
        #(RING_PERIOD_NS * 4.0 + period_ns * random_fraction());
        fork
          core_reset(CORE_RESET_CYCLES);
          ring_reset(RING_RESET_CYCLES);
        join
      end
    join

    restart_compare(1'b1);
    fork
      stream_case_after_release();
      begin
        expect_register(REG_CONTROL, CONTROL_DEFAULT, "after both resets");
        expect_register(REG_THRESHOLD, THRESHOLD_DEFAULT, "after both resets");
        expect_register(REG_ERRORS, 16'h0000, "after both resets");
      end
    join
    wait_outputs(output_limit(), 2000);
    check_counts("after both resets");
    check_case_registers("after both resets", FRAMES_EXACT);
  endtask

  // ---- Runs: first access after each reset ----

  // Ring words sampled on edges 1 to 5 after ring_rst_n rises: the first two are dropped
  task automatic ring_release_with_access(input string step);
    for (int i = 0; i < 5; i++) begin
      ring.burst_word[i]  = ring_packet(2'd0, NODE_ID, REG_ID, 16'h0000);
      ring.burst_valid[i] = 1'b1;
    end
    @(posedge clk_ring);
    #(16.0);
    ring_rst_n = 1'b1;
    ring.send_burst(5, 1'b1);
    for (int i = 0; i < 5; i++) begin
      if (ring.answer_valid[i] && i < 2)
        mismatch($sformatf("%s: ring word on edge %0d after release answered", step, i + 1));
      if (!ring.answer_valid[i] && i >= 2)
        mismatch($sformatf("%s: ring word on edge %0d after release not answered", step, i + 1));
    end
  endtask

  // Carriers on clk_h_out edges 1 to 4 after rst_n rises, and the lock pattern from clk_q_out
  // edge 3. Losing sample 0 leaves the first header below the threshold, so fe_lock would come
  // one frame later than the stimulus lasts.
  task automatic core_release_with_access(input string step, input bit write_threshold);
    int epoch;
    logic [127:0] offered [0:3];
    logic [15:0] held;

    for (int k = 0; k < 4; k++)
      offered[k] = random_carrier();
    fft_in_valid = 1'b1;
    {fft_in_ya_i, fft_in_ya_q, fft_in_ha_i, fft_in_ha_q,
     fft_in_yb_i, fft_in_yb_q, fft_in_hb_i, fft_in_hb_q} = offered[0];
    fe_a_valid = 1'b0;
    fe_b_valid = 1'b0;
    restart_compare(1'b0);
    expect_reference_cfo(step);

    @(posedge clk_root);
    #(period_ns * random_fraction());
    rst_n = 1'b1;
    epoch = reset_epoch;
    fork
      begin
        for (int k = 1; k <= 4; k++) begin
          @(posedge clk_h_out);
          #(period_ns * FFT_INPUT_DELAY);
          if (k >= 3) begin
            expect_eq_edge[eq_edges_known]    = clk_h_edges + EQ_LATENCY;
            expect_eq_capture[eq_edges_known] = $realtime - period_ns * FFT_INPUT_DELAY;
            expect_eq[eq_edges_known]         = combine(offered[k - 1]);
            eq_edges_known++;
            eq_expected_count = eq_edges_known;
          end
          if (k < 4) begin
            {fft_in_ya_i, fft_in_ya_q, fft_in_ha_i, fft_in_ha_q,
             fft_in_yb_i, fft_in_yb_q, fft_in_hb_i, fft_in_hb_q} = offered[k];
          end else begin
            fft_in_valid = 1'b0;
          end
        end
      end
      begin
        @(posedge clk_q_out);
        samples_captured = 0;
        drive_samples(0, LOCK_SAMPLES, epoch);
      end
      begin
        if (write_threshold)
          ring.write(REG_THRESHOLD, 16'(LOCK_THRESHOLD), held);
      end
    join
    wait_outputs(4000, 200);
    check_counts(step);
    if (lock_time < 0.0 || !fe_lock_now)
      mismatch($sformatf("%s: no lock on the first header, so the sample on clk_q_out edge 3 was lost", step));
    expect_register_bits(REG_STATUS, 16'h01FF, 16'h0003, step);
  endtask

  task automatic run_first_access();
    int epoch;
    build_lock_stimulus(LOCK_SAMPLES + 800, 2);
    reference_search(LOCK_SAMPLES, LOCK_THRESHOLD);
    reference_cfo_events(LOCK_SAMPLES);
    watchdog_ns = (2.0 * LOCK_SAMPLES * 16.0 + 200000.0) * period_ns;

    // Power-on reset
    #(1.0);
    ring_rst_n = 1'b0;
    core_reset_assert();
    wait_root(24);
    wait_ring(6);
    ring_release_with_access("power-on");
    core_release_with_access("power-on", 1'b1);

    // Ring reset alone while samples flow
    epoch = reset_epoch;
    fork
      drive_samples(LOCK_SAMPLES, 800, epoch);
      begin
        wait_ring(20 + $urandom_range(0, 10));
        #(RING_PERIOD_NS * random_fraction());
        ring_rst_n = 1'b0;
        #(RING_PERIOD_NS * RING_RESET_CYCLES - 16.0);
        ring_release_with_access("ring reset");
      end
    join
    if (!fe_lock_now)
      mismatch("ring reset: the core lost its lock");

    // Core reset alone while samples flow, with the threshold written during the reset
    fork
      begin
        samples_captured = 0;
        drive_samples(0, LOCK_SAMPLES, reset_epoch);
      end
      begin
        wait (samples_captured > 20 + $urandom_range(0, 200));
        wait_root($urandom_range(0, 15));
        #(period_ns * random_fraction());
        core_reset_assert();
      end
    join_any
    fork
      begin
        logic [15:0] held;
        ring.write(REG_THRESHOLD, 16'(LOCK_THRESHOLD), held);
      end
    join_none
    #(period_ns * CORE_RESET_CYCLES);
    core_release_with_access("core reset", 1'b0);
  endtask

  // ---- Runs: resets in each cycle of a crossing ----

  task automatic run_reset_crossing();
    logic valid;
    logic [31:0] answer;
    logic [15:0] lanes;
    int kept;

    build_lock_stimulus(LOCK_SAMPLES, 2);
    reference_search(LOCK_SAMPLES, THRESHOLD_DEFAULT);
    reference_cfo_events(LOCK_SAMPLES);
    for (int k = 0; k < 16; k++)
      stimulus[SCRATCH_BASE + k] = random_sample();
    watchdog_ns = (LOCK_SAMPLES * 16.0 + 400000.0) * period_ns;
    power_on_reset();
    wait_ring(SNAPSHOT_CYCLES + 4);
    read_register(REG_LANES, lanes);

    // Core reset in each root cycle while a sample crosses from clk_q
    for (int offset = 0; offset < 16; offset++) begin
      fork
        drive_samples(SCRATCH_BASE, 3, reset_epoch);
        begin
          repeat (6) @(posedge clk_q_out);
          #(period_ns * (offset + 0.4));
          core_reset(CORE_RESET_CYCLES);
        end
      join
      restart_compare(1'b0);
      wait_root(8);
      probe_combiner(2, 1'b1);
    end

    // Core reset in each root cycle while a carrier crosses through the combiner
    for (int offset = 0; offset < 16; offset++) begin
      for (int k = 0; k < 3; k++)
        carriers[PROBE_BASE + k] = random_carrier();
      fork
        drive_carriers(PROBE_BASE, 3, CARRIER_REFERENCE, reset_epoch);
        begin
          repeat (3) @(posedge clk_h_out);
          #(period_ns * (offset + 0.4));
          kept = 0;
          for (int n = 0; n < eq_edges_known; n++)
            if (expect_eq_capture[n] + period_ns * (2.0 * EQ_LATENCY + FFT_STROBE) < $realtime)
              kept++;
          core_reset_assert();
          if (eq_seen != kept)
            mismatch($sformatf("carrier reset at offset %0d: %0d eq values before the reset, expected %0d",
                               offset, eq_seen, kept));
          restart_compare(1'b0);
          #(period_ns * CORE_RESET_CYCLES);
          core_reset_release();
        end
      join
      wait_root(8);
      probe_combiner(2, 1'b1);
    end

    // Core reset in each root cycle of a configuration handshake
    for (int offset = 0; offset < 48; offset++) begin
      logic [15:0] held;
      write_config(REG_CONTROL, CONTROL_DEFAULT, "handshake setup");
      fork
        ring.write(REG_CONTROL, CONTROL_NO_COMBINE, held);
        begin
          repeat (2) @(posedge clk_ring);
          #(period_ns * (offset + 0.4));
          core_reset(CORE_RESET_CYCLES);
        end
      join
      restart_compare(1'b0);
      wait_root(8);
      write_config(REG_CONTROL, CONTROL_DEFAULT, "after core reset in a handshake");
      probe_combiner(2, 1'b1);
      write_config(REG_CONTROL, CONTROL_NO_COMBINE, "after core reset in a handshake");
      probe_combiner(2, 1'b0);
    end
    write_config(REG_CONTROL, CONTROL_DEFAULT, "after handshake sweep");

    // Ring reset in each clk_ring cycle of a configuration handshake
    for (int offset = 0; offset < 10; offset++) begin
      write_config(REG_CONTROL, CONTROL_DEFAULT, "ring handshake setup");
      fork
        ring.request(ring_packet(2'd1, NODE_ID, REG_CONTROL, CONTROL_NO_COMBINE), valid, answer);
        begin
          repeat (2) @(posedge clk_ring);
          #(RING_PERIOD_NS * offset + 7.3);
          ring_reset(RING_RESET_CYCLES);
        end
      join
      wait_ring(3);
      write_config(REG_CONTROL, CONTROL_NO_COMBINE, "after ring reset in a handshake");
      probe_combiner(2, 1'b0);
      write_config(REG_CONTROL, CONTROL_DEFAULT, "after ring reset in a handshake");
      probe_combiner(2, 1'b1);
    end

    // Lock both branches, then a ring reset in each clk_ring cycle of the status handshake
    restart_compare(1'b0);
    expect_reference_cfo("lock pattern");
    samples_captured   = 0;
    drive_samples(0, LOCK_SAMPLES, reset_epoch);
    wait_outputs(4000, 200);
    check_counts("lock pattern");
    if (!fe_lock_now)
      mismatch("lock pattern: fe_lock stayed low");
    wait_ring(SNAPSHOT_CYCLES + 4);
    expect_register_bits(REG_STATUS, 16'h01FF, 16'h0003, "lock pattern");
    for (int offset = 0; offset < 20; offset++) begin
      wait_ring(SNAPSHOT_CYCLES + 3);
      repeat (offset) @(posedge clk_ring);
      #(RING_PERIOD_NS * random_fraction());
      ring_reset(RING_RESET_CYCLES);
      wait_ring(SNAPSHOT_CYCLES + 4);
      expect_register_bits(REG_STATUS, 16'h01FF, 16'h0003, "ring reset in the status handshake");
      expect_register(REG_CFO, expect_cfo[0], "ring reset in the status handshake");
      expect_register(REG_LANES, lanes, "ring reset in the status handshake");
      if (!fe_lock_now)
        mismatch("ring reset in the status handshake: fe_lock fell");
    end
  endtask

  // ---- Runs: ring protocol ----

  task automatic run_ring();
    logic [15:0] value;
    logic [15:0] held;
    logic [15:0] lanes;
    logic [15:0] errors;
    logic valid;
    logic [31:0] answer;
    logic [7:0] unused_address [0:5];
    int collisions;
    int lost_sample;
    real lost_time;

    unused_address = '{8'h0E, 8'h0F, 8'h10, 8'h3F, 8'h80, 8'hFF};
    build_lock_stimulus(4 * frame_length(MODE_PN420) + 4600, 2);
    watchdog_ns = (sample_count * 16.0 + 200000.0) * period_ns;
    power_on_reset();
    wait_ring(SNAPSHOT_CYCLES + 4);

    // Reset values
    expect_register(REG_ID, 16'hB5C1, "reset value");
    expect_register(REG_CONTROL, CONTROL_DEFAULT, "reset value");
    expect_register(REG_THRESHOLD, THRESHOLD_DEFAULT, "reset value");
    expect_register(REG_STATUS, 16'h0000, "reset value");
    expect_register(REG_ERRORS, 16'h0000, "reset value");
    expect_register(REG_FRAMES, 16'h0000, "reset value");
    expect_register(REG_CFO, 16'h0000, "reset value");
    read_register(REG_LANES, lanes);
    if (lanes < 28 || lanes > 40)
      mismatch($sformatf("LANES reads %0d", lanes));
    for (logic [7:0] address = REG_FRAME_CYCLES_LO; address <= REG_MAIN_TAP_B; address++)
      expect_register(address, 16'h0000, "reset value");

    // Unused addresses read 0 and ignore writes
    for (int i = 0; i < 6; i++) begin
      ring.write(unused_address[i], 16'hFFFF, held);
      expect_register(unused_address[i], 16'h0000, "unused address");
    end

    // Read and write registers
    write_register(REG_CONTROL, 16'h0006, "CONTROL");
    expect_register(REG_CONTROL, 16'h0006, "CONTROL");
    write_register(REG_CONTROL, 16'h0001, "CONTROL");
    expect_register(REG_CONTROL, 16'h0001, "CONTROL");
    write_register(REG_THRESHOLD, 16'h01FF, "THRESHOLD");
    expect_register(REG_THRESHOLD, 16'h01FF, "THRESHOLD");
    write_register(REG_THRESHOLD, 16'h0155, "THRESHOLD");
    expect_register(REG_THRESHOLD, 16'h0155, "THRESHOLD");
    ring.write(REG_CONTROL, 16'hFFFF, held);
    read_register(REG_CONTROL, value);
    if (held !== 16'h0007 || value !== 16'h0007)
      mismatch($sformatf("CONTROL write of ffff acknowledged %h, reads %h, expected 0007", held, value));
    ring.write(REG_THRESHOLD, 16'hFE00, held);
    read_register(REG_THRESHOLD, value);
    if (held !== 16'h0000 || value !== 16'h0000)
      mismatch($sformatf("THRESHOLD write of fe00 acknowledged %h, reads %h, expected 0000", held, value));
    ring.write(REG_THRESHOLD, 16'hFFFF, held);
    read_register(REG_THRESHOLD, value);
    if (held !== 16'h01FF || value !== 16'h01FF)
      mismatch($sformatf("THRESHOLD write of ffff acknowledged %h, reads %h, expected 01ff", held, value));
    write_register(REG_CONTROL, CONTROL_DEFAULT, "CONTROL");
    write_register(REG_THRESHOLD, THRESHOLD_DEFAULT, "THRESHOLD");

    // Writes to read-only registers change nothing
    for (logic [7:0] address = REG_ID; address <= REG_MAIN_TAP_B; address++) begin
      logic [15:0] previous;
      if (address == REG_CONTROL || address == REG_THRESHOLD || address == REG_ERRORS)
        continue;
      read_register(address, previous);
      ring.write(address, ~previous, held);
      if (held !== previous)
        mismatch($sformatf("read-only register %h acknowledged %h after holding %h", address, held, previous));
      expect_register(address, previous, "read-only write");
    end
    write_register(REG_ERRORS, 16'h0000, "ERRORS");
    ring.write(REG_ERRORS, 16'hFFFF, held);
    if (held !== 16'h0000)
      mismatch($sformatf("ERRORS write-one-to-clear of ffff acknowledged %h", held));

    // Foreign requests and all responses pass unchanged, and change no register here
    for (int i = 0; i < 24; i++) begin
      logic [1:0] op;
      logic [5:0] node;
      op   = 2'(i % 4);
      node = (op >= 2'd2 && i % 3 == 0) ? NODE_ID : 6'(NODE_ID + 1 + i);
      ring.request(ring_packet(op, node, (i % 2 == 0) ? REG_CONTROL : REG_THRESHOLD, 16'h0000), valid, answer);
    end
    expect_register(REG_CONTROL, CONTROL_DEFAULT, "after foreign writes");
    expect_register(REG_THRESHOLD, THRESHOLD_DEFAULT, "after foreign writes");

    // Back-to-back words with gaps, read-after-write on consecutive edges
    for (int i = 0; i < 40; i++) begin
      ring.burst_valid[i] = (i % 7) != 6;
      case (i % 5)
        0: ring.burst_word[i] = ring_packet(2'd1, NODE_ID, REG_THRESHOLD, 16'(i + 17));
        1: ring.burst_word[i] = ring_packet(2'd0, NODE_ID, REG_THRESHOLD, 16'h0000);
        2: ring.burst_word[i] = ring_packet(2'd0, 6'(i), 8'(i), 16'(i * 977));
        3: ring.burst_word[i] = ring_packet(2'd2, NODE_ID, REG_ID, 16'(i * 31));
        default: ring.burst_word[i] = ring_packet(2'd0, NODE_ID, REG_ID, 16'h0000);
      endcase
    end
    ring.send_burst(40);
    for (int i = 0; i < 40; i++) begin
      if (i % 5 == 1 && ring.burst_valid[i] && ring.burst_valid[i - 1] && ring.answer_word[i][15:0] != 16'(i + 16))
        mismatch($sformatf("back-to-back read of THRESHOLD gave %h after writing %h", ring.answer_word[i][15:0], 16'(i + 16)));
      if (i % 5 == 0 && ring.burst_valid[i] && ring.answer_word[i][15:0] != 16'(i + 17))
        mismatch($sformatf("back-to-back write of THRESHOLD acknowledged %h", ring.answer_word[i][15:0]));
    end
    write_register(REG_THRESHOLD, THRESHOLD_DEFAULT, "THRESHOLD");

    // Combining stops within the configuration delay and comes back
    write_config(REG_CONTROL, CONTROL_NO_COMBINE, "combine_enable");
    probe_combiner(4, 1'b0);
    write_config(REG_CONTROL, CONTROL_DEFAULT, "combine_enable");
    probe_combiner(4, 1'b1);

    // Lock, then headers stop. The fourth missed header sets both lock-lost bits while ERRORS
    // is cleared on every edge, and the set must win in its cycle. Missed headers are header
    // events too, so their frames run on noise and are not compared.
    restart_compare(1'b0);
    cfo_ignored = 1'b1;
    fft_ignored = 1'b1;
    lost_sample = 254 + 5 * frame_length(MODE_PN420) + 1;
    samples_captured = 0;
    fork
      drive_samples(0, sample_count, reset_epoch);
      begin
        wait (samples_captured > LOCK_SAMPLES);
        wait_ring(SNAPSHOT_CYCLES + 4);
        expect_register_bits(REG_STATUS, 16'h01FF, 16'h0003, "before lock loss");
        expect_register(REG_ERRORS, 16'h0000, "before lock loss");
        wait (samples_captured > lost_sample - 40);
        for (int i = 0; i < 64; i++) begin
          ring.burst_word[i]  = ring_packet(2'd1, NODE_ID, REG_ERRORS, 16'h0002);
          ring.burst_valid[i] = 1'b1;
        end
        collisions = 0;
        for (int round = 0; round < 4; round++) begin
          ring.send_burst(64);
          for (int i = 0; i < 64; i++)
            if (ring.answer_valid[i] && ring.answer_word[i][1])
              collisions++;
        end
        lost_time = $realtime;
      end
    join
    wait_ring(SNAPSHOT_CYCLES + 4);
    read_register(REG_ERRORS, errors);
    if (collisions == 0)
      mismatch("lock lost A was set during write-one-to-clear writes but no acknowledge showed it");
    if (errors !== 16'h0004)
      mismatch($sformatf("ERRORS reads %h after lock loss and clearing bit 1, expected 0004", errors));
    ring.write(REG_ERRORS, 16'h0004, held);
    if (held !== 16'h0000)
      mismatch($sformatf("ERRORS write-one-to-clear of 0004 acknowledged %h", held));
    expect_register(REG_ERRORS, 16'h0000, "ERRORS clear");
    expect_register_bits(REG_STATUS, 16'h0103, 16'h0000, "lock lost");
    if (fe_lock_now)
      mismatch("fe_lock still high after the headers stopped");
    $display("lock lost around %0.1f ns, %0d acknowledges showed the set", lost_time, collisions);

    // Branch A alone locked in PN595
    build_lock_stimulus(frame_length(MODE_PN595) + 300, 2, MODE_PN595, 1'b0);
    watchdog_ns = $realtime + (sample_count * 16.0 + 100000.0) * period_ns;
    @(posedge clk_root);
    #(period_ns * random_fraction());
    core_reset(CORE_RESET_CYCLES);
    restart_compare(1'b0);
    cfo_ignored = 1'b1;
    stream_case_after_release();
    wait_ring(SNAPSHOT_CYCLES + 4);
    expect_register_bits(REG_STATUS, 16'h01CF, 16'h0005, "branch A alone in PN595");
    expect_register(REG_ERRORS, 16'h0000, "branch A alone in PN595");
    expect_register(REG_FRAMES, 16'h0000, "branch A alone in PN595");
    if (fe_lock_now)
      mismatch("branch A alone in PN595: fe_lock is high");
  endtask

  // ---- Runs: forwarded clocks ----

  task automatic run_clocks();
    int releases;
    watchdog_ns = 2.0e5;
    power_on_reset();
    releases = 1;
    for (int i = 0; i < 24; i++) begin
      wait_root(8 + $urandom_range(0, 40));
      #(period_ns * (0.05 + 0.009 * $urandom_range(0, 99)));
      core_reset_assert();
      if (i % 5 == 4) begin
        fork
          ring_reset(RING_RESET_CYCLES);
        join_none
      end
      #(period_ns * (CORE_RESET_CYCLES + ((i < 8) ? 0 : $urandom_range(0, 24))));
      #(period_ns * 0.009 * $urandom_range(0, 99));
      core_reset_release();
      releases++;
    end
    wait_root(64);

    // A ring reset alone leaves the forwarded clocks running
    ring_reset(RING_RESET_CYCLES);
    wait_root(64);
    if (clocks.starts_checked != releases)
      mismatch($sformatf("%0d clock starts checked for %0d releases", clocks.starts_checked, releases));
    if (clocks.h_steady_pulses < 100 || clocks.q_steady_pulses < 50)
      mismatch("too few steady clock pulses measured");
  endtask

  // ---- Run selection ----

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("run %s, clk_root %0.4f ns, clk_ring phase %0.3f ns", test_name, period_ns, ring_phase_ns);
    case (test_name)
      "workload":       run_case("workload", 1'b1);
      "pn420":          run_case("pn420", 1'b0);
      "slip":           run_case("slip", 1'b0);
      "pn595":          run_case("pn595", 1'b0);
      "restore":        run_case("restore", 1'b0);
      "reset_core":     run_reset_core();
      "reset_ring":     run_reset_ring();
      "reset_both":     run_reset_both();
      "reset_crossing": run_reset_crossing();
      "first_access":   run_first_access();
      "ring":           run_ring();
      "clocks":         run_clocks();
      default:          mismatch($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
