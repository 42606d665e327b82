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

  // CFO latency bounds in clk_q_out cycles
  localparam int  CFO_LATENCY         = 100;
  localparam int  CFO_LATENCY_REFINED = 109;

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
  int    phase_reports = 0;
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
    phase_reports++;
    if (failures == 1)
      first_failure = reason;
    if (phase_reports <= REPORT_LIMIT)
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
  longint       sample_edge    [0:STIMULUS_DEPTH-1];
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

  // A missing file ends the run, and a mismatch of an earlier phase does not
  task automatic load_case(input string name);
    string folder;
    bit present;
    int earlier_failures;
    earlier_failures = failures;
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
    if (failures > earlier_failures)
      finish_run();

    if (case_threshold < 1 || case_threshold > 511) begin
      mismatch($sformatf("case %s gives the threshold %0d", name, case_threshold));
      finish_run();
    end
    cross_check_cfo(name);
    $display("case %s: %0d samples, %0d carriers from sample %0d, mode %0d, %0d values out, %0d frames",
             name, sample_count, carrier_count, burst_sample, case_mode, case_fft_count, case_frames);
    $display("reference search: %0d and %0d header events, %0d frame windows, the last opening at sample %0d",
             reference_event_count[0], reference_event_count[1], frame_window_count,
             (frame_window_count > 0) ? frame_window_sample[frame_window_count - 1] : -1);
  endtask

  // The case's CFO values against the bench's own search and CFO reference
  task automatic cross_check_cfo(input string name);
    reference_search(sample_count, case_threshold);
    reference_cfo_events(sample_count);
    if (cfo_event_count != case_cfo_count)
      mismatch($sformatf("case %s expects %0d CFO values, the reference search gives %0d", name, case_cfo_count, cfo_event_count));
    for (int k = 0; k < cfo_event_count && k < case_cfo_count; k++)
      if (cfo_event_value[k] !== case_cfo[k])
        mismatch($sformatf("case %s expects CFO %0d as %h, the bench's reference gives %h", name, k, case_cfo[k], cfo_event_value[k]));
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
    int best_age;
    int expected;
    int events;
    int chosen [0:2];
    int period;
    int position_metric;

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
      position_metric = 0;

      for (int n = 0; n < count; n++) begin
        window_i = {sample_sign(branch, 1'b0, n), window_i[254:1]};
        window_q = {sample_sign(branch, 1'b1, n), window_q[254:1]};
        for (int m = 0; m < 3; m++) begin
          metric[m][2] = metric[m][1];
          metric[m][1] = metric[m][0];
          metric[m][0] = magnitude(255 - 2 * $countones(reference[m] ^ window_i)) +
                         magnitude(255 - 2 * $countones(reference[m] ^ window_q));
        end

        // Mode that SEARCH would choose at each of the last three samples
        for (int age = 0; age < 3; age++) begin
          chosen[age] = -1;
          for (int m = 0; m < 3; m++)
            if (metric[m][age] >= threshold && (chosen[age] < 0 || metric[m][age] > metric[chosen[age]][age]))
              chosen[age] = m;
        end

        // Best of the recorded mode among samples n - 2 to n, the first of equals
        best_age = 2;
        for (int age = 1; age >= 0; age--)
          if (metric[mode][age] > metric[mode][best_age])
            best_age = age;

        // Search, confirm, lock
        period   = (mode == MODE_PN420) ? 255 : (mode == MODE_PN945) ? 511 : 0;
        expected = position + frame_length(mode);
        case (state)
          0: begin
            if (chosen[0] >= 0) begin
              mode     = chosen[0];
              position = n;
              position_metric = metric[mode][0];
              state    = 1;
            end
          end
          default: begin
            // Confirm looks around pos + P and pos + F - P, each decided one sample later. PN945
            // moves without the comparison with M(pos) because the carrier phase can lift its
            // partial peak above the true one.
            if (state == 1 && mode == MODE_PN420 && n == position + period + 1) begin
              if (chosen[best_age] == mode && metric[mode][best_age] > position_metric) begin
                position = n - best_age;
                position_metric = metric[mode][best_age];
              end
            end else if (state == 1 && period > 0 && n == expected - period + 1) begin
              if (chosen[best_age] == mode && (mode == MODE_PN945 || metric[mode][best_age] > position_metric)) begin
                position = n - best_age;
                position_metric = metric[mode][best_age];
              end
            end else if (n == expected + 1) begin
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
  int cfo_latency_seen   = 0;
  bit cfo_ignored        = 1'b0;
  bit fft_ignored        = 1'b0;
  int timing_a_expected_count = 0;
  int timing_b_expected_count = 0;
  int timing_a_seen = 0;
  int timing_b_seen = 0;
  bit case_compare  = 1'b0;
  bit truth_active  = 1'b0;
  real lock_time    = -1.0;
  logic fe_lock_now = 1'b0;
  logic [1:0] fe_mode_now = 2'd0;

  // Expectations after a reset
  task automatic restart_compare(input bit from_case);
    eq_seen        = 0;
    eq_edges_known = 0;
    fft_seen       = 0;
    cfo_seen       = 0;
    cfo_latency_seen = 0;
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

  int     samples_captured = 0;
  logic   burst_go         = 1'b0;
  longint clk_q_edges      = 0;

  always @(posedge clk_q_out)
    clk_q_edges++;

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

        // The edge count is read here, clear of the edge, to avoid racing its own update
        if (gap == 0)
          sample_edge[k] = clk_q_edges;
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

  // Noise samples follow the stimulus up to LOOK_MARGIN samples before the next header look of
  // either branch, so that no header event changes. A body sent after the input overwrote its
  // words then differs from the model's.
  localparam int LOOK_MARGIN = 4;

  task automatic append_noise(input string step);
    int events [0:1];
    int last;
    int mode;
    int look;
    int end_sample;

    end_sample = SCRATCH_BASE;
    for (int branch = 0; branch < 2; branch++) begin
      events[branch] = reference_event_count[branch];
      if (events[branch] == 0)
        continue;
      last = events[branch] - 1;
      mode = reference_event_mode[branch][last];
      look = reference_event_start[branch][last] + 254 + core_start(mode) + frame_length(mode) + 1;
      if (look - LOOK_MARGIN < end_sample)
        end_sample = look - LOOK_MARGIN;
    end
    if (end_sample <= sample_count) begin
      mismatch($sformatf("%s: the next header look follows the stimulus too closely for noise", step));
      return;
    end

    for (int k = sample_count; k < end_sample; k++)
      stimulus[k] = random_sample();
    reference_search(end_sample, case_threshold);
    reference_cfo_events(end_sample);
    if (reference_event_count[0] != events[0] || reference_event_count[1] != events[1])
      mismatch($sformatf("%s: the noise after the stimulus changes the header events from %0d and %0d to %0d and %0d",
                         step, events[0], events[1], reference_event_count[0], reference_event_count[1]));
    $display("%s: %0d noise samples follow the stimulus, up to sample %0d", step, end_sample - sample_count,
             end_sample - 1);
    sample_count = end_sample;
  endtask

  // ---- Output checkers ----

  // CFO latency from the capture of the header's last sample, per plain and refined estimate
  int cfo_latency_count [0:1] = '{0, 0};
  int cfo_latency_min   [0:1] = '{0, 0};
  int cfo_latency_max   [0:1] = '{0, 0};

  task automatic check_cfo_latency(input longint valid_edge);
    int last;
    int bound;
    int cycles;
    int kind;
    if (cfo_latency_seen >= cfo_event_count) begin
      mismatch($sformatf("CFO correction %0d has no header event in the reference search", cfo_latency_seen));
      cfo_latency_seen++;
      return;
    end
    last  = cfo_event_last[cfo_latency_seen];
    kind  = cfo_event_refined[cfo_latency_seen];
    bound = kind ? CFO_LATENCY_REFINED : CFO_LATENCY;
    if (last >= samples_captured) begin
      mismatch($sformatf("CFO correction %0d came before sample %0d, the last of its header, was captured",
                         cfo_latency_seen, last));
    end else begin
      cycles = int'(valid_edge - sample_edge[last]);
      if (cycles > bound)
        mismatch($sformatf("CFO correction %0d came %0d clk_q_out cycles after sample %0d, over the bound of %0d",
                           cfo_latency_seen, cycles, last, bound));
      if (cfo_latency_count[kind] == 0 || cycles < cfo_latency_min[kind])
        cfo_latency_min[kind] = cycles;
      if (cfo_latency_count[kind] == 0 || cycles > cfo_latency_max[kind])
        cfo_latency_max[kind] = cycles;
      cfo_latency_count[kind]++;
    end
    cfo_latency_seen++;
  endtask

  task automatic report_cfo_latency();
    if (cfo_latency_count[0] > 0)
      $display("CFO latency: %0d estimates, %0d to %0d clk_q_out cycles (bound %0d)",
               cfo_latency_count[0], cfo_latency_min[0], cfo_latency_max[0], CFO_LATENCY);
    if (cfo_latency_count[1] > 0)
      $display("CFO latency refined: %0d estimates, %0d to %0d clk_q_out cycles (bound %0d)",
               cfo_latency_count[1], cfo_latency_min[1], cfo_latency_max[1], CFO_LATENCY_REFINED);
  endtask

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
      if (fe_cfo_valid && !truth_active)
        check_cfo_latency(clk_q_edges);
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

  // ---- Status at the ports ----

  // FRAMES and CFO as the ports show them, each value with the time it first appeared there.
  // A core reset returns both to 0.
  localparam int HISTORY_DEPTH = 64;
  localparam int STATUS_FRAMES = 0;
  localparam int STATUS_CFO    = 1;
  localparam int FIGURE_BURST  = 64;

  // Frames are counted at the last value of response B, which has 256 taps in PN420 and PN595
  localparam int RESPONSE_LENGTH = 256;

  // A snapshot that arrives on edge 19 after a ring release can meet a read on that edge, and
  // their order is free, so reads up to that edge may still return 0.
  localparam int SNAPSHOT_EDGE = 3 + SNAPSHOT_CYCLES;

  // The registers can lead or trail the ports by a few root cycles
  localparam real PORT_MARGIN_NS = 2.0 * RING_PERIOD_NS;

  logic [15:0] status_history_value [0:1][0:HISTORY_DEPTH-1];
  real         status_history_time  [0:1][0:HISTORY_DEPTH-1];
  int          status_history_count [0:1] = '{0, 0};
  int          frames_sent     = 0;
  int          response_values = 0;
  int          cfo_values_sent = 0;
  logic [23:0] branch_b_samples [0:8191];

  task automatic note_status(input int kind, input logic [15:0] value);
    int count;
    count = status_history_count[kind];
    if (count > 0 && status_history_value[kind][(count - 1) % HISTORY_DEPTH] == value)
      return;
    status_history_value[kind][count % HISTORY_DEPTH] = value;
    status_history_time[kind][count % HISTORY_DEPTH]  = $realtime;
    status_history_count[kind] = count + 1;
  endtask

  function automatic logic [15:0] status_now(input int kind);
    int count;
    count = status_history_count[kind];
    return (count == 0) ? 16'h0000 : status_history_value[kind][(count - 1) % HISTORY_DEPTH];
  endfunction

  // A value is fresh when the ports showed it at some time within the snapshot age before the read
  function automatic bit status_fresh(input int kind, input logic [15:0] value, input real read_time);
    int count;
    int oldest;
    real held_until;
    count = status_history_count[kind];
    if (count == 0)
      return value == 16'h0000;
    oldest     = (count > HISTORY_DEPTH) ? count - HISTORY_DEPTH : 0;
    held_until = $realtime;
    for (int j = count - 1; j >= oldest; j--) begin
      if (status_history_value[kind][j % HISTORY_DEPTH] == value &&
          status_history_time[kind][j % HISTORY_DEPTH] <= read_time + PORT_MARGIN_NS &&
          held_until >= read_time - SNAPSHOT_CYCLES * RING_PERIOD_NS - PORT_MARGIN_NS)
        return 1'b1;
      held_until = status_history_time[kind][j % HISTORY_DEPTH];
    end
    return 1'b0;
  endfunction

  always @(negedge rst_n) begin
    frames_sent     = 0;
    response_values = 0;
    note_status(STATUS_FRAMES, 16'h0000);
    note_status(STATUS_CFO, 16'h0000);
  end

  always @(posedge clk_h_out) begin
    #(period_ns * FFT_STROBE);
    if (rst_n && fft_out_valid && fft_out_kind == 2'd3) begin
      response_values = fft_out_first ? 1 : response_values + 1;
      if (response_values == RESPONSE_LENGTH) begin
        frames_sent++;
        note_status(STATUS_FRAMES, 16'(frames_sent));
      end
    end
  end

  always @(posedge clk_q_out) begin
    #(period_ns * FE_STROBE);
    if (rst_n && fe_cfo_valid) begin
      cfo_values_sent++;
      note_status(STATUS_CFO, fe_cfo);
    end
  end

  // ---- Status and configuration checks ----

  // ESTIMATE_CYCLES and ESTIMATE_ROUNDS read back to back. Every read gives 0 before the first
  // estimate has ended and the figures of one whole PN420 estimate after it.
  task automatic read_estimate_figures(input string step, input int bursts, input bit ended, input logic [15:0] lanes);
    logic [15:0] expected [0:1];
    logic [15:0] value;
    bit figures_seen;
    int zeros;
    int wrong;
    string name;
    string rule;
    string first_wrong;

    expected[0]  = 16'(estimate_cycles(MODE_PN420, lanes));
    expected[1]  = 16'(estimate_rounds(MODE_PN420, lanes));
    figures_seen = ended;
    zeros        = 0;
    wrong        = 0;
    for (int i = 0; i < FIGURE_BURST; i++) begin
      ring.burst_word[i]  = ring_packet(2'd0, NODE_ID, (i % 2 == 0) ? REG_ESTIMATE_CYCLES : REG_ESTIMATE_ROUNDS, 16'h0000);
      ring.burst_valid[i] = 1'b1;
    end

    for (int burst = 0; burst < bursts; burst++) begin
      ring.send_burst(FIGURE_BURST);
      for (int i = 0; i < FIGURE_BURST; i++) begin
        value = ring.answer_word[i][15:0];
        if (value === expected[i % 2])
          figures_seen = 1'b1;
        else if (value === 16'h0000 && !figures_seen)
          zeros++;
        else if (wrong++ == 0) begin
          name        = (i % 2 == 0) ? "ESTIMATE_CYCLES" : "ESTIMATE_ROUNDS";
          rule        = figures_seen ? "" : "0 or ";
          first_wrong = $sformatf("%s reads %h in read %0d, expected %s%h", name, value, burst * FIGURE_BURST + i,
                                  rule, expected[i % 2]);
        end
      end
    end

    if (wrong > 0)
      mismatch($sformatf("%s: %0d of %0d reads of the estimate figures are wrong, the first: %s", step, wrong,
                         bursts * FIGURE_BURST, first_wrong));
    if (!ended && zeros == 0)
      mismatch($sformatf("%s: no read of the estimate figures fell inside the first estimate", step));
    $display("%s: %0d reads of the estimate figures, %0d of them 0", step, bursts * FIGURE_BURST, zeros);
  endtask

  // Releases the ring reset and reads FRAMES and CFO alternately on edges 1 to 28 after the
  // rise. Reads before the first snapshot may return 0, and every other read must be fresh.
  task automatic ring_release_with_status_reads(input string step);
    localparam int READS = 28;
    real first_edge;
    real read_time;
    logic [15:0] value;
    int kind;
    int fresh_edge;
    int stale;
    string name;

    for (int i = 0; i < READS; i++) begin
      ring.burst_word[i]  = ring_packet(2'd0, NODE_ID, (i % 2 == 0) ? REG_FRAMES : REG_CFO, 16'h0000);
      ring.burst_valid[i] = 1'b1;
    end
    @(posedge clk_ring);
    first_edge = $realtime + RING_PERIOD_NS;
    #(16.0);
    ring_rst_n = 1'b1;
    ring.send_burst(READS, 1'b1);

    // Word i is sampled on edge i + 1, and the port accepts from edge 3
    fresh_edge = 0;
    stale      = 0;
    for (int i = 2; i < READS; i++) begin
      kind      = (i % 2 == 0) ? STATUS_FRAMES : STATUS_CFO;
      value     = ring.answer_word[i][15:0];
      read_time = first_edge + i * RING_PERIOD_NS;
      if (!ring.answer_valid[i])
        continue;
      if (value == 16'h0000 && fresh_edge == 0 && i + 1 <= SNAPSHOT_EDGE)
        continue;
      if (status_fresh(kind, value, read_time)) begin
        if (value != 16'h0000 && fresh_edge == 0)
          fresh_edge = i + 1;
      end else begin
        name = (kind == STATUS_FRAMES) ? "FRAMES" : "CFO";
        if (stale == 0)
          mismatch($sformatf("%s: %s read on edge %0d after the ring release gives %h, neither 0 before the first snapshot nor a value of the last %0d clk_ring cycles (ports %h)",
                             step, name, i + 1, value, SNAPSHOT_CYCLES, status_now(kind)));
        stale++;
      end
    end
    $display("%s: FRAMES %h and CFO %h at the ports, %0d stale reads, first fresh read on edge %0d after the release",
             step, status_now(STATUS_FRAMES), status_now(STATUS_CFO), stale, fresh_edge);
  endtask

  // Ring reset from the capture of the last sample of a header until its CFO estimate has left
  // on fe_cfo and is older than the snapshot limit
  task automatic ring_reset_over_cfo(input string step, input int index);
    int sent;
    int waited;

    wait (samples_captured > cfo_event_last[index]);
    #(RING_PERIOD_NS * random_fraction());
    sent       = cfo_values_sent;
    ring_rst_n = 1'b0;
    waited     = 0;
    while (cfo_values_sent == sent && waited < 4 * CFO_LATENCY) begin
      @(posedge clk_ring);
      waited++;
    end
    if (cfo_values_sent == sent)
      mismatch($sformatf("%s: no CFO estimate within %0d clk_ring cycles", step, waited));
    wait_ring(SNAPSHOT_CYCLES + 8);
    ring_release_with_status_reads(step);
  endtask

  // Ring reset over the end of a frame, so that FRAMES counts on while the ring is in reset
  task automatic ring_reset_over_frame_end(input string step);
    localparam int FRAME_LIMIT = 8000;
    int frames;
    int waited;

    @(posedge clk_ring);
    #(RING_PERIOD_NS * random_fraction());
    frames     = frames_sent;
    ring_rst_n = 1'b0;
    waited     = 0;
    while (frames_sent == frames && waited < FRAME_LIMIT) begin
      @(posedge clk_ring);
      waited++;
    end
    if (frames_sent == frames)
      mismatch($sformatf("%s: no frame ended within %0d clk_ring cycles", step, waited));
    wait_ring(SNAPSHOT_CYCLES + 8);
    ring_release_with_status_reads(step);
  endtask

  // Estimate figures in the first two frames after reset, with ring resets over a CFO estimate
  // and over the end of the second frame
  task automatic check_status_in_frames(input logic [15:0] lanes);
    if (frame_window_count < 2 || cfo_event_count < 3) begin
      mismatch("status in frames: the stimulus gives fewer than two frames or three CFO estimates");
      return;
    end
    wait (samples_captured > frame_window_sample[0]);
    read_estimate_figures("first frame", 12, 1'b0, lanes);
    ring_reset_over_cfo("ring reset over a CFO estimate", 2);
    read_estimate_figures("second frame", 4, 1'b1, lanes);
    ring_reset_over_frame_end("ring reset over the end of the second frame");
  endtask

  // Branch A locks in PN420 and branch B in PN945. The stimulus ends before either branch has a
  // header k+1, so no frame start compares the modes.
  task automatic check_mode_mismatch();
    int count;

    count = 254 + frame_length(MODE_PN945) + 40;
    build_lock_stimulus(count, 2, MODE_PN945);
    for (int k = 0; k < count; k++)
      branch_b_samples[k] = stimulus[k][23:0];
    build_lock_stimulus(count, 2, MODE_PN420);
    for (int k = 0; k < count; k++)
      stimulus[k][23:0] = branch_b_samples[k];
    reference_search(count, THRESHOLD_DEFAULT);
    reference_cfo_events(count);
    if (reference_event_count[0] != 1 || reference_event_count[1] != 1 || frame_window_count != 0)
      mismatch("mode mismatch: the reference search does not lock each branch once");
    watchdog_ns = $realtime + (count * 16.0 + 100000.0) * period_ns;

    @(posedge clk_root);
    #(period_ns * random_fraction());
    core_reset(CORE_RESET_CYCLES);
    restart_compare(1'b0);
    expect_reference_cfo("mode mismatch");
    stream_case_after_release();
    wait_outputs(4000, 200);
    check_counts("mode mismatch");
    wait_ring(SNAPSHOT_CYCLES + 4);
    expect_register_bits(REG_STATUS, 16'h01FF, 16'h00A3, "A locked in PN420 and B in PN945");
    if (fe_lock_now)
      mismatch("A locked in PN420 and B in PN945: fe_lock is high");

    // Both branches back to SEARCH. The state machines step on samples, so a few are driven.
    write_config(REG_CONTROL, 16'h0006, "mode mismatch");
    for (int k = 0; k < 8; k++)
      stimulus[SCRATCH_BASE + k] = random_sample();
    drive_samples(SCRATCH_BASE, 8, reset_epoch);
    wait_ring(SNAPSHOT_CYCLES + 4);

    // Mode fields of an unlocked branch read 0
    expect_register_bits(REG_STATUS, 16'h01FF, 16'h0000, "mode mismatch, then enable at 0");
    write_config(REG_CONTROL, CONTROL_DEFAULT, "mode mismatch");
  endtask

  // Ring reset in each root cycle around a CONTROL launch. The old and the new value both
  // disable combining while the reset value enables it, so a carrier combined during the reset
  // shows a configuration that was never written.
  task automatic ring_reset_after_launch();
    localparam logic [15:0] CONTROL_OLD = 16'h0005;
    localparam logic [15:0] CONTROL_NEW = 16'h0001;
    logic valid;
    logic [31:0] answer;
    int eq_before;
    real offset_ns;

    for (int offset = 0; offset < 16; offset++) begin
      write_config(REG_CONTROL, CONTROL_OLD, "launch setup");
      for (int k = 0; k < 6; k++)
        carriers[PROBE_BASE + k] = random_carrier();
      eq_before = eq_seen;
      offset_ns = 16.0 + period_ns * (offset + random_fraction());
      fork
        ring.request(ring_packet(2'd1, NODE_ID, REG_CONTROL, CONTROL_NEW), valid, answer);
        begin
          @(posedge clk_ring);
          #(offset_ns);
          ring_rst_n = 1'b0;
          drive_carriers(PROBE_BASE, 6, CARRIER_IGNORED, reset_epoch);
          repeat (EQ_LATENCY + 4) @(posedge clk_h_out);
          if (eq_seen != eq_before)
            mismatch($sformatf("ring reset %0.1f ns after the CONTROL launch edge: %0d carriers combined in the ring reset, so the core runs on a configuration never written",
                               offset_ns - RING_PERIOD_NS, eq_seen - eq_before));
          wait_ring(RING_RESET_CYCLES);
          ring_rst_n = 1'b1;
        end
      join
      wait_ring(CONFIG_CYCLES + 1);
      probe_combiner(2, 1'b1);
    end
    write_config(REG_CONTROL, CONTROL_DEFAULT, "after the launch sweep");
  endtask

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
    // The figures at the end are those of second estimate B
    if (case_frames > 0) begin
      expect_register(REG_MAIN_TAP_A, case_main_tap_a[15:0], step);
      expect_register(REG_MAIN_TAP_B, case_main_tap_b[15:0], step);
      expect_register(REG_ESTIMATE_ROUNDS, 16'(second_estimate_rounds(case_mode, lane_count)), step);
      expect_register(REG_ESTIMATE_CYCLES, 16'(second_estimate_cycles(case_mode, lane_count)), step);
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

  // Capture time of a sample. A case's stimulus ends before any body word is overwritten, so a
  // sample after it is given the time at which it would arrive if the input went on at one sample
  // every four clk_q_out cycles.
  function automatic real arrival_time(input int index);
    if (index < samples_captured)
      return sample_time[index];
    return sample_time[samples_captured - 1] + (index - samples_captured + 1) * 16.0 * period_ns;
  endfunction

  // Body reads before overwrite
  task automatic check_body_reads();
    int frame;
    int branch;
    int overwriter;
    int late;
    if (samples_captured == 0)
      return;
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
        if (fft_time[k + n] > arrival_time(overwriter) + OUTPUT_MARGIN * period_ns) begin
          late = int'((fft_time[k + n] - arrival_time(overwriter)) / period_ns);
          if (overwriter < samples_captured)
            mismatch($sformatf("body %s value %0d left %0d root cycles after sample %0d overwrote its buffer word",
                               branch ? "B" : "A", n, late, overwriter));
          else
            mismatch($sformatf("body %s value %0d left %0d root cycles after sample %0d would overwrite its buffer word, had the input gone on after the stimulus",
                               branch ? "B" : "A", n, late, overwriter));
          break;
        end
      end
    end
  endtask

  // ---- Send schedule ----

  // Every fft_out value in the order sent, for checks that follow the blocks actually seen
  int          sent_count = 0;
  logic [34:0] sent_value [0:FFT_DEPTH-1];
  real         sent_time  [0:FFT_DEPTH-1];

  always @(posedge clk_h_out) begin
    #(period_ns * FFT_STROBE);
    if (rst_n && fft_out_valid && sent_count < FFT_DEPTH) begin
      sent_value[sent_count] = {fft_out_kind, fft_out_first, fft_out_i, fft_out_q};
      sent_time[sent_count]  = $realtime;
      sent_count++;
    end
  end

  // Index of the first value after the block that starts at value first
  function automatic int block_end(input int first);
    int last;
    last = first + 1;
    while (last < sent_count && !sent_value[last][32])
      last++;
    return last;
  endfunction

  // Last frame window of the reference search that opened before the given time
  function automatic int window_before(input real time_ns);
    int frame;
    frame = -1;
    for (int f = 0; f < frame_window_count; f++)
      if (frame_window_sample[f] < samples_captured && sample_time[frame_window_sample[f]] < time_ns)
        frame = f;
    return frame;
  endfunction

  // None of first estimate B, rebuild B and restoration B uses the complex MAC, so body B
  // follows body A, or the end of rebuild B on the lanes, whatever the combining load. The
  // margin covers the fill of four lane passes, the results of the last round and the buffer
  // read pipeline. A PN595 rebuild B also waits for first cancellation B, which starts when
  // estimate B is written and takes at most C1 cycles (specification, section 5.3).
  localparam int SCHEDULE_MARGIN    = 1024;
  localparam int FIRST_CANCEL_LIMIT = 9642;

  task automatic check_send_schedule(input string step);
    logic [15:0] lanes;
    int lane_count;
    int body_a;
    int frame;
    int lane_cycles;
    int after_window;
    int after_body_a;
    real window_time;

    read_register(REG_LANES, lanes);
    lane_count = (lanes >= 28 && lanes <= 40) ? int'(lanes) : 32;
    body_a = -1;
    for (int k = 0; k < sent_count; k++) begin
      if (!sent_value[k][32])
        continue;
      if (sent_value[k][34:33] == 2'd0) begin
        body_a = k;
        continue;
      end
      if (sent_value[k][34:33] != 2'd1)
        continue;
      if (body_a < 0 || block_end(body_a) != k) begin
        mismatch($sformatf("%s: body B at fft_out value %0d does not follow a body A", step, k));
        continue;
      end
      frame = window_before(sent_time[body_a]);
      if (frame < 0)
        continue;
      window_time  = sample_time[frame_window_sample[frame]];
      if (case_mode == MODE_PN595)
        lane_cycles = 2 * estimate_cycles(case_mode, lane_count) + FIRST_CANCEL_LIMIT + rebuild_cycles(case_mode, lane_count);
      else
        lane_cycles = 2 * estimate_cycles(case_mode, lane_count) + 2 * rebuild_cycles(case_mode, lane_count);
      after_window = int'((sent_time[k] - window_time) / period_ns);
      after_body_a = int'((sent_time[k] - sent_time[k - 1]) / period_ns);
      $display("%s: body B starts %0d root cycles after the frame window and %0d after the end of body A, lanes %0d cycles",
               step, after_window, after_body_a, lane_cycles);

      // Whole root cycles, since the simulated clock edges fall on the
      // picosecond grid and a gap of exactly 16 cycles reads a few ps long
      if (after_body_a > OUTPUT_MARGIN && after_window > lane_cycles + SCHEDULE_MARGIN)
        mismatch($sformatf("%s: body B starts %0d root cycles after the frame window and %0d after the end of body A, later than both body A and the %0d cycles of the lane path to rebuild B",
                           step, after_window, after_body_a, lane_cycles));
      body_a = -1;
    end
  endtask

  // ---- Transmitted frames ----

  // transmit.hex: mode, offset, header count, body count, path counts of A and B, header starts
  localparam int  TRUTH_WORDS      = 6;
  localparam int  TRUTH_HEADERS    = 16;
  localparam int  TRUTH_BODIES     = 4;
  localparam int  TRUTH_PATHS      = 64;
  localparam real CHANNEL_SCALE    = 16384.0;
  localparam real RESPONSE_SCALE   = 8192.0;
  localparam real SEND_LIMIT_DB    = 20.0;

  // Paths of at least 0.1 of the main path's amplitude must stand at their lags within 0.05 of
  // the main tap. A gain rounded to 2^-14 per part moves a path's amplitude by up to half a unit
  // of the response, so the share is met within that much to judge every path of exactly 0.1.
  localparam real PATH_RESOLVED    = 0.1;
  localparam real PATH_TOLERANCE   = 0.05;
  localparam real GAIN_ROUNDING    = RESPONSE_SCALE / CHANNEL_SCALE;

  // Restored body against the body as received, in the PN595 phases whose paths all lie within
  // the valid lags
  localparam real SIDELOBE_BODY_GAIN_DB = 10.0;

  // The body sent must show a header start on a path of at least this share of the strongest
  // path's amplitude, since the search peaks on the strongest path of every case channel
  localparam real LOCK_PATH        = 0.9;
  localparam int  FALSE_TAP_REPORT = 8;

  // 200 Hz in units of 2^-20 turn per sample
  localparam int  CFO_TOLERANCE    = 28;

  // A STATUS snapshot can be 16 clk_ring cycles old and a search step takes up to 8 clk_q_out
  // cycles, together less than 8 samples. The peak of branch B can lie 2 samples from that of A.
  localparam int  LOCK_READ_SAMPLES = 8;
  localparam int  LOCK_SPREAD       = 4;

  logic [31:0] truth_words  [0:TRUTH_WORDS+TRUTH_HEADERS-1];
  logic [31:0] truth_bodies [0:TRUTH_BODIES*BODY_LENGTH-1];
  logic [47:0] truth_path_a [0:TRUTH_PATHS-1];
  logic [47:0] truth_path_b [0:TRUTH_PATHS-1];
  int truth_mode         = 0;
  int truth_cfo          = 0;
  int truth_header_count = 0;
  int truth_body_count   = 0;
  int truth_path_count [0:1];
  int truth_header [0:TRUTH_HEADERS-1];
  logic [1022:0] truth_chips;

  // Header start that the block used on each branch, in samples after the transmitted one
  int header_offset [0:1];

  int          truth_cfo_count = 0;
  logic [15:0] truth_cfo_value [0:EVENT_DEPTH-1];
  longint      truth_cfo_edge  [0:EVENT_DEPTH-1];

  always @(posedge clk_q_out) begin
    #(period_ns * FE_STROBE);
    if (rst_n && truth_active && fe_cfo_valid && truth_cfo_count < EVENT_DEPTH) begin
      truth_cfo_value[truth_cfo_count] = fe_cfo;
      truth_cfo_edge[truth_cfo_count]  = clk_q_edges;
      truth_cfo_count++;
    end
  end

  task automatic load_truth(input string name);
    string folder;
    bit present;
    int earlier_failures;
    earlier_failures = failures;
    folder = {"tests/cases/", name, "/"};
    read_case_file(folder, "info.hex", 1, present);
    read_case_file(folder, "transmit.hex", 1, present);
    if (failures > earlier_failures)
      finish_run();
    $readmemh({folder, "info.hex"}, case_info);
    $readmemh({folder, "transmit.hex"}, truth_words);
    sample_count       = case_info[0];
    case_cfo_count     = case_info[4];
    case_threshold     = case_info[12];
    truth_mode         = truth_words[0];
    truth_cfo          = $signed(truth_words[1]);
    truth_header_count = truth_words[2];
    truth_body_count   = truth_words[3];
    truth_path_count[0] = truth_words[4];
    truth_path_count[1] = truth_words[5];
    if (sample_count > SCRATCH_BASE || truth_header_count > TRUTH_HEADERS || truth_body_count > TRUTH_BODIES ||
        truth_path_count[0] > TRUTH_PATHS || truth_path_count[1] > TRUTH_PATHS || case_cfo_count > EVENT_DEPTH) begin
      mismatch($sformatf("case %s is larger than the bench's buffers", name));
      finish_run();
    end
    for (int j = 0; j < truth_header_count; j++)
      truth_header[j] = $signed(truth_words[TRUTH_WORDS + j]);
    truth_chips   = m_sequence(sequence_period(truth_mode));
    header_offset = '{0, 0};

    read_case_file(folder, "input.hex", sample_count, present);
    if (present && sample_count > 0)
      $readmemh({folder, "input.hex"}, stimulus);
    read_case_file(folder, "bodies.hex", truth_body_count, present);
    if (present && truth_body_count > 0)
      $readmemh({folder, "bodies.hex"}, truth_bodies);
    read_case_file(folder, "channel_a.hex", truth_path_count[0], present);
    if (present && truth_path_count[0] > 0)
      $readmemh({folder, "channel_a.hex"}, truth_path_a);
    read_case_file(folder, "channel_b.hex", truth_path_count[1], present);
    if (present && truth_path_count[1] > 0)
      $readmemh({folder, "channel_b.hex"}, truth_path_b);
    read_case_file(folder, "expect_cfo.hex", case_cfo_count, present);
    if (present && case_cfo_count > 0)
      $readmemh({folder, "expect_cfo.hex"}, case_cfo);
    if (failures > earlier_failures)
      finish_run();
    cross_check_cfo(name);
    carrier_count = 0;
    burst_sample  = -1;
    $display("case %s: %0d samples, mode %0d, %0d transmitted headers from sample %0d, %0d bodies, %0d and %0d paths",
             name, sample_count, truth_mode, truth_header_count, truth_header[0], truth_body_count,
             truth_path_count[0], truth_path_count[1]);
  endtask

  function automatic logic [47:0] truth_path(input int branch, input int p);
    return branch ? truth_path_b[p] : truth_path_a[p];
  endfunction

  // Path amplitude in the response's units, 8192 (1 + j) per unit gain
  function automatic real path_magnitude(input int branch, input int p);
    real gain_i;
    real gain_q;
    gain_i = real'($signed(truth_path(branch, p)[31:16])) / CHANNEL_SCALE;
    gain_q = real'($signed(truth_path(branch, p)[15:0])) / CHANNEL_SCALE;
    return RESPONSE_SCALE * $sqrt(2.0 * (gain_i * gain_i + gain_q * gain_q));
  endfunction

  function automatic real strongest_path(input int branch);
    real strongest;
    strongest = 0.0;
    for (int p = 0; p < truth_path_count[branch]; p++)
      if (path_magnitude(branch, p) > strongest)
        strongest = path_magnitude(branch, p);
    return strongest;
  endfunction

  // Start of transmitted header j as the block's search takes it on the branch
  function automatic int received_header(input int branch, input int j);
    return truth_header[j] + header_offset[branch];
  endfunction

  // Lag of a path in the branch's estimate, and whether a lag is one of the valid lags 0 to Dv-1
  function automatic int path_lag(input int branch, input int p);
    return int'(truth_path(branch, p)[47:32]) - header_offset[branch];
  endfunction

  function automatic bit lag_valid(input int lag);
    int valid;
    valid = (truth_mode == MODE_PN595) ? estimate_lags(truth_mode) : estimate_lags(truth_mode) - 1;
    return lag >= 0 && lag < valid;
  endfunction

  function automatic int paths_outside(input int branch);
    int count;
    count = 0;
    for (int p = 0; p < truth_path_count[branch]; p++)
      if (!lag_valid(path_lag(branch, p)))
        count++;
    return count;
  endfunction

  // An echo at lag 254 on branch B puts a ranked tap next to lag 255, the last result of a lane
  // pass, to catch a pass that hands that result on before it ends. At 0.15 of the main path the
  // echo is picked by the sidelobe cancellation, so it is resolved in the response and restoration
  // B runs to lag 254, its longest.
  // Branch A is the transmitted signal itself (one path of gain 1 at delay 0, no noise or
  // offset), so the echo is a delayed copy of it, and it joins the paths that branch B is judged by.
  localparam int                 LATE_ECHO_DELAY  = 254;
  localparam logic signed [15:0] LATE_ECHO_GAIN_I = 16'sd2458;
  localparam logic signed [15:0] LATE_ECHO_GAIN_Q = 16'sd0;

  task automatic add_late_echo(input string step);
    longint source_i;
    longint source_q;
    longint value_i;
    longint value_q;
    int clipped;

    if (truth_path_count[0] != 1 || truth_path_a[0] !== 48'h0000_4000_0000 || truth_cfo != 0 ||
        truth_path_count[1] >= TRUTH_PATHS) begin
      mismatch($sformatf("%s: branch A is not the transmitted signal, so no echo can be added to branch B", step));
      return;
    end
    truth_path_b[truth_path_count[1]] = {16'(LATE_ECHO_DELAY), LATE_ECHO_GAIN_I, LATE_ECHO_GAIN_Q};
    truth_path_count[1]++;

    // Gains are in units of 2^-14, and each sum is rounded and clipped like a received sample
    clipped = 0;
    for (int n = LATE_ECHO_DELAY; n < sample_count; n++) begin
      source_i = longint'($signed(stimulus[n - LATE_ECHO_DELAY][47:36]));
      source_q = longint'($signed(stimulus[n - LATE_ECHO_DELAY][35:24]));
      value_i  = longint'($signed(stimulus[n][23:12])) +
                 ((LATE_ECHO_GAIN_I * source_i - LATE_ECHO_GAIN_Q * source_q + 8192) >>> 14);
      value_q  = longint'($signed(stimulus[n][11:0])) +
                 ((LATE_ECHO_GAIN_I * source_q + LATE_ECHO_GAIN_Q * source_i + 8192) >>> 14);
      if (value_i > 2047 || value_i < -2048 || value_q > 2047 || value_q < -2048)
        clipped++;
      value_i = (value_i > 2047) ? 2047 : (value_i < -2048) ? -2048 : value_i;
      value_q = (value_q > 2047) ? 2047 : (value_q < -2048) ? -2048 : value_q;
      stimulus[n][23:0] = {12'(value_i), 12'(value_q)};
    end
    $display("%s: echo at lag %0d added to branch B, %0d samples clipped", step, LATE_ECHO_DELAY, clipped);
  endtask

  function automatic real power_db(input real signal, input real error);
    if (error <= 0.0)
      return 999.0;
    return 10.0 * $log10(signal / error);
  endfunction

  // Last transmitted header whose last sample on the branch was captured before the given time
  function automatic int header_before(input real time_ns, input int branch);
    int last;
    int header;
    header = -1;
    for (int j = 0; j < truth_header_count; j++) begin
      last = received_header(branch, j) + header_length(truth_mode) - 1;
      if (last >= 0 && last < samples_captured && sample_time[last] < time_ns)
        header = j;
    end
    return header;
  endfunction

  // Every CFO must come from a transmitted header of branch A within the latency bound and
  // lie within 200 Hz of the offset
  task automatic check_truth_cfo(input string step);
    int bound;
    int last;
    int cycles;
    int nearest;
    int error;
    bound = (truth_mode == MODE_PN595) ? CFO_LATENCY_REFINED : CFO_LATENCY;
    if (truth_cfo_count == 0)
      mismatch($sformatf("%s: no CFO correction", step));
    for (int k = 0; k < truth_cfo_count; k++) begin
      nearest = -1;
      for (int j = 0; j < truth_header_count; j++) begin
        last = received_header(0, j) + header_length(truth_mode) - 1;
        if (last >= 0 && last < samples_captured && sample_edge[last] < truth_cfo_edge[k])
          nearest = j;
      end
      cycles = -1;
      if (nearest >= 0)
        cycles = int'(truth_cfo_edge[k] - sample_edge[received_header(0, nearest) + header_length(truth_mode) - 1]);
      error = int'(signed16(longint'(truth_cfo_value[k]))) - truth_cfo;
      $display("%s: CFO correction %0d is %0d, offset %0d, %0d clk_q_out cycles after transmitted header %0d",
               step, k, error + truth_cfo, truth_cfo, cycles, nearest);
      if (nearest < 0 || cycles > bound)
        mismatch($sformatf("%s: CFO correction %0d came %0d clk_q_out cycles after the last sample of transmitted header %0d, over the bound of %0d, so its header was not a transmitted one",
                           step, k, cycles, nearest, bound));
      if (error > CFO_TOLERANCE || error < -CFO_TOLERANCE)
        mismatch($sformatf("%s: CFO correction %0d is %0d, more than %0d from the offset %0d",
                           step, k, error + truth_cfo, CFO_TOLERANCE, truth_cfo));
    end
  endtask

  // Transmitted value at a sample index of the stimulus, 0 where no stored header or body lies
  function automatic void transmitted_value(input int index, output real value_i, output real value_q);
    int position;
    int period;
    value_i = 0.0;
    value_q = 0.0;
    period  = sequence_period(truth_mode);
    for (int j = 0; j < truth_header_count; j++) begin
      position = index - truth_header[j];
      if (position >= 0 && position < header_length(truth_mode)) begin
        value_i = truth_chips[(position - core_start(truth_mode) + period) % period] ? -512.0 : 512.0;
        value_q = value_i;
      end else if (position >= header_length(truth_mode) && position < frame_length(truth_mode) &&
                   j < truth_body_count) begin
        value_i = real'($signed(truth_bodies[j * BODY_LENGTH + position - header_length(truth_mode)][31:16]));
        value_q = real'($signed(truth_bodies[j * BODY_LENGTH + position - header_length(truth_mode)][15:0]));
      end
    end
  endfunction

  // Last body sample that restoration writes, S of section 4.6
  function automatic int restored_end(input int branch);
    int last_path;
    int lag;
    if (truth_mode != MODE_PN595)
      return estimate_lags(truth_mode) - 3;
    last_path = 0;
    for (int p = 0; p < truth_path_count[branch]; p++) begin
      lag = path_lag(branch, p);
      if (lag_valid(lag) && lag > last_path)
        last_path = lag;
    end
    return (last_path < estimate_lags(truth_mode) - 2) ? last_path : estimate_lags(truth_mode) - 2;
  endfunction

  // Body sent against the transmitted body through the branch's channel, and against the body as
  // received. Paths within the valid lags give a cyclic convolution. A path outside them takes no
  // part in restoration and leaves its part of both headers in the body (section 4.6), so its part
  // is taken as received, and restoration adds its part of header k+1 to samples 0 to S. With such
  // a path the body need not come closer than the body as received.
  task automatic check_truth_body(input string step, input int first, input int header, input real gain_db);
    int branch;
    int body;
    int received;
    int lag;
    int outside;
    int restored;
    longint sample_i;
    longint sample_q;
    real source_i;
    real source_q;
    real added_i;
    real added_q;
    real gain_i;
    real gain_q;
    real sent_i;
    real sent_q;
    real body_i [0:BODY_LENGTH-1];
    real body_q [0:BODY_LENGTH-1];
    real signal;
    real error_sent;
    real error_received;
    real sent_db;
    real received_db;

    branch = sent_value[first][33];
    body   = header - 1;
    if (body < 0 || body >= truth_body_count || truth_header[body] < 0) begin
      mismatch($sformatf("%s: body %s at fft_out value %0d follows transmitted header %0d, which ends no transmitted body",
                         step, branch ? "B" : "A", first, header));
      return;
    end
    for (int n = 0; n < BODY_LENGTH; n++) begin
      body_i[n] = 0.0;
      body_q[n] = 0.0;
    end
    restored = restored_end(branch);
    for (int p = 0; p < truth_path_count[branch]; p++) begin
      lag    = path_lag(branch, p);
      gain_i = real'($signed(truth_path(branch, p)[31:16])) / CHANNEL_SCALE;
      gain_q = real'($signed(truth_path(branch, p)[15:0])) / CHANNEL_SCALE;
      for (int n = 0; n < BODY_LENGTH; n++) begin
        if (lag_valid(lag)) begin
          source_i = real'($signed(truth_bodies[body * BODY_LENGTH + (n - lag + BODY_LENGTH) % BODY_LENGTH][31:16]));
          source_q = real'($signed(truth_bodies[body * BODY_LENGTH + (n - lag + BODY_LENGTH) % BODY_LENGTH][15:0]));
        end else begin
          transmitted_value(truth_header[body] + header_length(truth_mode) + n - lag, source_i, source_q);
          if (n <= restored) begin
            transmitted_value(truth_header[header] + n - lag, added_i, added_q);
            source_i += added_i;
            source_q += added_q;
          end
        end
        body_i[n] += gain_i * source_i - gain_q * source_q;
        body_q[n] += gain_i * source_q + gain_q * source_i;
      end
    end

    signal = 0.0;
    error_sent = 0.0;
    error_received = 0.0;
    for (int n = 0; n < BODY_LENGTH; n++) begin
      sent_i   = real'($signed(sent_value[first + n][31:16]));
      sent_q   = real'($signed(sent_value[first + n][15:0]));
      received = received_header(branch, body) + header_length(truth_mode) + n;
      sample_i = longint'($signed(branch ? stimulus[received][23:12] : stimulus[received][47:36]));
      sample_q = longint'($signed(branch ? stimulus[received][11:0] : stimulus[received][35:24]));
      signal         += body_i[n] * body_i[n] + body_q[n] * body_q[n];
      error_sent     += (sent_i - body_i[n]) ** 2 + (sent_q - body_q[n]) ** 2;
      error_received += (sample_i - body_i[n]) ** 2 + (sample_q - body_q[n]) ** 2;
    end
    sent_db     = power_db(signal, error_sent);
    received_db = power_db(signal, error_received);
    outside     = paths_outside(branch);
    $display("%s: body %s of transmitted frame %0d is %0.1f dB from the transmitted body through %0d paths (%0d outside the valid lags), received %0.1f dB, gain %0.1f dB",
             step, branch ? "B" : "A", body, sent_db, truth_path_count[branch], outside, received_db,
             sent_db - received_db);
    if (sent_db < SEND_LIMIT_DB)
      mismatch($sformatf("%s: body %s of transmitted frame %0d is %0.1f dB from the transmitted body through the channel, limit %0.0f dB",
                         step, branch ? "B" : "A", body, sent_db, SEND_LIMIT_DB));
    if (truth_path_count[branch] == 1 || outside > 0)
      return;
    if (gain_db > 0.0 && sent_db - received_db < gain_db)
      mismatch($sformatf("%s: body %s of transmitted frame %0d is %0.1f dB from the transmitted body through the channel, %0.1f dB closer than the body as received, limit %0.0f dB",
                         step, branch ? "B" : "A", body, sent_db, sent_db - received_db, gain_db));
    else if (error_sent >= error_received)
      mismatch($sformatf("%s: body %s of transmitted frame %0d is %0.1f dB from the transmitted body through the channel, no closer than the body as received (%0.1f dB)",
                         step, branch ? "B" : "A", body, sent_db, received_db));
  endtask

  // A PN595 restoration ends at the last lag with a tap (section 4.6), so past the channel's last
  // path within the valid lags the body is sent as received up to sample Dv-2. A sample changed
  // there shows restoration run to a lag without a path.
  task automatic check_restored_span(input string step, input int first, input int header);
    int branch;
    int body;
    int last_path;
    int lag;
    int received;
    int changed;
    string changed_samples;
    bit same;

    branch = sent_value[first][33];
    body   = header - 1;
    if (truth_mode != MODE_PN595 || body < 0)
      return;
    last_path = 0;
    for (int p = 0; p < truth_path_count[branch]; p++) begin
      lag = path_lag(branch, p);
      if (lag_valid(lag) && lag > last_path)
        last_path = lag;
    end

    changed = 0;
    changed_samples = "";
    for (int n = last_path + 1; n <= estimate_lags(truth_mode) - 2; n++) begin
      received = received_header(branch, body) + header_length(truth_mode) + n;
      if (branch)
        same = int'($signed(sent_value[first + n][31:16])) == int'($signed(stimulus[received][23:12])) &&
               int'($signed(sent_value[first + n][15:0])) == int'($signed(stimulus[received][11:0]));
      else
        same = int'($signed(sent_value[first + n][31:16])) == int'($signed(stimulus[received][47:36])) &&
               int'($signed(sent_value[first + n][15:0])) == int'($signed(stimulus[received][35:24]));
      if (!same) begin
        changed++;
        if (changed <= FALSE_TAP_REPORT)
          changed_samples = {changed_samples, $sformatf(" %0d", n)};
      end
    end
    $display("%s: body %s of transmitted frame %0d has %0d changed samples past the last path at lag %0d",
             step, branch ? "B" : "A", body, changed, last_path);
    if (changed > 0)
      mismatch($sformatf("%s: body %s of transmitted frame %0d is restored past the last path at lag %0d, %0d samples differ from the body as received, at samples%s",
                         step, branch ? "B" : "A", body, last_path, changed, changed_samples));
  endtask

  // Response sent against the channel at 8192 (1 + j) per unit gain, every path at its lag from
  // the header start that the block used. Only the valid lags are judged, so a path before lag 0
  // is left out. With only_path_lags every tap at a lag without a path must be 0.
  task automatic check_truth_response(input string step, input int first, input int header, input bit only_path_lags);
    int branch;
    int lag;
    int lags;
    int judged;
    int resolvable;
    int missing;
    int false_taps;
    string false_lags;
    real gain_i;
    real gain_q;
    real channel_i [0:511];
    real channel_q [0:511];
    bit  path_at   [0:511];
    real sent_i;
    real sent_q;
    real signal;
    real error;
    real sent_db;
    real main_magnitude;
    real path_error;

    branch = sent_value[first][33];
    if (truth_path_count[branch] == 0) begin
      mismatch($sformatf("%s: response %s after transmitted header %0d has no channel to be judged by",
                         step, branch ? "B" : "A", header));
      return;
    end
    lags = estimate_lags(truth_mode);
    for (int d = 0; d < lags; d++) begin
      channel_i[d] = 0.0;
      channel_q[d] = 0.0;
      path_at[d]   = 1'b0;
    end
    judged = 0;
    for (int p = 0; p < truth_path_count[branch]; p++) begin
      lag = path_lag(branch, p);
      if (!lag_valid(lag))
        continue;
      gain_i = real'($signed(truth_path(branch, p)[31:16])) / CHANNEL_SCALE;
      gain_q = real'($signed(truth_path(branch, p)[15:0])) / CHANNEL_SCALE;
      channel_i[lag] += RESPONSE_SCALE * (gain_i - gain_q);
      channel_q[lag] += RESPONSE_SCALE * (gain_i + gain_q);
      path_at[lag] = 1'b1;
      judged++;
    end
    main_magnitude = strongest_path(branch);

    signal     = 0.0;
    error      = 0.0;
    false_taps = 0;
    false_lags = "";
    for (int d = 0; d < lags; d++) begin
      sent_i  = real'($signed(sent_value[first + d][31:16]));
      sent_q  = real'($signed(sent_value[first + d][15:0]));
      signal += channel_i[d] * channel_i[d] + channel_q[d] * channel_q[d];
      error  += (sent_i - channel_i[d]) ** 2 + (sent_q - channel_q[d]) ** 2;
      if (!path_at[d] && sent_value[first + d][31:0] != 32'd0) begin
        false_taps++;
        if (false_taps == 1)
          false_lags = ", at lags";
        if (false_taps <= FALSE_TAP_REPORT)
          false_lags = {false_lags, $sformatf(" %0d", d)};
      end
    end
    sent_db = power_db(signal, error);
    $display("%s: response %s after transmitted header %0d is %0.1f dB from the channel of %0d paths, %0d of them in the valid lags from a header start %0d samples after the transmitted one",
             step, branch ? "B" : "A", header, sent_db, truth_path_count[branch], judged, header_offset[branch]);
    if (sent_db < SEND_LIMIT_DB)
      mismatch($sformatf("%s: response %s after transmitted header %0d is %0.1f dB from the channel, limit %0.0f dB",
                         step, branch ? "B" : "A", header, sent_db, SEND_LIMIT_DB));

    // Resolved paths
    resolvable = 0;
    missing    = 0;
    for (int p = 0; p < truth_path_count[branch]; p++) begin
      lag = path_lag(branch, p);
      if (!lag_valid(lag) || path_magnitude(branch, p) < PATH_RESOLVED * main_magnitude - GAIN_ROUNDING)
        continue;
      resolvable++;
      sent_i     = real'($signed(sent_value[first + lag][31:16]));
      sent_q     = real'($signed(sent_value[first + lag][15:0]));
      path_error = $sqrt((sent_i - channel_i[lag]) ** 2 + (sent_q - channel_q[lag]) ** 2) / main_magnitude;
      $display("%s: response %s h(%0d) = (%0d, %0d) against (%0.0f, %0.0f), off by %0.4f of the main tap (%0.1f dB)",
               step, branch ? "B" : "A", lag, $signed(sent_value[first + lag][31:16]),
               $signed(sent_value[first + lag][15:0]), channel_i[lag], channel_q[lag], path_error,
               power_db(1.0, path_error * path_error));
      if (path_error > PATH_TOLERANCE) begin
        missing++;
        mismatch($sformatf("%s: response %s h(%0d) = (%0d, %0d) is %0.4f of the main tap from the path (%0.0f, %0.0f), limit %0.2f",
                           step, branch ? "B" : "A", lag, $signed(sent_value[first + lag][31:16]),
                           $signed(sent_value[first + lag][15:0]), path_error, channel_i[lag], channel_q[lag],
                           PATH_TOLERANCE));
      end
    end

    // Taps at lags without a path
    $display("%s: response %s has %0d of %0d resolvable paths missing and %0d nonzero taps at lags without a path%s",
             step, branch ? "B" : "A", missing, resolvable, false_taps, false_lags);
    if (only_path_lags && false_taps > 0)
      mismatch($sformatf("%s: response %s after transmitted header %0d has %0d nonzero taps at lags without a path%s",
                         step, branch ? "B" : "A", header, false_taps, false_lags));
  endtask

  // Body samples from Dv-1 on are sent as received (section 4.6), so the first body of each branch
  // shows the header start that the block used. It must be that of a transmitted header on one of
  // the branch's paths, and the path must be about as strong as the strongest.
  task automatic find_header_offsets(input string step);
    int first;
    int base;
    int delay;
    int path;
    int header;
    bit same;

    for (int branch = 0; branch < 2; branch++) begin
      first = -1;
      for (int k = 0; k < sent_count && first < 0; k++)
        if (sent_value[k][32] && sent_value[k][34:33] == branch && block_end(k) - k == BODY_LENGTH)
          first = k;
      if (first < 0) begin
        mismatch($sformatf("%s: no complete body %s, so its header start is not known", step, branch ? "B" : "A"));
        continue;
      end

      // Transmitted header and path whose received samples the body repeats
      path   = -1;
      header = -1;
      for (int j = 0; j < truth_header_count && path < 0; j++)
        for (int p = 0; p < truth_path_count[branch] && path < 0; p++) begin
          delay = truth_path(branch, p)[47:32];
          base  = truth_header[j] + delay + header_length(truth_mode);
          if (base < 0 || base + BODY_LENGTH > samples_captured)
            continue;
          same = 1'b1;
          for (int n = estimate_lags(truth_mode) - 1; n < BODY_LENGTH && same; n++)
            if (branch)
              same = int'($signed(sent_value[first + n][31:16])) == int'($signed(stimulus[base + n][23:12])) &&
                     int'($signed(sent_value[first + n][15:0])) == int'($signed(stimulus[base + n][11:0]));
            else
              same = int'($signed(sent_value[first + n][31:16])) == int'($signed(stimulus[base + n][47:36])) &&
                     int'($signed(sent_value[first + n][15:0])) == int'($signed(stimulus[base + n][35:24]));
          if (same) begin
            path   = p;
            header = j;
            header_offset[branch] = delay;
          end
        end

      if (path < 0) begin
        mismatch($sformatf("%s: body %s at fft_out value %0d does not repeat the samples received after any transmitted header on any of the branch's paths",
                           step, branch ? "B" : "A", first));
        continue;
      end
      $display("%s: body %s follows transmitted header %0d on path %0d, a header start %0d samples after the transmitted one, at %0.2f of the strongest path",
               step, branch ? "B" : "A", header, path, header_offset[branch],
               path_magnitude(branch, path) / strongest_path(branch));
      if (path_magnitude(branch, path) < LOCK_PATH * strongest_path(branch))
        mismatch($sformatf("%s: body %s follows transmitted header %0d on path %0d, which is %0.2f of the strongest path, limit %0.2f",
                           step, branch ? "B" : "A", header, path, path_magnitude(branch, path) / strongest_path(branch),
                           LOCK_PATH));
    end
  endtask

  task automatic check_truth_blocks(input string step, input real body_gain_db, input bit only_path_lags);
    int kind;
    int last;
    int length;
    int header;
    int complete;
    int frame_blocks;
    complete = 0;
    frame_blocks = 0;
    for (int k = 0; k < sent_count; k = last) begin
      last = block_end(k);
      if (!sent_value[k][32])
        continue;
      kind   = sent_value[k][34:33];
      length = (kind < 2) ? BODY_LENGTH : estimate_lags(truth_mode);
      header = header_before(sent_time[k], kind % 2);
      if (last - k != length) begin
        mismatch($sformatf("%s: block of kind %0d at fft_out value %0d has %0d values, expected %0d",
                           step, kind, k, last - k, length));
        continue;
      end
      if (kind < 2) begin
        check_truth_body(step, k, header, body_gain_db);
        check_restored_span(step, k, header);
      end else
        check_truth_response(step, k, header, only_path_lags);
      frame_blocks = (kind == frame_blocks) ? frame_blocks + 1 : 0;
      if (frame_blocks == 4) begin
        complete++;
        frame_blocks = 0;
      end
    end
    if (complete == 0)
      mismatch($sformatf("%s: no complete frame of body A, body B, response A and response B", step));
  endtask

  // First lock of each branch in STATUS, as a span of captured samples. The span opens a
  // snapshot age before the last read that showed the lock clear and closes at the end of the
  // read that showed it set.
  bit truth_watch = 1'b0;
  int truth_lock_low  [0:1];
  int truth_lock_high [0:1];

  task automatic watch_truth_locks();
    logic [15:0] status;
    int previous;
    int started;
    truth_lock_low  = '{-1, -1};
    truth_lock_high = '{-1, -1};
    wait_ring(SNAPSHOT_CYCLES + 4);
    previous = samples_captured;
    while (truth_watch) begin
      started = samples_captured;
      read_register(REG_STATUS, status);
      if (!status[8])
        for (int branch = 0; branch < 2; branch++)
          if (status[branch] && truth_lock_high[branch] < 0) begin
            truth_lock_low[branch]  = previous - LOCK_READ_SAMPLES;
            truth_lock_high[branch] = samples_captured;
          end
      previous = started;
    end
  endtask

  // A branch locks at most two samples after the true peak of a transmitted header, on the path
  // whose header start its bodies show. Without bodies the headers are those of branch A, whose
  // peaks can lie a few samples from those of branch B.
  task automatic check_truth_locks(input string step);
    int peak;
    int header;
    for (int branch = 0; branch < 2; branch++) begin
      header = -1;
      for (int j = 0; j < truth_header_count; j++) begin
        peak = received_header(branch, j) + 254 + core_start(truth_mode);
        if (peak + LOCK_SPREAD >= truth_lock_low[branch] && peak - LOCK_SPREAD <= truth_lock_high[branch])
          header = j;
      end
      $display("%s: branch %s locked between samples %0d and %0d, transmitted header %0d",
               step, branch ? "B" : "A", truth_lock_low[branch], truth_lock_high[branch], header);
      if (truth_lock_high[branch] < 0)
        mismatch($sformatf("%s: branch %s never showed a lock", step, branch ? "B" : "A"));
      else if (header < 0)
        mismatch($sformatf("%s: branch %s locked between samples %0d and %0d, at no peak of a transmitted header",
                           step, branch ? "B" : "A", truth_lock_low[branch], truth_lock_high[branch]));
    end
  endtask

  // Case traffic from a core reset, checked against the transmitted frames. Timing corrections
  // must all be 0, and no carrier is sent. A body of several paths must come closer to the
  // channel's body than the body as received, by body_gain_db where that is given. With
  // only_path_lags a response may hold no tap at a lag without a path.
  task automatic run_truth_phase(input string name, input bit late_echo = 1'b0, input real body_gain_db = 0.0,
                                 input bit only_path_lags = 1'b0);
    int cycles;
    int limit;
    string step;
    step = {name, " against the transmitted frames"};

    // The phase prints its own first mismatches after those of the phase before
    phase_reports = 0;
    load_truth(name);
    if (late_echo)
      add_late_echo(step);
    watchdog_ns = $realtime + (sample_count * 16.0 + 150000.0) * period_ns;
    @(posedge clk_root);
    #(period_ns * random_fraction());
    core_reset(CORE_RESET_CYCLES);
    restart_compare(1'b0);
    for (int k = 0; k < EVENT_DEPTH; k++) begin
      case_timing_a[k] = 4'h0;
      case_timing_b[k] = 4'h0;
    end
    timing_a_expected_count = EVENT_DEPTH;
    timing_b_expected_count = EVENT_DEPTH;
    cfo_ignored     = 1'b1;
    fft_ignored     = 1'b1;
    truth_active    = 1'b1;
    truth_cfo_count = 0;
    sent_count      = 0;
    truth_watch     = 1'b1;
    fork
      watch_truth_locks();
      begin
        stream_case_after_release();

        // Bodies need their frame sent, the search only the CFO of the last header
        limit  = (truth_body_count > 0) ? 67200 + 4000 : 4 * CFO_LATENCY_REFINED + 200;
        cycles = 0;
        while (cycles < limit && !(truth_body_count > 0 && sent_count >= 2 * BODY_LENGTH + 2 * estimate_lags(truth_mode))) begin
          @(posedge clk_root);
          cycles++;
        end
        wait_root(200);
        truth_watch = 1'b0;
      end
    join

    if (truth_body_count > 0)
      find_header_offsets(step);
    check_truth_locks(step);
    check_truth_cfo(step);
    if (truth_body_count > 0)
      check_truth_blocks(step, body_gain_db, only_path_lags);
    wait_ring(SNAPSHOT_CYCLES + 4);
    expect_register_bits(REG_STATUS, 16'h01BF, 16'(3 | (truth_mode << 2) | (truth_mode << 4)), step);
    if (!fe_lock_now || fe_mode_now != truth_mode[1:0])
      mismatch($sformatf("%s: fe_lock %b, fe_mode %0d at the end", step, fe_lock_now, fe_mode_now));
    truth_active = 1'b0;
  endtask

  // ---- Runs: header cases ----

  task automatic run_case(input string name, input bit figures, input bit noise_after = 1'b0);
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] estimate;
    logic [15:0] rounds;
    logic [15:0] lanes;
    int port_cycles;

    phase_reports = 0;
    load_case(name);
    if (noise_after)
      append_noise(name);
    watchdog_ns = $realtime + (sample_count * 16.0 + 250000.0) * period_ns;
    power_on_reset();
    restart_compare(1'b1);
    sent_count = 0;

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
    check_send_schedule(name);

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

  // A case with transmitted frames, compared with the model bit for bit and then judged against
  // the transmitted frames from the same outputs
  task automatic run_case_against_truth(input string name, input real body_gain_db, input bit only_path_lags);
    string step;
    step = {name, " against the transmitted frames"};
    run_case(name, 1'b0);

    phase_reports = 0;
    load_truth(name);
    find_header_offsets(step);
    check_truth_blocks(step, body_gain_db, only_path_lags);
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

    // Ring reset in each root cycle around a configuration launch
    ring_reset_after_launch();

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
    reference_search(sample_count, THRESHOLD_DEFAULT);
    reference_cfo_events(sample_count);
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
        check_status_in_frames(lanes);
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
    if (cfo_latency_seen != cfo_event_count)
      mismatch($sformatf("lock lost: %0d CFO corrections for %0d header events", cfo_latency_seen, cfo_event_count));
    $display("lock lost around %0.1f ns, %0d acknowledges showed the set", lost_time, collisions);

    // Branch A alone locked in PN595
    build_lock_stimulus(frame_length(MODE_PN595) + 300, 2, MODE_PN595, 1'b0);
    reference_search(sample_count, THRESHOLD_DEFAULT);
    reference_cfo_events(sample_count);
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

    // Branches locked in different modes
    check_mode_mismatch();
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
      "slip": begin
        run_case("slip", 1'b0);
        run_truth_phase("pn945_search");
      end
      "pn595": begin
        run_case("pn595", 1'b0);

        // Echoes at lags 1 and 2 reach the ranker while its queue holds a tap
        run_case("pn595_close", 1'b0);
        run_truth_phase("pn595_paths", 1'b1);
        run_truth_phase("pn595_sidelobes", 1'b0, SIDELOBE_BODY_GAIN_DB);
        run_truth_phase("pn595_dense", 1'b0, SIDELOBE_BODY_GAIN_DB);
        run_case_against_truth("pn595_many", SIDELOBE_BODY_GAIN_DB, 1'b0);

        // Many echoes of 0.1
        run_case_against_truth("pn595_echoes", SIDELOBE_BODY_GAIN_DB, 1'b0);
        run_case_against_truth("pn595_train", SIDELOBE_BODY_GAIN_DB, 1'b0);
        run_case_against_truth("pn595_spaced", SIDELOBE_BODY_GAIN_DB, 1'b0);

        // More echoes than the apply passes pick
        run_case("pn595_crowded", 1'b0);

        // Branch B's headers lead by half a frame, so body B is sent close to its overwrite
        run_case("pn595_lead", 1'b0, 1'b1);
      end
      "restore": begin
        run_case("restore", 1'b0);

        // Both branches take the PN595 own signal, compared with the model bit for bit
        run_case("pn595_strong", 1'b0);
        run_truth_phase("pn595_strong", 1'b0, SIDELOBE_BODY_GAIN_DB);
        run_truth_phase("pn595_early", 1'b0, 0.0, 1'b1);
        run_case_against_truth("pn595_far", 0.0, 1'b1);

        // An early path picked after a full batch of echoes
        run_case_against_truth("pn595_batch", 0.0, 1'b1);

        // Weaker paths 150 and 255 samples early
        run_case_against_truth("pn595_weak", 0.0, 1'b1);
        run_case_against_truth("pn595_level", 0.0, 1'b1);

        // Two paths of 1 after a lead of body data
        run_case_against_truth("pn595_behind", SIDELOBE_BODY_GAIN_DB, 1'b0);
      end
      "reset_core":     run_reset_core();
      "reset_ring":     run_reset_ring();
      "reset_both":     run_reset_both();
      "reset_crossing": run_reset_crossing();
      "first_access":   run_first_access();
      "ring":           run_ring();
      "clocks":         run_clocks();
      default:          mismatch($sformatf("unknown run '%s'", test_name));
    endcase
    report_cfo_latency();
    finish_run();
  end

endmodule
