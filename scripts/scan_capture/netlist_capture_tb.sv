// ===========================================================================
// netlist_capture_tb.sv: scan load, capture and unload of the netlist
// ===========================================================================

`timescale 1ns / 1ps

module netlist_capture_tb;

  import capture_pkg::*;

  `include "capture_params.svh"

  localparam realtime HALF_PERIOD = 5.0;
  localparam realtime SETTLE      = 1.0;

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         in_valid;
  logic         in_ready;
  logic         in_first;
  logic [191:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic         out_first;
  logic [191:0] out_data;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  fft_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_first  (in_first),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_first (out_first),
    .out_data  (out_data),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // -------------------------------------------------------------------------
  // Patterns and results
  // -------------------------------------------------------------------------

  logic [STATE_BITS-1:0]       state      [PATTERNS * CHAINS];
  logic [INPUT_WORD_BITS-1:0]  inputs     [PATTERNS];
  logic [WORD_BITS-1:0]        sram_words [PATTERNS * MACROS * WORDS];
  logic [WORD_BITS-1:0]        sram_read  [PATTERNS * MACROS];

  logic [STATE_BITS-1:0]       captured   [PATTERNS * CHAINS];
  logic [OUTPUT_WORD_BITS-1:0] outputs    [PATTERNS];
  logic [WORD_BITS-1:0]        sram_after [PATTERNS * MACROS * (WORDS + 1)];

  `include "netlist_access.svh"

  task automatic read_patterns();
    state[PATTERNS * CHAINS - 1]               = 'x;
    inputs[PATTERNS - 1]                       = 'x;
    sram_words[PATTERNS * MACROS * WORDS - 1]  = 'x;
    sram_read[PATTERNS * MACROS - 1]           = 'x;
    $readmemh({CAPTURE_DIR, "/state.hex"}, state);
    $readmemh({CAPTURE_DIR, "/inputs.hex"}, inputs);
    $readmemh({CAPTURE_DIR, "/sram_words.hex"}, sram_words);
    $readmemh({CAPTURE_DIR, "/sram_read.hex"}, sram_read);
    if ($isunknown(state[PATTERNS * CHAINS - 1]) || $isunknown(inputs[PATTERNS - 1]) ||
        $isunknown(sram_words[PATTERNS * MACROS * WORDS - 1]) || $isunknown(sram_read[PATTERNS * MACROS - 1])) begin
      $fatal(1, "pattern files in %s are missing or short", CAPTURE_DIR);
    end
  endtask

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  // Both clocks run in phase at 100 MHz, for shift and capture alike.
  initial begin
    clk     = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk     = ~clk;
      reg_clk = ~reg_clk;
    end
  end

  // -------------------------------------------------------------------------
  // Load, capture and unload
  // -------------------------------------------------------------------------

  task automatic apply_inputs(int pattern);
    inputs_t applied = pattern_inputs(inputs[pattern], pattern);
    rst_n     = applied.rst_n;
    reg_rst_n = applied.reg_rst_n;
    in_valid  = applied.in_valid;
    in_first  = applied.in_first;
    in_data   = applied.in_data;
    out_ready = applied.out_ready;
    reg_req   = applied.reg_req;
    reg_we    = applied.reg_we;
    reg_addr  = applied.reg_addr;
    reg_wdata = applied.reg_wdata;
  endtask

  function automatic logic [OUTPUT_WORD_BITS-1:0] sample_outputs();
    outputs_t seen;
    seen.in_ready  = in_ready;
    seen.out_valid = out_valid;
    seen.out_first = out_first;
    seen.out_data  = out_data;
    seen.reg_ack   = reg_ack;
    seen.reg_rdata = reg_rdata;
    return OUTPUT_WORD_BITS'(seen);
  endfunction

  // Position k of a chain is loaded k shifts before the end and passes k
  // inverting flops on its way, and the bit seen at scan_out m shifts after
  // capture left position L-1-m and passed m + 1 inversions. Every step
  // starts and ends on a falling edge.
  task automatic shift(int load, int unload);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      scan_en = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length   = CHAIN_LENGTH[chain];
        int position = LONGEST - 1 - cycle;
        if (unload >= 0 && cycle < length) begin
          captured[unload * CHAINS + chain][length - 1 - cycle] = scan_out[chain] ^ ((cycle + 1) % 2);
        end
        if (load >= 0 && position < length) begin
          scan_in[chain] = state[load * CHAINS + chain][position] ^ (position % 2);
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      @(negedge clk);
    end
  endtask

  task automatic capture(int pattern);
    deposit_macros(pattern);
    scan_en = 1'b0;
    #(HALF_PERIOD - SETTLE);
    outputs[pattern] = sample_outputs();
    @(negedge clk);
    sample_macros(pattern);
  endtask

  initial begin
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    read_patterns();

    // A digit that is partly unknown is written as X and reads back wholly
    // unknown, so the bits above each chain start at 0.
    foreach (captured[index]) begin
      captured[index] = '0;
    end
    apply_inputs(0);
    $display("%0d patterns through %0d chains, longest %0d flops", PATTERNS, CHAINS, LONGEST);
    @(negedge clk);

    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      if (pattern < PATTERNS) begin
        apply_inputs(pattern);
      end
      shift(pattern < PATTERNS ? pattern : -1, pattern - 1);
      if (pattern < PATTERNS) begin
        capture(pattern);
      end
    end

    $writememh({CAPTURE_DIR, "/captured.hex"}, captured);
    $writememh({CAPTURE_DIR, "/outputs.hex"}, outputs);
    $writememh({CAPTURE_DIR, "/sram_after.hex"}, sram_after);
    $display("NETLIST CAPTURE DONE");
    $finish;
  end

endmodule
