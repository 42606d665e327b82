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

  // Lane occupancy of one estimate at the given lane count
  function automatic int estimate_rounds(input int mode, input int lanes);
    return (estimate_lags(mode) + lanes - 1) / lanes;
  endfunction

  function automatic int estimate_cycles(input int mode, input int lanes);
    case (mode)
      MODE_PN420: return estimate_rounds(mode, lanes) * 255;
      MODE_PN595: return estimate_rounds(mode, lanes) * (256 + lanes - 1);
      default:    return estimate_rounds(mode, lanes) * 511;
    endcase
  endfunction

  // ---- PN sequences ----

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

  // CFO from a cyclic-extension sum, 2^-20 turn per sample
  function automatic logic [15:0] cfo_from_sum(input int mode, input longint sum_re, input longint sum_im);
    longint phase;
    longint scaled;
    phase  = longint'(angle(sum_re, sum_im));
    scaled = (phase * ((mode == MODE_PN945) ? 2052 : 4112)) >>> 16;
    return scaled[15:0];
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
