// ===========================================================================
// bfly_r5.sv: radix-5 butterfly
// ===========================================================================

module bfly_r5 (
  input  logic [5:1]  stage_clk,
  input  logic [47:0] x0,
  input  logic [47:0] x1,
  input  logic [47:0] x2,
  input  logic [47:0] x3,
  input  logic [47:0] x4,
  output logic [55:0] z0,
  output logic [55:0] z1,
  output logic [55:0] z2,
  output logic [55:0] z3,
  output logic [55:0] z4
);

  // Constants in Q1.17
  localparam logic signed [42:0] C1 = 43'sd40503;
  localparam logic signed [42:0] C2 = -43'sd106039;
  localparam logic signed [42:0] S1 = 43'sd124657;
  localparam logic signed [42:0] S2 = 43'sd77042;

  // The Z integers are formed in an exact rearrangement of the defining sums.
  // C1 + C2 is exactly -2^16, so A1 and A2 share (4 x0 - s1 - s2) x 2^15 and
  // differ by +/- (C1 - C2)/2 x (s1 - s2). B1 = k1 - k3 and B2 = k2 - k1
  // take three products, with k1 = S1 (d1 + d2), k2 = (S1 + S2) d1 and
  // k3 = (S1 - S2) d2.
  localparam logic signed [42:0] HALF_SPREAD = (C1 - C2) / 2;
  localparam logic signed [42:0] S1_PLUS_S2  = S1 + S2;
  localparam logic signed [42:0] S1_MINUS_S2 = S1 - S2;

  logic [47:0]        x0_q;
  logic [47:0]        x1_q;
  logic [47:0]        x2_q;
  logic [47:0]        x3_q;
  logic [47:0]        x4_q;
  logic signed [23:0] x0_re;
  logic signed [23:0] x0_im;
  logic signed [24:0] s1_re;
  logic signed [24:0] s1_im;
  logic signed [24:0] s2_re;
  logic signed [24:0] s2_im;
  logic signed [24:0] d1_re_q2;
  logic signed [24:0] d1_re_q3;
  logic signed [24:0] d1_im_q2;
  logic signed [24:0] d1_im_q3;
  logic signed [24:0] d2_re_q2;
  logic signed [24:0] d2_re_q3;
  logic signed [24:0] d2_im_q2;
  logic signed [24:0] d2_im_q3;
  logic signed [25:0] spread_re;
  logic signed [25:0] spread_im;
  logic signed [25:0] d_sum_re;
  logic signed [25:0] d_sum_im;
  logic signed [26:0] center_re_q3;
  logic signed [26:0] center_re_q4;
  logic signed [26:0] center_im_q3;
  logic signed [26:0] center_im_q4;
  logic signed [26:0] total_re_q3;
  logic signed [26:0] total_re_q4;
  logic signed [26:0] total_re_q5;
  logic signed [26:0] total_im_q3;
  logic signed [26:0] total_im_q4;
  logic signed [26:0] total_im_q5;
  logic signed [42:0] q_re;
  logic signed [42:0] q_im;
  logic signed [42:0] k1_re;
  logic signed [42:0] k1_im;
  logic signed [42:0] k2_re;
  logic signed [42:0] k2_im;
  logic signed [40:0] k3_re;
  logic signed [40:0] k3_im;
  logic signed [43:0] p_re;
  logic signed [43:0] p_im;
  logic signed [43:0] z1_re;
  logic signed [43:0] z1_im;
  logic signed [43:0] z2_re;
  logic signed [43:0] z2_im;
  logic signed [43:0] z3_re;
  logic signed [43:0] z3_im;
  logic signed [43:0] z4_re;
  logic signed [43:0] z4_im;
  logic signed [27:0] z1_re_q5;
  logic signed [27:0] z1_im_q5;
  logic signed [27:0] z2_re_q5;
  logic signed [27:0] z2_im_q5;
  logic signed [27:0] z3_re_q5;
  logic signed [27:0] z3_im_q5;
  logic signed [27:0] z4_re_q5;
  logic signed [27:0] z4_im_q5;

  // Input register
  always_ff @(posedge stage_clk[1]) begin
    x0_q <= x0;
    x1_q <= x1;
    x2_q <= x2;
    x3_q <= x3;
    x4_q <= x4;
  end

  // s1, d1, s2, d2
  always_ff @(posedge stage_clk[2]) begin
    x0_re    <= x0_q[47:24];
    x0_im    <= x0_q[23:0];
    s1_re    <= 25'($signed(x1_q[47:24])) + 25'($signed(x4_q[47:24]));
    s1_im    <= 25'($signed(x1_q[23:0])) + 25'($signed(x4_q[23:0]));
    d1_re_q2 <= 25'($signed(x1_q[47:24])) - 25'($signed(x4_q[47:24]));
    d1_im_q2 <= 25'($signed(x1_q[23:0])) - 25'($signed(x4_q[23:0]));
    s2_re    <= 25'($signed(x2_q[47:24])) + 25'($signed(x3_q[47:24]));
    s2_im    <= 25'($signed(x2_q[23:0])) + 25'($signed(x3_q[23:0]));
    d2_re_q2 <= 25'($signed(x2_q[47:24])) - 25'($signed(x3_q[47:24]));
    d2_im_q2 <= 25'($signed(x2_q[23:0])) - 25'($signed(x3_q[23:0]));
  end

  // Multiplicands, center term and DC sum
  always_ff @(posedge stage_clk[3]) begin
    d1_re_q3     <= d1_re_q2;
    d1_im_q3     <= d1_im_q2;
    d2_re_q3     <= d2_re_q2;
    d2_im_q3     <= d2_im_q2;
    spread_re    <= 26'(s1_re) - 26'(s2_re);
    spread_im    <= 26'(s1_im) - 26'(s2_im);
    d_sum_re     <= 26'(d1_re_q2) + 26'(d2_re_q2);
    d_sum_im     <= 26'(d1_im_q2) + 26'(d2_im_q2);
    center_re_q3 <= (27'(x0_re) <<< 2) - 27'(s1_re) - 27'(s2_re);
    center_im_q3 <= (27'(x0_im) <<< 2) - 27'(s1_im) - 27'(s2_im);
    total_re_q3  <= 27'(x0_re) + 27'(s1_re) + 27'(s2_re);
    total_im_q3  <= 27'(x0_im) + 27'(s1_im) + 27'(s2_im);
  end

  // Constant products
  always_ff @(posedge stage_clk[4]) begin
    center_re_q4 <= center_re_q3;
    center_im_q4 <= center_im_q3;
    total_re_q4  <= total_re_q3;
    total_im_q4  <= total_im_q3;
    q_re         <= 43'(spread_re) * HALF_SPREAD;
    q_im         <= 43'(spread_im) * HALF_SPREAD;
    k1_re        <= 43'(d_sum_re) * S1;
    k1_im        <= 43'(d_sum_im) * S1;
    k2_re        <= 43'(d1_re_q3) * S1_PLUS_S2;
    k2_im        <= 43'(d1_im_q3) * S1_PLUS_S2;
    k3_re        <= 41'(43'(d2_re_q3) * S1_MINUS_S2);
    k3_im        <= 41'(43'(d2_im_q3) * S1_MINUS_S2);
  end

  // Z1 to Z4
  assign p_re = 44'(center_re_q4) <<< 15;
  assign p_im = 44'(center_im_q4) <<< 15;

  assign z1_re = p_re + 44'(q_re) + 44'(k1_im) - 44'(k3_im);
  assign z1_im = p_im + 44'(q_im) - 44'(k1_re) + 44'(k3_re);
  assign z4_re = p_re + 44'(q_re) - 44'(k1_im) + 44'(k3_im);
  assign z4_im = p_im + 44'(q_im) + 44'(k1_re) - 44'(k3_re);
  assign z2_re = p_re - 44'(q_re) + 44'(k2_im) - 44'(k1_im);
  assign z2_im = p_im - 44'(q_im) - 44'(k2_re) + 44'(k1_re);
  assign z3_re = p_re - 44'(q_re) - 44'(k2_im) + 44'(k1_im);
  assign z3_im = p_im - 44'(q_im) + 44'(k2_re) - 44'(k1_re);

  always_ff @(posedge stage_clk[5]) begin
    total_re_q5 <= total_re_q4;
    total_im_q5 <= total_im_q4;
    z1_re_q5    <= z1_re[43:16];
    z1_im_q5    <= z1_im[43:16];
    z2_re_q5    <= z2_re[43:16];
    z2_im_q5    <= z2_im[43:16];
    z3_re_q5    <= z3_re[43:16];
    z3_im_q5    <= z3_im[43:16];
    z4_re_q5    <= z4_re[43:16];
    z4_im_q5    <= z4_im[43:16];
  end

  // Outputs Z / 2^16
  assign z0 = {28'(total_re_q5) <<< 1, 28'(total_im_q5) <<< 1};
  assign z1 = {z1_re_q5, z1_im_q5};
  assign z2 = {z2_re_q5, z2_im_q5};
  assign z3 = {z3_re_q5, z3_im_q5};
  assign z4 = {z4_re_q5, z4_im_q5};

endmodule
