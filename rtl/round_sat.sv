// ===========================================================================
// round_sat.sv: pass shift, rounding and saturation to Q1.23
// ===========================================================================

module round_sat (
  input  logic               shift_clk,
  input  logic               round_clk,
  input  logic signed [27:0] value,
  input  logic [1:0]         shift,
  output logic signed [23:0] result,
  output logic               saturated
);

  logic signed [26:0] floor_q;
  logic               half_q;
  logic signed [27:0] rounded_q;

  // The value is Z / 2^16, floored. Bits of Z below 2^16 never change the
  // result, since the rounding constant 2^(16 + shift) has no lower bits.

  // Arithmetic shift by 1 + shift, keeping the first bit shifted out
  always_ff @(posedge shift_clk) begin
    case (shift)
      2'd0: begin
        floor_q <= value[27:1];
        half_q  <= value[0];
      end
      2'd1: begin
        floor_q <= 27'($signed(value[27:2]));
        half_q  <= value[1];
      end
      2'd2: begin
        floor_q <= 27'($signed(value[27:3]));
        half_q  <= value[2];
      end
      default: begin
        floor_q <= 27'($signed(value[27:4]));
        half_q  <= value[3];
      end
    endcase
  end

  // Adding the half bit rounds ties toward plus infinity
  always_ff @(posedge round_clk) begin
    rounded_q <= 28'(floor_q) + 28'(half_q);
  end

  // Saturation
  assign saturated = rounded_q[27:23] != {5{rounded_q[23]}};
  assign result    = saturated ? {rounded_q[27], {23{~rounded_q[27]}}} : rounded_q[23:0];

endmodule
