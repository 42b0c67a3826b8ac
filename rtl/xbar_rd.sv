// ===========================================================================
// xbar_rd.sv: read crossbar from the banks to one lane
// ===========================================================================

module xbar_rd
  import fft_pkg::*;
#(
  parameter int SOURCES = BANKS
) (
  input  logic [SETS-1:0][SOURCES-1:0][SAMPLE_BITS-1:0] bank_data,
  input  logic                                          set_select,
  input  logic [RADIX_MAX-1:0][SOURCES-1:0]             bank_select,
  output logic [RADIX_MAX-1:0][SAMPLE_BITS-1:0]         lane_data
);

  logic [SOURCES-1:0][SAMPLE_BITS-1:0] set_data;

  // set select
  always_comb begin
    for (int b = 0; b < SOURCES; b++) begin
      set_data[b] = set_select ? bank_data[1][b] : bank_data[0][b];
    end
  end

  // One-hot bank select; an input with no select reads zero, so the unused
  // inputs of a radix-2 or radix-3 pass stay still.
  always_comb begin
    for (int i = 0; i < RADIX_MAX; i++) begin
      lane_data[i] = '0;
      for (int b = 0; b < SOURCES; b++) begin
        lane_data[i] = lane_data[i] | ({SAMPLE_BITS{bank_select[i][b]}} & set_data[b]);
      end
    end
  end

endmodule
