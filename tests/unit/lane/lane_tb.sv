// ===========================================================================
// lane_tb.sv: cycle-by-cycle stimulus and response for fft_lane
// ===========================================================================

module lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIMULUS_BITS = 252;
  localparam int DEPTH         = 65536;

  logic                     clk;
  logic                     rst;
  logic                     scan_en;
  logic                     v2;
  logic                     v3;
  logic                     v5;
  logic [4:0]               twiddle;
  logic [1:0]               shift;
  logic                     flag_en;
  logic [47:0]              x       [5];
  logic [47:0]              y       [5];
  logic                     out_valid;
  logic                     overflow;
  logic [STIMULUS_BITS-1:0] stimulus [DEPTH];
  string                    stimulus_file;
  string                    response_file;
  string                    trace_file;
  int                       cycles;
  int                       response;

  fft_lane dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .v2        (v2),
    .v3        (v3),
    .v5        (v5),
    .twiddle   (twiddle),
    .shift     (shift),
    .flag_en   (flag_en),
    .x0        (x[0]),
    .x1        (x[1]),
    .x2        (x[2]),
    .x3        (x[3]),
    .x4        (x[4]),
    .y0        (y[0]),
    .y1        (y[1]),
    .y2        (y[2]),
    .y3        (y[3]),
    .y4        (y[4]),
    .out_valid (out_valid),
    .overflow  (overflow)
  );

  // Clock, period 2 ns
  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Stimulus is applied and the response recorded at each falling edge.
  // Line n of the response shows the outputs in cycle n, and line n of the
  // stimulus is captured at the rising edge that ends cycle n.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file))
      $fatal(1, "no +stimulus= file");
    if (!$value$plusargs("response=%s", response_file))
      $fatal(1, "no +response= file");
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no +cycles= count");
    if ($value$plusargs("trace=%s", trace_file)) begin
      $dumpfile(trace_file);
      $dumpvars(0, dut);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "cannot open %s", response_file);
    scan_en = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fwrite(response, "%b %b %h %h %h %h %h\n", out_valid, overflow, y[0], y[1], y[2], y[3], y[4]);
      {rst, v2, v3, v5, twiddle, shift, flag_en, x[0], x[1], x[2], x[3], x[4]} = stimulus[cycle];
    end
    $fclose(response);
    $finish;
  end

endmodule
