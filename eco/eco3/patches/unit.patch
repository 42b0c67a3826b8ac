diff --git a/tests/unit/reg_port/reg_port_tb.sv b/tests/unit/reg_port/reg_port_tb.sv
index 8e89c01..200148f 100644
--- a/tests/unit/reg_port/reg_port_tb.sv
+++ b/tests/unit/reg_port/reg_port_tb.sv
@@ -15,7 +15,7 @@ module reg_port_tb;
   localparam logic [15:0] ADDRESS_STATUS        = 16'h0010;
   localparam logic [15:0] ADDRESS_DONE_COUNT    = 16'h0014;
   localparam logic [15:0] ADDRESS_OVERFLOW_PASS = 16'h0018;
-  localparam logic [31:0] BLOCK_ID              = 32'h4646_5402;
+  localparam logic [31:0] BLOCK_ID              = 32'h4646_5403;
 
   // -------------------------------------------------------------------------
   // Clocks, resets and the design
@@ -97,7 +97,6 @@ module reg_port_tb;
     .cfg_ack_toggle   (cfg_ack_toggle),
     .done_toggle      (done_toggle),
     .done_seq         (done_seq),
-    .done_overflow      (done_overflow),
     .done_pass_overflow (done_pass_overflow),
     .done_frame_error   (done_frame_error)
   );
@@ -201,6 +200,7 @@ module reg_port_tb;
   logic        model_aborted;
   logic        model_refused;
   logic [5:0]  model_overflow_pass;
+  logic [5:0]  model_pass_sample;
   logic [15:0] model_done_count;
   logic        model_toggle;
   logic [32:0] model_bus;
@@ -229,6 +229,7 @@ module reg_port_tb;
   int hit_reg_reset_busy;
   int hit_done_lost;
   int hit_start_after_reset;
+  int hit_sample_held;
 
   function automatic logic [31:0] model_read(input logic [15:0] address, input logic core_in_reset,
                                              input logic pending);
@@ -282,9 +283,9 @@ module reg_port_tb;
     read_value   = model_read(model_request_address, link_rst, pending);
     clear        = write_access && model_request_address == ADDRESS_STATUS ? model_request_data[11:8] : 4'h0;
     set          = {start && !accept, link_rst && !model_reset_last,
-                    done_event && done_frame_error, done_event && done_overflow};
+                    done_event && done_frame_error, done_event && |model_pass_sample};
     pass_clear   = write_access && model_request_address == ADDRESS_OVERFLOW_PASS ? model_request_data[5:0] : 6'h0;
-    pass_set     = done_event ? done_pass_overflow : 6'h0;
+    pass_set     = done_event ? model_pass_sample : 6'h0;
 
     // coverage
     if (model_ready && !reg_rst) begin
@@ -297,6 +298,7 @@ module reg_port_tb;
       if (set[1] && clear[1]) hit_race_frame_error++;
       if (set[2] && clear[2]) hit_race_aborted++;
       if (|(pass_set & pass_clear)) hit_race_overflow_pass++;
+      if (done_event && done_pass_overflow != model_pass_sample) hit_sample_held++;
       if (done_event && !accept && done_seq == model_bus[32:25] && model_busy) hit_done_clears_busy++;
       if (done_event && done_seq != model_bus[32:25] && model_busy) hit_done_keeps_busy++;
     end
@@ -338,6 +340,11 @@ module reg_port_tb;
       end
     end
 
+    // pass flags of the bus, held in the cycle that takes an event
+    if (!done_event) begin
+      model_pass_sample <= done_pass_overflow;
+    end
+
     // register side of the crossings
     if (link_rst) begin
       model_toggle    <= 1'b0;
@@ -789,6 +796,192 @@ module reg_port_tb;
     run_cycles_max = 60;
   endtask
 
