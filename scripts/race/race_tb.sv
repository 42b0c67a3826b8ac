// ===========================================================================
// race_tb.sv: done event against a core reset clear
// ===========================================================================

`timescale 1ns / 1ps

module race_tb;

  localparam realtime REG_HALF_PERIOD  = 2.0;
  localparam realtime RESET_LENGTH     = 30.0;
  localparam realtime EDGE_MARGIN      = 1.0;

  // Clear edges counted from the one at which the toggle arrives
  localparam int EDGES         = 6;
  localparam int SETTLE_EDGES  = 4;
  localparam int REPORT_LIMIT  = 8;
  localparam int PATTERNS      = 3;

  localparam logic [15:0] ADDRESS_ID            = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS        = 16'h0010;
  localparam logic [15:0] ADDRESS_DONE_COUNT    = 16'h0014;
  localparam logic [15:0] ADDRESS_OVERFLOW_PASS = 16'h0018;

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

  // Forced onto the done bus flop outputs
  logic [15:0] bus_drive;
  logic        toggle_drive;

  `include "race_nets.svh"

  // -------------------------------------------------------------------------
  // Bus values
  // -------------------------------------------------------------------------

  // Bus value bits: [7:0] done_seq, [8] done_overflow,
  // [14:9] done_pass_overflow, [15] done_frame_error. A core reset clears
  // every one of them to 0.
  localparam logic [15:0] FLAG_BITS = 16'h7F00;
  localparam logic [15:0] FRAME_BIT = 16'h8000;

  // every pass, some passes, and a framing error
  localparam logic [15:0] PATTERN_VALUE [PATTERNS] = '{16'h7FA5, 16'h2B3C, 16'h805A};
  localparam int          PATTERN_COMBOS [PATTERNS] = '{128, 128, 8};

  logic [15:0] after_level;
  logic        toggle_now;

  // A net shows its cleared level after the reset, whatever the polarity of
  // its flop, so a value bit of 1 drives the other level.
  function automatic logic [15:0] level_of(input logic [15:0] value);
    return after_level ^ value;
  endfunction

  function automatic logic [7:0] seq_of(input logic [15:0] value);
    return value[7:0];
  endfunction

  function automatic logic [5:0] passes_of(input logic [15:0] value);
    return value[14:9];
  endfunction

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  // The core period is 740 ps unless +core_period_ns gives another, such
  // as the 1.5 GHz grade's 0.6666; the reset and start-up run at it, and
  // the trials run with the core clock stopped.
  bit      core_clock_on;
  realtime core_half_period;

  initial begin
    reg_clk = 1'b0;
    forever #(REG_HALF_PERIOD) reg_clk = ~reg_clk;
  end

  initial begin
    real core_period_ns;
    if (!$value$plusargs("core_period_ns=%f", core_period_ns)) core_period_ns = 0.74;
    if (core_period_ns < 0.1 || core_period_ns > 2.0 * REG_HALF_PERIOD) begin
      $fatal(1, "RACE FAIL: core period %f ns out of range", core_period_ns);
    end
    core_half_period = core_period_ns / 2.0;
    clk = 1'b0;
    forever begin
      #(core_half_period);
      clk = core_clock_on ? ~clk : 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Register port
  // -------------------------------------------------------------------------

  int errors;

  function automatic void harness_error(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // Drive at the falling edge and hold the request through the edge at
  // which the acknowledge is sampled.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    do begin
      @(negedge reg_clk);
      waited = waited + 1;
    end while (reg_ack !== 1'b1 && waited < 20);
    if (reg_ack !== 1'b1) $fatal(1, "RACE FAIL: no acknowledge for address %h", address);
    read_data = reg_rdata;
    if ($isunknown(read_data)) $fatal(1, "RACE FAIL: address %h reads %h", address, read_data);
    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = 16'h0;
    reg_wdata = 32'h0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  task automatic clear_flags();
    logic [31:0] status;
    logic [31:0] passes;
    write(ADDRESS_STATUS, 32'h0000_0F00);
    write(ADDRESS_OVERFLOW_PASS, 32'h0000_003F);
    read(ADDRESS_STATUS, status);
    read(ADDRESS_OVERFLOW_PASS, passes);
    if (status[11:8] != 4'h0 || passes != 32'h0) begin
      harness_error($sformatf("flags not cleared: STATUS %h, OVERFLOW_PASS %h", status, passes));
    end
  endtask

  // -------------------------------------------------------------------------
  // One done event
  // -------------------------------------------------------------------------

  // The toggle and the bus change together half a cycle before the edge at
  // which the toggle arrives. The clear is partly complete at edge
  // clear_edge, where the bus shows the mix, and complete from the next
  // edge on. A negative clear_edge clears the bus before the toggle
  // arrives, and one past the last edge never clears it.
  task automatic done_event(input logic [15:0] batch, input logic [15:0] mix, input int clear_edge);
    @(negedge reg_clk);
    toggle_now = ~toggle_now;
    toggle_drive = toggle_now;
    bus_drive    = level_of(clear_edge < 0 ? 16'h0 : batch);
    for (int edge_index = 0; edge_index < EDGES + SETTLE_EDGES; edge_index++) begin
      if (edge_index == clear_edge) begin
        #(REG_HALF_PERIOD - EDGE_MARGIN);
        bus_drive = level_of(mix);
        @(posedge reg_clk);
        #(EDGE_MARGIN);
        bus_drive = level_of(16'h0);
      end
      @(negedge reg_clk);
    end
  endtask

  // -------------------------------------------------------------------------
  // Trials
  // -------------------------------------------------------------------------

  string       label;
  int          seed;
  logic [31:0] random_state;
  logic [15:0] done_count;
  int          trials;
  int          broken;
  int          edge_trials [EDGES];
  int          edge_broken [EDGES];
  int          edge_from_mix [EDGES];

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic read_event(output logic [31:0] status, output logic [31:0] passes);
    logic [31:0] count;
    read(ADDRESS_STATUS, status);
    read(ADDRESS_OVERFLOW_PASS, passes);
    read(ADDRESS_DONE_COUNT, count);
    done_count = done_count + 16'd1;
    if (count !== {16'h0, done_count}) begin
      harness_error($sformatf("DONE_COUNT %0d, expected %0d", count, done_count));
      done_count = count[15:0];
    end
    if (status[2:0] != 3'b000 || status[11:10] != 2'b00) begin
      harness_error($sformatf("STATUS %h: state or flags set that no done event sets", status));
    end
    if (passes[31:6] != 26'h0) harness_error($sformatf("OVERFLOW_PASS %h has bits above 5", passes));
  endtask

  // Events without a partial clear, whose outcome is exact in every
  // release: they show that the forced nets reach the register side with
  // the polarity taken from the reset.
  task automatic calibrate(input int pattern);
    logic [15:0] batch;
    logic [31:0] status;
    logic [31:0] passes;
    batch = PATTERN_VALUE[pattern];

    done_event(batch, batch, EDGES + SETTLE_EDGES);
    read_event(status, passes);
    if (status[31:24] !== seq_of(batch) || status[9:8] !== {batch[15], |passes_of(batch)}
        || passes[5:0] !== passes_of(batch)) begin
      harness_error($sformatf("pattern %0d without a clear: STATUS %h, OVERFLOW_PASS %h, batch %h",
                              pattern, status, passes, batch));
    end
    bus_drive = level_of(16'h0);
    clear_flags();

    done_event(batch, 16'h0, -1);
    read_event(status, passes);
    if (status[31:24] !== 8'h0 || status[9:8] !== 2'b00 || passes !== 32'h0) begin
      harness_error($sformatf("pattern %0d cleared before the toggle: STATUS %h, OVERFLOW_PASS %h",
                              pattern, status, passes));
    end
    clear_flags();
  endtask

  task automatic trial(input int pattern, input int combo, input int clear_edge);
    logic [15:0] batch;
    logic [15:0] take;
    logic [15:0] mix;
    logic [31:0] status;
    logic [31:0] passes;
    logic [7:0]  seq_taken;
    bit          overflow;
    bit          frame_error;
    bit          seq_seen;
    bit          frame_seen;
    batch = PATTERN_VALUE[pattern];

    // Overflow and pass bits take every combination, the sequence number
    // and the framing error a random one.
    take = random32();
    if (PATTERN_COMBOS[pattern] == 128) begin
      take[14:8] = combo[6:0];
    end else begin
      take[15] = combo[0];
    end
    mix = batch & take;

    done_event(batch, mix, clear_edge);
    read_event(status, passes);
    trials++;
    edge_trials[clear_edge]++;

    overflow    = status[8];
    frame_error = status[9];
    seq_taken   = status[31:24];

    // the interface rule
    if (overflow != (passes[5:0] != 6'h0)) begin
      broken++;
      edge_broken[clear_edge]++;
      if (broken <= REPORT_LIMIT) begin
        $display("RULE BROKEN pattern %0d edge +%0d, flags on the bus at the clear %h: OVERFLOW %b, OVERFLOW_PASS %h",
                 pattern, clear_edge, mix & (FLAG_BITS | FRAME_BIT), overflow, passes[5:0]);
      end
    end
    if (passes[5:0] == passes_of(mix) && passes_of(mix) != passes_of(batch) && passes_of(mix) != 6'h0) begin
      edge_from_mix[clear_edge]++;
    end

    // only values that the bus held at an edge
    seq_seen   = seq_taken == seq_of(mix) || seq_taken == 8'h0 || (clear_edge > 0 && seq_taken == seq_of(batch));
    frame_seen = (mix[15] || (clear_edge > 0 && batch[15])) || !frame_error;
    if (!seq_seen) begin
      harness_error($sformatf("pattern %0d edge +%0d: DONE_SEQ %h was never on the bus (batch %h, mix %h)",
                              pattern, clear_edge, seq_taken, seq_of(batch), seq_of(mix)));
    end
    if (!frame_seen) begin
      harness_error($sformatf("pattern %0d edge +%0d: FRAME_ERROR set, the bus never showed it", pattern, clear_edge));
    end
    if ((passes[5:0] & ~passes_of(batch)) != 6'h0) begin
      harness_error($sformatf("pattern %0d edge +%0d: OVERFLOW_PASS %h, the batch set %h",
                              pattern, clear_edge, passes[5:0], passes_of(batch)));
    end

    clear_flags();
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    int          waited;

    errors = 0;
    trials = 0;
    broken = 0;
    if (!$value$plusargs("label=%s", label)) label = "netlist";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ seed;
    foreach (edge_trials[index]) begin
      edge_trials[index]   = 0;
      edge_broken[index]   = 0;
      edge_from_mix[index] = 0;
    end

    core_clock_on = 1'b1;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    in_valid  = 1'b0;
    in_first  = 1'b0;
    in_data   = '0;
    out_ready = 1'b1;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = 16'h0;
    reg_wdata = 32'h0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;

    // both resets, released together
    #(RESET_LENGTH);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (12) @(negedge reg_clk);
    read(ADDRESS_ID, value);
    $display("race %s: ID %h, clk period %.4f ns, reg_clk period %.1f ns, %.2f clk cycles to a reg_clk cycle",
             label, value, 2.0 * core_half_period, 2.0 * REG_HALF_PERIOD, REG_HALF_PERIOD / core_half_period);
    waited = 0;
    do begin
      read(ADDRESS_STATUS, value);
      waited = waited + 1;
    end while (value[2] && waited < 20);
    if (value[2]) $fatal(1, "RACE FAIL: the core stays in reset");

    // The core clock stops, so the bench alone moves the done bus.
    core_clock_on = 1'b0;
    repeat (2) @(negedge reg_clk);
    after_level = bus_levels();
    toggle_now  = toggle_level();
    if ($isunknown(after_level & BUS_PRESENT) || $isunknown(toggle_now)) begin
      $fatal(1, "RACE FAIL: done bus levels %b, toggle %b after the reset", after_level, toggle_now);
    end
    after_level = after_level & BUS_PRESENT;
    $display("race %s: done bus levels after the core reset %b, toggle %b", label, after_level, toggle_now);
    bus_drive    = level_of(16'h0);
    toggle_drive = toggle_now;
    force_done_nets();
    clear_flags();
    read(ADDRESS_DONE_COUNT, value);
    done_count = value[15:0];

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      calibrate(pattern);
    end
    if (errors != 0) $fatal(1, "RACE FAIL: the bench does not reach the register side, %0d errors", errors);

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      for (int clear_edge = 0; clear_edge < EDGES; clear_edge++) begin
        for (int combo = 0; combo < PATTERN_COMBOS[pattern]; combo++) begin
          trial(pattern, combo, clear_edge);
        end
      end
    end

    $display("edge  trials  broke  partial pass bits taken");
    for (int clear_edge = 0; clear_edge < EDGES; clear_edge++) begin
      $display("+%0d    %6d  %5d  %6d", clear_edge, edge_trials[clear_edge], edge_broken[clear_edge],
               edge_from_mix[clear_edge]);
    end
    $display("race %s: %0d trials, %0d broke the rule, %0d other errors", label, trials, broken, errors);
    if (broken != 0 || errors != 0) $fatal(1, "RACE FAIL");
    $display("RACE PASS");
    $finish;
  end

  initial begin
    #(2ms);
    $fatal(1, "RACE FAIL: watchdog");
  end

endmodule
