diff --git a/tb/fft_engine_tb.sv b/tb/fft_engine_tb.sv
index f42f4d6..13c58b9 100644
--- a/tb/fft_engine_tb.sv
+++ b/tb/fft_engine_tb.sv
@@ -20,6 +20,12 @@ module fft_engine_tb;
   localparam int  MAX_SAMPLES    = 2560;
   localparam int  MAX_ERRORS     = 40;
   localparam int  SUSTAINED60    = 2640;
+  localparam int  HOLD_CYCLES    = 120;
+  localparam int  CLEAR_LEAD     = 8;
+  localparam int  CLEAR_STEPS    = 44;
+  localparam real CLEAR_FROM_NS  = 8.0;
+  localparam real CLEAR_STEP_NS  = 1.0;
+  localparam real CLEAR_SLACK_NS = 2.5;
 
   localparam logic [15:0] ADDR_ID         = 16'h0000;
   localparam logic [15:0] ADDR_CONFIG     = 16'h0004;
@@ -27,11 +33,13 @@ module fft_engine_tb;
   localparam logic [15:0] ADDR_CONTROL    = 16'h000C;
   localparam logic [15:0] ADDR_STATUS     = 16'h0010;
   localparam logic [15:0] ADDR_DONE_COUNT = 16'h0014;
+  localparam logic [15:0] ADDR_PASS_FLAGS = 16'h0018;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4646_5401;
+  localparam logic [31:0] ID_VALUE     = 32'h4646_5402;
   localparam logic [31:0] CONFIG_RESET = 32'h0000_2A07;
   localparam logic [31:0] CONFIG_MASK  = 32'h0000_FF1F;
   localparam logic [31:0] SHIFT_MASK   = 32'h0000_0FFF;
+  localparam logic [31:0] PASS_MASK    = 32'h0000_003F;
 
   localparam int BUSY          = 0;
   localparam int PENDING       = 1;
@@ -118,6 +126,7 @@ module fft_engine_tb;
     int           lines;
     logic [31:0]  shift;
     bit           overflow;
+    logic [5:0]   saturated;
     int           points;
     int           samples;
     int           beats;
@@ -254,6 +263,11 @@ module fft_engine_tb;
   bit         frame_error_carry;
   int         overflow_from;
   int         frame_error_from;
+  logic [5:0] pass_carry;
+  int         pass_from;
+  logic [5:0] pass_kept_low;
+  logic [5:0] pass_kept_high;
+  int         status_count;
   bit         aborted_model;
   bit         refused_model;
   real        status_settle_ns;
@@ -440,6 +454,7 @@ module fft_engine_tb;
       data.lines = int'(case_words[2]);
       data.shift = case_words[3];
       data.overflow = case_words[4][0];
+      data.saturated = case_words[4][13:8];
       data.points = points_of(data.length_code);
       data.samples = data.lines * data.points;
       data.beats = (data.samples + 3) / 4;
@@ -448,6 +463,11 @@ module fft_engine_tb;
         fail($sformatf("case %s: configuration out of range", name));
         return null;
       end
