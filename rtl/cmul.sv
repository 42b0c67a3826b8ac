// ===========================================================================
// cmul.sv: complex sample times Q1.17 twiddle, two stages
// ===========================================================================

module cmul (
  input  logic               partial_clk,
  input  logic               product_clk,
  input  logic signed [25:0] data_re,
  input  logic signed [25:0] data_im,
  input  logic signed [17:0] twiddle_re,
  input  logic signed [17:0] twiddle_im,
  output logic signed [26:0] product_re,
  output logic signed [26:0] product_im
);

  // The product always fits 43 bits, so the tree works modulo 2^43. Each
  // Booth row is stored with its sign bit inverted, which adds 2^26 at the
  // row's weight. SIGN_OFFSET is minus the sum of these additions over both
  // sets of nine rows.
  localparam logic [42:0] SIGN_OFFSET = 43'h55558000000;

  // Booth radix-4 row with inverted sign bit
  function automatic logic [26:0] booth_row(
    input logic signed [25:0] data,
    input logic [2:0]         window,
    input logic               negate
  );
    logic [26:0] magnitude;
    case (window)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = 27'(data);
      3'b011, 3'b100:                 magnitude = {data, 1'b0};
      default:                        magnitude = '0;
    endcase
    if (window[2] ^ negate)
      magnitude = ~magnitude;
    return {~magnitude[26], magnitude[25:0]};
  endfunction

  // Carry-save adder
  function automatic logic [42:0] sum3(
    input logic [42:0] a,
    input logic [42:0] b,
    input logic [42:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [42:0] carry3(
    input logic [42:0] a,
    input logic [42:0] b,
    input logic [42:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [42:0] partial [2][4];
  logic [26:0] product [2];

  // The real part sums re x re and im x (-im), the imaginary part re x im
  // and im x re. Set b of the real part negates its Booth digits.
  for (genvar part = 0; part < 2; part++) begin : component
    logic [18:0] window_a;
    logic [18:0] window_b;
    logic        negate_b;
    logic [8:0]  negative_a;
    logic [8:0]  negative_b;
    logic [42:0] level0 [19];
    logic [42:0] level1 [13];
    logic [42:0] level2 [9];
    logic [42:0] level3 [6];
    logic [42:0] level4 [4];
    logic [42:0] level5 [3];
    logic [42:0] level6 [2];
    logic [42:0] sum;

    // Operand sets
    if (part == 0) begin : real_sets
      assign window_a = {twiddle_re, 1'b0};
      assign window_b = {twiddle_im, 1'b0};
      assign negate_b = 1'b1;
    end else begin : imaginary_sets
      assign window_a = {twiddle_im, 1'b0};
      assign window_b = {twiddle_re, 1'b0};
      assign negate_b = 1'b0;
    end

    // Partial products
    // The +1 that completes a negated row sits in the free low bits of the
    // next row. The last two go into the offset row.
    for (genvar digit = 0; digit < 9; digit++) begin : rows
      assign negative_a[digit] = window_a[2 * digit + 2];
      assign negative_b[digit] = window_b[2 * digit + 2] ^ negate_b;
      if (digit == 0) begin : first
        assign level0[digit]     = 43'(booth_row(data_re, window_a[2:0], 1'b0));
        assign level0[digit + 9] = 43'(booth_row(data_im, window_b[2:0], negate_b));
      end else begin : next
        assign level0[digit]     = (43'(booth_row(data_re, window_a[2 * digit +: 3], 1'b0)) << (2 * digit))
                                 | (43'(negative_a[digit - 1]) << (2 * digit - 2));
        assign level0[digit + 9] = (43'(booth_row(data_im, window_b[2 * digit +: 3], negate_b)) << (2 * digit))
                                 | (43'(negative_b[digit - 1]) << (2 * digit - 2));
      end
    end
    assign level0[18] = SIGN_OFFSET | {25'd0, negative_a[8] & negative_b[8], negative_a[8] ^ negative_b[8], 16'd0};

    // Tree, nineteen rows to four
    for (genvar group = 0; group < 6; group++) begin : adders1
      assign level1[2 * group]     = sum3(level0[3 * group], level0[3 * group + 1], level0[3 * group + 2]);
      assign level1[2 * group + 1] = carry3(level0[3 * group], level0[3 * group + 1], level0[3 * group + 2]);
    end
    assign level1[12] = level0[18];

    for (genvar group = 0; group < 4; group++) begin : adders2
      assign level2[2 * group]     = sum3(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
      assign level2[2 * group + 1] = carry3(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    assign level2[8] = level1[12];

    for (genvar group = 0; group < 3; group++) begin : adders3
      assign level3[2 * group]     = sum3(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
      assign level3[2 * group + 1] = carry3(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end

    for (genvar group = 0; group < 2; group++) begin : adders4
      assign level4[2 * group]     = sum3(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
      assign level4[2 * group + 1] = carry3(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    end

    // Carry-save register
    always_ff @(posedge partial_clk) begin
      partial[part] <= level4;
    end

    // Tree, four rows to two
    assign level5[0] = sum3(partial[part][0], partial[part][1], partial[part][2]);
    assign level5[1] = carry3(partial[part][0], partial[part][1], partial[part][2]);
    assign level5[2] = partial[part][3];
    assign level6[0] = sum3(level5[0], level5[1], level5[2]);
    assign level6[1] = carry3(level5[0], level5[1], level5[2]);

    // Final addition
    // Bits below 16 are dropped, because rounding never reads them.
    assign sum = level6[0] + level6[1];

    always_ff @(posedge product_clk) begin
      product[part] <= sum[42:16];
    end
  end

  assign product_re = product[0];
  assign product_im = product[1];

endmodule
