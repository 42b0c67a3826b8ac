// ===========================================================================
// reset_sync_tb.sv: reset synchronizer and two-flop synchronizer testbench
// ===========================================================================

module reset_sync_tb;

  localparam realtime HALF_PERIOD = 2.0;

  logic clk;
  logic arst_n;
  logic test_mode;
  logic rst;
  logic sync_rst;
  logic d;
  logic q;

  reset_sync u_reset (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  sync_2ff u_sync (
    .clk (clk),
    .rst (sync_rst),
    .d   (d),
    .q   (q)
  );

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  // -------------------------------------------------------------------------
  // Random numbers and error count
  // -------------------------------------------------------------------------

  logic [31:0] random_state;
  int          errors;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] value;
    value = random32();
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // a point inside the cycle, clear of both edges
  task automatic inside_cycle();
    @(posedge clk);
    #(0.2 + random_range(0, 3600) * 0.001);
  endtask

  // rst just after each of the next edges
  task automatic expect_after_edges(input logic [7:0] expected, input int count, input string what);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #0.1;
      if (rst !== expected[i]) fail($sformatf("%s: rst %b after edge %0d", what, rst, i + 1));
    end
  endtask

  // -------------------------------------------------------------------------
  // Reset synchronizer
  // -------------------------------------------------------------------------

  // Assertion reaches rst at the second edge, release at the fourth.
  task automatic test_assert_release();
    repeat (20) begin
      inside_cycle();
      arst_n = 1'b0;
      expect_after_edges(8'b0000_0010, 2, "assert");
      repeat (random_range(0, 5)) @(posedge clk);
      inside_cycle();
      arst_n = 1'b1;
      expect_after_edges(8'b0000_0111, 4, "release");
      expect_after_edges(8'b0000_0000, 3, "released");
    end
  endtask

  // A pulse shorter than a cycle still gives two cycles of reset.
  task automatic test_short_pulse();
    repeat (10) begin
      inside_cycle();
      arst_n = 1'b0;
      #0.1;
      arst_n = 1'b1;
      expect_after_edges(8'b0000_0110, 5, "short pulse");
    end
  endtask

  // Test mode holds the synchronizer released whatever the reset input does.
  task automatic test_mode_hold();
    inside_cycle();
    arst_n = 1'b0;
    expect_after_edges(8'b0000_0010, 2, "assert before test mode");
    inside_cycle();
    test_mode = 1'b1;
    expect_after_edges(8'b0000_0111, 4, "test mode releases");
    repeat (40) begin
      inside_cycle();
      arst_n = random32() & 1;
      #0.1;
      if (rst !== 1'b0) fail("rst asserted in test mode");
    end
    arst_n = 1'b0;
    inside_cycle();
    test_mode = 1'b0;
    expect_after_edges(8'b0000_0010, 2, "assert after test mode");
    inside_cycle();
    arst_n = 1'b1;
    expect_after_edges(8'b0000_0111, 4, "release after test mode");
  endtask

  // -------------------------------------------------------------------------
  // Two-flop synchronizer
  // -------------------------------------------------------------------------

  logic d_last;
  logic d_before;

  task automatic test_sync();
    sync_rst = 1'b1;
    d = 1'b1;
    @(posedge clk);
    #0.1;
    if (q !== 1'b0) fail("q not cleared by rst");
    sync_rst = 1'b0;
    @(posedge clk);
    #0.1;
    if (q !== 1'b0) fail("first stage not cleared by rst");
    repeat (200) begin
      inside_cycle();
      if (random_range(0, 2) == 0) d = ~d;
      if (random_range(0, 60) == 0) begin
        sync_rst = 1'b1;
        @(posedge clk);
        #0.1;
        if (q !== 1'b0) fail("q not cleared by rst");
        sync_rst = 1'b0;
        @(posedge clk);
        #0.1;
        if (q !== 1'b0) fail("first stage not cleared by rst");
      end
    end
  endtask

  // q follows d by exactly two edges outside of rst
  always @(posedge clk) begin
    if (!sync_rst && d_before !== 1'bx) begin
      #0.1;
      if (q !== d_before && !sync_rst) fail($sformatf("q %b, d two edges earlier %b", q, d_before));
    end
  end

  always @(posedge clk) begin
    if (sync_rst) begin
      d_last   <= 1'b0;
      d_before <= 1'b0;
    end else begin
      d_last   <= d;
      d_before <= d_last;
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  int seed;

  initial begin
    errors    = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ seed;
    void'(random32());
    d_last    = 1'bx;
    d_before  = 1'bx;
    sync_rst  = 1'b0;
    d         = 1'b0;
    test_mode = 1'b0;

    // From an unknown start the held reset gives a known rst. A two-state
    // simulator sees no falling edge at time zero, so one edge is spared.
    arst_n = 1'b0;
    #0.5;
    repeat (2) @(posedge clk);
    expect_after_edges(8'b0000_0001, 1, "power-up");
    inside_cycle();
    arst_n = 1'b1;
    expect_after_edges(8'b0000_0111, 4, "power-up release");

    test_assert_release();
    test_short_pulse();
    test_mode_hold();
    test_sync();

    $display("reset_sync_tb seed %0d: %0d errors", seed, errors);
    if (errors != 0) begin
      $fatal(1, "TEST FAIL");
    end
    $display("TEST PASS");
    $finish;
  end

  initial begin
    #(1ms);
    $fatal(1, "TEST FAIL: watchdog");
  end

endmodule