+      if ($isunknown(case_words[4]) || (case_words[4] & ~32'h0000_3F01) != 0 ||
+          data.overflow != |data.saturated) begin
+        fail($sformatf("case %s: overflow word %h is not the OR of its pass flags", name, case_words[4]));
+        return null;
+      end
 
       input_lines = count_data_lines({base, "_in.hex"});
       output_lines = count_data_lines({base, "_out.hex"});
@@ -552,6 +572,8 @@ module fft_engine_tb;
       // A done event still crossing may be lost with the reset
       done_count_low = done_count_base + completions_before($realtime - STATUS_LAG_NS);
       done_count_high = done_count_base + completion_batch.size();
+      pass_kept_low = pass_flags_after(completions_before($realtime - STATUS_LAG_NS));
+      pass_kept_high = pass_flags_after(completion_batch.size());
       completion_batch.delete();
       completion_ns.delete();
       start_seq_model = 8'd0;
@@ -559,6 +581,8 @@ module fft_engine_tb;
       last_start_batch = -1;
       overflow_from = 0;
       frame_error_from = 0;
+      pass_carry = pass_kept_low;
+      pass_from = 0;
     endfunction
 
     static function void finish_load();
@@ -756,6 +780,15 @@ module fft_engine_tb;
       return flag;
     endfunction
 
+    static function logic [5:0] pass_flags_after(int count);
+      logic [5:0] flags;
+      flags = pass_carry;
+      for (int position = pass_from; position < count; position++)
+        if (!batches[completion_batch[position]].frame_error)
+          flags |= batches[completion_batch[position]].data.saturated;
+      return flags;
+    endfunction
+
     static function bit frame_error_after(int count);
       bit flag;
       flag = frame_error_carry;
@@ -809,6 +842,7 @@ module fft_engine_tb;
         fail($sformatf("DONE_SEQ %0d, expected %0d to %0d", done_seq, done_seq_after(early), done_seq_after(late)));
         return;
       end
+      status_count = count;
 
       if (busy != (done_seq != start_seq))
         fail($sformatf("BUSY %b with START_SEQ %0d and DONE_SEQ %0d", busy, start_seq, done_seq));
@@ -837,6 +871,28 @@ module fft_engine_tb;
       end
     endfunction
 
+    // The pass flags of the batches done by the read, no fewer than the
+    // STATUS read before it showed
+    static function void check_pass_flags(logic [31:0] value, real request_ns, real ack_ns, int least);
+      int early;
+      int late;
+      if ($isunknown(value) || value[31:6] != 26'd0) begin
+        fail($sformatf("OVERFLOW_PASS reads %h", value));
+        return;
+      end
+      if (request_ns < status_settle_ns || !flag_checks_on)
+        return;
+      early = completions_before(request_ns - STATUS_LAG_NS);
+      if (least > early)
+        early = least;
+      late = completions_before(ack_ns);
+      for (int count = early; count <= late; count++)
+        if (pass_flags_after(count) == value[5:0])
+          return;
+      fail($sformatf("OVERFLOW_PASS %h, expected %h to %h after %0d to %0d batches done", value[5:0],
+                     pass_flags_after(early), pass_flags_after(late), early, late));
+    endfunction
+
     static function void check_done_count(logic [31:0] value, real request_ns, real ack_ns);
       int early;
       int late;
@@ -878,17 +934,28 @@ module fft_engine_tb;
       end else begin
         frame_error_from -= count;
       end
+      if (pass_from <= count) begin
+        pass_carry = pass_flags_after(count);
+        pass_from = 0;
+      end else begin
+        pass_from -= count;
+      end
       done_seq_base = done_seq_after(count);
       done_count_base += count;
       completion_batch = completion_batch[count:$];
       completion_ns = completion_ns[count:$];
     endfunction
 
+    // STATUS and, back to back, OVERFLOW_PASS
     static task read_status(output logic [31:0] value);
-      reg_read(ADDR_STATUS, value);
-      if (verbose)
-        note($sformatf("STATUS %h", value));
+      logic [31:0] flags;
+      reg_access(1'b0, ADDR_STATUS, 32'd0, value, 1'b1);
+      status_count = -1;
       check_status(value, last_request_ns, last_ack_ns);
+      reg_access(1'b0, ADDR_PASS_FLAGS, 32'd0, flags, 1'b0);
+      if (verbose)
+        note($sformatf("STATUS %h OVERFLOW_PASS %h", value, flags));
+      check_pass_flags(flags, last_request_ns, last_ack_ns, status_count);
     endtask
 
     static task read_done_count(output logic [31:0] value);
@@ -900,8 +967,12 @@ module fft_engine_tb;
     static task status_resync();
       logic [31:0] value;
       logic [31:0] count;
+      logic [31:0] flags;
       reg_read(ADDR_STATUS, value);
       reg_read(ADDR_DONE_COUNT, count);
+      reg_read(ADDR_PASS_FLAGS, flags);
+      pass_carry = flags[5:0];
+      pass_from = completion_batch.size();
       overflow_carry = value[OVERFLOW];
       frame_error_carry = value[FRAME_ERROR];
       aborted_model = value[ABORTED];
@@ -1000,6 +1071,14 @@ module fft_engine_tb;
       read_status(value);
     endtask
 
+    static task clear_pass_flags(input logic [31:0] mask);
+      logic [31:0] value;
+      reg_write(ADDR_PASS_FLAGS, mask);
+      pass_carry = pass_flags_after(completion_batch.size()) & ~mask[5:0];
+      pass_from = completion_batch.size();
+      read_status(value);
+    endtask
+
     static task wait_pending_clear(input real timeout_ns = 20000.0);
       logic [31:0] value;
       real         limit_ns;
@@ -1092,9 +1171,11 @@ module fft_engine_tb;
     static task after_reset(input bit core, input bit registers);
       logic [31:0] value;
       logic [31:0] count;
+      logic [31:0] flags;
       wait_core_out_of_reset();
       reg_read(ADDR_STATUS, value);
       reg_read(ADDR_DONE_COUNT, count);
+      reg_read(ADDR_PASS_FLAGS, flags);
       if (value[BUSY] || value[PENDING] || value[23:16] != 8'd0 || value[31:24] != 8'd0)
         fail($sformatf("STATUS after reset %h: BUSY, PENDING and the sequence numbers must be 0", value));
       if (registers) begin
@@ -1104,6 +1185,8 @@ module fft_engine_tb;
           fail("ABORTED set by a register reset alone");
         if (count !== 32'd0)
           fail($sformatf("DONE_COUNT after a register reset: %h", count));
+        if (flags !== 32'd0)
+          fail($sformatf("OVERFLOW_PASS after a register reset: %h", flags));
         check_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after register reset");
         check_read(ADDR_SHIFT, 32'd0, "SHIFT after register reset");
       end else begin
@@ -1112,6 +1195,10 @@ module fft_engine_tb;
         if (!count_in_range(count[15:0], done_count_low, done_count_high))
           fail($sformatf("DONE_COUNT %0d after a core reset, %0d to %0d modulo 65536 expected", count[15:0],
                          done_count_low, done_count_high));
+        if ($isunknown(flags) || flags[31:6] != 26'd0 || (pass_kept_low & ~flags[5:0]) != 0 ||
+            (flags[5:0] & ~pass_kept_high) != 0)
+          fail($sformatf("OVERFLOW_PASS %h after a core reset, %h kept and at most %h expected", flags,
+                         pass_kept_low, pass_kept_high));
       end
       status_resync();
     endtask
@@ -1279,20 +1366,15 @@ module fft_engine_tb;
         batch = new_batch(names[position]);
         start_batch(batch);
         wait_idle();
-        read_status(value);
-        if (value[OVERFLOW] != batch.data.overflow)
-          fail($sformatf("OVERFLOW %b after %s, expected %b", value[OVERFLOW], names[position],
-                         batch.data.overflow));
-        if (value[OVERFLOW])
-          clear_flags(32'd1 << OVERFLOW);
+        expect_flags(batch.data.saturated, {"after ", names[position]});
+        if (batch.data.overflow)
+          clear_overflow();
       end
 
       // Saturating batch followed at once by a clean one
       run_sequence('{"sat60", "len60_inv", "sat60"});
-      read_status(value);
-      if (!value[OVERFLOW])
-        fail("OVERFLOW not set after sat60");
-      clear_flags(32'd1 << OVERFLOW);
+      expect_flags(6'h0F, "after sat60");
+      clear_overflow();
 
       // A framing error right after a saturating batch reports no overflow
       batch = new_batch("len60_fwd");
@@ -1303,6 +1385,7 @@ module fft_engine_tb;
       read_status(value);
       if (!value[FRAME_ERROR] || value[OVERFLOW])
         fail($sformatf("STATUS %h after a framing error that followed sat60", value));
+      expect_flags(6'd0, "after a framing error that followed sat60");
       clear_flags(32'd1 << FRAME_ERROR);
       run_batch("len16_fwd");
     endtask
@@ -1323,6 +1406,7 @@ module fft_engine_tb;
       check_read(ADDR_CONTROL, 32'd0, "CONTROL");
       check_read(ADDR_STATUS, 32'd0, "STATUS reset value");
       check_read(ADDR_DONE_COUNT, 32'd0, "DONE_COUNT reset value");
+      check_read(ADDR_PASS_FLAGS, 32'd0, "OVERFLOW_PASS reset value");
 
       // Field masks and read-only registers
       reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
@@ -1333,6 +1417,8 @@ module fft_engine_tb;
       check_read(ADDR_ID, ID_VALUE, "ID after a write");
       reg_write(ADDR_DONE_COUNT, 32'hFFFF_FFFF);
       check_read(ADDR_DONE_COUNT, 32'd0, "DONE_COUNT after a write");
+      reg_write(ADDR_PASS_FLAGS, 32'hFFFF_FFFF);
+      check_read(ADDR_PASS_FLAGS, 32'd0, "OVERFLOW_PASS after a write of ones");
       reg_write(ADDR_STATUS, 32'hFFFF_F0F7);
       check_read(ADDR_STATUS, 32'd0, "STATUS after writing its read-only bits");
       reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
@@ -1344,7 +1430,7 @@ module fft_engine_tb;
       reg_write(ADDR_CONFIG, 32'h0000_0312);
       reg_write(ADDR_SHIFT, 32'h0000_0123);
       unmapped = '{16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h0006, 16'h0007, 16'h0009, 16'h000D,
-                   16'h0018, 16'h001C, 16'h0020, 16'h0040, 16'h0100, 16'h1004, 16'h8004, 16'h800C,
+                   16'h0019, 16'h001C, 16'h0020, 16'h0040, 16'h0100, 16'h1004, 16'h8004, 16'h800C,
                    16'h4010, 16'hFFFC, 16'hFFFF};
       foreach (unmapped[position]) begin
         check_read(unmapped[position], 32'd0, "unmapped address");
@@ -1792,6 +1878,362 @@ module fft_engine_tb;
       run_batch("len16_fwd");
     endtask
 
+    // -------------------------------------------------------------------------
+    // Pass flags
+    // -------------------------------------------------------------------------
+
+    // OVERFLOW_PASS and OVERFLOW once done events have arrived, both cleared before
+    static task expect_flags(input logic [5:0] expected, input string what);
+      logic [31:0] value;
+      logic [31:0] flags;
+      read_status(value);
+      reg_read(ADDR_PASS_FLAGS, flags);
+      if (flags !== {26'd0, expected})
+        fail($sformatf("OVERFLOW_PASS %h %s, expected %h", flags, what, expected));
+      if (value[OVERFLOW] !== |expected)
+        fail($sformatf("OVERFLOW %b %s, expected %b", value[OVERFLOW], what, |expected));
+    endtask
+
+    static task clear_overflow();
+      clear_flags(32'd1 << OVERFLOW);
+      clear_pass_flags(PASS_MASK);
+    endtask
+
+    // Each batch alone, then all of them back to back
+    static task run_flag_cases(string names [$]);
+      Batch       batch;
+      logic [5:0] all;
+      all = 6'd0;
+      foreach (names[position]) begin
+        batch = new_batch(names[position]);
+        start_batch(batch);
+        wait_idle();
+        expect_flags(batch.data.saturated, {"after ", names[position]});
+        clear_overflow();
+        all |= batch.data.saturated;
+      end
+      run_sequence(names);
+      expect_flags(all, "after the same batches back to back");
+      clear_overflow();
+    endtask
+
+    static task test_pass_alone();
+      string      names [$];
+      logic [5:0] reached;
+      names = '{"sat16_p0", "sat16_p1", "sat16_p2", "sat16_p3", "sat32_p4", "sat64_p5",
+                "sat60_p2", "sat60_p3", "sat48_p4", "sat64_p0"};
+      reached = 6'd0;
+      foreach (names[position]) begin
+        CaseData data;
+        data = load_case(names[position]);
+        if (data == null || $countones(data.saturated) != 1)
+          fail($sformatf("case %s does not saturate in one pass alone", names[position]));
+        else
+          reached |= data.saturated;
+      end
+      if (reached != 6'h3F)
+        fail($sformatf("the cases saturate in passes %b only", reached));
+      run_flag_cases(names);
+    endtask
+
+    static task test_pass_pair();
+      run_flag_cases('{"sat16_p0p3", "sat60_p1p3"});
+
+      // Between clean batches that follow without gaps
+      run_sequence('{"len16_fwd", "sat16_p0p3", "len16_inv"});
+      expect_flags(6'h09, "after sat16_p0p3 between clean batches");
+      clear_overflow();
+      run_sequence('{"len60_inv", "sat60_p1p3", "len60_fwd"});
+      expect_flags(6'h0A, "after sat60_p1p3 between clean batches");
+      clear_overflow();
+    endtask
+
+    // Two batches whose passes follow without a gap: the second start is
+    // written while the first waits for its first beat, so the core takes it
+    // as soon as the first has done its passes. The flags are read and cleared
+    // between the two done events. With hold_cycles, the last output beat of
+    // the first batch is held back, so that the second batch's first pass
+    // runs before the first batch is done.
+    static task back_to_back(string first_name, string second_name, input int hold_cycles = 0);
+      Batch        first;
+      Batch        second;
+      logic [31:0] value;
+      logic [31:0] flags;
+      logic [31:0] unused;
+      real         limit_ns;
+
+      first = new_batch(first_name);
+      second = new_batch(second_name);
+      source_enable = 1'b0;
+      start_batch(first);
+      while (load_state != LOAD_WAIT)
+        @(negedge clk);
+      wait_pending_clear();
+      start_batch(second);
+      source_enable = 1'b1;
+      if (hold_cycles > 0)
+        fork
+          begin
+            int index;
+            int last_beat;
+            index = first.index;
+            last_beat = first.data.beats - 1;
+            wait (sink_queue.size() > 0 && sink_queue[0] == index && sink_beat == last_beat);
+            sink_enable = 1'b0;
+            repeat (hold_cycles)
+              @(negedge clk);
+            sink_enable = 1'b1;
+          end
+        join_none
+
+      // The first done event, and the second not yet
+      while (!first.done)
+        @(negedge reg_clk);
+      limit_ns = $realtime + STATUS_LAG_NS;
+      do begin
+        reg_read(ADDR_STATUS, value);
+        check_status(value, last_request_ns, last_ack_ns);
+      end while (value[31:24] != first.seq && $realtime < limit_ns);
+      reg_read(ADDR_PASS_FLAGS, flags);
+      if (flags !== {26'd0, first.data.saturated} || value[OVERFLOW] !== first.data.overflow)
+        fail($sformatf("OVERFLOW_PASS %h and OVERFLOW %b after %s, expected %h and %b", flags, value[OVERFLOW],
+                       first_name, first.data.saturated, first.data.overflow));
+      reg_access(1'b1, ADDR_PASS_FLAGS, PASS_MASK, unused, 1'b1);
+      reg_access(1'b1, ADDR_STATUS, 32'd1 << OVERFLOW, unused, 1'b0);
+      overflow_carry = 1'b0;
+      overflow_from = completion_batch.size();
+      pass_carry = 6'd0;
+      pass_from = completion_batch.size();
+      if (second.done)
+        fail($sformatf("%s done before the flags of %s were read and cleared", second_name, first_name));
+
+      wait_idle();
+      expect_flags(second.data.saturated, {"after ", first_name, " then ", second_name});
+      clear_overflow();
+    endtask
+
+    static task test_pass_batches();
+      back_to_back("sat16_p3", "len64_fwd");
+      back_to_back("len64_fwd", "sat64_p0");
+      back_to_back("sat16_p3", "sat64_p0");
+      back_to_back("sat60_p3", "sat64_p0");
+      back_to_back("sat64_p5", "len60_fwd");
+      back_to_back("len64_fwd", "sat64_p0", HOLD_CYCLES);
+      back_to_back("sat16_p3", "sat64_p0", HOLD_CYCLES);
+      back_to_back("sat64_p5", "sat64_p0", HOLD_CYCLES);
+    endtask
+
+    // One trial of the clearing race: bit 0 is set by an earlier batch, and
+    // bit 3 by a batch whose stalled output is released delay_ns after a
+    // reg_clk edge. Writes to OVERFLOW_PASS and STATUS.OVERFLOW follow back to
+    // back, three cycles apart. Returns the two flags of the racing batch.
+    static task clear_trial(input real delay_ns, input logic [31:0] mask, output bit pass_flag,
+                            output bit status_flag);
+      Batch        batch;
+      logic [31:0] value;
+      logic [31:0] flags;
+      logic [31:0] unused;
+
+      run_batch("sat16_p0");
+      batch = new_batch("sat16_p3");
+      sink_enable = 1'b0;
+      start_batch(batch);
+      while (out_valid !== 1'b1)
+        @(negedge clk);
+      repeat (40)
+        @(negedge clk);
+
+      flag_checks_on = 1'b0;
+      @(negedge reg_clk);
+      fork
+        begin
+          #(delay_ns);
+          sink_enable = 1'b1;
+        end
+      join_none
+      reg_idle(CLEAR_LEAD);
+      reg_access(1'b1, ADDR_PASS_FLAGS, mask, unused, 1'b1);
+      reg_access(1'b1, ADDR_STATUS, 32'd1 << OVERFLOW, unused, 1'b0);
+      wait_idle();
+      reg_read(ADDR_PASS_FLAGS, flags);
+      reg_read(ADDR_STATUS, value);
+      pass_flag = flags[3];
+      status_flag = value[OVERFLOW];
+      if (flags[31:6] != 26'd0 || flags[5:4] != 2'd0 || flags[2:1] != 2'd0 || flags[0] != !mask[0])
+        fail($sformatf("OVERFLOW_PASS %h after a clear of %h raced the done event of sat16_p3 (delay %0.1f ns)",
+                       flags, mask, delay_ns));
+      clear_overflow();
+      flag_checks_on = 1'b1;
+      read_status(value);
+    endtask
+
+    // The release of the output is swept in steps over the clearing writes.
+    // Bit 3 survives its clear for the done events that reach the register
+    // side in the write's own cycle or later, and STATUS.OVERFLOW for those
+    // from three cycles later, so the band where only bit 3 is left is three
+    // reg_clk cycles wide. Were the clear to win in the same cycle, it would
+    // be two.
+    static task test_pass_clear();
+      bit  pass_flag;
+      bit  status_flag;
+      int  cleared;
+      int  between;
+      int  kept;
+      int  first_between;
+      real width_ns;
+
+      cleared = 0;
+      between = 0;
+      kept = 0;
+      first_between = -1;
+      for (int step = 0; step < CLEAR_STEPS; step++) begin
+        clear_trial(CLEAR_FROM_NS + step * CLEAR_STEP_NS, PASS_MASK, pass_flag, status_flag);
+        if (verbose)
+          note($sformatf("clear race at %0.1f ns: bit 3 %b, OVERFLOW %b", CLEAR_FROM_NS + step * CLEAR_STEP_NS,
+                         pass_flag, status_flag));
+        case ({pass_flag, status_flag})
+          2'b00: cleared++;
+          2'b10: begin
+            between++;
+            if (first_between < 0)
+              first_between = step;
+          end
+          2'b11: kept++;
+          default: fail($sformatf("bit 3 cleared while OVERFLOW, cleared three cycles later, stayed set (%0.1f ns)",
+                                  CLEAR_FROM_NS + step * CLEAR_STEP_NS));
+        endcase
+      end
+      width_ns = between * CLEAR_STEP_NS;
+      note($sformatf("clear race: %0d trials cleared both flags, %0d left bit 3 alone, %0d left both; band %0.1f ns",
+                     cleared, between, kept, width_ns));
+      if (cleared < 4 || kept < 4)
+        fail($sformatf("the sweep did not cover the clearing writes: %0d trials cleared, %0d kept", cleared, kept));
+      else if (width_ns < 3.0 * REG_PERIOD_NS - CLEAR_SLACK_NS || width_ns > 3.0 * REG_PERIOD_NS + CLEAR_SLACK_NS)
+        fail($sformatf("bit 3 and OVERFLOW differ for %0.1f ns of the sweep, %0.1f ns expected", width_ns,
+                       3.0 * REG_PERIOD_NS));
+
+      // Clear only the other bits where the done event meets the write: bit 3 stays
+      if (first_between >= 0)
+        for (int step = first_between - 3; step <= first_between + 3; step++) begin
+          clear_trial(CLEAR_FROM_NS + step * CLEAR_STEP_NS, PASS_MASK & ~32'h8, pass_flag, status_flag);
+          if (!pass_flag)
+            fail($sformatf("bit 3 lost by a clear of the other bits (%0.1f ns)", CLEAR_FROM_NS + step * CLEAR_STEP_NS));
+        end
+    endtask
+
+    // Core resets keep the flags and drop those of the abandoned batch; a
+    // register reset clears them
+    static task test_pass_resets();
+      Batch        batch;
+      logic [31:0] value;
+
+      run_batch("sat16_p1");
+
+      // Core reset alone in the passes of a batch that saturates in pass 2
+      batch = new_batch("sat60_p2");
+      start_batch(batch);
+      while (batch.first_in_edge < 0 || load_state != LOAD_IDLE)
+        @(negedge clk);
+      repeat (200)
+        @(negedge clk);
+      #0.137;
+      pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
+      after_reset(1'b1, 1'b0);
+      check_read(ADDR_PASS_FLAGS, 32'h02, "OVERFLOW_PASS after a core reset in the passes");
+      clear_flags(32'd1 << ABORTED);
+
+      // Core reset alone with its output stalled
+      batch = new_batch("sat60_p2");
+      sink_enable = 1'b0;
+      start_batch(batch);
+      while (out_valid !== 1'b1)
+        @(negedge clk);
+      repeat (20)
+        @(negedge clk);
+      pulse_reset(1'b1, 1'b0, 40.0);
+      sink_enable = 1'b1;
+      after_reset(1'b1, 1'b0);
+      check_read(ADDR_PASS_FLAGS, 32'h02, "OVERFLOW_PASS after a core reset in the unload");
+      reg_read(ADDR_STATUS, value);
+      if (!value[OVERFLOW])
+        fail("OVERFLOW lost by a core reset");
+      clear_flags(32'd1 << ABORTED);
+      run_batch("sat16_p3");
+      check_read(ADDR_PASS_FLAGS, 32'h0A, "OVERFLOW_PASS after a batch that followed core resets");
+
+      // Register reset alone in the passes, then the next batches
+      batch = new_batch("sat60_p2");
+      start_batch(batch);
+      while (batch.first_in_edge < 0 || load_state != LOAD_IDLE)
+        @(negedge clk);
+      repeat (200)
+        @(negedge clk);
+      pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
+      after_reset(1'b0, 1'b1);
+      check_read(ADDR_PASS_FLAGS, 32'd0, "OVERFLOW_PASS after a register reset");
+      run_batch("len60_fwd");
+      expect_flags(6'd0, "after a clean batch that followed a register reset");
+      run_batch("sat16_p0");
+      expect_flags(6'h01, "after sat16_p0 that followed a register reset");
+
+      // Core reset with flags set, then a register reset while idle
+      pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
+      after_reset(1'b1, 1'b0);
+      check_read(ADDR_PASS_FLAGS, 32'h01, "OVERFLOW_PASS after a core reset while idle");
+      pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
+      after_reset(1'b0, 1'b1);
+      run_batch("sat48_p4");
+      expect_flags(6'h10, "after sat48_p4 that followed both resets");
+      clear_overflow();
+    endtask
+
+    // Unused bits, writes of zero, misaligned addresses and the two
+    // registers' independence
+    static task test_pass_register();
+      logic [31:0] value;
+      logic [31:0] values [3];
+
+      check_read(ADDR_PASS_FLAGS, 32'd0, "OVERFLOW_PASS before any saturation");
+      reg_write(ADDR_PASS_FLAGS, 32'hFFFF_FFFF);
+      check_read(ADDR_PASS_FLAGS, 32'd0, "OVERFLOW_PASS after a write of ones");
+
+      run_batch("sat16_p0p3");
+      expect_flags(6'h09, "after sat16_p0p3");
+      reg_write(ADDR_PASS_FLAGS, 32'd0);
+      check_read(ADDR_PASS_FLAGS, 32'h09, "OVERFLOW_PASS after a write of 0");
+      reg_write(ADDR_PASS_FLAGS, ~PASS_MASK);
+      check_read(ADDR_PASS_FLAGS, 32'h09, "OVERFLOW_PASS after a write to bits 31:6");
+      for (logic [15:0] address = ADDR_PASS_FLAGS + 16'd1; address <= ADDR_PASS_FLAGS + 16'd3; address++) begin
+        check_read(address, 32'd0, "misaligned OVERFLOW_PASS address");
+        reg_write(address, 32'hFFFF_FFFF);
+      end
+      check_read(ADDR_PASS_FLAGS, 32'h09, "OVERFLOW_PASS after misaligned writes");
+
+      // Clearing one register leaves the other
+      clear_flags(32'd1 << OVERFLOW);
+      check_read(ADDR_PASS_FLAGS, 32'h09, "OVERFLOW_PASS after OVERFLOW was cleared");
+      clear_pass_flags(32'h01);
+      check_read(ADDR_PASS_FLAGS, 32'h08, "OVERFLOW_PASS after bit 0 was cleared");
+      run_batch("sat16_p1");
+      check_read(ADDR_PASS_FLAGS, 32'h0A, "OVERFLOW_PASS after sat16_p1");
+      clear_flags(32'hFFFF_FFFF);
+      check_read(ADDR_PASS_FLAGS, 32'h0A, "OVERFLOW_PASS after a write of ones to STATUS");
+      run_batch("sat16_p1");
+      clear_pass_flags(PASS_MASK);
+      reg_read(ADDR_STATUS, value);
+      if (!value[OVERFLOW])
+        fail("OVERFLOW cleared by a write to OVERFLOW_PASS");
+
+      // Back to back with its neighbours
+      run_batch("sat60_p1p3");
+      reg_access(1'b0, ADDR_DONE_COUNT, 32'd0, values[0], 1'b1);
+      reg_access(1'b0, ADDR_PASS_FLAGS, 32'd0, values[1], 1'b1);
+      reg_access(1'b0, 16'h001C, 32'd0, values[2], 1'b0);
+      if (values[1] !== 32'h0A || values[2] !== 32'd0)
+        fail($sformatf("back-to-back reads of OVERFLOW_PASS %h and 001C %h", values[1], values[2]));
+      clear_overflow();
+    endtask
+
   endclass
 
   // ===========================================================================
@@ -2061,6 +2503,11 @@ module fft_engine_tb;
     frame_error_carry = 1'b0;
     overflow_from = 0;
     frame_error_from = 0;
+    pass_carry = 6'd0;
+    pass_from = 0;
+    pass_kept_low = 6'd0;
+    pass_kept_high = 6'd0;
+    status_count = -1;
     aborted_model = 1'b0;
     refused_model = 1'b0;
     status_settle_ns = 1.0e12;
@@ -2125,11 +2572,19 @@ module fft_engine_tb;
       "lengths":      begin deadline_ns = 20000.0; Bench::test_lengths(); end
       "odd":          begin deadline_ns = 30000.0; Bench::test_odd(); end
       "backpressure": begin deadline_ns = 40000.0; Bench::test_backpressure(); end
-      "saturation":   begin deadline_ns = 30000.0; Bench::test_saturation(); end
-      "regport":      begin deadline_ns = 20000.0; Bench::test_regport(); end
-      "resets":       begin deadline_ns = 20000.0; Bench::test_resets(); end
+      "saturation":   begin deadline_ns = 40000.0; Bench::test_saturation(); Bench::test_pass_alone();
+                            Bench::test_pass_pair(); Bench::test_pass_batches(); end
+      "regport":      begin deadline_ns = 60000.0; Bench::test_regport(); Bench::test_pass_register();
+                            Bench::test_pass_clear(); end
+      "resets":       begin deadline_ns = 20000.0; Bench::test_resets(); Bench::test_pass_resets(); end
       "crossing":     begin deadline_ns = 80000.0; Bench::test_crossing(); end
       "wrap":         begin deadline_ns = 3.0e6; Bench::test_wrap(); end
+      "pass_alone":   begin deadline_ns = 40000.0; Bench::test_pass_alone(); end
+      "pass_pair":    begin deadline_ns = 20000.0; Bench::test_pass_pair(); end
+      "pass_batches": begin deadline_ns = 20000.0; Bench::test_pass_batches(); end
+      "pass_clear":   begin deadline_ns = 200000.0; Bench::test_pass_clear(); end
+      "pass_resets":  begin deadline_ns = 20000.0; Bench::test_pass_resets(); end
+      "pass_register": begin deadline_ns = 20000.0; Bench::test_pass_register(); end
       default:        Bench::fail($sformatf("unknown test %s", test_name));
     endcase
 
