// =============================================================================
// fft_engine_tb.sv: self-checking top-level testbench of the FFT engine
// =============================================================================

`timescale 1ns / 1ps

module fft_engine_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real REG_PERIOD_NS  = 4.0;
  localparam real REG_PHASE_NS   = 1.317;
  localparam real RESET_MIN_NS   = 24.0;
  localparam real STATUS_LAG_NS  = 48.0;
  localparam real REG_TIMEOUT_NS = 600.0;
  localparam int  RESET_EDGES    = 4;
  localparam int  RESET_LATENCY  = 4;
  localparam int  MAX_SAMPLES    = 2560;
  localparam int  MAX_ERRORS     = 40;
  localparam int  SUSTAINED60    = 2640;

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG     = 16'h0004;
  localparam logic [15:0] ADDR_SHIFT      = 16'h0008;
  localparam logic [15:0] ADDR_CONTROL    = 16'h000C;
  localparam logic [15:0] ADDR_STATUS     = 16'h0010;
  localparam logic [15:0] ADDR_DONE_COUNT = 16'h0014;

  localparam logic [31:0] ID_VALUE     = 32'h4646_5401;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_2A07;
  localparam logic [31:0] CONFIG_MASK  = 32'h0000_FF1F;
  localparam logic [31:0] SHIFT_MASK   = 32'h0000_0FFF;

  localparam int BUSY          = 0;
  localparam int PENDING       = 1;
  localparam int CORE_IN_RESET = 2;
  localparam int OVERFLOW      = 8;
  localparam int FRAME_ERROR   = 9;
  localparam int ABORTED       = 10;
  localparam int START_REFUSED = 11;

  localparam logic [31:0] STATUS_FIXED_ZERO = 32'h0000_F0F8;

  localparam int LOAD_IDLE = 0;
  localparam int LOAD_WAIT = 1;
  localparam int LOAD_BUSY = 2;

  localparam int SOURCE_FLUSH = 0;
  localparam int SOURCE_KEEP  = 1;

  localparam int STREAM_SOURCE = 0;
  localparam int STREAM_SINK   = 1;
  localparam int STREAM_TEST   = 2;
  localparam int STREAM_DATA   = 3;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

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

  // ===========================================================================
  // Test cases
  // ===========================================================================

  class CaseData;
    string        name;
    int           length_code;
    bit           inverse;
    int           lines;
    logic [31:0]  shift;
    bit           overflow;
    int           points;
    int           samples;
    int           beats;
    logic [191:0] in_beats [$];
    logic [191:0] out_beats [$];
  endclass

  class Batch;
    CaseData    data;
    int         index;
    logic [7:0] seq;
    int         junk_before;
    int         break_at;
    bit         cut_short;
    bit         frame_error;
    bit         abandoned;
    bit         done;
    longint     first_in_edge;
    longint     last_out_edge;
    real        first_in_ns;
    real        take_ns;
    real        done_ns;
    int         mismatches;

    function new(CaseData case_data, int batch_index);
      data = case_data;
      index = batch_index;
      seq = 8'd0;
      junk_before = 0;
      break_at = -1;
      cut_short = 1'b0;
      frame_error = 1'b0;
      abandoned = 1'b0;
      done = 1'b0;
      first_in_edge = -1;
      last_out_edge = -1;
      first_in_ns = 0.0;
      take_ns = 0.0;
      done_ns = 0.0;
      mismatches = 0;
    endfunction

    function int cycles();
      return int'(last_out_edge - first_in_edge + 1);
    endfunction
  endclass

  typedef struct packed {
    logic [191:0] data;
    logic         first;
    logic [31:0]  batch;
    logic         junk;
  } beat_t;

  // ===========================================================================
  // Bench state
  // ===========================================================================

  // Run control
  string test_name;
  int    seed;
  string case_dir;
  real   clk_period_ns;
  int    error_count;
  real   deadline_ns;
  bit    verbose;

  // Own generators keep each stream repeatable whatever the simulator seeds
  int unsigned random_state [4];

  // Edge counts, read only at falling edges
  longint clk_edges;
  longint reg_edges;
  int     core_reset_edges;
  int     reg_reset_edges;

  // Reset assertion latency
  bit     reset_low;
  real    reset_fall_ns;
  int     reset_fall_edges;
  int     reset_latency_edges;

  // Case data
  logic [31:0] case_words [0:4];
  logic [47:0] case_input [0:MAX_SAMPLES-1];
  logic [47:0] case_output [0:MAX_SAMPLES-1];
  CaseData     case_cache [string];
  Batch        batches [$];

  // Source
  beat_t source_queue [$];
  bit    source_enable;
  int    source_gap_percent;
  int    source_gap_max;
  int    source_gap_left;
  bit    source_junk_idle;
  int    source_reset_policy;

  // Sink
  bit    sink_enable;
  int    sink_stall_percent;
  int    sink_stall_max;
  int    sink_stall_left;

  // Load and unload tracking
  int           pending_takes [$];
  int           sink_queue [$];
  int           sink_beat;
  int           load_state;
  int           load_batch;
  int           load_count;
  int           dropped_beats;
  bit           expect_ready_low;
  bit           hold_pending;
  logic         held_first;
  logic [191:0] held_data;
  bit           reset_flushed;
  bit           stream_checks_on;
  longint       input_transfers;
  longint       output_transfers;

  // Completions since the last reset, in order
  int    completion_batch [$];
  real   completion_ns [$];

  // Register-side model
  logic [7:0] start_seq_model;
  int         last_start_batch;
  int         done_count_base;
  int         done_count_low;
  int         done_count_high;
  logic [7:0] done_seq_base;
  bit         overflow_carry;
  bit         frame_error_carry;
  int         overflow_from;
  int         frame_error_from;
  bit         aborted_model;
  bit         refused_model;
  real        status_settle_ns;
  bit         flag_checks_on;

  // Register port driver
  bit     reg_lock;
  bit     reg_chain_open;
  bit     reg_checks_on;
  longint reg_ack_edge;
  real    last_request_ns;
  real    last_ack_ns;
  longint reg_accesses;
  longint status_checks;
  longint batches_checked;

  // ===========================================================================
  // Bench routines
  // ===========================================================================

  class Bench;

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------

    static function void fail(string message);
      error_count++;
      $display("ERROR [%0.3f ns] %s", $realtime, message);
      if (error_count >= MAX_ERRORS) begin
        $display("BENCH FAIL: %0d errors in run %s, stopped", error_count, test_name);
        $finish;
      end
    endfunction

    static function void note(string message);
      $display("[%0.3f ns] %s", $realtime, message);
    endfunction

    static task finish_run();
      foreach (batches[position])
        if (!batches[position].done && !batches[position].abandoned)
          fail($sformatf("batch %0d (%s) never completed", position, batches[position].data.name));
      if (reset_latency_edges > 0)
        note($sformatf("handshake outputs seen high up to %0d clk edges into a reset", reset_latency_edges));
      $display("run %s: %0d batches and %0d output beats checked, %0d beats in, %0d register accesses, %0d status checks",
               test_name, batches_checked, output_transfers, input_transfers, reg_accesses, status_checks);
      if (error_count == 0) begin
        $display("run %s done at %0.1f ns", test_name, $realtime);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
      end
      $finish;
    endtask

    // -------------------------------------------------------------------------
    // Random numbers
    // -------------------------------------------------------------------------

    static function int unsigned next_random(int stream);
      int unsigned value;
      value = random_state[stream];
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      value = value ^ (value << 5);
      random_state[stream] = value;
      return value;
    endfunction

    static function int random_below(int stream, int limit);
      if (limit <= 1)
        return 0;
      return int'(next_random(stream) % limit);
    endfunction

    static function bit chance(int stream, int percent);
      return random_below(stream, 100) < percent;
    endfunction

    static function logic [191:0] random_beat(int stream);
      logic [191:0] value;
      for (int word = 0; word < 6; word++)
        value[32*word +: 32] = next_random(stream);
      return value;
    endfunction

    // -------------------------------------------------------------------------
    // Case files
    // -------------------------------------------------------------------------

    static function int points_of(int code);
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

    static function int max_lines_of(int code);
      case (code)
        0: return 160;
        1: return 128;
        2: return 106;
        3: return 84;
        4: return 80;
        5: return 64;
        6: return 52;
        7: return 42;
        8: return 40;
        default: return 0;
      endcase
    endfunction

    static function bit is_hex_digit(byte character);
      return (character >= "0" && character <= "9") ||
             (character >= "a" && character <= "f") ||
             (character >= "A" && character <= "F");
    endfunction

    // Data lines of a hex file, or -1 when it cannot be opened
    static function int count_data_lines(string path);
      int    file;
      int    count;
      int    status;
      string line;
      file = $fopen(path, "r");
      if (file == 0)
        return -1;
      count = 0;
      forever begin
        line = "";
        status = $fgets(line, file);
        if (status <= 0)
          break;
        for (int position = 0; position < line.len(); position++) begin
          byte character;
          character = line.getc(position);
          if (character == " " || character == "\t")
            continue;
          if (is_hex_digit(character))
            count++;
          break;
        end
      end
      $fclose(file);
      return count;
    endfunction

    static function CaseData load_case(string name);
      CaseData      data;
      string        base;
      int           config_lines;
      int           input_lines;
      int           output_lines;
      logic [191:0] input_beat;
      logic [191:0] output_beat;

      if (case_cache.exists(name))
        return case_cache[name];

      base = {case_dir, "/", name};
      data = new();
      data.name = name;

      config_lines = count_data_lines({base, "_cfg.hex"});
      if (config_lines != 5) begin
        fail($sformatf("case %s: %s_cfg.hex missing or not five words (%0d)", name, base, config_lines));
        return null;
      end
      for (int word = 0; word < 5; word++)
        case_words[word] = 'x;
      $readmemh({base, "_cfg.hex"}, case_words);

      data.length_code = int'(case_words[0]);
      data.inverse = case_words[1][0];
      data.lines = int'(case_words[2]);
      data.shift = case_words[3];
      data.overflow = case_words[4][0];
      data.points = points_of(data.length_code);
      data.samples = data.lines * data.points;
      data.beats = (data.samples + 3) / 4;
      if ($isunknown(case_words[0]) || data.points == 0 || data.lines < 1 ||
          data.lines > max_lines_of(data.length_code)) begin
        fail($sformatf("case %s: configuration out of range", name));
        return null;
      end

      input_lines = count_data_lines({base, "_in.hex"});
      output_lines = count_data_lines({base, "_out.hex"});
      if (input_lines != data.samples || output_lines != data.samples) begin
        fail($sformatf("case %s: %0d input and %0d output lines, %0d samples expected",
                       name, input_lines, output_lines, data.samples));
        return null;
      end
      for (int index = 0; index < data.samples; index++) begin
        case_input[index] = 'x;
        case_output[index] = 'x;
      end
      $readmemh({base, "_in.hex"}, case_input);
      $readmemh({base, "_out.hex"}, case_output);

      // Pack four samples a beat; unused output samples of the last beat are zero
      for (int beat = 0; beat < data.beats; beat++) begin
        input_beat = random_beat(STREAM_DATA);
        output_beat = '0;
        for (int lane = 0; lane < 4; lane++) begin
          int index;
          index = 4 * beat + lane;
          if (index < data.samples) begin
            if ($isunknown(case_input[index]) || $isunknown(case_output[index]))
              fail($sformatf("case %s: sample %0d unreadable", name, index));
            input_beat[48*lane +: 48] = case_input[index];
            output_beat[48*lane +: 48] = case_output[index];
          end
        end
        data.in_beats.push_back(input_beat);
        data.out_beats.push_back(output_beat);
      end

      case_cache[name] = data;
      return data;
    endfunction

    static function Batch new_batch(string name);
      CaseData data;
      Batch    batch;
      data = load_case(name);
      if (data == null) begin
        $display("BENCH FAIL: case %s cannot be read from %s", name, case_dir);
        $finish;
      end
      batch = new(data, batches.size());
      batches.push_back(batch);
      return batch;
    endfunction

    static function logic [31:0] config_word(CaseData data);
      return {16'd0, 8'(data.lines), 3'd0, data.inverse, 4'(data.length_code)};
    endfunction

    // -------------------------------------------------------------------------
    // Stream monitors
    // -------------------------------------------------------------------------

    static function void record_completion(Batch batch, real time_ns);
      batch.done = 1'b1;
      batch.done_ns = time_ns;
      completion_batch.push_back(batch.index);
      completion_ns.push_back(time_ns);
      if (verbose)
        note($sformatf("batch %0d %s done, seq %0d", batch.index, batch.data.name, batch.seq));
    endfunction

    // Every batch in the core is lost once a reset has acted
    static function void abandon_core();
      beat_t kept [$];
      foreach (pending_takes[position])
        batches[pending_takes[position]].abandoned = 1'b1;
      foreach (sink_queue[position])
        batches[sink_queue[position]].abandoned = 1'b1;
      if (load_state != LOAD_IDLE)
        batches[load_batch].abandoned = 1'b1;
      pending_takes.delete();
      sink_queue.delete();
      sink_beat = 0;
      load_state = LOAD_IDLE;
      expect_ready_low = 1'b0;
      hold_pending = 1'b0;

      // Beats not yet sent of an abandoned batch stay as junk or go
      foreach (source_queue[position]) begin
        beat_t beat;
        beat = source_queue[position];
        if (beat.junk) begin
          kept.push_back(beat);
        end else if (batches[beat.batch].abandoned) begin
          if (source_reset_policy == SOURCE_KEEP && batches[beat.batch].first_in_edge >= 0) begin
            beat.first = 1'b0;
            beat.junk = 1'b1;
            kept.push_back(beat);
          end
        end else begin
          kept.push_back(beat);
        end
      end
      source_queue = kept;

      // A done event still crossing may be lost with the reset
      done_count_low = done_count_base + completions_before($realtime - STATUS_LAG_NS);
      done_count_high = done_count_base + completion_batch.size();
      completion_batch.delete();
      completion_ns.delete();
      start_seq_model = 8'd0;
      done_seq_base = 8'd0;
      last_start_batch = -1;
      overflow_from = 0;
      frame_error_from = 0;
    endfunction

    static function void finish_load();
      load_state = LOAD_IDLE;
      expect_ready_low = 1'b1;
    endfunction

    static function void accept_input(beat_t beat);
      Batch batch;
      input_transfers++;
      case (load_state)
        LOAD_WAIT: begin
          batch = batches[load_batch];
          if (beat.first) begin
            if (beat.junk || beat.batch != load_batch)
              fail($sformatf("first beat of batch %0d sent while the core waits for batch %0d (%s)",
                             beat.batch, load_batch, batch.data.name));
            load_state = LOAD_BUSY;
            load_count = 1;
            batch.first_in_edge = clk_edges + 1;
            batch.first_in_ns = $realtime + clk_period_ns / 2.0;
            if (load_count == batch.data.beats)
              finish_load();
          end else begin
            dropped_beats++;
          end
        end
        LOAD_BUSY: begin
          batch = batches[load_batch];
          if (beat.first) begin
            if (!batch.frame_error)
              fail($sformatf("unplanned framing error in batch %s", batch.data.name));
            record_completion(batch, $realtime + clk_period_ns / 2.0);
            load_state = LOAD_IDLE;
          end else begin
            if (beat.junk || beat.batch != load_batch)
              fail($sformatf("beat of batch %0d taken into batch %0d (%s) at beat %0d",
                             beat.batch, load_batch, batch.data.name, load_count));
            load_count++;
            if (load_count == batch.data.beats)
              finish_load();
          end
        end
        default: fail("input beat transferred while no batch is started");
      endcase
    endfunction

    static function void check_output_beat();
      Batch         batch;
      logic [191:0] expected;
      bit           first_expected;
      output_transfers++;
      if (sink_queue.size() == 0) begin
        fail($sformatf("output beat with no batch expected (data %h)", out_data));
        return;
      end
      batch = batches[sink_queue[0]];
      expected = batch.data.out_beats[sink_beat];
      first_expected = (sink_beat == 0);
      if (out_first !== first_expected)
        fail($sformatf("batch %s beat %0d: out_first %b, expected %b",
                       batch.data.name, sink_beat, out_first, first_expected));
      if (out_data !== expected) begin
        batch.mismatches++;
        if (batch.mismatches <= 3) begin
          for (int lane = 0; lane < 4; lane++) begin
            int sample;
            sample = 4 * sink_beat + lane;
            if (out_data[48*lane +: 48] !== expected[48*lane +: 48]) begin
              if (sample < batch.data.samples)
                fail($sformatf("batch %s line %0d bin %0d: got re %h im %h, expected re %h im %h",
                               batch.data.name, sample / batch.data.points, sample % batch.data.points,
                               out_data[48*lane+24 +: 24], out_data[48*lane +: 24],
                               expected[48*lane+24 +: 24], expected[48*lane +: 24]));
              else
                fail($sformatf("batch %s last beat: padding sample %0d is %h, expected zero",
                               batch.data.name, lane, out_data[48*lane +: 48]));
            end
          end
        end
      end
      sink_beat++;
      if (sink_beat == batch.data.beats) begin
        batch.last_out_edge = clk_edges + 1;
        if (batch.mismatches > 3)
          fail($sformatf("batch %s: %0d beats differ in all", batch.data.name, batch.mismatches));
        record_completion(batch, $realtime + clk_period_ns / 2.0);
        batches_checked++;
        sink_queue.pop_front();
        sink_beat = 0;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Register port
    // -------------------------------------------------------------------------

    // One access; with chain set, the request stays up and the next call presents
    // its own in the following cycle (back to back).
    static task reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, input bit chain = 1'b0);
      longint presented_edge;
      real    limit_ns;
      if (!reg_chain_open) begin
        while (reg_lock)
          @(negedge reg_clk);
        reg_lock = 1'b1;
      end
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      presented_edge = reg_edges;
      last_request_ns = $realtime;
      limit_ns = $realtime + REG_TIMEOUT_NS;
      read_data = 'x;
      forever begin
        @(negedge reg_clk);
        if (reg_ack === 1'b1) begin
          if (reg_edges < presented_edge + 2)
            fail($sformatf("reg_ack in the cycle after the request to %h was first sampled", address));
          reg_ack_edge = reg_edges;
          read_data = reg_rdata;
          if (write && reg_rdata !== 32'd0)
            fail($sformatf("write to %h acknowledged with reg_rdata %h", address, reg_rdata));
          break;
        end
        if ($realtime > limit_ns) begin
          fail($sformatf("no reg_ack for the access to %h", address));
          break;
        end
      end
      last_ack_ns = $realtime;
      reg_accesses++;
      if (chain) begin
        reg_chain_open = 1'b1;
      end else begin
        @(negedge reg_clk);
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = next_random(STREAM_TEST);
        reg_wdata = next_random(STREAM_TEST);
        reg_chain_open = 1'b0;
        reg_lock = 1'b0;
      end
    endtask

    static task reg_write(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] unused;
      reg_access(1'b1, address, data, unused);
    endtask

    static task reg_read(input logic [15:0] address, output logic [31:0] data);
      reg_access(1'b0, address, 32'd0, data);
    endtask

    static task reg_idle(input int cycles);
      repeat (cycles)
        @(negedge reg_clk);
    endtask

    static task check_read(input logic [15:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      reg_read(address, value);
      if (value !== expected)
        fail($sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
    endtask

    // -------------------------------------------------------------------------
    // Status model
    // -------------------------------------------------------------------------

    static function int completions_before(real time_ns);
      int count;
      count = 0;
      foreach (completion_ns[position])
        if (completion_ns[position] <= time_ns)
          count++;
      return count;
    endfunction

    static function logic [7:0] done_seq_after(int count);
      if (count == 0)
        return done_seq_base;
      return batches[completion_batch[count-1]].seq;
    endfunction

    static function bit overflow_after(int count);
      bit flag;
      flag = overflow_carry;
      for (int position = overflow_from; position < count; position++)
        if (batches[completion_batch[position]].data.overflow && !batches[completion_batch[position]].frame_error)
          flag = 1'b1;
      return flag;
    endfunction

    static function bit frame_error_after(int count);
      bit flag;
      flag = frame_error_carry;
      for (int position = frame_error_from; position < count; position++)
        if (batches[completion_batch[position]].frame_error)
          flag = 1'b1;
      return flag;
    endfunction

    // A read reflects the batches done between the request less the crossing
    // allowance and its acknowledge.
    static function void check_status(logic [31:0] value, real request_ns, real ack_ns);
      int         early;
      int         late;
      int         count;
      logic [7:0] done_seq;
      logic [7:0] start_seq;
      bit         busy;
      bit         pending;
      Batch       last;

      if ($isunknown(value)) begin
        fail($sformatf("STATUS has unknown bits: %h", value));
        return;
      end
      if ((value & STATUS_FIXED_ZERO) != 0)
        fail($sformatf("STATUS unused bits set: %h", value));
      if (request_ns < status_settle_ns)
        return;
      status_checks++;

      start_seq = value[23:16];
      done_seq = value[31:24];
      busy = value[BUSY];
      pending = value[PENDING];

      if (value[CORE_IN_RESET])
        fail($sformatf("CORE_IN_RESET set with no reset: %h", value));
      if (start_seq != start_seq_model)
        fail($sformatf("START_SEQ %0d, expected %0d", start_seq, start_seq_model));

      early = completions_before(request_ns - STATUS_LAG_NS);
      late = completions_before(ack_ns);
      count = -1;
      for (int candidate = late; candidate >= early; candidate--)
        if (done_seq_after(candidate) == done_seq) begin
          count = candidate;
          break;
        end
      if (count < 0) begin
        fail($sformatf("DONE_SEQ %0d, expected %0d to %0d", done_seq, done_seq_after(early), done_seq_after(late)));
        return;
      end

      if (busy != (done_seq != start_seq))
        fail($sformatf("BUSY %b with START_SEQ %0d and DONE_SEQ %0d", busy, start_seq, done_seq));
      if (pending && !busy)
        fail("PENDING set without BUSY");

      if (last_start_batch >= 0) begin
        last = batches[last_start_batch];
        if (pending && last.take_ns > 0.0 && last.take_ns < request_ns - STATUS_LAG_NS)
          fail($sformatf("PENDING still set, batch %s was taken at %0.1f ns", last.data.name, last.take_ns));
        if (!pending && !last.abandoned && (last.take_ns == 0.0 || last.take_ns > ack_ns + 2.0 * clk_period_ns))
          fail($sformatf("PENDING clear before batch %s was taken", last.data.name));
      end else if (pending) begin
        fail("PENDING set with no start since reset");
      end

      if (flag_checks_on) begin
        if (value[OVERFLOW] != overflow_after(count))
          fail($sformatf("OVERFLOW %b, expected %b after %0d batches done", value[OVERFLOW], overflow_after(count), count));
        if (value[FRAME_ERROR] != frame_error_after(count))
          fail($sformatf("FRAME_ERROR %b, expected %b", value[FRAME_ERROR], frame_error_after(count)));
        if (value[ABORTED] != aborted_model)
          fail($sformatf("ABORTED %b, expected %b", value[ABORTED], aborted_model));
        if (value[START_REFUSED] != refused_model)
          fail($sformatf("START_REFUSED %b, expected %b", value[START_REFUSED], refused_model));
      end
    endfunction

    static function void check_done_count(logic [31:0] value, real request_ns, real ack_ns);
      int early;
      int late;
      if ($isunknown(value) || value[31:16] != 16'd0) begin
        fail($sformatf("DONE_COUNT reads %h", value));
        return;
      end
      if (request_ns < status_settle_ns)
        return;
      early = done_count_base + completions_before(request_ns - STATUS_LAG_NS);
      late = done_count_base + completions_before(ack_ns);
      if (!count_in_range(value[15:0], early, late))
        fail($sformatf("DONE_COUNT %0d, expected %0d to %0d modulo 65536", value[15:0], early, late));
    endfunction

    // DONE_COUNT holds the done events modulo 2^16
    static function bit count_in_range(logic [15:0] value, int low, int high);
      logic [15:0] offset;
      offset = value - 16'(low);
      return int'(offset) <= high - low;
    endfunction

    // Completions that every later read must already show are taken into
    // the base values, so the model stays short over long runs.
    static function void fold_completions();
      int count;
      count = completions_before($realtime - STATUS_LAG_NS);
      if (count == 0)
        return;
      if (overflow_from <= count) begin
        overflow_carry = overflow_after(count);
        overflow_from = 0;
      end else begin
        overflow_from -= count;
      end
      if (frame_error_from <= count) begin
        frame_error_carry = frame_error_after(count);
        frame_error_from = 0;
      end else begin
        frame_error_from -= count;
      end
      done_seq_base = done_seq_after(count);
      done_count_base += count;
      completion_batch = completion_batch[count:$];
      completion_ns = completion_ns[count:$];
    endfunction

    static task read_status(output logic [31:0] value);
      reg_read(ADDR_STATUS, value);
      if (verbose)
        note($sformatf("STATUS %h", value));
      check_status(value, last_request_ns, last_ack_ns);
    endtask

    static task read_done_count(output logic [31:0] value);
      reg_read(ADDR_DONE_COUNT, value);
      check_done_count(value, last_request_ns, last_ack_ns);
    endtask

    // Take the flags and counts as read, once a test has judged them itself
    static task status_resync();
      logic [31:0] value;
      logic [31:0] count;
      reg_read(ADDR_STATUS, value);
      reg_read(ADDR_DONE_COUNT, count);
      overflow_carry = value[OVERFLOW];
      frame_error_carry = value[FRAME_ERROR];
      aborted_model = value[ABORTED];
      refused_model = value[START_REFUSED];
      overflow_from = completion_batch.size();
      frame_error_from = completion_batch.size();
      done_count_base = int'(count[15:0]) - completion_batch.size();
      status_settle_ns = 0.0;
      read_status(value);
    endtask

    // -------------------------------------------------------------------------
    // Batch control
    // -------------------------------------------------------------------------

    static function void queue_source(Batch batch);
      beat_t beat;
      for (int count = 0; count < batch.junk_before; count++) begin
        beat.data = random_beat(STREAM_DATA);
        beat.first = 1'b0;
        beat.batch = 32'(batch.index);
        beat.junk = 1'b1;
        source_queue.push_back(beat);
      end
      for (int position = 0; position < batch.data.beats; position++) begin
        if (position == batch.break_at) begin
          beat.data = random_beat(STREAM_DATA);
          beat.first = 1'b1;
          beat.batch = 32'(batch.index);
          beat.junk = 1'b0;
          source_queue.push_back(beat);
          if (batch.cut_short)
            break;
        end
        beat.data = batch.data.in_beats[position];
        beat.first = (position == 0);
        beat.batch = 32'(batch.index);
        beat.junk = (batch.break_at >= 0 && position >= batch.break_at);
        if (beat.junk)
          beat.first = 1'b0;
        source_queue.push_back(beat);
      end
    endfunction

    static task write_config(CaseData data);
      reg_write(ADDR_CONFIG, config_word(data));
      reg_write(ADDR_SHIFT, data.shift);
    endtask

    // Write the batch's configuration and start it; the source and the model
    // take it before the write, since in_ready may rise before the acknowledge.
    static task start_batch(Batch batch, input bit configure = 1'b1, input bit offer = 1'b1,
                               input bit check = 1'b1);
      logic [31:0] value;
      if (configure)
        write_config(batch.data);
      if (offer)
        queue_source(batch);
      pending_takes.push_back(batch.index);
      if (!batch.frame_error)
        sink_queue.push_back(batch.index);
      batch.seq = start_seq_model + 8'd1;
      start_seq_model = batch.seq;
      last_start_batch = batch.index;
      reg_write(ADDR_CONTROL, 32'd1);
      if (check)
        read_status(value);
    endtask

    static task start_refused(input logic [31:0] config_value, input string what);
      logic [31:0] value;
      reg_write(ADDR_CONFIG, config_value);
      reg_write(ADDR_CONTROL, 32'd1);
      refused_model = 1'b1;
      reg_read(ADDR_STATUS, value);
      check_status(value, last_request_ns, last_ack_ns);
      if (!value[START_REFUSED])
        fail($sformatf("start with %s (CONFIG %h) not refused", what, config_value));
    endtask

    static task clear_flags(input logic [31:0] mask);
      logic [31:0] value;
      reg_write(ADDR_STATUS, mask);
      if (mask[OVERFLOW]) begin
        overflow_carry = 1'b0;
        overflow_from = completion_batch.size();
      end
      if (mask[FRAME_ERROR]) begin
        frame_error_carry = 1'b0;
        frame_error_from = completion_batch.size();
      end
      if (mask[ABORTED])
        aborted_model = 1'b0;
      if (mask[START_REFUSED])
        refused_model = 1'b0;
      read_status(value);
    endtask

    static task wait_pending_clear(input real timeout_ns = 20000.0);
      logic [31:0] value;
      real         limit_ns;
      limit_ns = $realtime + timeout_ns;
      forever begin
        read_status(value);
        if (!value[PENDING])
          break;
        if ($realtime > limit_ns) begin
          fail("PENDING did not clear");
          break;
        end
        reg_idle(6);
      end
    endtask

    // Wait until every started batch is done and the status shows it
    static task wait_idle(input real timeout_ns = 40000.0);
      logic [31:0] value;
      real         limit_ns;
      limit_ns = $realtime + timeout_ns;
      forever begin
        if (sink_queue.size() == 0 && pending_takes.size() == 0 && load_state == LOAD_IDLE) begin
          read_status(value);
          if (!value[BUSY])
            break;
        end
        if ($realtime > limit_ns) begin
          fail($sformatf("batches not done: %0d to unload, %0d to take, load state %0d",
                         sink_queue.size(), pending_takes.size(), load_state));
          break;
        end
        reg_idle(16);
      end
      read_done_count(value);
    endtask

    // Wait for the core side of both resets to be released
    static task wait_core_out_of_reset(input real timeout_ns = 400.0);
      logic [31:0] value;
      real         limit_ns;
      limit_ns = $realtime + timeout_ns;
      forever begin
        reg_read(ADDR_STATUS, value);
        if (!value[CORE_IN_RESET])
          break;
        if ($realtime > limit_ns) begin
          fail("CORE_IN_RESET did not clear");
          break;
        end
      end
    endtask

    static task run_batch(string name);
      Batch batch;
      batch = new_batch(name);
      start_batch(batch);
      wait_idle();
    endtask

    // Start each batch as soon as the one before has been taken
    static task run_sequence(string names [$]);
      Batch batch;
      foreach (names[position]) begin
        batch = new_batch(names[position]);
        if (position > 0)
          wait_pending_clear();
        start_batch(batch);
      end
      wait_idle();
    endtask

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    // Assert the chosen resets now and release them after width_ns
    static task pulse_reset(input bit core, input bit registers, input real width_ns);
      status_settle_ns = 1.0e12;
      if (core)
        rst_n = 1'b0;
      if (registers)
        reg_rst_n = 1'b0;
      #(width_ns);
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    endtask

    // Model after a reset, from the outcome stated for each kind
    static task after_reset(input bit core, input bit registers);
      logic [31:0] value;
      logic [31:0] count;
      wait_core_out_of_reset();
      reg_read(ADDR_STATUS, value);
      reg_read(ADDR_DONE_COUNT, count);
      if (value[BUSY] || value[PENDING] || value[23:16] != 8'd0 || value[31:24] != 8'd0)
        fail($sformatf("STATUS after reset %h: BUSY, PENDING and the sequence numbers must be 0", value));
      if (registers) begin
        if (value[OVERFLOW] || value[FRAME_ERROR] || value[START_REFUSED])
          fail($sformatf("STATUS flags after a register reset: %h", value));
        if (!core && value[ABORTED])
          fail("ABORTED set by a register reset alone");
        if (count !== 32'd0)
          fail($sformatf("DONE_COUNT after a register reset: %h", count));
        check_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after register reset");
        check_read(ADDR_SHIFT, 32'd0, "SHIFT after register reset");
      end else begin
        if (!value[ABORTED])
          fail($sformatf("ABORTED not set by a core reset: %h", value));
        if (!count_in_range(count[15:0], done_count_low, done_count_high))
          fail($sformatf("DONE_COUNT %0d after a core reset, %0d to %0d modulo 65536 expected", count[15:0],
                         done_count_low, done_count_high));
      end
      status_resync();
    endtask

    // -------------------------------------------------------------------------
    // Tests
    // -------------------------------------------------------------------------

    static function void print_figure(string name, longint value);
      $display("FIGURE %s %0d", name, value);
    endfunction

    static task test_workload();
      string names [$];
      int    worst;
      names = '{"wl60_a", "wl60_b", "wl60_c", "wl60_a", "wl60_b"};
      run_sequence(names);
      worst = 0;
      for (int position = 0; position < batches.size(); position++) begin
        note($sformatf("batch %0d %s: %0d cycles", position, batches[position].data.name, batches[position].cycles()));
        if (batches[position].cycles() > worst)
          worst = batches[position].cycles();
      end
      print_figure("batch60_cycles", worst);
      print_figure("workload_from_ns", longint'(batches[1].first_in_ns));
      print_figure("workload_to_ns", longint'(batches[4].first_in_ns));
    endtask

    static task test_batch64();
      string names [$];
      Batch  first;
      int    worst;
      run_batch("b64_a");
      first = batches[0];
      worst = first.cycles();

      // Radix-3 and radix-5 work, then 64 points only
      run_batch("len60_fwd");
      reg_idle(8);
      print_figure("quiet64_from_ns", longint'($realtime));
      names = '{"b64_a", "len64_inv"};
      run_sequence(names);
      print_figure("quiet64_to_ns", longint'($realtime));
      if (batches[2].cycles() > worst)
        worst = batches[2].cycles();
      print_figure("batch64_cycles", worst);
    endtask

    static task test_idle();
      logic [31:0] value;
      reg_write(ADDR_CONFIG, 32'h0000_2A07);
      reg_write(ADDR_SHIFT, 32'h0000_0555);
      check_read(ADDR_CONFIG, 32'h0000_2A07, "CONFIG");
      check_read(ADDR_SHIFT, 32'h0000_0555, "SHIFT");
      read_status(value);
      reg_idle(4);
      print_figure("idle_from_ns", longint'($realtime));
      repeat (4000)
        @(negedge clk);
      print_figure("idle_to_ns", longint'($realtime));
      read_status(value);
      check_read(ADDR_ID, ID_VALUE, "ID");
      if (input_transfers != 0 || output_transfers != 0)
        fail("stream transfers at idle");
    endtask

    static task test_halfrate();
      string names [$];
      Batch  batch;
      real   interval_ns;
      real   begin_ns;
      names = '{"wl60_a", "wl60_b"};
      interval_ns = 2.0 * SUSTAINED60 * clk_period_ns;
      begin_ns = $realtime;
      print_figure("halfrate_from_ns", longint'(begin_ns));
      foreach (names[position]) begin
        batch = new_batch(names[position]);
        start_batch(batch);
        wait_idle();
        if ($realtime > begin_ns + (position + 1) * interval_ns)
          fail($sformatf("batch %s took longer than the half-rate interval", names[position]));
        while ($realtime < begin_ns + (position + 1) * interval_ns)
          @(negedge reg_clk);
      end
      print_figure("halfrate_to_ns", longint'($realtime));
    endtask

    static task test_lengths();
      string names [$];
      int    codes [9];
      codes = '{0, 3, 8, 1, 6, 2, 7, 4, 5};
      foreach (codes[position])
        names.push_back($sformatf("len%0d_%s", points_of(codes[position]), position % 2 ? "inv" : "fwd"));
      foreach (codes[position])
        names.push_back($sformatf("len%0d_%s", points_of(codes[position]), position % 2 ? "fwd" : "inv"));
      run_sequence(names);

      // Maximum line counts
      names = '{"max16_160", "max24_106", "max48_52"};
      run_sequence(names);
    endtask

    static task test_odd();
      string names [$];
      names = '{"one30", "odd64_39", "one30"};
      run_sequence(names);

      // Long batches followed by short ones, stalled while they overlap
      sink_stall_percent = 30;
      sink_stall_max = 24;
      names = '{"odd60_41", "len16_fwd", "max30_84", "one30", "len30_inv"};
      run_sequence(names);
      sink_stall_percent = 0;
    endtask

    static task test_backpressure();
      string names [$];
      Batch  batch;
      source_gap_percent = 20;
      source_gap_max = 10;
      sink_stall_percent = 25;
      sink_stall_max = 30;
      source_junk_idle = 1'b1;
      names = '{"wl60_b", "len30_inv", "len48_fwd", "one30"};
      run_sequence(names);

      // Beats without in_first ahead of a batch are dropped
      batch = new_batch("len20_inv");
      batch.junk_before = 5;
      start_batch(batch);
      batch = new_batch("len40_fwd");
      wait_pending_clear();
      start_batch(batch);
      wait_idle();
      if (dropped_beats != 5)
        fail($sformatf("%0d beats dropped ahead of the first, 5 expected", dropped_beats));

      // Long output stall, then long input gaps
      sink_stall_percent = 0;
      sink_enable = 1'b0;
      batch = new_batch("len64_fwd");
      start_batch(batch);
      while (out_valid !== 1'b1)
        @(negedge clk);
      repeat (300)
        @(negedge clk);
      sink_enable = 1'b1;
      wait_idle();
      source_gap_percent = 60;
      source_gap_max = 40;
      sink_stall_percent = 60;
      sink_stall_max = 50;
      sink_enable = 1'b1;
      run_sequence('{"len24_inv", "len32_fwd"});
    endtask

    static task test_saturation();
      string       names [$];
      logic [31:0] value;
      Batch        batch;

      // fill60_42 leaves full-scale words in the rows that odd60_41_sat lacks
      names = '{"sat60", "scale64", "tie60", "fill60_42", "odd60_41_sat"};
      foreach (names[position]) begin
        batch = new_batch(names[position]);
        start_batch(batch);
        wait_idle();
        read_status(value);
        if (value[OVERFLOW] != batch.data.overflow)
          fail($sformatf("OVERFLOW %b after %s, expected %b", value[OVERFLOW], names[position],
                         batch.data.overflow));
        if (value[OVERFLOW])
          clear_flags(32'd1 << OVERFLOW);
      end

      // Saturating batch followed at once by a clean one
      run_sequence('{"sat60", "len60_inv", "sat60"});
      read_status(value);
      if (!value[OVERFLOW])
        fail("OVERFLOW not set after sat60");
      clear_flags(32'd1 << OVERFLOW);

      // A framing error right after a saturating batch reports no overflow
      batch = new_batch("len60_fwd");
      batch.break_at = 7;
      batch.frame_error = 1'b1;
      start_batch(batch);
      wait_idle();
      read_status(value);
      if (!value[FRAME_ERROR] || value[OVERFLOW])
        fail($sformatf("STATUS %h after a framing error that followed sat60", value));
      clear_flags(32'd1 << FRAME_ERROR);
      run_batch("len16_fwd");
    endtask

    static task test_regport();
      logic [31:0] value;
      logic [31:0] values [8];
      logic [15:0] unmapped [$];
      Batch        first;
      Batch        second;
      Batch        third;
      real         start_ns;

      // Reset values
      check_read(ADDR_ID, ID_VALUE, "ID");
      check_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG reset value");
      check_read(ADDR_SHIFT, 32'd0, "SHIFT reset value");
      check_read(ADDR_CONTROL, 32'd0, "CONTROL");
      check_read(ADDR_STATUS, 32'd0, "STATUS reset value");
      check_read(ADDR_DONE_COUNT, 32'd0, "DONE_COUNT reset value");

      // Field masks and read-only registers
      reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
      check_read(ADDR_CONFIG, CONFIG_MASK, "CONFIG unused bits");
      reg_write(ADDR_SHIFT, 32'hFFFF_FFFF);
      check_read(ADDR_SHIFT, SHIFT_MASK, "SHIFT unused bits");
      reg_write(ADDR_ID, 32'h0);
      check_read(ADDR_ID, ID_VALUE, "ID after a write");
      reg_write(ADDR_DONE_COUNT, 32'hFFFF_FFFF);
      check_read(ADDR_DONE_COUNT, 32'd0, "DONE_COUNT after a write");
      reg_write(ADDR_STATUS, 32'hFFFF_F0F7);
      check_read(ADDR_STATUS, 32'd0, "STATUS after writing its read-only bits");
      reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
      reg_write(ADDR_CONTROL, 32'h0000_0002);
      check_read(ADDR_STATUS, 32'd0, "STATUS after CONTROL writes without bit 0");
      check_read(ADDR_CONTROL, 32'd0, "CONTROL after writes");

      // Unmapped and misaligned addresses
      reg_write(ADDR_CONFIG, 32'h0000_0312);
      reg_write(ADDR_SHIFT, 32'h0000_0123);
      unmapped = '{16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h0006, 16'h0007, 16'h0009, 16'h000D,
                   16'h0018, 16'h001C, 16'h0020, 16'h0040, 16'h0100, 16'h1004, 16'h8004, 16'h800C,
                   16'h4010, 16'hFFFC, 16'hFFFF};
      foreach (unmapped[position]) begin
        check_read(unmapped[position], 32'd0, "unmapped address");
        reg_write(unmapped[position], 32'hFFFF_FFFF);
      end
      check_read(ADDR_CONFIG, 32'h0000_0312, "CONFIG after unmapped writes");
      check_read(ADDR_SHIFT, 32'h0000_0123, "SHIFT after unmapped writes");
      check_read(ADDR_STATUS, 32'd0, "STATUS after unmapped writes");

      // Back-to-back requests
      reg_access(1'b1, ADDR_CONFIG, 32'h0000_0A45, values[0], 1'b1);
      reg_access(1'b0, ADDR_CONFIG, 32'd0, values[1], 1'b1);
      reg_access(1'b1, ADDR_SHIFT, 32'h0000_0E1B, values[2], 1'b1);
      reg_access(1'b0, ADDR_ID, 32'd0, values[3], 1'b1);
      reg_access(1'b0, ADDR_SHIFT, 32'd0, values[4], 1'b1);
      reg_access(1'b0, 16'h0024, 32'd0, values[5], 1'b1);
      reg_access(1'b0, ADDR_STATUS, 32'd0, values[6], 1'b1);
      reg_access(1'b0, ADDR_CONFIG, 32'd0, values[7], 1'b0);
      if (values[1] !== 32'h0000_0A05 || values[3] !== ID_VALUE || values[4] !== 32'h0000_0E1B ||
          values[5] !== 32'd0 || values[6] !== 32'd0 || values[7] !== 32'h0000_0A05)
        fail($sformatf("back-to-back reads %h %h %h %h %h %h", values[1], values[3], values[4],
                       values[5], values[6], values[7]));

      // Refused starts
      for (int code = 9; code < 16; code++)
        start_refused(32'h0000_0300 | code, "an invalid LENGTH");
      clear_flags(32'd1 << START_REFUSED);
      for (int code = 0; code < 9; code++) begin
        start_refused(32'h0000_0000 | code, "LINES 0");
        start_refused(((max_lines_of(code) + 1) << 8) | code, "LINES over the maximum");
      end
      start_refused(32'h0000_FF10, "LINES 255");
      reg_write(ADDR_STATUS, 32'h0000_0000);
      read_status(value);
      if (!value[START_REFUSED])
        fail("writing 0 cleared START_REFUSED");
      clear_flags(32'd1 << START_REFUSED);

      // A beat with in_first while no batch is started is not taken
      begin
        beat_t beat;
        beat.data = random_beat(STREAM_DATA);
        beat.first = 1'b1;
        beat.batch = 32'd0;
        beat.junk = 1'b1;
        source_queue.push_back(beat);
        repeat (60)
          @(negedge clk);
        source_enable = 1'b0;
        @(negedge clk);
        if (source_queue.size() != 1)
          fail("beat with in_first taken while no batch was started");
        source_queue.delete();
      end

      // in_ready rises without in_valid; PENDING holds the next start back
      first = new_batch("len64_fwd");
      start_batch(first);
      start_ns = $realtime;
      while (load_state != LOAD_WAIT && $realtime < start_ns + 200.0)
        @(negedge clk);
      if (load_state != LOAD_WAIT)
        fail("in_ready did not rise after a start while in_valid was 0");
      second = new_batch("len16_inv");
      wait_pending_clear();
      start_batch(second);
      reg_idle(20);
      read_status(value);
      if (!value[PENDING] || !value[BUSY])
        fail($sformatf("second start not pending behind a batch waiting to load: %h", value));
      start_refused(config_word(first.data), "PENDING set");
      if (start_seq_model != 8'd2)
        fail("START_SEQ changed by a refused start");

      // CONFIG and SHIFT written during a batch are kept for the next start
      third = new_batch("len20_fwd");
      reg_write(ADDR_CONFIG, 32'h0000_FF0F);
      reg_write(ADDR_SHIFT, 32'h0000_0FFF);
      write_config(third.data);
      source_enable = 1'b1;
      wait_pending_clear();
      start_batch(third, 1'b0);
      wait_idle();
      clear_flags(32'd1 << START_REFUSED);

      // A W1C write as FRAME_ERROR is set: the beat that ends the batch is
      // offered at a growing delay after the clearing write.
      for (int step = 0; step < 12; step++) begin
        Batch broken;
        real  clear_request_ns;
        real  clear_ack_ns;
        broken = new_batch("len16_fwd");
        broken.break_at = 2;
        broken.frame_error = 1'b1;
        source_enable = 1'b0;
        start_batch(broken);
        while (load_state != LOAD_WAIT)
          @(negedge clk);
        flag_checks_on = 1'b0;
        fork
          begin
            #(step * 1.93);
            source_enable = 1'b1;
          end
        join_none
        reg_write(ADDR_STATUS, 32'd1 << FRAME_ERROR);
        clear_request_ns = last_request_ns;
        clear_ack_ns = last_ack_ns;
        wait_idle();
        reg_read(ADDR_STATUS, value);
        if (clear_ack_ns < broken.done_ns && !value[FRAME_ERROR])
          fail("FRAME_ERROR lost: cleared before the batch ended");
        clear_flags(32'd1 << FRAME_ERROR);
        flag_checks_on = 1'b1;
        read_status(value);
      end
      source_queue.delete();
    endtask

    static task test_resets();
      Batch        batch;
      Batch        next;
      logic [31:0] value;
      logic [31:0] count;
      int          dropped;

      source_reset_policy = SOURCE_KEEP;
      source_junk_idle = 1'b1;

      // Core reset alone during a load
      reg_write(ADDR_SHIFT, 32'h0000_0000);
      batch = new_batch("len60_fwd");
      source_enable = 1'b0;
      start_batch(batch);
      source_enable = 1'b1;
      while (load_state != LOAD_BUSY || load_count < 20)
        @(negedge clk);
      #0.211;
      fork
        pulse_reset(1'b1, 1'b0, 160.0);
      join_none
      reg_idle(5);
      read_status_in_reset();
      reg_write(ADDR_CONTROL, 32'd1);
      reg_read(ADDR_STATUS, value);
      if (!value[START_REFUSED] || value[23:16] != 8'd0 || value[BUSY])
        fail($sformatf("start during a core reset not refused: STATUS %h", value));
      check_read(ADDR_CONFIG, config_word(batch.data), "CONFIG kept through a core reset");
      check_read(ADDR_SHIFT, batch.data.shift, "SHIFT kept through a core reset");
      if (rst_n)
        fail("bench: the core reset ended before the request planned for its first cycle after");
      @(posedge rst_n);
      reg_read(ADDR_STATUS, value);
      after_reset(1'b1, 1'b0);
      if (!refused_model)
        fail("START_REFUSED lost after a core reset");
      clear_flags((32'd1 << ABORTED) | (32'd1 << START_REFUSED));
      run_batch("len16_inv");

      // Core reset alone during the passes, at the minimum length
      batch = new_batch("len64_fwd");
      start_batch(batch);
      while (batch.first_in_edge < 0 || load_state != LOAD_IDLE)
        @(negedge clk);
      repeat (90)
        @(negedge clk);
      #0.093;
      pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
      after_reset(1'b1, 1'b0);
      clear_flags(32'd1 << ABORTED);
      run_batch("len20_fwd");

      // Core reset alone during the unload
      sink_stall_percent = 40;
      sink_stall_max = 6;
      batch = new_batch("len48_inv");
      start_batch(batch);
      while (sink_beat < 10)
        @(negedge clk);
      #0.377;
      pulse_reset(1'b1, 1'b0, 40.0);
      sink_stall_percent = 0;
      after_reset(1'b1, 1'b0);
      clear_flags(32'd1 << ABORTED);
      run_batch("len30_fwd");

      // Register reset alone during a load, with a read held through it; the
      // rest of the abandoned batch is still offered and must be dropped
      batch = new_batch("len60_inv");
      source_enable = 1'b0;
      start_batch(batch);
      source_enable = 1'b1;
      while (load_state != LOAD_BUSY || load_count < 15)
        @(negedge clk);
      #0.419;
      fork
        pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
      join_none
      reg_idle(1);
      check_read(ADDR_ID, ID_VALUE, "read held through a register reset");
      after_reset(1'b0, 1'b1);
      dropped = dropped_beats;
      run_batch("len30_inv");
      if (dropped_beats == dropped)
        fail("no beat of the abandoned batch was offered after the register reset");

      // Both resets together at the minimum length, then a request in the first cycle after
      batch = new_batch("len40_inv");
      start_batch(batch);
      while (batch.first_in_edge < 0 || load_state != LOAD_IDLE)
        @(negedge clk);
      repeat (30)
        @(negedge clk);
      @(posedge reg_clk);
      #0.7;
      pulse_reset(1'b1, 1'b1, RESET_MIN_NS);
      check_read(ADDR_ID, ID_VALUE, "read in the first cycle after both resets");
      after_reset(1'b1, 1'b1);
      run_batch("len24_fwd");

      // Register reset alone at the minimum length while idle, then a request in the first cycle after
      @(posedge reg_clk);
      #0.3;
      pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
      check_read(ADDR_CONFIG, CONFIG_RESET, "read in the first cycle after a register reset");
      after_reset(1'b0, 1'b1);

      // A beat offered through a core reset and in the first cycle after it
      batch = new_batch("len32_inv");
      queue_source(batch);
      @(negedge clk);
      #0.2;
      pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
      after_reset(1'b1, 1'b0);
      clear_flags(32'd1 << ABORTED);
      start_batch(batch, 1'b1, 1'b0);
      wait_idle();

      // in_first in the middle of a load: framing error, the next batch is correct
      batch = new_batch("len32_fwd");
      batch.break_at = 9;
      batch.frame_error = 1'b1;
      start_batch(batch);
      next = new_batch("len40_fwd");
      wait_pending_clear();
      start_batch(next);
      wait_idle();
      reg_read(ADDR_STATUS, value);
      if (!value[FRAME_ERROR] || value[31:24] != next.seq)
        fail($sformatf("after a framing error STATUS %h", value));
      read_done_count(count);
      if (next.mismatches != 0 || !next.done || batch.done_ns == 0.0)
        fail("batch after a framing error not correct");
      clear_flags(32'd1 << FRAME_ERROR);

      // in_first where the last beat is due, with the next start written late
      batch = new_batch("len16_inv");
      batch.break_at = batch.data.beats - 1;
      batch.frame_error = 1'b1;
      start_batch(batch);
      wait_idle();
      read_status(value);
      if (!value[FRAME_ERROR])
        fail("FRAME_ERROR not set by in_first in place of the last beat");
      clear_flags(32'd1 << FRAME_ERROR);
      run_batch("len20_inv");
    endtask

    // Status while a core reset is held
    static task read_status_in_reset();
      logic [31:0] value;
      reg_read(ADDR_STATUS, value);
      if (!value[CORE_IN_RESET] || value[BUSY] || value[PENDING] || value[23:16] != 8'd0 ||
          value[31:24] != 8'd0 || !value[ABORTED])
        fail($sformatf("STATUS %h during a core reset: CORE_IN_RESET and ABORTED set, BUSY, PENDING and sequences 0", value));
    endtask

    // A reset swept over the cycles of a start request's crossing, then of a
    // done event's crossing, in steps of about half a core cycle
    static task test_crossing();
      for (int phase = 0; phase < 2; phase++)
        crossing_sweep(phase);
      run_batch("len16_fwd");
    endtask

    static task crossing_sweep(input int phase);
      Batch batch;
      real  offset_ns;
      real  begin_ns;

      source_reset_policy = SOURCE_FLUSH;
      for (int step = 0; step < 48; step++) begin
        bit core;
        core = (step % 4) != 3;
        batch = new_batch("len16_fwd");
        write_config(batch.data);
        offset_ns = step * 0.917 + 0.458 * phase;
        begin_ns = $realtime;
        if (core) begin
          // From just before the request to after the core has taken it
          fork
            begin
              #(offset_ns + 1.0);
              pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
            end
          join_none
          start_batch(batch, 1'b0, 1'b1, 1'b0);
        end else begin
          // From the acknowledge on; a register reset during the request
          // would hold the start through it
          start_batch(batch, 1'b0, 1'b1, 1'b0);
          #(offset_ns);
          pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
        end
        while ($realtime < begin_ns + offset_ns + RESET_MIN_NS + 2.0 || !rst_n || !reg_rst_n)
          @(negedge reg_clk);
        after_reset(core, !core);
        if (core)
          clear_flags((32'd1 << ABORTED) | (32'd1 << START_REFUSED));
        if (step % 3 == 0)
          run_batch("len16_fwd");
      end

      for (int step = 0; step < 12; step++) begin
        batch = new_batch("len16_inv");
        start_batch(batch);
        while (!batch.done)
          @(negedge clk);
        #(step * 1.37 + 0.685 * phase);
        pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
        after_reset(1'b1, 1'b0);
        clear_flags(32'd1 << ABORTED);
      end
    endtask

    // A batch that a second in_first ends right after its first beat
    static function Batch broken_batch();
      Batch batch;
      batch = new_batch("len16_fwd");
      batch.break_at = 1;
      batch.cut_short = 1'b1;
      batch.frame_error = 1'b1;
      return batch;
    endfunction

    // Start with the request left up for the next access
    static task start_chained(Batch batch);
      logic [31:0] unused;
      queue_source(batch);
      pending_takes.push_back(batch.index);
      if (!batch.frame_error)
        sink_queue.push_back(batch.index);
      batch.seq = start_seq_model + 8'd1;
      start_seq_model = batch.seq;
      last_start_batch = batch.index;
      reg_access(1'b1, ADDR_CONTROL, 32'd1, unused, 1'b1);
    endtask

    // Total of done events since the register reset, and DONE_COUNT once
    // every event has arrived
    static task check_count_settled(input int total, input string what);
      logic [31:0] count;
      wait_idle();
      reg_read(ADDR_DONE_COUNT, count);
      if (count !== 32'(total % 65536))
        fail($sformatf("DONE_COUNT %h %s, %0d done events modulo 65536 expected", count, what, total));
    endtask

    // START_SEQ and DONE_SEQ through 255 to 0, and DONE_COUNT through 65535
    // to 0. Most batches end with a framing error after one beat, the
    // quickest done event, and whole batches run around the sequence wrap.
    static task test_wrap();
      Batch        batch;
      logic [31:0] value;
      int          total;
      bit          busy_at_zero;
      bit          done_at_zero;

      write_config(load_case("len16_fwd"));
      busy_at_zero = 1'b0;
      done_at_zero = 1'b0;
      for (int number = 1; number <= 300; number++) begin
        if (number == 253)
          wait_idle();
        if (number >= 253 && number <= 259) begin
          batch = new_batch(number % 2 ? "len16_fwd" : "len16_inv");
          wait_pending_clear();
          start_batch(batch, 1'b1, 1'b1, 1'b0);
          read_status(value);
          if (value[23:16] == 8'd0 && value[BUSY])
            busy_at_zero = 1'b1;
        end else begin
          if (number == 260)
            wait_idle();
          batch = broken_batch();
          wait_pending_clear();
          start_batch(batch, 1'b0);
        end
        if (number == 256) begin
          while (!batch.done)
            @(negedge reg_clk);
          reg_idle(12);
          read_status(value);
          if (value[31:24] == 8'd0 && !value[BUSY])
            done_at_zero = 1'b1;
        end
      end
      if (!busy_at_zero || !done_at_zero)
        fail($sformatf("sequence wrap not seen: BUSY with START_SEQ 0 %b, DONE_SEQ 0 %b", busy_at_zero, done_at_zero));
      check_count_settled(300, "after 300 batches");

      // DONE_COUNT to just short of its wrap, then past it. The 65,536 done
      // events take about 1.6 ms of core time, so this part runs only with
      // +count_wrap.
      total = 300;
      if ($test$plusargs("count_wrap")) begin
        for (int stage = 0; stage < 2; stage++) begin
          int target;
          target = stage == 0 ? 65530 : 65536 + 6;
          while (total < target) begin
            start_chained(broken_batch());
            do begin
              reg_access(1'b0, ADDR_STATUS, 32'd0, value, 1'b1);
              check_status(value, last_request_ns, last_ack_ns);
            end while (value[PENDING] && error_count == 0);
            total++;
            if (total % 256 == 0)
              fold_completions();
          end
          reg_read(ADDR_ID, value);
          check_count_settled(total, stage == 0 ? "before its wrap" : "after its wrap");
        end
      end

      // A core reset keeps the count, a register reset clears it
      run_batch("len20_inv");
      total++;
      pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
      after_reset(1'b1, 1'b0);
      clear_flags(32'd1 << ABORTED);
      check_count_settled(total, "after a core reset");
      run_batch("len16_inv");
      pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
      after_reset(1'b0, 1'b1);
      run_batch("len16_fwd");
    endtask

  endclass

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    real high_ns;
    real low_ns;
    clk = 1'b0;
    clk_period_ns = 0.7407;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.7407;
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    low_ns = clk_period_ns - high_ns;
    #(low_ns);
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  initial begin
    int phase_seed;
    reg_clk = 1'b0;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    #(REG_PHASE_NS + 0.213 * ((phase_seed - 1) % 11));
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // Edge counts, read only at falling edges
  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (!rst_n || !reg_rst_n)
      core_reset_edges = core_reset_edges + 1;
    else
      core_reset_edges = 0;
  end

  always @(rst_n or reg_rst_n) begin
    if ((!rst_n || !reg_rst_n) && !reset_low) begin
      reset_low = 1'b1;
      reset_fall_ns = $realtime;
      reset_fall_edges = 0;
    end else if (rst_n && reg_rst_n) begin
      reset_low = 1'b0;
    end
  end

  always @(posedge clk)
    if (reset_low)
      reset_fall_edges = reset_fall_edges + 1;

  always @(posedge reg_clk) begin
    reg_edges = reg_edges + 1;
    if (!reg_rst_n)
      reg_reset_edges = reg_reset_edges + 1;
    else
      reg_reset_edges = 0;
  end

  // ===========================================================================
  // Stream driver and monitor
  // ===========================================================================

  // Inputs are driven and outputs sampled at the falling edge, so a transfer
  // is known half a cycle before the rising edge that makes it.
  always @(negedge clk) begin
    bit    input_transfer;
    bit    gap;
    beat_t beat;

    // Nothing is judged before the first reset has acted
    if (!stream_checks_on && core_reset_edges >= RESET_EDGES)
      stream_checks_on = 1'b1;

    if (stream_checks_on) begin
      if ($isunknown(in_ready) || $isunknown(out_valid))
        Bench::fail($sformatf("stream handshake unknown: in_ready %b out_valid %b", in_ready, out_valid));

      // Output data reads zero while no beat is valid, through resets too
      if (out_valid === 1'b0 && out_data !== '0)
        Bench::fail($sformatf("out_data %h while out_valid is 0", out_data));

      // Handshake outputs fall within four cycles of a reset
      if (reset_low && (in_ready === 1'b1 || out_valid === 1'b1)) begin
        if ($realtime - reset_fall_ns >= RESET_LATENCY * clk_period_ns)
          Bench::fail($sformatf("in_ready %b out_valid %b still 1 %0.3f ns after a reset fell",
                                in_ready, out_valid, $realtime - reset_fall_ns));
        if (reset_fall_edges > reset_latency_edges)
          reset_latency_edges = reset_fall_edges;
      end

      // No transfer while the core is in reset
      if (core_reset_edges >= RESET_EDGES) begin
        if (in_ready !== 1'b0)
          Bench::fail("in_ready is 1 while the core is in reset");
        if (out_valid !== 1'b0)
          Bench::fail("out_valid is 1 while the core is in reset");
        if (!reset_flushed) begin
          Bench::abandon_core();
          reset_flushed = 1'b1;
        end
      end
      if (core_reset_edges == 0)
        reset_flushed = 1'b0;

      // Ready falls after the last beat of a load
      if (expect_ready_low && in_ready === 1'b1)
        Bench::fail("in_ready still 1 in the cycle after the last beat of a batch");
      expect_ready_low = 1'b0;

      // A rising ready takes the oldest accepted start
      if (in_ready === 1'b1 && load_state == LOAD_IDLE) begin
        if (pending_takes.size() == 0) begin
          if (core_reset_edges == 0)
            Bench::fail("in_ready is 1 with no started batch");
        end else begin
          load_batch = pending_takes.pop_front();
          load_state = LOAD_WAIT;
          batches[load_batch].take_ns = $realtime;
        end
      end

      // Output held while stalled
      if (hold_pending && core_reset_edges == 0 && rst_n && reg_rst_n) begin
        if (out_valid !== 1'b1)
          Bench::fail("out_valid fell before its beat was transferred");
        else if (out_first !== held_first || out_data !== held_data)
          Bench::fail("out_first or out_data changed while out_valid was held");
      end
      hold_pending = 1'b0;
    end

    // Source
    gap = 1'b0;
    if (source_gap_left > 0) begin
      gap = 1'b1;
      source_gap_left--;
    end else if (source_gap_percent > 0 && Bench::chance(STREAM_SOURCE, source_gap_percent)) begin
      gap = 1'b1;
      source_gap_left = Bench::random_below(STREAM_SOURCE, source_gap_max);
    end
    if (source_enable && !gap && source_queue.size() > 0) begin
      beat = source_queue[0];
      in_valid = 1'b1;
      in_first = beat.first;
      in_data = beat.data;
    end else begin
      in_valid = 1'b0;
      if (source_junk_idle) begin
        in_first = Bench::next_random(STREAM_SOURCE) % 2;
        in_data = Bench::random_beat(STREAM_SOURCE);
      end
    end
    input_transfer = stream_checks_on && in_valid && in_ready === 1'b1;
    if (input_transfer) begin
      beat = source_queue.pop_front();
      Bench::accept_input(beat);
    end

    // Sink
    if (sink_stall_left > 0) begin
      out_ready = 1'b0;
      sink_stall_left--;
    end else if (sink_stall_percent > 0 && Bench::chance(STREAM_SINK, sink_stall_percent)) begin
      out_ready = 1'b0;
      sink_stall_left = Bench::random_below(STREAM_SINK, sink_stall_max);
    end else begin
      out_ready = sink_enable;
    end
    if (stream_checks_on && out_valid === 1'b1) begin
      if (out_ready)
        Bench::check_output_beat();
      else begin
        hold_pending = 1'b1;
        held_first = out_first;
        held_data = out_data;
      end
    end
  end

  // ===========================================================================
  // Register port monitor
  // ===========================================================================

  // Acknowledge monitor
  always @(negedge reg_clk) begin
    #0.05;
    if (!reg_checks_on && reg_reset_edges >= RESET_EDGES)
      reg_checks_on = 1'b1;
    if (reg_checks_on) begin
      if ($isunknown(reg_ack))
        Bench::fail("reg_ack unknown");
      else if (reg_ack === 1'b1 && reg_ack_edge != reg_edges)
        Bench::fail("reg_ack with no request waiting, or longer than one cycle");
      if (reg_ack === 1'b0 && reg_rdata !== 32'd0)
        Bench::fail($sformatf("reg_rdata %h outside an acknowledge", reg_rdata));
      if (reg_reset_edges >= RESET_EDGES && reg_ack === 1'b1)
        Bench::fail("reg_ack is 1 during a register reset");
    end
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  always begin
    #500.0;
    if (deadline_ns > 0.0 && $realtime > deadline_ns) begin
      Bench::fail($sformatf("watchdog: run %s still going at %0.1f ns", test_name, $realtime));
      $display("BENCH FAIL: watchdog in run %s", test_name);
      $finish;
    end
  end

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    real reset_ns;

    // Bench state
    error_count = 0;
    deadline_ns = 0.0;
    clk_edges = 0;
    reg_edges = 0;
    core_reset_edges = 0;
    reg_reset_edges = 0;
    source_enable = 1'b1;
    source_gap_percent = 0;
    source_gap_max = 1;
    source_gap_left = 0;
    source_junk_idle = 1'b0;
    source_reset_policy = SOURCE_FLUSH;
    sink_enable = 1'b1;
    sink_stall_percent = 0;
    sink_stall_max = 1;
    sink_stall_left = 0;
    sink_beat = 0;
    load_state = LOAD_IDLE;
    load_batch = 0;
    load_count = 0;
    dropped_beats = 0;
    expect_ready_low = 1'b0;
    hold_pending = 1'b0;
    held_first = 1'b0;
    held_data = '0;
    reset_flushed = 1'b0;
    stream_checks_on = 1'b0;
    input_transfers = 0;
    output_transfers = 0;
    start_seq_model = 8'd0;
    last_start_batch = -1;
    done_count_base = 0;
    done_seq_base = 8'd0;
    overflow_carry = 1'b0;
    frame_error_carry = 1'b0;
    overflow_from = 0;
    frame_error_from = 0;
    aborted_model = 1'b0;
    refused_model = 1'b0;
    status_settle_ns = 1.0e12;
    flag_checks_on = 1'b1;
    reg_lock = 1'b0;
    reg_chain_open = 1'b0;
    reg_checks_on = 1'b0;
    reg_ack_edge = -1;
    last_request_ns = 0.0;
    last_ack_ns = 0.0;
    reg_accesses = 0;
    status_checks = 0;
    batches_checked = 0;
    reset_low = 1'b0;
    reset_fall_ns = 0.0;
    reset_fall_edges = 0;
    reset_latency_edges = 0;

    // Inputs at rest
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    for (int stream = 0; stream < 4; stream++)
      random_state[stream] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (stream + 1);
    for (int stream = 0; stream < 4; stream++)
      void'(Bench::next_random(stream));
    $display("run %s seed %0d", test_name, seed);

    // Both resets from whatever state the simulator starts in
    reset_ns = (test_name == "resets") ? RESET_MIN_NS : 40.0;
    deadline_ns = 20000.0;
    #0.1;
    Bench::pulse_reset(1'b1, 1'b1, reset_ns);
    Bench::after_reset(1'b1, 1'b1);
    if (aborted_model)
      Bench::clear_flags(32'd1 << ABORTED);

    case (test_name)
      "workload":     begin deadline_ns = 30000.0; Bench::test_workload(); end
      "batch64":      begin deadline_ns = 30000.0; Bench::test_batch64(); end
      "idle":         begin deadline_ns = 10000.0; Bench::test_idle(); end
      "halfrate":     begin deadline_ns = 30000.0; Bench::test_halfrate(); end
      "lengths":      begin deadline_ns = 20000.0; Bench::test_lengths(); end
      "odd":          begin deadline_ns = 30000.0; Bench::test_odd(); end
      "backpressure": begin deadline_ns = 40000.0; Bench::test_backpressure(); end
      "saturation":   begin deadline_ns = 30000.0; Bench::test_saturation(); end
      "regport":      begin deadline_ns = 20000.0; Bench::test_regport(); end
      "resets":       begin deadline_ns = 20000.0; Bench::test_resets(); end
      "crossing":     begin deadline_ns = 80000.0; Bench::test_crossing(); end
      "wrap":         begin deadline_ns = 3.0e6; Bench::test_wrap(); end
      default:        Bench::fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing left behind
    Bench::wait_idle();
    if (source_queue.size() != 0)
      Bench::fail($sformatf("%0d input beats never taken", source_queue.size()));
    Bench::finish_run();
  end

endmodule
