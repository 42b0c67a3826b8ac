diff --git a/tb/fft_engine_tb.sv b/tb/fft_engine_tb.sv
index 13c58b9..7efa3eb 100644
--- a/tb/fft_engine_tb.sv
+++ b/tb/fft_engine_tb.sv
@@ -35,7 +35,7 @@ module fft_engine_tb;
   localparam logic [15:0] ADDR_DONE_COUNT = 16'h0014;
   localparam logic [15:0] ADDR_PASS_FLAGS = 16'h0018;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4646_5402;
+  localparam logic [31:0] ID_VALUE     = 32'h4646_5403;
   localparam logic [31:0] CONFIG_RESET = 32'h0000_2A07;
   localparam logic [31:0] CONFIG_MASK  = 32'h0000_FF1F;
   localparam logic [31:0] SHIFT_MASK   = 32'h0000_0FFF;
@@ -267,12 +267,21 @@ module fft_engine_tb;
   int         pass_from;
   logic [5:0] pass_kept_low;
   logic [5:0] pass_kept_high;
+  bit         overflow_kept_low;
+  bit         frame_error_kept_low;
+  logic [5:0] pass_crossing;
+  bit         frame_error_crossing;
   int         status_count;
   bit         aborted_model;
   bit         refused_model;
   real        status_settle_ns;
   bit         flag_checks_on;
 
+  // Done events seen by the flag checks
+  int         events_done;
+  int         events_alone;
+  int         snapshot_count;
+
   // Register port driver
   bit     reg_lock;
   bit     reg_chain_open;
@@ -315,6 +324,7 @@ module fft_engine_tb;
         note($sformatf("handshake outputs seen high up to %0d clk edges into a reset", reset_latency_edges));
       $display("run %s: %0d batches and %0d output beats checked, %0d beats in, %0d register accesses, %0d status checks",
                test_name, batches_checked, output_transfers, input_transfers, reg_accesses, status_checks);
+      $display("run %s: %0d done events, %0d of them read alone", test_name, events_done, events_alone);
       if (error_count == 0) begin
         $display("run %s done at %0.1f ns", test_name, $realtime);
         $display("BENCH PASS");
@@ -531,6 +541,7 @@ module fft_engine_tb;
       batch.done_ns = time_ns;
       completion_batch.push_back(batch.index);
       completion_ns.push_back(time_ns);
+      events_done++;
       if (verbose)
         note($sformatf("batch %0d %s done, seq %0d", batch.index, batch.data.name, batch.seq));
     endfunction
@@ -538,6 +549,7 @@ module fft_engine_tb;
     // Every batch in the core is lost once a reset has acted
     static function void abandon_core();
       beat_t kept [$];
+      int    taken;
       foreach (pending_takes[position])
         batches[pending_takes[position]].abandoned = 1'b1;
       foreach (sink_queue[position])
@@ -569,11 +581,22 @@ module fft_engine_tb;
       end
       source_queue = kept;
 
-      // A done event still crossing may be lost with the reset
-      done_count_low = done_count_base + completions_before($realtime - STATUS_LAG_NS);
+      // A done event still crossing may be lost with the reset, or taken
+      // with its flags from before or after the core clears them
+      taken = completions_before($realtime - STATUS_LAG_NS);
+      done_count_low = done_count_base + taken;
       done_count_high = done_count_base + completion_batch.size();
-      pass_kept_low = pass_flags_after(completions_before($realtime - STATUS_LAG_NS));
+      pass_kept_low = pass_flags_after(taken);
       pass_kept_high = pass_flags_after(completion_batch.size());
+      overflow_kept_low = overflow_after(taken);
+      frame_error_kept_low = frame_error_after(taken);
+      pass_crossing = 6'd0;
+      frame_error_crossing = 1'b0;
+      for (int position = taken; position < completion_batch.size(); position++)
+        if (batches[completion_batch[position]].frame_error)
+          frame_error_crossing = 1'b1;
+        else
+          pass_crossing |= batches[completion_batch[position]].data.saturated;
       completion_batch.delete();
       completion_ns.delete();
       start_seq_model = 8'd0;
@@ -771,11 +794,12 @@ module fft_engine_tb;
       return batches[completion_batch[count-1]].seq;
     endfunction
 
+    // A done event sets OVERFLOW exactly when it sets a bit of OVERFLOW_PASS
     static function bit overflow_after(int count);
       bit flag;
       flag = overflow_carry;
       for (int position = overflow_from; position < count; position++)
-        if (batches[completion_batch[position]].data.overflow && !batches[completion_batch[position]].frame_error)
+        if (|batches[completion_batch[position]].data.saturated && !batches[completion_batch[position]].frame_error)
           flag = 1'b1;
       return flag;
     endfunction
@@ -946,16 +970,45 @@ module fft_engine_tb;
       completion_ns = completion_ns[count:$];
     endfunction
 
-    // STATUS and, back to back, OVERFLOW_PASS
+    // The three reads of one snapshot span two reg_clk cycles, so at most
+    // one done event lands between them. With none, OVERFLOW and
+    // OVERFLOW_PASS show the same events, and the model's OVERFLOW holds
+    // each event to the rule.
+    static function void check_snapshot(logic [31:0] status, logic [31:0] flags, logic [31:0] count);
+      int ahead;
+      if (status_count < 0 || $isunknown(flags) || $isunknown(count))
+        return;
+      ahead = int'(count[15:0] - 16'(done_count_base + status_count));
+      if (ahead > 1) begin
+        fail($sformatf("DONE_COUNT %0d is %0d events past the DONE_SEQ %0d read just before it", count[15:0],
+                       ahead, status[31:24]));
+        return;
+      end
+      if (ahead == 0 && flag_checks_on) begin
+        if (flags[5:0] != pass_flags_after(status_count) || status[OVERFLOW] != overflow_after(status_count))
+          fail($sformatf("OVERFLOW %b and OVERFLOW_PASS %h after %0d done events, expected %b and %h",
+                         status[OVERFLOW], flags[5:0], status_count, overflow_after(status_count),
+                         pass_flags_after(status_count)));
+        if (done_count_base + status_count == snapshot_count + 1)
+          events_alone++;
+      end
+      snapshot_count = done_count_base + status_count;
+    endfunction
+
+    // STATUS, OVERFLOW_PASS and DONE_COUNT back to back
     static task read_status(output logic [31:0] value);
       logic [31:0] flags;
