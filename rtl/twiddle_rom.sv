// ===========================================================================
// twiddle_rom.sv: forward twiddle table W64^t, registered
// ===========================================================================

module twiddle_rom (
  input  logic               clk,
  input  logic [4:0]         index,
  output logic signed [17:0] twiddle_re,
  output logic signed [17:0] twiddle_im
);

  logic [35:0] entry;

  // Table of {re, im} in Q1.17
  // Entry 0 holds one half, because 1.0 does not fit Q1.17. The butterfly
  // doubles its multiplicand for index 0, which keeps W64^0 exact.
  always_comb begin
    case (index)
      5'd0:  entry = {18'(  65536), 18'(      0)};
      5'd1:  entry = {18'( 130441), 18'( -12847)};
      5'd2:  entry = {18'( 128553), 18'( -25571)};
      5'd3:  entry = {18'( 125428), 18'( -38048)};
      5'd4:  entry = {18'( 121095), 18'( -50159)};
      5'd5:  entry = {18'( 115595), 18'( -61787)};
      5'd6:  entry = {18'( 108982), 18'( -72820)};
      5'd7:  entry = {18'( 101320), 18'( -83151)};
      5'd8:  entry = {18'(  92682), 18'( -92682)};
      5'd9:  entry = {18'(  83151), 18'(-101320)};
      5'd10: entry = {18'(  72820), 18'(-108982)};
      5'd11: entry = {18'(  61787), 18'(-115595)};
      5'd12: entry = {18'(  50159), 18'(-121095)};
      5'd13: entry = {18'(  38048), 18'(-125428)};
      5'd14: entry = {18'(  25571), 18'(-128553)};
      5'd15: entry = {18'(  12847), 18'(-130441)};
      5'd16: entry = {18'(      0), 18'(-131072)};
      5'd17: entry = {18'( -12847), 18'(-130441)};
      5'd18: entry = {18'( -25571), 18'(-128553)};
      5'd19: entry = {18'( -38048), 18'(-125428)};
      5'd20: entry = {18'( -50159), 18'(-121095)};
      5'd21: entry = {18'( -61787), 18'(-115595)};
      5'd22: entry = {18'( -72820), 18'(-108982)};
      5'd23: entry = {18'( -83151), 18'(-101320)};
      5'd24: entry = {18'( -92682), 18'( -92682)};
      5'd25: entry = {18'(-101320), 18'( -83151)};
      5'd26: entry = {18'(-108982), 18'( -72820)};
      5'd27: entry = {18'(-115595), 18'( -61787)};
      5'd28: entry = {18'(-121095), 18'( -50159)};
      5'd29: entry = {18'(-125428), 18'( -38048)};
      5'd30: entry = {18'(-128553), 18'( -25571)};
      5'd31: entry = {18'(-130441), 18'( -12847)};
    endcase
  end

  // Output register
  always_ff @(posedge clk) begin
    twiddle_re <= entry[35:18];
    twiddle_im <= entry[17:0];
  end

endmodule
