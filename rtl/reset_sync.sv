// ===========================================================================
// reset_sync.sv: reset synchronizer and reset pipeline
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic arst_gated_n;
  logic async_meta;
  logic async_hold;
  logic pipe_stage;

  // Test mode masks the reset input to keep scan capture undisturbed.
  assign arst_gated_n = arst_n | test_mode;

  // asynchronous assert, clocked release
  always_ff @(posedge clk or negedge arst_gated_n) begin
    if (!arst_gated_n) begin
      async_meta <= 1'b1;
      async_hold <= 1'b1;
    end else begin
      async_meta <= 1'b0;
      async_hold <= async_meta;
    end
  end

  // reset pipeline
  always_ff @(posedge clk) begin
    pipe_stage <= async_hold;
    rst        <= pipe_stage;
  end

endmodule
