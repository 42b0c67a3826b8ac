// ===========================================================================
// icg_cell.sv: simulation model of the kit's clock gate cell
// ===========================================================================

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  // Enable latch, transparent while the clock is low
  always_latch begin
    if (!CLK)
      open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule
