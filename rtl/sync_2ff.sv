// ===========================================================================
// sync_2ff.sv: two-flop synchronizer
// ===========================================================================

module sync_2ff (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic meta;

  // Both stages clear with the domain's reset, so no stale toggle is
  // delivered after the reset ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= 1'b0;
      q    <= 1'b0;
    end else begin
      meta <= d;
      q    <= meta;
    end
  end

endmodule
