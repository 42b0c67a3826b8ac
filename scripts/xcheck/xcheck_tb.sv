// ===========================================================================
// xcheck_tb.sv: unknown control outputs after reset
// ===========================================================================

module xcheck_tb;

  localparam realtime CORE_HALF_PERIOD = 0.3705;
  localparam realtime REG_HALF_PERIOD  = 2.0;
  localparam realtime RESET_MINIMUM    = 24.0;
  localparam int      IDLE_CYCLES      = 300;
  localparam int      ACK_LIMIT        = 20;
  localparam int      REPORT_LIMIT     = 10;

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
  // Clocks, both running from time zero
  // -------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CORE_HALF_PERIOD) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(REG_HALF_PERIOD) reg_clk = ~reg_clk;
  end

  // -------------------------------------------------------------------------
  // Checks at the falling edge of each clock
  // -------------------------------------------------------------------------

  bit checking;
  int unknowns;
  int core_checks;
  int reg_checks;

  function automatic void report(input string name, input string value);
    unknowns = unknowns + 1;
    if (unknowns <= REPORT_LIMIT) begin
      $display("UNKNOWN at %0.3f ns: %s = %s", $realtime, name, value);
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      core_checks = core_checks + 1;
      if ($isunknown(in_ready)) report("in_ready", $sformatf("%b", in_ready));
      if ($isunknown(out_valid)) report("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(out_first)) report("out_first", $sformatf("%b", out_first));
      if (out_valid === 1'b1 && $isunknown(out_data)) report("out_data", $sformatf("%h", out_data));
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      reg_checks = reg_checks + 1;
      if ($isunknown(reg_ack)) report("reg_ack", $sformatf("%b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report("reg_rdata", $sformatf("%h", reg_rdata));
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  // Each reset lasts the specification's minimum unless a plusarg shortens
  // it; 0 leaves that reset out.
  realtime     core_reset_ns;
  realtime     reg_reset_ns;
  int          wait_cycles;
  logic [31:0] status;

  initial begin
    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns)) core_reset_ns = RESET_MINIMUM;
    if (!$value$plusargs("reg_reset_ns=%f", reg_reset_ns)) reg_reset_ns = RESET_MINIMUM;
    checking    = 1'b0;
    unknowns    = 0;
    core_checks = 0;
    reg_checks  = 0;

    // idle inputs: no transfer requested, data unknown
    in_valid  = 1'b0;
    in_first  = 1'bx;
    in_data   = 'x;
    out_ready = 1'b1;
    reg_req   = 1'b0;
    reg_we    = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 'x;
    rst_n     = core_reset_ns > 0.0 ? 1'b0 : 1'b1;
    reg_rst_n = reg_reset_ns > 0.0 ? 1'b0 : 1'b1;

    fork
      begin
        #(core_reset_ns);
        rst_n = 1'b1;
      end
      begin
        #(reg_reset_ns);
        reg_rst_n = 1'b1;
      end
    join_none

    // checks begin once both resets could have lasted their minimum
    #(RESET_MINIMUM);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(negedge reg_clk);

    // one status read
    reg_req     = 1'b1;
    reg_we      = 1'b0;
    reg_addr    = 16'h0010;
    reg_wdata   = 32'h0;
    wait_cycles = 0;
    do begin
      @(negedge reg_clk);
      wait_cycles = wait_cycles + 1;
    end while (reg_ack !== 1'b1 && wait_cycles < ACK_LIMIT);
    status = reg_rdata;
    if (reg_ack !== 1'b1) begin
      unknowns = unknowns + 1;
      $display("NO ACKNOWLEDGE at %0.3f ns: STATUS read not answered in %0d cycles", $realtime, ACK_LIMIT);
    end
    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_we    = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
    repeat (20) @(negedge reg_clk);

    $display("xcheck: %0d core cycles and %0d register cycles checked, STATUS %h, %0d unknowns", core_checks,
             reg_checks, status, unknowns);
    if (unknowns != 0 || core_checks < 1000 || reg_checks < IDLE_CYCLES) begin
      $fatal(1, "XCHECK FAIL");
    end
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #(100us);
    $fatal(1, "XCHECK FAIL: watchdog");
  end

endmodule
