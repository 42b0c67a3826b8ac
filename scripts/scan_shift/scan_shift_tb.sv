// ===========================================================================
// scan_shift_tb.sv: pattern shift through every scan chain
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int      CHAINS        = 16;
  localparam realtime HALF_PERIOD   = 5.0;
  localparam int      COMPARE_BITS  = 256;
  localparam int      REPORT_LIMIT  = 4;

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
  // Shift mode
  // -------------------------------------------------------------------------

  // The tester runs both clocks in phase at 100 MHz.
  initial begin
    clk     = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk     = ~clk;
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    scan_en   = 1'b1;
    test_mode = 1'b1;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    scan_in   = '0;
    in_valid  = 1'b0;
    in_first  = 1'b0;
    in_data   = '0;
    out_ready = 1'b0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // -------------------------------------------------------------------------
  // Chain plan
  // -------------------------------------------------------------------------

  int chain_count;
  int chain_length  [CHAINS];
  int chain_inverts [CHAINS];
  int longest;

  task automatic read_plan();
    if (!$value$plusargs("chains=%d", chain_count)) begin
      $fatal(1, "no chain plan given (+chains)");
    end
    if (chain_count != CHAINS) begin
      $fatal(1, "the plan has %0d chains, the block has %0d scan ports", chain_count, CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inverts=%%d", chain), chain_inverts[chain])) begin
        $fatal(1, "the plan gives no length or inversion for chain %0d", chain);
      end
      if (chain_length[chain] < 1) begin
        $fatal(1, "chain %0d has length %0d in the plan", chain, chain_length[chain]);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------

  // sent[c][n] is driven after falling edge n, and seen[c][n] is sampled
  // just before it, so a chain of L flops gives seen[n] = sent[n - L],
  // inverted once per flop.
  bit   sent [CHAINS][$];
  logic seen [CHAINS][$];

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic shift(int cycles);
    logic [31:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        state[chain] = next_state(state[chain]);
        sent[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  function automatic int mismatches(int chain, int delay, bit inverts, int first, int count);
    int found = 0;
    for (int n = first; n < first + count; n++) begin
      if (seen[chain][n] !== (sent[chain][n - delay] ^ inverts)) begin
        found++;
      end
    end
    return found;
  endfunction

  // The delay and inversion that the chain really shows, if any fits
  function automatic string measured(int chain, int cycles);
    for (int delay = 1; delay + COMPARE_BITS <= cycles; delay++) begin
      for (int inverts = 0; inverts < 2; inverts++) begin
        if (mismatches(chain, delay, inverts[0], delay, COMPARE_BITS) == 0) begin
          return $sformatf("it shifts as a chain of %0d flops with inversion %0d", delay, inverts);
        end
      end
    end
    return $sformatf("no chain of 1 to %0d flops fits its output", cycles - COMPARE_BITS);
  endfunction

  function automatic bit check_chain(int chain, int cycles);
    int length  = chain_length[chain];
    int differ  = mismatches(chain, length, chain_inverts[chain][0], length, COMPARE_BITS);
    int unknown = 0;
    for (int n = length; n < length + COMPARE_BITS; n++) begin
      if ($isunknown(seen[chain][n])) begin
        unknown++;
      end
    end
    if (differ == 0) begin
      $display("chain %2d  length %4d  inversion %0d  %0d bits  ok", chain, length,
               chain_inverts[chain], COMPARE_BITS);
      return 1'b1;
    end
    $error("chain %0d: %0d of %0d bits differ (%0d unknown) for length %0d and inversion %0d; %s",
           chain, differ, COMPARE_BITS, unknown, length, chain_inverts[chain], measured(chain, cycles));
    for (int n = length, shown = 0; n < length + COMPARE_BITS && shown < REPORT_LIMIT; n++) begin
      if (seen[chain][n] !== (sent[chain][n - length] ^ chain_inverts[chain][0])) begin
        $display("  cycle %0d: scan_out[%0d] = %b, expected %b", n, chain, seen[chain][n],
                 sent[chain][n - length] ^ chain_inverts[chain][0]);
        shown++;
      end
    end
    return 1'b0;
  endfunction

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  initial begin
    int cycles;
    int failed;

    read_plan();
    cycles = longest + COMPARE_BITS;
    $display("shifting %0d cycles through %0d chains, longest %0d flops", cycles, CHAINS, longest);
    shift(cycles);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!check_chain(chain, cycles)) begin
        failed++;
      end
    end

    if (failed > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
