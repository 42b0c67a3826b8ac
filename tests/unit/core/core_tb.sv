// ===========================================================================
// core_tb.sv: smoke test of the engine on the case vectors
// ===========================================================================

`timescale 1ps/1ps

module core_tb #(
  parameter int LANES = 2
);

  localparam int MAX_CASES   = 40;
  localparam int MAX_SAMPLES = 2560;
  localparam int CLK_HALF    = 370;
  localparam int REG_HALF    = 2000;

  localparam logic [15:0] ADDRESS_CONFIG  = 16'h0004;
  localparam logic [15:0] ADDRESS_SHIFT   = 16'h0008;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h000C;
  localparam logic [15:0] ADDRESS_STATUS  = 16'h0010;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------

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
  logic [15:0]  scan_out;

  fft_engine #(
    .LANES (LANES)
  ) dut (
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
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'b0),
    .scan_out  (scan_out)
  );

  // -------------------------------------------------------------------------
  // Clocks and run options
  // -------------------------------------------------------------------------

  initial clk = 1'b0;
  always #(CLK_HALF) clk = ~clk;

  initial reg_clk = 1'b0;
  always #(REG_HALF) reg_clk = ~reg_clk;

  longint cycle;
  int     errors;
  bit     stall;
  bit     early;
  int     seed;
  int     frame_case;
  longint reset_cycle;
  bit     register_reset;
  bit     resetting;
  bit     outputs_checked;
  bit     resync;
  int     resync_case;
  int     word_epoch;
  longint epoch_cycle;

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // -------------------------------------------------------------------------
  // Cases
  // -------------------------------------------------------------------------

  int          case_count;
  string       case_name   [MAX_CASES];
  logic [31:0] case_config [MAX_CASES][5];
  logic [47:0] case_input  [MAX_CASES][MAX_SAMPLES];
  logic [47:0] case_output [MAX_CASES][MAX_SAMPLES];
  int          case_samples[MAX_CASES];
  longint      first_in_cycle [MAX_CASES];
  longint      last_out_cycle [MAX_CASES];
  int          case_errors [MAX_CASES];
  bit          case_aborted[MAX_CASES];

  function automatic int points_of(input int code);
    int table_points [9] = '{16, 20, 24, 30, 32, 40, 48, 60, 64};
    return table_points[code];
  endfunction

  task automatic read_case(input int index, input string name);
    logic [31:0] config_words [5];
    $readmemh({"tests/cases/", name, "_cfg.hex"}, config_words);
    for (int w = 0; w < 5; w++) begin
      case_config[index][w] = config_words[w];
    end
    case_samples[index] = points_of(int'(config_words[0])) * int'(config_words[2]);
    begin
      logic [47:0] words [MAX_SAMPLES];
      $readmemh({"tests/cases/", name, "_in.hex"}, words, 0, case_samples[index] - 1);
      for (int n = 0; n < case_samples[index]; n++) case_input[index][n] = words[n];
      $readmemh({"tests/cases/", name, "_out.hex"}, words, 0, case_samples[index] - 1);
      for (int n = 0; n < case_samples[index]; n++) case_output[index][n] = words[n];
    end
    case_name[index] = name;
  endtask

  initial begin
    string list;
    string name;
    errors = 0;
    stall  = $test$plusargs("stall");
    early  = $test$plusargs("early");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frame=%d", frame_case)) frame_case = -1;
    if (!$value$plusargs("reset=%d", reset_cycle)) reset_cycle = 0;
    register_reset = $test$plusargs("register_reset");
    resetting      = 1'b0;
    resync         = 1'b0;
    word_epoch     = 0;
    epoch_cycle    = 0;
    void'($urandom(seed));
    if (!$value$plusargs("cases=%s", list)) begin
      $display("core_tb: no +cases= list");
      $fatal(1);
    end
    case_count = 0;
    name = "";
    for (int c = 0; c <= list.len(); c++) begin
      if (c == list.len() || list.getc(c) == ",") begin
        read_case(case_count, name);
        case_count++;
        name = "";
      end else begin
        name = {name, string'(list.getc(c))};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Register port
  // -------------------------------------------------------------------------

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_value);
    @(posedge reg_clk);
    #1;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    forever begin
      @(posedge reg_clk);
      #1;
      if (reg_ack) break;
    end
    read_value = reg_rdata;
    reg_req    = 1'b0;
  endtask

  logic [31:0] status;

  task automatic start_case(input int index);
    logic [31:0] unused;
    logic [31:0] config_word;
    config_word = {16'b0, case_config[index][2][7:0], 3'b0, case_config[index][1][0], case_config[index][0][3:0]};
    reg_access(1'b1, ADDRESS_CONFIG, config_word, unused);
    reg_access(1'b1, ADDRESS_SHIFT, case_config[index][3], unused);
    reg_access(1'b1, ADDRESS_CONTROL, 32'h1, unused);
    reg_access(1'b0, ADDRESS_STATUS, 32'h0, status);
    if (status[11]) begin
      $display("core_tb: start of %s refused", case_name[index]);
      errors++;
    end
  endtask

  int out_case;

  // A reset of either domain abandons the batches in the core. The test
  // checks the stream ports in and after it, and goes on with the next case.
  task automatic reset_engine(inout int started, inout int checked, inout int sequence_base);
    logic [31:0] unused;
    resetting = 1'b1;
    if (register_reset) begin
      reg_rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
    end
    repeat (5) @(posedge clk);
    repeat (40) begin
      @(posedge clk);
      if (in_ready || out_valid) begin
        $display("core_tb: in_ready %0d out_valid %0d in reset at cycle %0d", in_ready, out_valid, cycle);
        errors++;
      end
    end
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    word_epoch++;
    repeat (300) begin
      @(posedge clk);
      if (in_ready || out_valid) begin
        $display("core_tb: in_ready %0d out_valid %0d after reset at cycle %0d", in_ready, out_valid, cycle);
        errors++;
      end
    end
    reg_access(1'b0, ADDRESS_STATUS, 32'h0, status);
    if (status[2:0] != 3'b000 || status[10] != !register_reset || status[31:16] != 16'h0) begin
      $display("core_tb: status %08h after reset", status);
      errors++;
    end
    reg_access(1'b1, ADDRESS_STATUS, 32'hF00, unused);
    for (int c = checked; c < started; c++) begin
      case_aborted[c] = 1'b1;
    end
    checked       = started;
    sequence_base = started;
    resync_case   = started;
    @(posedge clk);
    #1;
    resync    = 1'b1;
    resetting = 1'b0;
    @(posedge clk);
    #1;
    resync = 1'b0;
  endtask

  // Starts go in as early as the port takes them with +early, otherwise one
  // batch at a time, and then each batch's flags are compared. With +early
  // only the flags over all batches are compared, because they are sticky.
  initial begin
    int          started;
    int          checked;
    int          done;
    int          sequence_base;
    logic        all_overflow;
    logic        all_frame_error;
    logic        expected_overflow;
    logic        expected_frame_error;
    logic [31:0] unused;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #50000;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    #20000;
    started         = 0;
    checked         = 0;
    sequence_base   = 0;
    all_overflow    = 1'b0;
    all_frame_error = 1'b0;
    while (checked < case_count) begin
      if (reset_cycle != 0 && cycle >= reset_cycle) begin
        reset_cycle = 0;
        reset_engine(started, checked, sequence_base);
        continue;
      end
      reg_access(1'b0, ADDRESS_STATUS, 32'h0, status);
      done = sequence_base + int'(status[31:24]);
      if (early) begin
        if (done > checked) begin
          checked = done;
        end
        if (started < case_count && !status[1]) begin
          start_case(started);
          all_overflow    = all_overflow | (case_config[started][4][0] & started != frame_case);
          all_frame_error = all_frame_error | (started == frame_case);
          started++;
        end
      end else begin
        if (started > checked && done == started && !status[0]) begin
          expected_overflow    = case_config[checked][4][0] & checked != frame_case;
          expected_frame_error = checked == frame_case;
          if (status[8] != expected_overflow || status[9] != expected_frame_error) begin
            $display("core_tb: %s overflow %0d frame error %0d, expected %0d %0d", case_name[checked],
                     status[8], status[9], expected_overflow, expected_frame_error);
            errors++;
            case_errors[checked]++;
          end
          if (status[8] || status[9]) begin
            reg_access(1'b1, ADDRESS_STATUS, 32'h300, unused);
          end
          checked = started;
        end
        if (started < case_count && started == checked && !status[0] && !status[1]) begin
          start_case(started);
          started++;
        end
      end
    end
    if (early) begin
      reg_access(1'b0, ADDRESS_STATUS, 32'h0, status);
      if (status[8] != all_overflow || status[9] != all_frame_error) begin
        $display("core_tb: overflow %0d frame error %0d over all batches, expected %0d %0d", status[8], status[9],
                 all_overflow, all_frame_error);
        errors++;
      end
    end
    repeat (200) @(posedge clk);

    // idle: every gate of the load, pass and unload units and of the sets shut
    if (dut.line_in_active || dut.addr_gen_active || dut.line_out_active || |dut.set_active) begin
      $display("core_tb: clock gates open at idle (%b %b %b %b)", dut.line_in_active, dut.addr_gen_active,
               dut.line_out_active, dut.set_active);
      errors++;
    end
    for (int c = 0; c < case_count; c++) begin
      if (case_aborted[c] || c == frame_case) begin
        $display("core_tb: %-14s %s", case_name[c], case_errors[c] == 0 ? "abandoned" : "FAIL");
      end else begin
        $display("core_tb: %-14s %s  batch cycles %0d  last beat %0d cycles after the one before",
                 case_name[c], case_errors[c] == 0 ? "pass" : "FAIL", last_out_cycle[c] - first_in_cycle[c] + 1,
                 c == 0 ? 0 : last_out_cycle[c] - last_out_cycle[c - 1]);
      end
    end
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // -------------------------------------------------------------------------
  // Input stream
  // -------------------------------------------------------------------------

  int in_case;
  int in_beat;

  initial begin
    in_case  = 0;
    in_beat  = 0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data  = '0;
  end

  // With +frame=K, case K gets an unexpected first beat halfway through.
  always @(posedge clk) begin
    int case_now;
    int beat_now;
    int beats;
    bit error_beat;
    case_now = in_case;
    beat_now = in_beat;
    beats    = (case_samples[case_now] + 3) / 4;
    error_beat = case_now == frame_case && beat_now == beats / 2;
    if (in_valid && in_ready && outputs_checked) begin
      if (beat_now == 0) begin
        first_in_cycle[case_now] = cycle;
      end
      if (error_beat) begin
        epoch_cycle <= cycle + 5;
      end
      beat_now++;
      if (beat_now == beats || error_beat) begin
        beat_now = 0;
        case_now++;
      end
    end
    if (resync) begin
      case_now = resync_case;
      beat_now = 0;
    end
    in_case <= case_now;
    in_beat <= beat_now;
    beats    = (case_samples[case_now] + 3) / 4;
    error_beat = case_now == frame_case && beat_now == beats / 2;
    if (case_now < case_count && !resetting && (!stall || $urandom_range(3) != 0)) begin
      in_valid <= 1'b1;
      in_first <= beat_now == 0 || error_beat;
      for (int j = 0; j < 4; j++) begin
        int n;
        n = beat_now * 4 + j;
        in_data[48*j +: 48] <= n < case_samples[case_now] ? case_input[case_now][n] : 48'($urandom());
      end
    end else begin
      in_valid <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Output stream
  // -------------------------------------------------------------------------

  int           out_beat;
  logic         held_valid;
  logic [192:0] held_beat;

  initial begin
    out_case  = 0;
    out_beat  = 0;
    out_ready = 1'b0;
    held_valid = 1'b0;
  end

  always @(posedge clk) begin
    if (outputs_checked && held_valid && {out_first, out_data} != held_beat) begin
      $display("core_tb: output changed while not taken at cycle %0d", cycle);
      errors++;
    end
    held_valid <= out_valid && !out_ready;
    held_beat  <= {out_first, out_data};
    if (!outputs_checked) begin
      out_case <= out_case;
    end else if (resync) begin
      out_case <= resync_case;
      out_beat <= 0;
    end else if (out_case == frame_case) begin
      out_case <= out_case + 1;
    end else if (out_valid && out_ready) begin
      if (out_case >= case_count) begin
        $display("core_tb: beat beyond the last batch at cycle %0d", cycle);
        errors++;
      end else begin
        int beats;
        beats = (case_samples[out_case] + 3) / 4;
        if (out_first != (out_beat == 0)) begin
          $display("core_tb: %s beat %0d out_first %0d", case_name[out_case], out_beat, out_first);
          errors++;
          case_errors[out_case]++;
        end
        for (int j = 0; j < 4; j++) begin
          int          n;
          logic [47:0] expected;
          n = out_beat * 4 + j;
          expected = n < case_samples[out_case] ? case_output[out_case][n] : 48'h0;
          if (out_data[48*j +: 48] !== expected) begin
            if (case_errors[out_case] < 8) begin
              $display("core_tb: %s sample %0d got %012h expected %012h", case_name[out_case], n,
                       out_data[48*j +: 48], expected);
            end
            errors++;
            case_errors[out_case]++;
          end
        end
        out_beat <= out_beat + 1;
        if (out_beat + 1 == beats) begin
          last_out_cycle[out_case] = cycle;
          out_beat <= 0;
          out_case <= out_case + 1;
        end
      end
    end
    out_ready <= !stall || $urandom_range(3) != 0;
  end

  // Outputs are known once the first reset has acted, and out_data is zero
  // while no beat is valid.
  initial begin
    outputs_checked = 1'b0;
    #40000;
    outputs_checked = 1'b1;
  end

  always @(posedge clk) begin
    if (outputs_checked && !resetting) begin
      if ($isunknown({in_ready, out_valid, reg_ack}) || out_valid && $isunknown({out_first, out_data})) begin
        $display("core_tb: unknown output at cycle %0d", cycle);
        errors++;
      end
      if (!out_valid && out_data !== '0) begin
        $display("core_tb: out_data not zero without out_valid at cycle %0d", cycle);
        errors++;
      end
    end
  end

  initial begin
    #(64'd2_000_000_000);
    $display("core_tb: watchdog");
    $display("SMOKE FAIL");
    $finish;
  end

  // -------------------------------------------------------------------------
  // Internal checks
  // -------------------------------------------------------------------------

  // The last writes of an abandoned batch reach the macros a few cycles
  // after its unexpected first beat.
  always @(posedge clk) begin
    if (epoch_cycle != 0 && cycle == epoch_cycle) begin
      word_epoch++;
    end
  end

  // Every word of a batch is written once by each phase and read once by the
  // next, so the accesses of a word must alternate, starting with a write.
  // An abandoned batch leaves words unread, so it starts a new epoch.
  for (genvar s = 0; s < 2; s++) begin : g_set_check
    for (genvar h = 0; h < 2; h++) begin : g_half_check
      for (genvar b = 0; b < 5; b++) begin : g_bank_check
        logic [1:0] last_access [256];
        int         access_epoch [256];
        initial begin
          for (int r = 0; r < 256; r++) last_access[r] = 2'd0;
          for (int r = 0; r < 256; r++) access_epoch[r] = 0;
        end
        always @(posedge dut.g_set[s].g_half[h].g_bank[b].u_bank.clk) begin
          logic       enable;
          logic       store;
          logic [7:0] row;
          logic [1:0] previous;
          enable = dut.g_set[s].g_half[h].g_bank[b].u_bank.enable_q;
          store  = dut.g_set[s].g_half[h].g_bank[b].u_bank.store_q;
          row    = dut.g_set[s].g_half[h].g_bank[b].u_bank.address_q;
          if (enable && outputs_checked) begin
            previous = access_epoch[row] == word_epoch ? last_access[row] : 2'd3;
            if (store && previous == 2'd1 || !store && (previous == 2'd0 || previous == 2'd2)) begin
              $display("core_tb: set %0d half %0d bank %0d row %0d %s out of order at cycle %0d",
                       s, h, b, row, store ? "write" : "read", cycle);
              errors++;
            end
            last_access[row]  <= store ? 2'd1 : 2'd2;
            access_epoch[row] <= word_epoch;
          end
        end
        always @(posedge clk) begin
          int requests;
          requests = int'(dut.g_set[s].g_half[h].g_bank[b].u_bank.load_hit)
                   + int'(dut.g_set[s].g_half[h].g_bank[b].u_bank.read_enable)
                   + int'(dut.g_set[s].g_half[h].g_bank[b].u_bank.write_enable)
                   + int'(dut.g_set[s].g_half[h].g_bank[b].u_bank.unload_hit);
          if (requests > 1 && outputs_checked) begin
            $display("core_tb: set %0d half %0d bank %0d has %0d requests at cycle %0d", s, h, b, requests, cycle);
            errors++;
          end
        end
      end
    end
  end

  // The write of a butterfly must meet its lane output.
  for (genvar h = 0; h < 2; h++) begin : g_lane_check
    always @(posedge clk) begin
      if (outputs_checked && (|dut.write_enable[0][h] || |dut.write_enable[1][h])
          && !dut.g_lane[h * LANES / 2].u_lane.out_valid) begin
        $display("core_tb: half %0d write without lane output at cycle %0d", h, cycle);
        errors++;
      end
    end
  end

endmodule
