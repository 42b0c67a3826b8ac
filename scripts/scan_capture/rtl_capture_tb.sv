// ===========================================================================
// rtl_capture_tb.sv: RTL next state from the scan patterns
// ===========================================================================

`timescale 1ns / 1ps

// A register bit is written and read through a vector of the register's
// full width, because a bit of a packed array or an enumeration has no name
// of its own. Its place in that vector counts from the right end of the
// range, which covers ranges such as [8:5].
`define CAPTURE_POSITION(path, index) (((index) - $right(path)) * $increment(path))

`define CAPTURE_DEPOSIT(path, index, value) \
  begin \
    logic [$bits(path)-1:0] word; \
    word = path; \
    word[`CAPTURE_POSITION(path, index)] = value; \
    path = type(path)'(word); \
  end

`define CAPTURE_SAMPLE(path, index) (($bits(path))'(path) >> `CAPTURE_POSITION(path, index))

module rtl_capture_tb;

  import capture_pkg::*;

  `include "capture_params.svh"

  localparam realtime HALF_PERIOD = 5.0;
  localparam realtime SETTLE      = 1.0;
  localparam int      SHOW_LIMIT  = 200;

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
  // Patterns, netlist results and register access
  // -------------------------------------------------------------------------

  logic flop_state [];
  logic flop_next  [];

  logic [STATE_BITS-1:0]       state      [PATTERNS * CHAINS];
  logic [INPUT_WORD_BITS-1:0]  inputs     [PATTERNS];
  logic [WORD_BITS-1:0]        sram_words [PATTERNS * MACROS * WORDS];
  logic [WORD_BITS-1:0]        sram_read  [PATTERNS * MACROS];

  logic [STATE_BITS-1:0]       captured   [PATTERNS * CHAINS];
  logic [OUTPUT_WORD_BITS-1:0] outputs    [PATTERNS];
  logic [WORD_BITS-1:0]        netlist_after [PATTERNS * MACROS * (WORDS + 1)];
  logic [WORD_BITS-1:0]        sram_after [PATTERNS * MACROS * (WORDS + 1)];
  logic [STATE_BITS-1:0]       rtl_next   [PATTERNS * CHAINS];

  `include "rtl_access.svh"

  task automatic read_patterns();
    state[PATTERNS * CHAINS - 1]                          = 'x;
    inputs[PATTERNS - 1]                                  = 'x;
    sram_words[PATTERNS * MACROS * WORDS - 1]             = 'x;
    sram_read[PATTERNS * MACROS - 1]                      = 'x;
    captured[PATTERNS * CHAINS - 1]                       = 'x;
    outputs[PATTERNS - 1]                                 = 'x;
    netlist_after[PATTERNS * MACROS * (WORDS + 1) - 1]    = 'x;
    $readmemh({CAPTURE_DIR, "/state.hex"}, state);
    $readmemh({CAPTURE_DIR, "/inputs.hex"}, inputs);
    $readmemh({CAPTURE_DIR, "/sram_words.hex"}, sram_words);
    $readmemh({CAPTURE_DIR, "/sram_read.hex"}, sram_read);
    $readmemh({CAPTURE_DIR, "/captured.hex"}, captured);
    $readmemh({CAPTURE_DIR, "/outputs.hex"}, outputs);
    $readmemh({CAPTURE_DIR, "/sram_after.hex"}, netlist_after);
    if ($isunknown(state[PATTERNS * CHAINS - 1]) || $isunknown(inputs[PATTERNS - 1]) ||
        $isunknown(sram_words[PATTERNS * MACROS * WORDS - 1]) || $isunknown(sram_read[PATTERNS * MACROS - 1])) begin
      $fatal(1, "pattern files in %s are missing or short", CAPTURE_DIR);
    end
    if ($isunknown(outputs[PATTERNS - 1][$bits(outputs_t)-1:0]) ||
        $isunknown(netlist_after[PATTERNS * MACROS * (WORDS + 1) - 1])) begin
      $fatal(1, "netlist results in %s are missing, short or unknown at the end", CAPTURE_DIR);
    end
  endtask

  // -------------------------------------------------------------------------
  // Capture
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

  // The chain state of the pattern goes into the registers while both clocks
  // are low and scan_en is still 1, as at the end of a load. Then scan_en
  // falls, the clock gates take their enables, and both clocks rise once.
  task automatic capture(int pattern, output outputs_t seen);
    scan_en = 1'b1;
    apply_inputs(pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        flop_state[CHAIN_OFFSET[chain] + position] = state[pattern * CHAINS + chain][position];
      end
    end
    deposit_registers();
    deposit_macros(pattern);
    #(SETTLE);
    scan_en = 1'b0;
    #(HALF_PERIOD - 2 * SETTLE);
    seen.in_ready  = in_ready;
    seen.out_valid = out_valid;
    seen.out_first = out_first;
    seen.out_data  = out_data;
    seen.reg_ack   = reg_ack;
    seen.reg_rdata = reg_rdata;
    #(SETTLE);
    clk     = 1'b1;
    reg_clk = 1'b1;
    #(HALF_PERIOD);
    sample_registers();
    sample_macros(pattern);
    clk     = 1'b0;
    reg_clk = 1'b0;
    #(HALF_PERIOD);
  endtask

  // -------------------------------------------------------------------------
  // Comparison
  // -------------------------------------------------------------------------

  int mismatches;
  int compared_flops;
  int compared_ports;
  int compared_words;
  int changed_flops;
  int changed_reads;
  int changed_words;

  function automatic void report(string line);
    mismatches++;
    if (mismatches <= SHOW_LIMIT) begin
      $display("MISMATCH %s", line);
    end
  endfunction

  function automatic void compare_flops(int pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        int   index   = CHAIN_OFFSET[chain] + position;
        logic netlist = captured[pattern * CHAINS + chain][position];
        rtl_next[pattern * CHAINS + chain][position] = flop_next[index];
        compared_flops++;
        if (flop_next[index] !== flop_state[index]) begin
          changed_flops++;
        end
        if (netlist !== flop_next[index]) begin
          report($sformatf("flop %0d %0d %b %b", pattern, index, netlist, flop_next[index]));
        end
      end
    end
  endfunction

  function automatic void compare_port(int pattern, string name, logic [191:0] netlist, logic [191:0] rtl, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      compared_ports++;
      if (netlist[bit_index] !== rtl[bit_index]) begin
        report($sformatf("port %0d %s[%0d] %b %b", pattern, name, bit_index, netlist[bit_index], rtl[bit_index]));
      end
    end
  endfunction

  function automatic void compare_ports(int pattern, outputs_t rtl);
    outputs_t netlist = outputs_t'(outputs[pattern][$bits(outputs_t)-1:0]);
    compare_port(pattern, "in_ready",  192'(netlist.in_ready),  192'(rtl.in_ready),  1);
    compare_port(pattern, "out_valid", 192'(netlist.out_valid), 192'(rtl.out_valid), 1);
    compare_port(pattern, "out_first", 192'(netlist.out_first), 192'(rtl.out_first), 1);
    compare_port(pattern, "out_data",  netlist.out_data,        rtl.out_data,        192);
    compare_port(pattern, "reg_ack",   192'(netlist.reg_ack),   192'(rtl.reg_ack),   1);
    compare_port(pattern, "reg_rdata", 192'(netlist.reg_rdata), 192'(rtl.reg_rdata), 32);
  endfunction

  // Word -1 of a macro is its read-data register.
  function automatic void compare_macros(int pattern);
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int word = -1; word < WORDS; word++) begin
        int index = (pattern * MACROS + macro) * (WORDS + 1) + word + 1;
        compared_words++;
        if (word < 0 && sram_after[index] !== sram_read[pattern * MACROS + macro]) begin
          changed_reads++;
        end
        if (word >= 0 && sram_after[index] !== sram_words[(pattern * MACROS + macro) * WORDS + word]) begin
          changed_words++;
        end
        if (netlist_after[index] !== sram_after[index]) begin
          report($sformatf("sram %0d %0d %0d %h %h", pattern, macro, word, netlist_after[index], sram_after[index]));
        end
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  initial begin
    outputs_t seen;

    clk        = 1'b0;
    reg_clk    = 1'b0;
    scan_en    = 1'b1;
    test_mode  = 1'b1;
    scan_in    = '0;
    flop_state = new[FLOPS];
    flop_next  = new[FLOPS];
    read_patterns();

    // A digit that is partly unknown is written as X and reads back wholly
    // unknown, so the bits above each chain start at 0.
    foreach (rtl_next[index]) begin
      rtl_next[index] = '0;
    end

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      capture(pattern, seen);
      compare_flops(pattern);
      compare_ports(pattern, seen);
      compare_macros(pattern);
    end

    $display("COMPARED %0d patterns %0d flop bits %0d port bits %0d SRAM words %0d mismatches",
             PATTERNS, compared_flops, compared_ports, compared_words, mismatches);
    $display("CHANGED %0d flop bits %0d SRAM reads %0d SRAM writes", changed_flops, changed_reads, changed_words);
    $writememh({CAPTURE_DIR, "/rtl_next.hex"}, rtl_next);
    $display("RTL CAPTURE DONE");
    $finish;
  end

endmodule
