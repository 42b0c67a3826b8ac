// ===========================================================================
// xbar_wr.sv: write crossbar from one lane to its banks
// ===========================================================================

module xbar_wr
  import fft_pkg::*;
(
  input  logic [RADIX_MAX-1:0][SAMPLE_BITS-1:0]  lane_data,
  input  logic [BANKS-1:0][RADIX_MAX-1:0]        lane_select,
  output logic [BANKS-1:0][SAMPLE_BITS-1:0]      bank_data
);

  // one-hot lane output select per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_data[b] = '0;
      for (int i = 0; i < RADIX_MAX; i++) begin
        bank_data[b] = bank_data[b] | ({SAMPLE_BITS{lane_select[b][i]}} & lane_data[i]);
      end
    end
  end

endmodule