+      logic [31:0] count;
       reg_access(1'b0, ADDR_STATUS, 32'd0, value, 1'b1);
       status_count = -1;
       check_status(value, last_request_ns, last_ack_ns);
-      reg_access(1'b0, ADDR_PASS_FLAGS, 32'd0, flags, 1'b0);
+      reg_access(1'b0, ADDR_PASS_FLAGS, 32'd0, flags, 1'b1);
       if (verbose)
         note($sformatf("STATUS %h OVERFLOW_PASS %h", value, flags));
       check_pass_flags(flags, last_request_ns, last_ack_ns, status_count);
+      reg_access(1'b0, ADDR_DONE_COUNT, 32'd0, count, 1'b0);
+      check_done_count(count, last_request_ns, last_ack_ns);
+      check_snapshot(value, flags, count);
     endtask
 
     static task read_done_count(output logic [31:0] value);
@@ -1105,6 +1158,9 @@ module fft_engine_tb;
           read_status(value);
           if (!value[BUSY])
             break;
+        end else if (done_count_base + completions_before($realtime - STATUS_LAG_NS) > snapshot_count) begin
+          // a snapshot after each done event
+          read_status(value);
         end
         if ($realtime > limit_ns) begin
           fail($sformatf("batches not done: %0d to unload, %0d to take, load state %0d",
@@ -1167,6 +1223,32 @@ module fft_engine_tb;
       reg_rst_n = 1'b1;
     endtask
 
+    // A done event that meets a core reset is lost, or counted with its
+    // flags from before or after the clear. Either way OVERFLOW is set
+    // exactly when the event sets a bit of OVERFLOW_PASS. Bits that were
+    // set already hide their own part of that.
+    static function void check_crossing_event(logic [31:0] status, logic [31:0] flags, logic [31:0] count);
+      int         taken;
+      logic [5:0] added;
+      if ($isunknown(status) || $isunknown(flags) || $isunknown(count))
+        return;
+      taken = int'(count[15:0] - 16'(done_count_low));
+      added = flags[5:0] & ~pass_kept_low;
+      if (taken == 0 && (flags[5:0] != pass_kept_low || status[OVERFLOW] != overflow_kept_low ||
+                         status[FRAME_ERROR] != frame_error_kept_low))
+        fail($sformatf("STATUS %h and OVERFLOW_PASS %h after a core reset: flags of a done event not counted",
+                       status, flags));
+      if (added != 6'd0 && !status[OVERFLOW])
+        fail($sformatf("OVERFLOW_PASS %h after a core reset: bits %h set by a done event without OVERFLOW",
+                       flags, added));
+      if (status[OVERFLOW] && !overflow_kept_low && added == 6'd0 && (pass_crossing & pass_kept_low) == 6'd0)
+        fail($sformatf("OVERFLOW set by a done event that met a core reset, with OVERFLOW_PASS %h", flags));
+      if (overflow_kept_low && !status[OVERFLOW])
+        fail("OVERFLOW lost in a core reset");
+      if (status[FRAME_ERROR] != frame_error_kept_low && !(frame_error_crossing && taken > 0))
+        fail($sformatf("FRAME_ERROR %b after a core reset, %b expected", status[FRAME_ERROR], frame_error_kept_low));
+    endfunction
+
     // Model after a reset, from the outcome stated for each kind
     static task after_reset(input bit core, input bit registers);
       logic [31:0] value;
@@ -1199,6 +1281,7 @@ module fft_engine_tb;
             (flags[5:0] & ~pass_kept_high) != 0)
           fail($sformatf("OVERFLOW_PASS %h after a core reset, %h kept and at most %h expected", flags,
                          pass_kept_low, pass_kept_high));
+        check_crossing_event(value, flags, count);
       end
       status_resync();
     endtask
@@ -1764,6 +1847,20 @@ module fft_engine_tb;
         after_reset(1'b1, 1'b0);
         clear_flags(32'd1 << ABORTED);
       end
+
+      // The same over the done event of a batch that saturates in two
+      // passes, so that the core clears the flags as they cross
+      for (int step = 0; step < 24; step++) begin
+        batch = new_batch("sat16_p0p3");
+        start_batch(batch);
+        while (!batch.done)
+          @(negedge clk);
+        #(step * 0.685 + 0.343 * phase);
+        pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
+        after_reset(1'b1, 1'b0);
+        clear_flags(32'd1 << ABORTED);
+        clear_overflow();
+      end
     endtask
 
     // A batch that a second in_first ends right after its first beat
@@ -2507,6 +2604,13 @@ module fft_engine_tb;
     pass_from = 0;
     pass_kept_low = 6'd0;
     pass_kept_high = 6'd0;
+    overflow_kept_low = 1'b0;
+    frame_error_kept_low = 1'b0;
+    pass_crossing = 6'd0;
+    frame_error_crossing = 1'b0;
+    events_done = 0;
+    events_alone = 0;
+    snapshot_count = 0;
     status_count = -1;
     aborted_model = 1'b0;
     refused_model = 1'b0;