+  // -------------------------------------------------------------------------
+  // Done bus driven by the bench
+  // -------------------------------------------------------------------------
+
+  // The stand-in stays idle while the bench drives the bus. Its own toggle
+  // must equal the bench's at the release, or the release is an event.
+  logic        forced_toggle;
+  logic [7:0]  forced_seq;
+  logic [5:0]  forced_pass;
+  logic        forced_frame_error;
+
+  task automatic force_done_bus();
+    settle();
+    take_enable        = 1'b0;
+    forced_toggle      = done_toggle;
+    forced_seq         = done_seq;
+    forced_pass        = 6'h0;
+    forced_frame_error = 1'b0;
+    force done_toggle        = forced_toggle;
+    force done_seq           = forced_seq;
+    force done_pass_overflow = forced_pass;
+    force done_frame_error   = forced_frame_error;
+  endtask
+
+  // The toggle flips half a cycle before the edge at which it arrives.
+  task automatic toggle_done();
+    @(negedge reg_clk);
+    forced_toggle = ~forced_toggle;
+  endtask
+
+  task automatic release_done_bus();
+    if (forced_toggle !== u_core.done_toggle) begin
+      forced_pass = 6'h0;
+      toggle_done();
+      cycles(6);
+    end
+    release done_toggle;
+    release done_seq;
+    release done_pass_overflow;
+    release done_frame_error;
+    take_enable = 1'b1;
+    cycles(4);
+  endtask
+
+  task automatic clear_pass_flags();
+    write(ADDRESS_OVERFLOW_PASS, 32'h0000_003F);
+    write(ADDRESS_STATUS, 32'h0000_0300);
+  endtask
+
+  // -------------------------------------------------------------------------
+  // Pass flag sample
+  // -------------------------------------------------------------------------
+
+  // The flags of an event are those on the bus one edge before the edge
+  // that sets them. The toggle arrives at edge 0 and the flags are set at
+  // edge 2, and the bus changes half a cycle before edge change_edge.
+  task automatic test_sample_edges();
+    logic [5:0]  first_pass [0:2];
+    logic [5:0]  second_pass [0:2];
+    logic [5:0]  expected;
+    logic [31:0] status;
+    logic [31:0] passes;
+    first_pass  = '{6'h2D, 6'h3F, 6'h00};
+    second_pass = '{6'h12, 6'h00, 6'h21};
+    force_done_bus();
+    foreach (first_pass[pair]) begin
+      for (int change_edge = 0; change_edge < 5; change_edge++) begin
+        forced_pass = first_pass[pair];
+        forced_seq  = forced_seq + 8'd1;
+        cycles(2);
+        toggle_done();
+        for (int edge_index = 0; edge_index < 5; edge_index++) begin
+          if (edge_index == change_edge) forced_pass = second_pass[pair];
+          @(negedge reg_clk);
+        end
+        expected = change_edge <= 1 ? second_pass[pair] : first_pass[pair];
+        read(ADDRESS_OVERFLOW_PASS, passes);
+        read(ADDRESS_STATUS, status);
+        if (passes !== {26'h0, expected} || status[8] !== |expected) begin
+          fail($sformatf("bus %h, then %h before edge %0d: OVERFLOW_PASS %h and OVERFLOW %b, expected %h",
+                         first_pass[pair], second_pass[pair], change_edge, passes, status[8], expected));
+        end
+        clear_pass_flags();
+      end
+    end
+    release_done_bus();
+  endtask
+
+  // W1C writes that land in each cycle around an event. A write in the
+  // cycle that sets the flags leaves them set.
+  task automatic test_sample_clear();
+    int pass_hits;
+    int overflow_hits;
+    logic [31:0] unused;
+    pass_hits     = hit_race_overflow_pass;
+    overflow_hits = hit_race_overflow;
+    force_done_bus();
+    for (int target = 0; target < 2; target++) begin
+      for (int delay = 0; delay < 6; delay++) begin
+        forced_pass = 6'h0B;
+        forced_seq  = forced_seq + 8'd1;
+        cycles(2);
+        toggle_done();
+        cycles(delay);
+        if (target == 0) begin
+          write(ADDRESS_OVERFLOW_PASS, 32'h0000_003F);
+        end else begin
+          write(ADDRESS_STATUS, 32'h0000_0100);
+        end
+        cycles(3);
+        read(ADDRESS_OVERFLOW_PASS, unused);
+        read(ADDRESS_STATUS, unused);
+        clear_pass_flags();
+      end
+    end
+    release_done_bus();
+    if (hit_race_overflow_pass == pass_hits) fail("no OVERFLOW_PASS write met the event of a held sample");
+    if (hit_race_overflow == overflow_hits) fail("no STATUS.OVERFLOW write met the event of a held sample");
+  endtask
+
+  // A register reset alone in each cycle around an event. The core clears
+  // its toggle and bus three core cycles after the reset falls, as the
+  // sequencer does. The next event after the reset takes its own flags,
+  // not the bus held before the reset.
+  task automatic test_sample_register_reset();
+    force_done_bus();
+    for (int delay = 0; delay < 6; delay++) begin
+      forced_pass = 6'h33;
+      forced_seq  = 8'h77;
+      cycles(2);
+      toggle_done();
+      cycles(delay);
+      reset_active = 1'b1;
+      fork
+        reset_pulse(1'b0, 1'b1, RESET_MINIMUM);
+      join_none
+      #(6.0 * CORE_HALF_PERIOD);
+      forced_toggle      = 1'b0;
+      forced_seq         = 8'h00;
+      forced_pass        = 6'h00;
+      forced_frame_error = 1'b0;
+      wait_reset_over();
+      read_check(ADDRESS_STATUS, 32'h0, 32'hFF00_0300, "STATUS after a register reset during an event");
+      read_check(ADDRESS_OVERFLOW_PASS, 32'h0, '1, "OVERFLOW_PASS after a register reset during an event");
+      read_check(ADDRESS_DONE_COUNT, 32'h0, '1, "DONE_COUNT after a register reset during an event");
+
+      forced_pass = 6'h0C;
+      forced_seq  = 8'h05;
+      cycles(2);
+      toggle_done();
+      cycles(6);
+      read_check(ADDRESS_OVERFLOW_PASS, 32'h0000_000C, '1, "OVERFLOW_PASS of the first event after a register reset");
+      read_check(ADDRESS_STATUS, 32'h0500_0100, 32'hFF00_0300, "STATUS of the first event after a register reset");
+      read_check(ADDRESS_DONE_COUNT, 32'h1, '1, "DONE_COUNT of the first event after a register reset");
+      clear_pass_flags();
+      write(ADDRESS_STATUS, 32'h0000_0C00);
+    end
+    release_done_bus();
+  endtask
+
+  // Reads of both flag registers in each cycle around an event, each
+  // checked by the model in its own cycle
+  task automatic test_sample_reads();
+    logic [31:0] unused;
+    force_done_bus();
+    for (int delay = 0; delay < 6; delay++) begin
+      forced_pass = 6'h15;
+      forced_seq  = forced_seq + 8'd1;
+      cycles(2);
+      toggle_done();
+      cycles(delay);
+      read(ADDRESS_OVERFLOW_PASS, unused);
+      read(ADDRESS_STATUS, unused);
+      cycles(4);
+      clear_pass_flags();
+    end
+    release_done_bus();
+  endtask
+
+  task automatic test_sample();
+    test_sample_edges();
+    test_sample_clear();
+    test_sample_register_reset();
+    test_sample_reads();
+  endtask
+
   // Core reset alone, from the start write across every cycle of the start,
   // the batch and its done event. A long reset also checks the port while
   // the core is in reset.
@@ -991,6 +1184,7 @@ module reg_port_tb;
     test_overlap();
     test_back_to_back();
     test_races();
+    test_sample();
     take_delay_max = 2;
     run_cycles_min = 30;
     run_cycles_max = 30;
@@ -1012,6 +1206,7 @@ module reg_port_tb;
     if (hit_race_frame_error == 0) fail("no FRAME_ERROR set and cleared in one cycle");
     if (hit_race_aborted == 0) fail("no ABORTED set and cleared in one cycle");
     if (hit_race_overflow_pass == 0) fail("no OVERFLOW_PASS bit set and cleared in one cycle");
+    if (hit_sample_held == 0) fail("no event took pass flags that had left the bus");
     if (hit_done_clears_busy == 0) fail("no done event cleared BUSY");
     if (hit_done_keeps_busy == 0) fail("no done event left BUSY set");
     if (hit_held_through_reset == 0) fail("no request held through a register reset");
@@ -1027,6 +1222,7 @@ module reg_port_tb;
     $display("coverage: races on OVERFLOW %0d, FRAME_ERROR %0d, ABORTED %0d, OVERFLOW_PASS %0d; held through reset %0d; done lost %0d",
              hit_race_overflow, hit_race_frame_error, hit_race_aborted, hit_race_overflow_pass, hit_held_through_reset,
              hit_done_lost);
+    $display("coverage: events whose pass flags had left the bus %0d", hit_sample_held);
     $display("coverage: core reset while pending %0d, busy %0d; register reset while pending %0d, busy %0d",
              hit_core_reset_pending, hit_core_reset_busy, hit_reg_reset_pending, hit_reg_reset_busy);
     if (errors != 0) begin
