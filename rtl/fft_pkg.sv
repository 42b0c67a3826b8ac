// ===========================================================================
// fft_pkg.sv: lengths, factors and pipeline constants
// ===========================================================================

package fft_pkg;

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------

  localparam int SAMPLE_BITS  = 48;
  localparam int ROW_BITS     = 8;
  localparam int BANKS        = 5;
  localparam int HALVES       = 2;
  localparam int SETS         = 2;
  localparam int BEAT_SAMPLES = 4;
  localparam int RADIX_MAX    = 5;

  // bank read address capture to read data in the bank output register
  localparam int READ_LATENCY = 2;

  // lane inputs presented to lane outputs presented
  localparam int LANE_LATENCY = 8;

  // bank read address capture to bank write capture
  localparam int PASS_LATENCY = READ_LATENCY + LANE_LATENCY + 1;

  // -------------------------------------------------------------------------
  // Length codes
  // -------------------------------------------------------------------------

  localparam logic [3:0] LENGTH_16 = 4'd0;
  localparam logic [3:0] LENGTH_20 = 4'd1;
  localparam logic [3:0] LENGTH_24 = 4'd2;
  localparam logic [3:0] LENGTH_30 = 4'd3;
  localparam logic [3:0] LENGTH_32 = 4'd4;
  localparam logic [3:0] LENGTH_40 = 4'd5;
  localparam logic [3:0] LENGTH_48 = 4'd6;
  localparam logic [3:0] LENGTH_60 = 4'd7;
  localparam logic [3:0] LENGTH_64 = 4'd8;

  // points N
  function automatic logic [6:0] points_of(input logic [3:0] length);
    case (length)
      LENGTH_16: points_of = 7'd16;
      LENGTH_20: points_of = 7'd20;
      LENGTH_24: points_of = 7'd24;
      LENGTH_30: points_of = 7'd30;
      LENGTH_32: points_of = 7'd32;
      LENGTH_40: points_of = 7'd40;
      LENGTH_48: points_of = 7'd48;
      LENGTH_60: points_of = 7'd60;
      LENGTH_64: points_of = 7'd64;
      default:   points_of = 7'd16;
    endcase
  endfunction

  // a, where P = 2^a
  function automatic logic [2:0] log2p_of(input logic [3:0] length);
    case (length)
      LENGTH_16: log2p_of = 3'd4;
      LENGTH_20: log2p_of = 3'd2;
      LENGTH_24: log2p_of = 3'd3;
      LENGTH_30: log2p_of = 3'd1;
      LENGTH_32: log2p_of = 3'd5;
      LENGTH_40: log2p_of = 3'd3;
      LENGTH_48: log2p_of = 3'd4;
      LENGTH_60: log2p_of = 3'd2;
      LENGTH_64: log2p_of = 3'd6;
      default:   log2p_of = 3'd4;
    endcase
  endfunction

  // P - 1, the mask of n1
  function automatic logic [5:0] power_mask_of(input logic [3:0] length);
    power_mask_of = 6'((7'd1 << log2p_of(length)) - 7'd1);
  endfunction

  // Q3 = 3
  function automatic logic has_three_of(input logic [3:0] length);
    case (length)
      LENGTH_24,
      LENGTH_30,
      LENGTH_48,
      LENGTH_60: has_three_of = 1'b1;
      default:   has_three_of = 1'b0;
    endcase
  endfunction

  // Q5 = 5
  function automatic logic has_five_of(input logic [3:0] length);
    case (length)
      LENGTH_20,
      LENGTH_30,
      LENGTH_40,
      LENGTH_60: has_five_of = 1'b1;
      default:   has_five_of = 1'b0;
    endcase
  endfunction

  function automatic logic [2:0] passes_of(input logic [3:0] length);
    passes_of = log2p_of(length) + 3'(has_three_of(length)) + 3'(has_five_of(length));
  endfunction

  // butterflies of a radix-3 pass in one line, N/3
  function automatic logic [5:0] thirds_of(input logic [3:0] length);
    case (length)
      LENGTH_24: thirds_of = 6'd8;
      LENGTH_30: thirds_of = 6'd10;
      LENGTH_48: thirds_of = 6'd16;
      LENGTH_60: thirds_of = 6'd20;
      default:   thirds_of = 6'd1;
    endcase
  endfunction

  // butterflies of a radix-5 pass in one line, N/5
  function automatic logic [5:0] fifths_of(input logic [3:0] length);
    case (length)
      LENGTH_20: fifths_of = 6'd4;
      LENGTH_30: fifths_of = 6'd6;
      LENGTH_40: fifths_of = 6'd8;
      LENGTH_60: fifths_of = 6'd12;
      default:   fifths_of = 6'd1;
    endcase
  endfunction

  function automatic logic [7:0] max_lines_of(input logic [3:0] length);
    case (length)
      LENGTH_16: max_lines_of = 8'd160;
      LENGTH_20: max_lines_of = 8'd128;
      LENGTH_24: max_lines_of = 8'd106;
      LENGTH_30: max_lines_of = 8'd84;
      LENGTH_32: max_lines_of = 8'd80;
      LENGTH_40: max_lines_of = 8'd64;
      LENGTH_48: max_lines_of = 8'd52;
      LENGTH_60: max_lines_of = 8'd42;
      LENGTH_64: max_lines_of = 8'd40;
      default:   max_lines_of = 8'd0;
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Output map steps
  // -------------------------------------------------------------------------

  // inverse of N/P mod P
  function automatic logic [5:0] u1_of(input logic [3:0] length);
    case (length)
      LENGTH_24: u1_of = 6'd3;
      LENGTH_40: u1_of = 6'd5;
      LENGTH_48: u1_of = 6'd11;
      LENGTH_60: u1_of = 6'd3;
      default:   u1_of = 6'd1;
    endcase
  endfunction

  // inverse of N/3 mod 3, 0 without a factor 3
  function automatic logic [1:0] u3_of(input logic [3:0] length);
    case (length)
      LENGTH_24: u3_of = 2'd2;
      LENGTH_30: u3_of = 2'd1;
      LENGTH_48: u3_of = 2'd1;
      LENGTH_60: u3_of = 2'd2;
      default:   u3_of = 2'd0;
    endcase
  endfunction

  // inverse of N/5 mod 5, 0 without a factor 5
  function automatic logic [2:0] u5_of(input logic [3:0] length);
    case (length)
      LENGTH_20: u5_of = 3'd4;
      LENGTH_30: u5_of = 3'd1;
      LENGTH_40: u5_of = 3'd2;
      LENGTH_60: u5_of = 3'd3;
      default:   u5_of = 3'd0;
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Small modulo functions
  // -------------------------------------------------------------------------

  function automatic logic [1:0] mod3(input logic [4:0] value);
    mod3 = 2'(value % 5'd3);
  endfunction

  function automatic logic [2:0] mod5(input logic [5:0] value);
    mod5 = 3'(value % 6'd5);
  endfunction

  // bank index plus a rotation, both below five
  function automatic logic [2:0] add5(input logic [2:0] left, input logic [2:0] right);
    logic [3:0] sum;
    sum  = 4'(left) + 4'(right);
    add5 = sum >= 4'd5 ? 3'(sum - 4'd5) : 3'(sum);
  endfunction

  // row base of a table entry
  function automatic logic [7:0] base_select(input logic [4:0][7:0] base, input logic [2:0] entry);
    case (entry)
      3'd0:    base_select = base[0];
      3'd1:    base_select = base[1];
      3'd2:    base_select = base[2];
      3'd3:    base_select = base[3];
      3'd4:    base_select = base[4];
      default: base_select = '0;
    endcase
  endfunction

  // reversal of the low bits of n1, bits bits wide
  function automatic logic [5:0] bit_reverse(input logic [5:0] value, input logic [2:0] bits);
    logic [5:0] reversed;
    for (int i = 0; i < 6; i++) begin
      reversed[i] = value[5 - i];
    end
    bit_reverse = reversed >> (3'd6 - bits);
  endfunction

endpackage
