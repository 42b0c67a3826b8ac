diff --git a/tests/unit/reg_port/core_stand_in.sv b/tests/unit/reg_port/core_stand_in.sv
index 98745e8..776be7f 100644
--- a/tests/unit/reg_port/core_stand_in.sv
+++ b/tests/unit/reg_port/core_stand_in.sv
@@ -17,6 +17,7 @@ module core_stand_in (
   output logic        done_toggle,
   output logic [7:0]  done_seq,
   output logic        done_overflow,
+  output logic [5:0]  done_pass_overflow,
   output logic        done_frame_error,
 
   input  logic [31:0] seed,
@@ -54,6 +55,8 @@ module core_stand_in (
   logic [7:0]  queue_seq [0:1];
   int          run_left;
   int          spacing_left;
+  logic        overflow;
+  logic [5:0]  pass_bits;
 
   function automatic logic [31:0] next_random(input logic [31:0] state);
     logic [31:0] value;
@@ -131,8 +134,12 @@ module core_stand_in (
         if (run_left > 0) begin
           run_left = run_left - 1;
         end else if (spacing_left == 0) begin
-          done_seq         <= queue_seq[0];
-          done_overflow    <= flag_mode == 1 || (flag_mode == 0 && random_state[20]);
+          // a batch that saturated did so in at least one pass
+          overflow  = flag_mode == 1 || (flag_mode == 0 && random_state[20]);
+          pass_bits = random_state[29:24] | (6'b1 << pick(random_state, 0, 5));
+          done_seq           <= queue_seq[0];
+          done_overflow      <= overflow;
+          done_pass_overflow <= overflow ? pass_bits : 6'h0;
           done_frame_error <= flag_mode == 2 || (flag_mode == 0 && random_state[21] && random_state[22]);
           done_toggle      <= ~done_toggle;
           done_count     = done_count + 1;
diff --git a/tests/unit/reg_port/reg_port_tb.sv b/tests/unit/reg_port/reg_port_tb.sv
index 14c789a..8e89c01 100644
--- a/tests/unit/reg_port/reg_port_tb.sv
+++ b/tests/unit/reg_port/reg_port_tb.sv
@@ -8,12 +8,14 @@ module reg_port_tb;
   localparam realtime CORE_HALF_PERIOD = 0.3705;
   localparam realtime RESET_MINIMUM    = 24.0;
 
-  localparam logic [15:0] ADDRESS_ID         = 16'h0000;
-  localparam logic [15:0] ADDRESS_CONFIG     = 16'h0004;
-  localparam logic [15:0] ADDRESS_SHIFT      = 16'h0008;
-  localparam logic [15:0] ADDRESS_CONTROL    = 16'h000C;
-  localparam logic [15:0] ADDRESS_STATUS     = 16'h0010;
-  localparam logic [15:0] ADDRESS_DONE_COUNT = 16'h0014;
+  localparam logic [15:0] ADDRESS_ID            = 16'h0000;
+  localparam logic [15:0] ADDRESS_CONFIG        = 16'h0004;
+  localparam logic [15:0] ADDRESS_SHIFT         = 16'h0008;
+  localparam logic [15:0] ADDRESS_CONTROL       = 16'h000C;
+  localparam logic [15:0] ADDRESS_STATUS        = 16'h0010;
+  localparam logic [15:0] ADDRESS_DONE_COUNT    = 16'h0014;
+  localparam logic [15:0] ADDRESS_OVERFLOW_PASS = 16'h0018;
+  localparam logic [31:0] BLOCK_ID              = 32'h4646_5402;
 
   // -------------------------------------------------------------------------
   // Clocks, resets and the design
@@ -45,6 +47,7 @@ module reg_port_tb;
   logic        done_toggle;
   logic [7:0]  done_seq;
   logic        done_overflow;
+  logic [5:0]  done_pass_overflow;
   logic        done_frame_error;
 
   logic [31:0] core_seed;
@@ -94,8 +97,9 @@ module reg_port_tb;
     .cfg_ack_toggle   (cfg_ack_toggle),
     .done_toggle      (done_toggle),
     .done_seq         (done_seq),
-    .done_overflow    (done_overflow),
-    .done_frame_error (done_frame_error)
+    .done_overflow      (done_overflow),
+    .done_pass_overflow (done_pass_overflow),
+    .done_frame_error   (done_frame_error)
   );
 
   core_stand_in u_core (
@@ -111,6 +115,7 @@ module reg_port_tb;
     .done_toggle      (done_toggle),
     .done_seq         (done_seq),
     .done_overflow    (done_overflow),
+    .done_pass_overflow (done_pass_overflow),
     .done_frame_error (done_frame_error),
     .seed             (core_seed),
     .take_enable      (take_enable),
@@ -195,6 +200,7 @@ module reg_port_tb;
   logic        model_frame_error;
   logic        model_aborted;
   logic        model_refused;
+  logic [5:0]  model_overflow_pass;
   logic [15:0] model_done_count;
   logic        model_toggle;
   logic [32:0] model_bus;
@@ -213,6 +219,7 @@ module reg_port_tb;
   int hit_race_overflow;
   int hit_race_frame_error;
   int hit_race_aborted;
+  int hit_race_overflow_pass;
   int hit_done_clears_busy;
   int hit_done_keeps_busy;
   int hit_held_through_reset;
@@ -230,12 +237,13 @@ module reg_port_tb;
     flags = {model_refused, model_aborted, model_frame_error, model_overflow};
     state = {core_in_reset, pending, model_busy};
     case (address)
-      ADDRESS_ID:         return 32'h4646_5401;
-      ADDRESS_CONFIG:     return {16'h0, model_lines, 3'b000, model_inverse, model_length};
-      ADDRESS_SHIFT:      return {20'h0, model_shift};
-      ADDRESS_STATUS:     return {model_done_seq, model_bus[32:25], 4'h0, flags, 5'h0, state};
-      ADDRESS_DONE_COUNT: return {16'h0, model_done_count};
-      default:            return 32'h0;
+      ADDRESS_ID:            return BLOCK_ID;
+      ADDRESS_CONFIG:        return {16'h0, model_lines, 3'b000, model_inverse, model_length};
+      ADDRESS_SHIFT:         return {20'h0, model_shift};
+      ADDRESS_STATUS:        return {model_done_seq, model_bus[32:25], 4'h0, flags, 5'h0, state};
+      ADDRESS_DONE_COUNT:    return {16'h0, model_done_count};
+      ADDRESS_OVERFLOW_PASS: return {26'h0, model_overflow_pass};
+      default:               return 32'h0;
     endcase
   endfunction
 
@@ -249,6 +257,8 @@ module reg_port_tb;
     logic        done_event;
     logic [3:0]  clear;
     logic [3:0]  set;
+    logic [5:0]  pass_clear;
+    logic [5:0]  pass_set;
     logic [31:0] read_value;
 
     // outputs of the last cycle
@@ -273,6 +283,8 @@ module reg_port_tb;
     clear        = write_access && model_request_address == ADDRESS_STATUS ? model_request_data[11:8] : 4'h0;
     set          = {start && !accept, link_rst && !model_reset_last,
                     done_event && done_frame_error, done_event && done_overflow};
+    pass_clear   = write_access && model_request_address == ADDRESS_OVERFLOW_PASS ? model_request_data[5:0] : 6'h0;
+    pass_set     = done_event ? done_pass_overflow : 6'h0;
 
     // coverage
     if (model_ready && !reg_rst) begin
@@ -284,6 +296,7 @@ module reg_port_tb;
       if (set[0] && clear[0]) hit_race_overflow++;
       if (set[1] && clear[1]) hit_race_frame_error++;
       if (set[2] && clear[2]) hit_race_aborted++;
+      if (|(pass_set & pass_clear)) hit_race_overflow_pass++;
       if (done_event && !accept && done_seq == model_bus[32:25] && model_busy) hit_done_clears_busy++;
       if (done_event && done_seq != model_bus[32:25] && model_busy) hit_done_keeps_busy++;
     end
@@ -301,6 +314,7 @@ module reg_port_tb;
       model_frame_error <= 1'b0;
       model_aborted     <= 1'b0;
       model_refused     <= 1'b0;
+      model_overflow_pass <= 6'h0;
       model_done_count  <= 16'h0;
     end else begin
       model_ack      <= access;
@@ -318,6 +332,7 @@ module reg_port_tb;
       model_frame_error <= set[1] || (model_frame_error && !clear[1]);
       model_aborted     <= set[2] || (model_aborted && !clear[2]);
       model_refused     <= set[3] || (model_refused && !clear[3]);
+      model_overflow_pass <= pass_set | (model_overflow_pass & ~pass_clear);
       if (done_event) begin
         model_done_count <= model_done_count + 16'd1;
       end
@@ -533,19 +548,20 @@ module reg_port_tb;
   // -------------------------------------------------------------------------
 
   task automatic test_reset_values();
-    read_check(ADDRESS_ID, 32'h4646_5401, '1, "ID");
+    read_check(ADDRESS_ID, BLOCK_ID, '1, "ID");
     read_check(ADDRESS_CONFIG, 32'h0000_2A07, '1, "CONFIG reset");
     read_check(ADDRESS_SHIFT, 32'h0, '1, "SHIFT reset");
     read_check(ADDRESS_CONTROL, 32'h0, '1, "CONTROL reads 0");
     read_check(ADDRESS_STATUS, 32'h0, '1, "STATUS reset");
     read_check(ADDRESS_DONE_COUNT, 32'h0, '1, "DONE_COUNT reset");
+    read_check(ADDRESS_OVERFLOW_PASS, 32'h0, '1, "OVERFLOW_PASS reset");
   endtask
 
   task automatic test_registers();
     logic [31:0] value;
     logic [15:0] odd_address [0:11];
     odd_address = '{16'h0001, 16'h0005, 16'h0006, 16'h0009, 16'h000D, 16'h0011,
-                    16'h0018, 16'h001C, 16'h0104, 16'h8004, 16'hFFFC, 16'h4010};
+                    16'h001A, 16'h001C, 16'h0104, 16'h8004, 16'hFFFC, 16'h4010};
 
     // read-write registers keep only their fields
     repeat (20) begin
@@ -565,7 +581,7 @@ module reg_port_tb;
 
     // read-only registers ignore writes
     write(ADDRESS_ID, 32'h0);
-    read_check(ADDRESS_ID, 32'h4646_5401, '1, "ID after write");
+    read_check(ADDRESS_ID, BLOCK_ID, '1, "ID after write");
     write(ADDRESS_DONE_COUNT, 32'hFFFF_FFFF);
     read_check(ADDRESS_DONE_COUNT, 32'h0, '1, "DONE_COUNT after write");
     write(ADDRESS_STATUS, 32'hFFFF_FFFF);
@@ -725,6 +741,41 @@ module reg_port_tb;
     flag_mode = 0;
   endtask
 
+  // The same for the bits of OVERFLOW_PASS, each a flag of its own.
+  task automatic race_pass_flags(input int offset);
+    bit          accepted;
+    int          limit;
+    logic [31:0] passes;
+    flag_mode = 1;
+    start_batch(32'h0000_2A07, 32'h0, accepted);
+    write(ADDRESS_OVERFLOW_PASS, 32'h0000_003F);
+    limit = 0;
+    @(posedge reg_clk);
+    #0.1;
+    while (model_done_pipe[0] == model_done_pipe[1] && limit < 1000) begin
+      @(posedge reg_clk);
+      #0.1;
+      limit = limit + 1;
+    end
+    if (limit >= 1000) fail("no done event for the race");
+    repeat (offset) begin
+      @(posedge reg_clk);
+      #0.1;
+    end
+    write(ADDRESS_OVERFLOW_PASS, 32'hFFFF_FFFF);
+    read(ADDRESS_OVERFLOW_PASS, passes);
+    if (offset == 0 && passes !== {26'h0, done_pass_overflow}) begin
+      fail($sformatf("OVERFLOW_PASS %h after a W1C write in the cycle that set %h", passes, done_pass_overflow));
+    end
+    if (offset >= 1 && passes !== 32'h0) begin
+      fail($sformatf("OVERFLOW_PASS %h not cleared by a W1C write after it was set", passes));
+    end
+    settle();
+    write(ADDRESS_OVERFLOW_PASS, 32'h0000_003F);
+    write(ADDRESS_STATUS, 32'h0000_0300);
+    flag_mode = 0;
+  endtask
+
   task automatic test_races();
     take_delay_max = 2;
     run_cycles_min = 120;
@@ -732,6 +783,7 @@ module reg_port_tb;
     for (int offset = 0; offset < 3; offset++) begin
       race_done_flag(1, offset);
       race_done_flag(2, offset);
+      race_pass_flags(offset);
     end
     run_cycles_min = 20;
     run_cycles_max = 60;
@@ -745,12 +797,15 @@ module reg_port_tb;
     logic [31:0] status_before;
     logic [31:0] count_before;
     logic [31:0] count_after;
+    logic [31:0] passes_before;
+    logic [31:0] passes_after;
     int          emitted_before;
     int          emitted;
     bit          accepted;
     flag_mode = 1;
     read(ADDRESS_STATUS, status_before);
     read(ADDRESS_DONE_COUNT, count_before);
+    read(ADDRESS_OVERFLOW_PASS, passes_before);
     emitted_before = u_core.done_count;
     write(ADDRESS_STATUS, 32'h0000_0C00);
     write(ADDRESS_CONFIG, 32'h0000_2A07);
@@ -777,6 +832,8 @@ module reg_port_tb;
     if (status[7:0] !== 8'h00 || status[31:16] !== 16'h0) fail($sformatf("STATUS %h after a core reset", status));
     if (!status[10]) fail("ABORTED not set by a core reset");
     if (status_before[8] && !status[8]) fail("OVERFLOW lost in a core reset");
+    read(ADDRESS_OVERFLOW_PASS, passes_after);
+    if ((passes_before & ~passes_after) != 32'h0) fail("OVERFLOW_PASS bits lost in a core reset");
     read_check(ADDRESS_CONFIG, 32'h0000_2A07, '1, "CONFIG kept by a core reset");
     read_check(ADDRESS_SHIFT, 32'h0000_0555, '1, "SHIFT kept by a core reset");
 
@@ -871,8 +928,10 @@ module reg_port_tb;
         write(ADDRESS_SHIFT, random32());
       end else if (choice < 80) begin
         write(ADDRESS_CONTROL, random32() | 32'h1);
-      end else if (choice < 92) begin
+      end else if (choice < 88) begin
         write(ADDRESS_STATUS, random32());
+      end else if (choice < 92) begin
+        write(ADDRESS_OVERFLOW_PASS, random32());
       end else if (choice < 95) begin
         if (!reset_active) begin
           reset_later(0, random_range(0, 1), random_range(0, 1), RESET_MINIMUM + random_range(0, 40));
@@ -952,6 +1011,7 @@ module reg_port_tb;
     if (hit_race_overflow == 0) fail("no OVERFLOW set and cleared in one cycle");
     if (hit_race_frame_error == 0) fail("no FRAME_ERROR set and cleared in one cycle");
     if (hit_race_aborted == 0) fail("no ABORTED set and cleared in one cycle");
+    if (hit_race_overflow_pass == 0) fail("no OVERFLOW_PASS bit set and cleared in one cycle");
     if (hit_done_clears_busy == 0) fail("no done event cleared BUSY");
     if (hit_done_keeps_busy == 0) fail("no done event left BUSY set");
     if (hit_held_through_reset == 0) fail("no request held through a register reset");
@@ -964,8 +1024,9 @@ module reg_port_tb;
              seed, accesses, u_core.taken_count, u_core.done_count, errors);
     $display("coverage: accepted %0d, refused as pending %0d, in reset %0d, for length %0d, for lines %0d",
              hit_accept, hit_refuse_pending, hit_refuse_in_reset, hit_refuse_length, hit_refuse_lines);
-    $display("coverage: races on OVERFLOW %0d, FRAME_ERROR %0d, ABORTED %0d; held through reset %0d; done lost %0d",
-             hit_race_overflow, hit_race_frame_error, hit_race_aborted, hit_held_through_reset, hit_done_lost);
+    $display("coverage: races on OVERFLOW %0d, FRAME_ERROR %0d, ABORTED %0d, OVERFLOW_PASS %0d; held through reset %0d; done lost %0d",
+             hit_race_overflow, hit_race_frame_error, hit_race_aborted, hit_race_overflow_pass, hit_held_through_reset,
+             hit_done_lost);
     $display("coverage: core reset while pending %0d, busy %0d; register reset while pending %0d, busy %0d",
              hit_core_reset_pending, hit_core_reset_busy, hit_reg_reset_pending, hit_reg_reset_busy);
     if (errors != 0) begin
