// ===========================================================================
// xcheck_tb.sv: unknown outputs and first batches after resets
// ===========================================================================

module xcheck_tb;

  localparam realtime CORE_HALF_PERIOD = 0.3705;
  localparam realtime REG_HALF_PERIOD  = 2.0;
  localparam realtime RESET_MINIMUM    = 24.0;
  localparam int      RESET_EDGES      = 4;
  localparam int      IDLE_CYCLES      = 300;
  localparam int      ACK_LIMIT        = 20;
  localparam int      BATCH_LIMIT      = 20000;
  localparam int      REPORT_LIMIT     = 10;
  localparam int      MAX_SAMPLES      = 2560;

  localparam logic [15:0] ADDR_CONFIG  = 16'h0004;
  localparam logic [15:0] ADDR_SHIFT   = 16'h0008;
  localparam logic [15:0] ADDR_CONTROL = 16'h000C;
  localparam logic [15:0] ADDR_STATUS  = 16'h0010;
  localparam logic [15:0] ADDR_PASSES  = 16'h0018;

  localparam logic [31:0] CONFIG_RESET = 32'h0000_2A07;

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
  // Reports
  // -------------------------------------------------------------------------

  bit checking;
  int unknowns;
  int wrongs;
  int core_checks;
  int reg_checks;
  int beats_checked;

  function automatic void report(input string name, input string value);
    unknowns = unknowns + 1;
    if (unknowns <= REPORT_LIMIT) begin
      $display("UNKNOWN at %0.3f ns: %s = %s", $realtime, name, value);
    end
  endfunction

  function automatic void wrong(input string message);
    wrongs = wrongs + 1;
    if (wrongs <= REPORT_LIMIT) begin
      $display("WRONG at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Reset edge counts
  // -------------------------------------------------------------------------

  // Edges of each clock since the reset of its domain fell; the interface
  // specification gives the ports four cycles to settle into reset.
  int core_reset_edges;
  int reg_reset_edges;

  always @(posedge clk) begin
    if (!rst_n || !reg_rst_n) core_reset_edges = core_reset_edges + 1;
    else core_reset_edges = 0;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) reg_reset_edges = reg_reset_edges + 1;
    else reg_reset_edges = 0;
  end

  // -------------------------------------------------------------------------
  // Case data
  // -------------------------------------------------------------------------

  string        case_dir;
  logic [31:0]  case_words [0:4];
  logic [47:0]  case_input [0:MAX_SAMPLES-1];
  logic [47:0]  case_output [0:MAX_SAMPLES-1];
  logic [31:0]  case_config;
  logic [31:0]  case_shift;
  logic         case_overflow;
  int           case_beats;
  logic [191:0] input_beats [0:MAX_SAMPLES/4-1];
  logic [191:0] output_beats [0:MAX_SAMPLES/4-1];
  bit           flip_expected;

  function automatic int points_of(input int code);
    case (code)
      0: return 16;
      1: return 20;
      2: return 24;
      3: return 30;
      4: return 32;
      5: return 40;
      6: return 48;
      7: return 60;
      8: return 64;
      default: return 0;
    endcase
  endfunction

  // The last beat's unused input samples are zero and its unused output
  // samples read zero.
  task automatic load_case(input string name);
    int samples;
    for (int word = 0; word < 5; word++) case_words[word] = 'x;
    $readmemh({case_dir, "/", name, "_cfg.hex"}, case_words);
    samples = points_of(int'(case_words[0])) * int'(case_words[2]);
    if ($isunknown(case_words[0]) || $isunknown(case_words[2]) || samples == 0 || samples > MAX_SAMPLES) begin
      $fatal(1, "XCHECK FAIL: case %s cannot be read from %s", name, case_dir);
    end
    for (int index = 0; index < samples; index++) begin
      case_input[index]  = 'x;
      case_output[index] = 'x;
    end
    $readmemh({case_dir, "/", name, "_in.hex"}, case_input);
    $readmemh({case_dir, "/", name, "_out.hex"}, case_output);
    case_config   = {16'd0, 8'(case_words[2]), 3'd0, case_words[1][0], 4'(case_words[0])};
    case_shift    = case_words[3];
    case_overflow = case_words[4][0];
    case_beats    = (samples + 3) / 4;
    for (int beat = 0; beat < case_beats; beat++) begin
      input_beats[beat]  = '0;
      output_beats[beat] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (4 * beat + slot < samples) begin
          if ($isunknown(case_input[4 * beat + slot]) || $isunknown(case_output[4 * beat + slot])) begin
            $fatal(1, "XCHECK FAIL: case %s sample %0d unreadable", name, 4 * beat + slot);
          end
          input_beats[beat][48 * slot +: 48]  = case_input[4 * beat + slot];
          output_beats[beat][48 * slot +: 48] = case_output[4 * beat + slot];
        end
      end
    end
    if (flip_expected) output_beats[case_beats - 1][0] = ~output_beats[case_beats - 1][0];
  endtask

  // -------------------------------------------------------------------------
  // Core-side checks and stream driver
  // -------------------------------------------------------------------------

  // Inputs are driven and outputs sampled at the falling edge.
  bit    feeding;
  int    fed_beats;
  bit    expecting;
  int    sent_beats;

  always @(negedge clk) begin
    if (checking) begin
      core_checks = core_checks + 1;
      if ($isunknown(in_ready)) report("in_ready", $sformatf("%b", in_ready));
      if ($isunknown(out_valid)) report("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(out_first)) report("out_first", $sformatf("%b", out_first));
      if (out_valid === 1'b1 && $isunknown(out_data)) report("out_data", $sformatf("%h", out_data));

      if (out_valid === 1'b0 && out_data !== '0) begin
        if ($isunknown(out_data)) report("out_data", $sformatf("%h", out_data));
        else wrong($sformatf("out_data %h while out_valid is 0", out_data));
      end

      if (core_reset_edges >= RESET_EDGES && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
        wrong($sformatf("in_ready %b out_valid %b after %0d clk edges of reset", in_ready, out_valid,
                        core_reset_edges));
      end
    end

    // Output beats against the case
    if (out_valid === 1'b1) begin
      if (!expecting || sent_beats >= case_beats) begin
        wrong("output beat with no batch running");
      end else begin
        if (out_first !== (sent_beats == 0)) wrong($sformatf("out_first %b on beat %0d", out_first, sent_beats));
        if (out_data !== output_beats[sent_beats]) begin
          wrong($sformatf("beat %0d is %h, expected %h", sent_beats, out_data, output_beats[sent_beats]));
        end
        sent_beats = sent_beats + 1;
        beats_checked = beats_checked + 1;
      end
    end

    // Input beats, taken where in_ready is 1
    if (feeding && fed_beats < case_beats && rst_n && reg_rst_n) begin
      in_valid = 1'b1;
      in_first = fed_beats == 0;
      in_data  = input_beats[fed_beats];
      if (in_ready === 1'b1) fed_beats = fed_beats + 1;
    end else begin
      in_valid = 1'b0;
      in_first = 1'bx;
      in_data  = 'x;
    end
  end

  // -------------------------------------------------------------------------
  // Register-side checks and accesses
  // -------------------------------------------------------------------------

  always @(negedge reg_clk) begin
    if (checking) begin
      reg_checks = reg_checks + 1;
      if ($isunknown(reg_ack)) report("reg_ack", $sformatf("%b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report("reg_rdata", $sformatf("%h", reg_rdata));
      if (reg_ack === 1'b0 && reg_rdata !== 32'd0) begin
        if ($isunknown(reg_rdata)) report("reg_rdata", $sformatf("%h", reg_rdata));
        else wrong($sformatf("reg_rdata %h outside an acknowledge", reg_rdata));
      end
      if (reg_reset_edges >= RESET_EDGES && reg_ack !== 1'b0) begin
        wrong($sformatf("reg_ack %b after %0d reg_clk edges of reset", reg_ack, reg_reset_edges));
      end
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int wait_cycles;
    @(negedge reg_clk);
    reg_req     = 1'b1;
    reg_we      = write;
    reg_addr    = address;
    reg_wdata   = data;
    wait_cycles = 0;
    do begin
      @(negedge reg_clk);
      wait_cycles = wait_cycles + 1;
    end while (reg_ack !== 1'b1 && wait_cycles < ACK_LIMIT);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      unknowns = unknowns + 1;
      $display("NO ACKNOWLEDGE at %0.3f ns: access to %h not answered in %0d cycles", $realtime, address, ACK_LIMIT);
    end
    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_we    = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  // -------------------------------------------------------------------------
  // Batches and resets
  // -------------------------------------------------------------------------

  task automatic pulse_reset(input bit core, input bit registers, input realtime width);
    if (core) rst_n = 1'b0;
    if (registers) reg_rst_n = 1'b0;
    #(width);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    feeding   = 1'b0;
    expecting = 1'b0;
  endtask

  // Starts are refused while the register side shows the core in reset.
  task automatic wait_core_ready();
    logic [31:0] status;
    int          reads;
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      reads = reads + 1;
    end while (status[2] !== 1'b0 && reads < ACK_LIMIT);
    if (status[2] !== 1'b0) wrong($sformatf("STATUS %h: the core stays in reset", status));
  endtask

  task automatic start_case(input string name);
    load_case(name);
    wait_core_ready();
    reg_write(ADDR_CONFIG, case_config);
    reg_write(ADDR_SHIFT, case_shift);
    fed_beats  = 0;
    sent_beats = 0;
    expecting  = 1'b1;
    feeding    = 1'b1;
    reg_write(ADDR_CONTROL, 32'd1);
  endtask

  // The whole batch must come out right, and STATUS must show it done.
  task automatic finish_case(input string name);
    logic [31:0] status;
    logic [31:0] passes;
    int          cycles;
    cycles = 0;
    while (sent_beats < case_beats && cycles < BATCH_LIMIT) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    if (sent_beats < case_beats) wrong($sformatf("case %s: %0d of %0d beats out", name, sent_beats, case_beats));
    feeding   = 1'b0;
    expecting = 1'b0;
    repeat (20) @(negedge reg_clk);
    reg_read(ADDR_STATUS, status);
    if ($isunknown(status)) report("STATUS", $sformatf("%h", status));
    else if (status[0] || status[1] || status[9] || status[8] !== case_overflow || status[31:24] != status[23:16]) begin
      wrong($sformatf("case %s: STATUS %h after the batch", name, status));
    end

    // Per-pass flags, where the design has them (0x0018 reads 0 otherwise)
    reg_read(ADDR_PASSES, passes);
    if ($isunknown(passes)) report("OVERFLOW_PASS", $sformatf("%h", passes));
  endtask

  task automatic run_case(input string name);
    start_case(name);
    finish_case(name);
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  // Each reset lasts the specification's minimum unless a plusarg shortens
  // it; 0 leaves that reset out of the power-up.
  realtime     core_reset_ns;
  realtime     reg_reset_ns;
  logic [31:0] status;
  logic [31:0] value;

  initial begin
    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns)) core_reset_ns = RESET_MINIMUM;
    if (!$value$plusargs("reg_reset_ns=%f", reg_reset_ns)) reg_reset_ns = RESET_MINIMUM;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    flip_expected    = $test$plusargs("flip_expected");
    checking         = 1'b0;
    unknowns         = 0;
    wrongs           = 0;
    core_checks      = 0;
    reg_checks       = 0;
    beats_checked    = 0;
    core_reset_edges = 0;
    reg_reset_edges  = 0;
    feeding          = 1'b0;
    expecting        = 1'b0;
    fed_beats        = 0;
    sent_beats       = 0;
    case_beats       = 0;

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

    // Power-up: checks begin once both resets could have lasted their
    // minimum, then one status read
    #(RESET_MINIMUM);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(negedge reg_clk);
    reg_read(ADDR_STATUS, status);
    repeat (20) @(negedge reg_clk);
    if (unknowns != 0) begin
      $display("xcheck: %0d unknowns after power-up", unknowns);
      $fatal(1, "XCHECK FAIL");
    end

    // First batches from the unknown start; one30 has a single line, so
    // its missing odd line reads rows that were never written.
    run_case("one30");
    run_case("len16_fwd");

    // Core reset alone in the passes, at the minimum length
    start_case("len16_fwd");
    while (fed_beats < case_beats) @(negedge clk);
    repeat (40) @(negedge clk);
    #0.1;
    pulse_reset(1'b1, 1'b0, RESET_MINIMUM);
    run_case("one30");

    // Register reset alone in the load
    start_case("len20_inv");
    while (fed_beats < 5) @(negedge clk);
    #0.2;
    pulse_reset(1'b0, 1'b1, RESET_MINIMUM);
    reg_read(16'h0004, value);
    if (value !== CONFIG_RESET) wrong($sformatf("CONFIG %h after a register reset", value));
    run_case("len20_inv");

    // Both resets in the unload
    start_case("len16_fwd");
    while (sent_beats < 2) @(negedge clk);
    #0.3;
    pulse_reset(1'b1, 1'b1, RESET_MINIMUM);
    run_case("one30");
    repeat (20) @(negedge reg_clk);

    $display("xcheck: %0d core cycles and %0d register cycles checked, %0d output beats compared, %0d unknowns, %0d wrong",
             core_checks, reg_checks, beats_checked, unknowns, wrongs);
    if (unknowns != 0 || wrongs != 0 || core_checks < 1000 || reg_checks < IDLE_CYCLES || beats_checked == 0) begin
      $fatal(1, "XCHECK FAIL");
    end
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #(200us);
    $fatal(1, "XCHECK FAIL: watchdog");
  end

endmodule
