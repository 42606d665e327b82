// -----------------------------------------------------------------------------
// pn_tables_pkg.sv
// Header chip tables and lane start chips
// -----------------------------------------------------------------------------

package pn_tables_pkg;

  // ---- Mode constants ----

  localparam logic [1:0] MODE_PN420 = 2'd0;
  localparam logic [1:0] MODE_PN595 = 2'd1;
  localparam logic [1:0] MODE_PN945 = 2'd2;

  localparam int HEADER_420 = 420;
  localparam int HEADER_595 = 595;
  localparam int HEADER_945 = 945;

  localparam int PERIOD_420 = 255;
  localparam int PERIOD_945 = 511;

  localparam int PREFIX_420 = 82;
  localparam int PREFIX_945 = 217;

  localparam int TAPS_SHORT   = 256;
  localparam int TAPS_LONG    = 512;
  localparam int LINEAR_CHIPS = 256;
  localparam int EARLY_LAGS   = 255;

  // early lags' window, ending with the header
  localparam int END_CHIP = HEADER_595 - LINEAR_CHIPS;

  // ---- m-sequences ----

  // Bit n of the result is a(n), for n below the period.
  function automatic logic [1022:0] m_sequence(input int degree);
    logic [1022:0] bits;
    int            period;
    bits           = '0;
    period         = (1 << degree) - 1;
    bits[degree-1] = 1'b1;
    for (int n = 0; n + degree < period; n++) begin
      case (degree)
        8:       bits[n+8]  = bits[n+4] ^ bits[n+3] ^ bits[n+2] ^ bits[n];
        9:       bits[n+9]  = bits[n+4] ^ bits[n];
        default: bits[n+10] = bits[n+3] ^ bits[n];
      endcase
    end
    return bits;
  endfunction

  // ---- Header tables ----

  // Bit i is the header chip c_H[i]; bits from H upward are 0.
  function automatic logic [1023:0] header_table(input logic [1:0] mode);
    logic [1022:0] sequence_bits;
    logic [1023:0] table_bits;
    table_bits = '0;
    case (mode)
      MODE_PN420: begin
        sequence_bits = m_sequence(8);
        for (int i = 0; i < HEADER_420; i++)
          table_bits[i] = sequence_bits[(i - PREFIX_420 + PERIOD_420) % PERIOD_420];
      end
      MODE_PN595: begin
        sequence_bits = m_sequence(10);
        for (int i = 0; i < HEADER_595; i++)
          table_bits[i] = sequence_bits[i];
      end
      default: begin
        sequence_bits = m_sequence(9);
        for (int i = 0; i < HEADER_945; i++)
          table_bits[i] = sequence_bits[(i - PREFIX_945 + PERIOD_945) % PERIOD_945];
      end
    endcase
    return table_bits;
  endfunction

  localparam logic [1023:0] TABLE_420 = header_table(MODE_PN420);
  localparam logic [1023:0] TABLE_595 = header_table(MODE_PN595);
  localparam logic [1023:0] TABLE_945 = header_table(MODE_PN945);

  // ---- Lane start chips ----

  // Chip of lane j at the first step of a cyclic estimate: p(-j mod L).
  function automatic logic [63:0] cyclic_start(input logic [1:0] mode);
    logic [1023:0] table_bits;
    logic [63:0]   chips;
    int            period;
    int            prefix;
    table_bits = header_table(mode);
    period     = (mode == MODE_PN420) ? PERIOD_420 : PERIOD_945;
    prefix     = (mode == MODE_PN420) ? PREFIX_420 : PREFIX_945;
    for (int j = 0; j < 64; j++)
      chips[j] = table_bits[prefix + (period - j) % period];
    return chips;
  endfunction

  // Chip of lane j at the first step of a rebuild, where d = D - 1 is broadcast.
  function automatic logic [63:0] rebuild_start(input logic [1:0] mode);
    logic [1023:0] table_bits;
    logic [63:0]   chips;
    int            header;
    int            taps;
    table_bits = header_table(mode);
    case (mode)
      MODE_PN420: header = HEADER_420;
      MODE_PN595: header = HEADER_595;
      default:    header = HEADER_945;
    endcase
    taps = (mode == MODE_PN945) ? TAPS_LONG : TAPS_SHORT;
    for (int j = 0; j < 64; j++)
      chips[j] = table_bits[(header - taps + 1 + j) % header];
    return chips;
  endfunction

endpackage
