// ===========================================================================
// bfly_r2.sv: radix-2 butterfly with twiddle multiply
// ===========================================================================

module bfly_r2 (
  input  logic [5:1]  stage_clk,
  input  logic [47:0] u,
  input  logic [47:0] v,
  input  logic [4:0]  twiddle,
  output logic [55:0] z0,
  output logic [55:0] z1
);

  logic [47:0]        u_q;
  logic [47:0]        v_q;
  logic [4:0]         twiddle_q;
  logic signed [24:0] difference_re;
  logic signed [24:0] difference_im;
  logic signed [24:0] sum_re_q2;
  logic signed [24:0] sum_im_q2;
  logic signed [24:0] sum_re_q3;
  logic signed [24:0] sum_im_q3;
  logic signed [24:0] sum_re_q4;
  logic signed [24:0] sum_im_q4;
  logic signed [24:0] sum_re_q5;
  logic signed [24:0] sum_im_q5;
  logic signed [25:0] multiplicand_re;
  logic signed [25:0] multiplicand_im;
  logic signed [17:0] twiddle_re;
  logic signed [17:0] twiddle_im;
  logic signed [26:0] product_re;
  logic signed [26:0] product_im;
  logic signed [26:0] product_re_q5;
  logic signed [26:0] product_im_q5;

  // Input register
  always_ff @(posedge stage_clk[1]) begin
    u_q       <= u;
    v_q       <= v;
    twiddle_q <= twiddle;
  end

  // Sum and difference
  assign difference_re = 25'($signed(u_q[47:24])) - 25'($signed(v_q[47:24]));
  assign difference_im = 25'($signed(u_q[23:0])) - 25'($signed(v_q[23:0]));

  // The table holds one half for W64^0, so the difference is doubled for it
  always_ff @(posedge stage_clk[2]) begin
    sum_re_q2       <= 25'($signed(u_q[47:24])) + 25'($signed(v_q[47:24]));
    sum_im_q2       <= 25'($signed(u_q[23:0])) + 25'($signed(v_q[23:0]));
    multiplicand_re <= (twiddle_q == 5'd0) ? (26'(difference_re) <<< 1) : 26'(difference_re);
    multiplicand_im <= (twiddle_q == 5'd0) ? (26'(difference_im) <<< 1) : 26'(difference_im);
  end

  twiddle_rom u_twiddle_rom (
    .clk        (stage_clk[2]),
    .index      (twiddle_q),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  // Twiddle multiply
  cmul u_cmul (
    .partial_clk (stage_clk[3]),
    .product_clk (stage_clk[4]),
    .data_re     (multiplicand_re),
    .data_im     (multiplicand_im),
    .twiddle_re  (twiddle_re),
    .twiddle_im  (twiddle_im),
    .product_re  (product_re),
    .product_im  (product_im)
  );

  // Delay to the common latency
  always_ff @(posedge stage_clk[3]) begin
    sum_re_q3 <= sum_re_q2;
    sum_im_q3 <= sum_im_q2;
  end

  always_ff @(posedge stage_clk[4]) begin
    sum_re_q4 <= sum_re_q3;
    sum_im_q4 <= sum_im_q3;
  end

  always_ff @(posedge stage_clk[5]) begin
    sum_re_q5     <= sum_re_q4;
    sum_im_q5     <= sum_im_q4;
    product_re_q5 <= product_re;
    product_im_q5 <= product_im;
  end

  // Outputs Z / 2^16, sign-extended
  assign z0 = {28'(sum_re_q5) <<< 1, 28'(sum_im_q5) <<< 1};
  assign z1 = {28'(product_re_q5), 28'(product_im_q5)};

endmodule
