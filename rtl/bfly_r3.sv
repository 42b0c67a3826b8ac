// ===========================================================================
// bfly_r3.sv: radix-3 butterfly
// ===========================================================================

module bfly_r3 (
  input  logic [5:1]  stage_clk,
  input  logic [47:0] a,
  input  logic [47:0] b,
  input  logic [47:0] c,
  output logic [55:0] z0,
  output logic [55:0] z1,
  output logic [55:0] z2
);

  // C3 = round(sin(2 pi / 3) x 2^17) = 113512 = 8 x 14189. The product with
  // the odd factor is registered, so that no register bit is constant.
  localparam logic signed [38:0] C3_ODD = 39'sd14189;

  logic [47:0]        a_q1;
  logic [47:0]        b_q1;
  logic [47:0]        c_q1;
  logic [47:0]        a_q2;
  logic [47:0]        b_q2;
  logic [47:0]        c_q2;
  logic signed [23:0] a_re_q3;
  logic signed [23:0] a_im_q3;
  logic signed [24:0] s_re;
  logic signed [24:0] s_im;
  logic signed [24:0] d_re;
  logic signed [24:0] d_im;
  logic signed [25:0] total_re_q4;
  logic signed [25:0] total_im_q4;
  logic signed [25:0] total_re_q5;
  logic signed [25:0] total_im_q5;
  logic signed [25:0] t_re;
  logic signed [25:0] t_im;
  logic signed [38:0] m_re;
  logic signed [38:0] m_im;
  logic signed [43:0] z1_re;
  logic signed [43:0] z1_im;
  logic signed [43:0] z2_re;
  logic signed [43:0] z2_im;
  logic signed [26:0] z1_re_q5;
  logic signed [26:0] z1_im_q5;
  logic signed [26:0] z2_re_q5;
  logic signed [26:0] z2_im_q5;

  // Input register
  always_ff @(posedge stage_clk[1]) begin
    a_q1 <= a;
    b_q1 <= b;
    c_q1 <= c;
  end

  // Delay to the common latency
  always_ff @(posedge stage_clk[2]) begin
    a_q2 <= a_q1;
    b_q2 <= b_q1;
    c_q2 <= c_q1;
  end

  // S = b + c, D = b - c
  always_ff @(posedge stage_clk[3]) begin
    a_re_q3 <= a_q2[47:24];
    a_im_q3 <= a_q2[23:0];
    s_re    <= 25'($signed(b_q2[47:24])) + 25'($signed(c_q2[47:24]));
    s_im    <= 25'($signed(b_q2[23:0])) + 25'($signed(c_q2[23:0]));
    d_re    <= 25'($signed(b_q2[47:24])) - 25'($signed(c_q2[47:24]));
    d_im    <= 25'($signed(b_q2[23:0])) - 25'($signed(c_q2[23:0]));
  end

  // a + S, T / 2^16 = 2a - S, and M / 8
  always_ff @(posedge stage_clk[4]) begin
    total_re_q4 <= 26'(a_re_q3) + 26'(s_re);
    total_im_q4 <= 26'(a_im_q3) + 26'(s_im);
    t_re        <= (26'(a_re_q3) <<< 1) - 26'(s_re);
    t_im        <= (26'(a_im_q3) <<< 1) - 26'(s_im);
    m_re        <= 39'(d_re) * C3_ODD;
    m_im        <= 39'(d_im) * C3_ODD;
  end

  // Z1 and Z2, which always fit 43 bits
  assign z1_re = (44'(t_re) <<< 16) + (44'(m_im) <<< 3);
  assign z1_im = (44'(t_im) <<< 16) - (44'(m_re) <<< 3);
  assign z2_re = (44'(t_re) <<< 16) - (44'(m_im) <<< 3);
  assign z2_im = (44'(t_im) <<< 16) + (44'(m_re) <<< 3);

  always_ff @(posedge stage_clk[5]) begin
    total_re_q5 <= total_re_q4;
    total_im_q5 <= total_im_q4;
    z1_re_q5    <= z1_re[42:16];
    z1_im_q5    <= z1_im[42:16];
    z2_re_q5    <= z2_re[42:16];
    z2_im_q5    <= z2_im[42:16];
  end

  // Outputs Z / 2^16, sign-extended
  assign z0 = {28'(total_re_q5) <<< 1, 28'(total_im_q5) <<< 1};
  assign z1 = {28'(z1_re_q5), 28'(z1_im_q5)};
  assign z2 = {28'(z2_re_q5), 28'(z2_im_q5)};

endmodule
