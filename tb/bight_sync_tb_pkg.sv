// -----------------------------------------------------------------------------
// bight_sync_tb_pkg.sv
// Reference arithmetic for the top-level testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package bight_sync_tb_pkg;

  // ---- Header modes ----

  localparam int MODE_PN420 = 0;
  localparam int MODE_PN595 = 1;
  localparam int MODE_PN945 = 2;

  localparam int BODY_LENGTH = 3780;
  localparam logic [5:0] NODE_ID = 6'h21;

  function automatic int header_length(input int mode);
    case (mode)
      MODE_PN420: return 420;
      MODE_PN595: return 595;
      default:    return 945;
    endcase
  endfunction

  function automatic int frame_length(input int mode);
    return header_length(mode) + BODY_LENGTH;
  endfunction

  // First header chip of the m-sequence core
  function automatic int core_start(input int mode);
    case (mode)
      MODE_PN420: return 82;
      MODE_PN595: return 0;
      default:    return 217;
    endcase
  endfunction

  // Lags computed by one estimate
  function automatic int estimate_lags(input int mode);
    return (mode == MODE_PN945) ? 512 : 256;
  endfunction

  // Lags before 0 that a PN595 estimate also computes
  function automatic int early_lags(input int mode);
    return (mode == MODE_PN595) ? 255 : 0;
  endfunction

  // Lane occupancy of one first estimate at the given lane count. The early lags take rounds
  // of their own.
  function automatic int estimate_rounds(input int mode, input int lanes);
    return (early_lags(mode) + lanes - 1) / lanes + (estimate_lags(mode) + lanes - 1) / lanes;
  endfunction

  function automatic int estimate_cycles(input int mode, input int lanes);
    case (mode)
      MODE_PN420: return estimate_rounds(mode, lanes) * 255;
      MODE_PN595: return estimate_rounds(mode, lanes) * (256 + lanes - 1);
      default:    return estimate_rounds(mode, lanes) * 511;
    endcase
  endfunction

  // The PN595 second estimate correlates one window of 256 header samples against chips that
  // start one chip earlier for each lag. Its rounds therefore cover lags 0 to 255 only and
  // broadcast the same 256 samples, like a cyclic round. The other modes repeat the first estimate.
  function automatic int second_estimate_rounds(input int mode, input int lanes);
    if (mode == MODE_PN595)
      return (estimate_lags(mode) + lanes - 1) / lanes;
    return estimate_rounds(mode, lanes);
  endfunction

  function automatic int second_estimate_cycles(input int mode, input int lanes);
    if (mode == MODE_PN595)
      return second_estimate_rounds(mode, lanes) * estimate_lags(mode);
    return estimate_cycles(mode, lanes);
  endfunction

  // Lane occupancy of one tail rebuild, D cycles a round
  function automatic int rebuild_cycles(input int mode, input int lanes);
    return ((estimate_lags(mode) + lanes - 1) / lanes) * estimate_lags(mode);
  endfunction

  // ---- PN sequences ----

  // Period of the m-sequence that a header is cut from
  function automatic int sequence_period(input int mode);
    case (mode)
      MODE_PN420: return 255;
      MODE_PN595: return 1023;
      default:    return 511;
    endcase
  endfunction

  // Bit n of an m-sequence of period 255, 511 or 1023, in bit n of the result
  function automatic logic [1022:0] m_sequence(input int period);
    logic [1022:0] bits;
    int order;
    bits = '0;
    order = (period == 255) ? 8 : (period == 511) ? 9 : 10;
    bits[order - 1] = 1'b1;
    for (int n = 0; n + order < period; n++) begin
      case (period)
        255:     bits[n + 8]  = bits[n + 4] ^ bits[n + 3] ^ bits[n + 2] ^ bits[n];
        511:     bits[n + 9]  = bits[n + 4] ^ bits[n];
        default: bits[n + 10] = bits[n + 3] ^ bits[n];
      endcase
    end
    return bits;
  endfunction

  // ---- Angle, 2^-16 turn ----

  function automatic int unsigned angle_step(input int i);
    case (i)
      0:  return 8192;
      1:  return 4836;
      2:  return 2555;
      3:  return 1297;
      4:  return 651;
      5:  return 326;
      6:  return 163;
      7:  return 81;
      8:  return 41;
      9:  return 20;
      10: return 10;
      11: return 5;
      12: return 3;
      default: return 1;
    endcase
  endfunction

  function automatic logic signed [15:0] angle(input longint x_in, input longint y_in);
    longint x;
    longint y;
    longint x_next;
    longint angle_sum;
    if (x_in == 0 && y_in == 0)
      return 16'sd0;
    x = x_in;
    y = y_in;
    angle_sum = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      angle_sum = 32768;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next    = x + (y >>> i);
        y         = y - (x >>> i);
        angle_sum = angle_sum + angle_step(i);
      end else begin
        x_next    = x - (y >>> i);
        y         = y + (x >>> i);
        angle_sum = angle_sum - angle_step(i);
      end
      x = x_next;
    end
    return angle_sum[15:0];
  endfunction

  // ---- Frequency offset ----

  function automatic longint signed16(input longint value);
    return longint'($signed(value[15:0]));
  endfunction

  // Despread windows [start, start + length) of the header, and the scale K
  function automatic int cfo_window_start(input int mode, input int window);
    case (mode)
      MODE_PN420: return (window == 1) ? 82 : 165;
      MODE_PN595: return (window == 1) ? 0 : 298;
      default:    return (window == 1) ? 217 : 434;
    endcase
  endfunction

  function automatic int cfo_window_length(input int mode);
    case (mode)
      MODE_PN420: return 255;
      MODE_PN595: return 297;
      default:    return 511;
    endcase
  endfunction

  // PN420 keeps K = 12,634 as given, one above round(2^20 / 83)
  function automatic longint cfo_scale(input int mode);
    case (mode)
      MODE_PN420: return 12634;
      MODE_PN595: return 3519;
      default:    return 4832;
    endcase
  endfunction

  // Coarse value from the window angles, 2^-20 turn per sample
  function automatic logic [15:0] cfo_coarse(input int mode, input logic [15:0] theta_1, input logic [15:0] theta_2);
    longint phase;
    longint scaled;
    phase  = signed16(longint'(theta_2) - longint'(theta_1));
    scaled = (phase * cfo_scale(mode)) >>> 16;
    return scaled[15:0];
  endfunction

  // PN595 refinement by the phase step between consecutive headers
  function automatic logic [15:0] cfo_refine(input logic [15:0] coarse,
                                             input logic [15:0] theta_1, input logic [15:0] theta_2,
                                             input logic [15:0] theta_1_prev, input logic [15:0] theta_2_prev);
    longint step_1;
    longint step_2;
    longint step;
    longint predicted;
    longint residual;
    longint result;
    step_1    = signed16(longint'(theta_1) - longint'(theta_1_prev));
    step_2    = signed16(longint'(theta_2) - longint'(theta_2_prev));
    step      = signed16(step_1 + (signed16(step_2 - step_1) >>> 1));
    predicted = ((signed16(longint'(coarse)) * 4375) >>> 4) & 64'hFFFF;
    residual  = signed16(step - predicted);
    result    = signed16(longint'(coarse)) + ((residual * 240) >>> 16);
    return result[15:0];
  endfunction

  // ---- Combining ----

  function automatic int bit_length(input longint unsigned value);
    int length;
    length = 0;
    while (value != 0) begin
      value = value >> 1;
      length++;
    end
    return length;
  endfunction

  // Returns {eq_i, eq_q, eq_power, eq_exp}
  function automatic logic [52:0] combine(input logic [127:0] carrier);
    longint ya_i;
    longint ya_q;
    longint ha_i;
    longint ha_q;
    longint yb_i;
    longint yb_q;
    longint hb_i;
    longint hb_q;
    longint z_re;
    longint z_im;
    longint power;
    longint largest;
    longint eq_i;
    longint eq_q;
    longint eq_power;
    int shift;

    ya_i = longint'($signed(carrier[127:112]));
    ya_q = longint'($signed(carrier[111:96]));
    ha_i = longint'($signed(carrier[95:80]));
    ha_q = longint'($signed(carrier[79:64]));
    yb_i = longint'($signed(carrier[63:48]));
    yb_q = longint'($signed(carrier[47:32]));
    hb_i = longint'($signed(carrier[31:16]));
    hb_q = longint'($signed(carrier[15:0]));

    z_re  = ha_i * ya_i + ha_q * ya_q + hb_i * yb_i + hb_q * yb_q;
    z_im  = ha_i * ya_q - ha_q * ya_i + hb_i * yb_q - hb_q * yb_i;
    power = ha_i * ha_i + ha_q * ha_q + hb_i * hb_i + hb_q * hb_q;

    largest = power;
    if ((z_re < 0 ? -z_re : z_re) > largest)
      largest = z_re < 0 ? -z_re : z_re;
    if ((z_im < 0 ? -z_im : z_im) > largest)
      largest = z_im < 0 ? -z_im : z_im;
    shift = bit_length(longint'(largest)) - 15;
    if (shift < 0)
      shift = 0;

    eq_i     = z_re >>> shift;
    eq_q     = z_im >>> shift;
    eq_power = power >> shift;
    return {eq_i[15:0], eq_q[15:0], eq_power[15:0], shift[4:0]};
  endfunction

  // ---- Ring packets ----

  function automatic logic [31:0] ring_packet(input logic [1:0] op, input logic [5:0] node,
                                              input logic [7:0] address, input logic [15:0] data);
    return {op, node, address, data};
  endfunction

endpackage
