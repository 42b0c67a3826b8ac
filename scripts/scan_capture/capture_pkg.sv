// ===========================================================================
// capture_pkg.sv: port layout shared by both capture benches
// ===========================================================================

package capture_pkg;

  // Both resets are held asserted through this pattern.
  localparam int RESET_PATTERN = 0;

  typedef struct packed {
    logic         rst_n;
    logic         reg_rst_n;
    logic         in_valid;
    logic         in_first;
    logic [191:0] in_data;
    logic         out_ready;
    logic         reg_req;
    logic         reg_we;
    logic [15:0]  reg_addr;
    logic [31:0]  reg_wdata;
  } inputs_t;

  typedef struct packed {
    logic         in_ready;
    logic         out_valid;
    logic         out_first;
    logic [191:0] out_data;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
  } outputs_t;

  localparam int INPUT_WORD_BITS  = 256;
  localparam int OUTPUT_WORD_BITS = 256;

  function automatic inputs_t pattern_inputs(logic [INPUT_WORD_BITS-1:0] word, int pattern);
    inputs_t inputs = inputs_t'(word[$bits(inputs_t)-1:0]);
    if (pattern == RESET_PATTERN) begin
      inputs.rst_n     = 1'b0;
      inputs.reg_rst_n = 1'b0;
    end
    return inputs;
  endfunction

endpackage
