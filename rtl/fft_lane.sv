// ===========================================================================
// fft_lane.sv: butterfly lane for radix 2, 3 and 5
// ===========================================================================

module fft_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        v2,
  input  logic        v3,
  input  logic        v5,
  input  logic [4:0]  twiddle,
  input  logic [1:0]  shift,
  input  logic        flag_en,
  input  logic [47:0] x0,
  input  logic [47:0] x1,
  input  logic [47:0] x2,
  input  logic [47:0] x3,
  input  logic [47:0] x4,
  output logic [47:0] y0,
  output logic [47:0] y1,
  output logic [47:0] y2,
  output logic [47:0] y3,
  output logic [47:0] y4,
  output logic        out_valid,
  output logic        overflow
);

  logic [5:0]  radix2_valid;
  logic [5:0]  radix3_valid;
  logic [5:0]  radix5_valid;
  logic [8:5]  active;
  logic [5:1]  radix2_clk;
  logic [5:1]  radix3_clk;
  logic [5:1]  radix5_clk;
  logic [8:6]  shared_clk;
  logic [2:0]  radix2_tag_q1;
  logic [2:0]  radix2_tag_q2;
  logic [2:0]  radix2_tag_q3;
  logic [2:0]  radix2_tag_q4;
  logic [2:0]  radix2_tag_q5;
  logic [2:0]  radix3_tag_q1;
  logic [2:0]  radix3_tag_q2;
  logic [2:0]  radix3_tag_q3;
  logic [2:0]  radix3_tag_q4;
  logic [2:0]  radix3_tag_q5;
  logic [2:0]  radix5_tag_q1;
  logic [2:0]  radix5_tag_q2;
  logic [2:0]  radix5_tag_q3;
  logic [2:0]  radix5_tag_q4;
  logic [2:0]  radix5_tag_q5;
  logic [55:0] radix2_z   [2];
  logic [55:0] radix3_z   [3];
  logic [55:0] radix5_z   [5];
  logic [55:0] selected_z [5];
  logic [2:0]  selected_tag;
  logic        flag_enable_q6;
  logic        flag_enable_q7;
  logic [23:0] result     [5][2];
  logic [9:0]  saturated;
  logic [47:0] y          [5];

  // Valid pipeline
  assign radix2_valid[0] = v2;
  assign radix3_valid[0] = v3;
  assign radix5_valid[0] = v5;

  always_ff @(posedge clk) begin
    if (rst) begin
      radix2_valid[5:1] <= '0;
      radix3_valid[5:1] <= '0;
      radix5_valid[5:1] <= '0;
      active            <= '0;
    end else begin
      radix2_valid[5:1] <= radix2_valid[4:0];
      radix3_valid[5:1] <= radix3_valid[4:0];
      radix5_valid[5:1] <= radix5_valid[4:0];
      active[5]         <= radix2_valid[4] | radix3_valid[4] | radix5_valid[4];
      active[8:6]       <= active[7:5];
    end
  end

  assign out_valid = active[8];

  // Clock gates
  // Each gate opens for the stage behind a valid butterfly, and during reset
  // so that the registers behind it see the reset.
  for (genvar stage = 1; stage <= 5; stage++) begin : radix_gates
    clock_gate u_radix2_gate (
      .clk         (clk),
      .enable      (radix2_valid[stage - 1] | rst),
      .test_enable (scan_en),
      .gated_clk   (radix2_clk[stage])
    );

    clock_gate u_radix3_gate (
      .clk         (clk),
      .enable      (radix3_valid[stage - 1] | rst),
      .test_enable (scan_en),
      .gated_clk   (radix3_clk[stage])
    );

    clock_gate u_radix5_gate (
      .clk         (clk),
      .enable      (radix5_valid[stage - 1] | rst),
      .test_enable (scan_en),
      .gated_clk   (radix5_clk[stage])
    );
  end

  for (genvar stage = 6; stage <= 8; stage++) begin : shared_gates
    clock_gate u_shared_gate (
      .clk         (clk),
      .enable      (active[stage - 1] | rst),
      .test_enable (scan_en),
      .gated_clk   (shared_clk[stage])
    );
  end

  // Pass shift and flag enable, carried with each radix
  always_ff @(posedge radix2_clk[1]) begin
    radix2_tag_q1 <= {flag_en, shift};
  end

  always_ff @(posedge radix2_clk[2]) begin
    radix2_tag_q2 <= radix2_tag_q1;
  end

  always_ff @(posedge radix2_clk[3]) begin
    radix2_tag_q3 <= radix2_tag_q2;
  end

  always_ff @(posedge radix2_clk[4]) begin
    radix2_tag_q4 <= radix2_tag_q3;
  end

  always_ff @(posedge radix2_clk[5]) begin
    radix2_tag_q5 <= radix2_tag_q4;
  end

  always_ff @(posedge radix3_clk[1]) begin
    radix3_tag_q1 <= {flag_en, shift};
  end

  always_ff @(posedge radix3_clk[2]) begin
    radix3_tag_q2 <= radix3_tag_q1;
  end

  always_ff @(posedge radix3_clk[3]) begin
    radix3_tag_q3 <= radix3_tag_q2;
  end

  always_ff @(posedge radix3_clk[4]) begin
    radix3_tag_q4 <= radix3_tag_q3;
  end

  always_ff @(posedge radix3_clk[5]) begin
    radix3_tag_q5 <= radix3_tag_q4;
  end

  always_ff @(posedge radix5_clk[1]) begin
    radix5_tag_q1 <= {flag_en, shift};
  end

  always_ff @(posedge radix5_clk[2]) begin
    radix5_tag_q2 <= radix5_tag_q1;
  end

  always_ff @(posedge radix5_clk[3]) begin
    radix5_tag_q3 <= radix5_tag_q2;
  end

  always_ff @(posedge radix5_clk[4]) begin
    radix5_tag_q4 <= radix5_tag_q3;
  end

  always_ff @(posedge radix5_clk[5]) begin
    radix5_tag_q5 <= radix5_tag_q4;
  end

  // Butterflies
  bfly_r2 u_bfly_r2 (
    .stage_clk (radix2_clk),
    .u         (x0),
    .v         (x1),
    .twiddle   (twiddle),
    .z0        (radix2_z[0]),
    .z1        (radix2_z[1])
  );

  bfly_r3 u_bfly_r3 (
    .stage_clk (radix3_clk),
    .a         (x0),
    .b         (x1),
    .c         (x2),
    .z0        (radix3_z[0]),
    .z1        (radix3_z[1]),
    .z2        (radix3_z[2])
  );

  bfly_r5 u_bfly_r5 (
    .stage_clk (radix5_clk),
    .x0        (x0),
    .x1        (x1),
    .x2        (x2),
    .x3        (x3),
    .x4        (x4),
    .z0        (radix5_z[0]),
    .z1        (radix5_z[1]),
    .z2        (radix5_z[2]),
    .z3        (radix5_z[3]),
    .z4        (radix5_z[4])
  );

  // Radix select
  // The registered one-hot valid bits select, and an idle radix gives zero,
  // so outputs that a radix does not drive round to zero.
  for (genvar output_index = 0; output_index < 5; output_index++) begin : select
    logic [55:0] from_radix2;
    logic [55:0] from_radix3;
    logic [55:0] from_radix5;

    if (output_index < 2) begin : radix2_output
      assign from_radix2 = {56{radix2_valid[5]}} & radix2_z[output_index];
    end else begin : radix2_idle
      assign from_radix2 = '0;
    end

    if (output_index < 3) begin : radix3_output
      assign from_radix3 = {56{radix3_valid[5]}} & radix3_z[output_index];
    end else begin : radix3_idle
      assign from_radix3 = '0;
    end

    assign from_radix5 = {56{radix5_valid[5]}} & radix5_z[output_index];

    assign selected_z[output_index] = from_radix2 | from_radix3 | from_radix5;
  end

  assign selected_tag = ({3{radix2_valid[5]}} & radix2_tag_q5)
                      | ({3{radix3_valid[5]}} & radix3_tag_q5)
                      | ({3{radix5_valid[5]}} & radix5_tag_q5);

  // Rounding and saturation
  for (genvar output_index = 0; output_index < 5; output_index++) begin : rounding
    for (genvar part = 0; part < 2; part++) begin : component
      round_sat u_round_sat (
        .shift_clk (shared_clk[6]),
        .round_clk (shared_clk[7]),
        .value     (selected_z[output_index][28 * part +: 28]),
        .shift     (selected_tag[1:0]),
        .result    (result[output_index][part]),
        .saturated (saturated[2 * output_index + part])
      );
    end
  end

  always_ff @(posedge shared_clk[6]) begin
    flag_enable_q6 <= selected_tag[2];
  end

  always_ff @(posedge shared_clk[7]) begin
    flag_enable_q7 <= flag_enable_q6;
  end

  // Output register
  always_ff @(posedge shared_clk[8]) begin
    for (int output_index = 0; output_index < 5; output_index++) begin
      y[output_index] <= {result[output_index][1], result[output_index][0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else begin
      overflow <= active[7] & flag_enable_q7 & (|saturated);
    end
  end

  assign y0 = y[0];
  assign y1 = y[1];
  assign y2 = y[2];
  assign y3 = y[3];
  assign y4 = y[4];

endmodule
