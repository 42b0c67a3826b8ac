diff --git a/rtl/fft_engine.sv b/rtl/fft_engine.sv
index b64c9ad..a14ed3f 100644
--- a/rtl/fft_engine.sv
+++ b/rtl/fft_engine.sv
@@ -86,6 +86,7 @@ module fft_engine
   logic        done_toggle;
   logic [7:0]  done_seq;
   logic        done_overflow;
+  logic [5:0]  done_pass_overflow;
   logic        done_frame_error;
 
   reg_port u_reg_port (
@@ -108,6 +109,7 @@ module fft_engine
     .done_toggle      (done_toggle),
     .done_seq         (done_seq),
     .done_overflow    (done_overflow),
+    .done_pass_overflow (done_pass_overflow),
     .done_frame_error (done_frame_error)
   );
 
@@ -155,6 +157,7 @@ module fft_engine
     .done_toggle      (done_toggle),
     .done_seq         (done_seq),
     .done_overflow    (done_overflow),
+    .done_pass_overflow (done_pass_overflow),
     .done_frame_error (done_frame_error),
     .load_start       (load_start),
     .front_length     (front_length),
diff --git a/rtl/reg_port.sv b/rtl/reg_port.sv
index 7332778..82e52ef 100644
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -25,6 +25,7 @@ module reg_port (
   input  logic        done_toggle,
   input  logic [7:0]  done_seq,
   input  logic        done_overflow,
+  input  logic [5:0]  done_pass_overflow,
   input  logic        done_frame_error
 );
 
@@ -32,14 +33,15 @@ module reg_port (
   // Register map
   // -------------------------------------------------------------------------
 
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
 
-  localparam logic [31:0] BLOCK_ID           = 32'h4646_5401;
+  localparam logic [31:0] BLOCK_ID           = 32'h4646_5402;
   localparam logic [3:0]  RESET_LENGTH       = 4'd7;
   localparam logic [7:0]  RESET_LINES        = 8'd42;
 
@@ -84,6 +86,10 @@ module reg_port (
   logic [3:0]  flag_set;
   logic [3:0]  flag_clear;
 
+  logic [5:0]  overflow_pass;
+  logic [5:0]  pass_flag_set;
+  logic [5:0]  pass_flag_clear;
+
   // -------------------------------------------------------------------------
   // Request capture
   // -------------------------------------------------------------------------
@@ -251,18 +257,31 @@ module reg_port (
     end
   end
 
+  // OVERFLOW_PASS, one W1C flag per pass
+  assign pass_flag_set   = done_accept ? done_pass_overflow : 6'b0;
+  assign pass_flag_clear = write_access && request_address == ADDRESS_OVERFLOW_PASS ? request_data[5:0] : 6'b0;
+
+  always_ff @(posedge reg_clk) begin
+    if (reg_rst) begin
+      overflow_pass <= '0;
+    end else begin
+      overflow_pass <= pass_flag_set | (overflow_pass & ~pass_flag_clear);
+    end
+  end
+
   // -------------------------------------------------------------------------
   // Read data and acknowledge
   // -------------------------------------------------------------------------
 
   always_comb begin
     case (request_address)
-      ADDRESS_ID:         read_value = BLOCK_ID;
-      ADDRESS_CONFIG:     read_value = {16'b0, config_lines, 3'b0, config_inverse, config_length};
-      ADDRESS_SHIFT:      read_value = {20'b0, pass_shift};
-      ADDRESS_STATUS:     read_value = {done_sequence, cfg_seq, 4'b0, status_flags, 5'b0, link_rst, pending, busy};
-      ADDRESS_DONE_COUNT: read_value = {16'b0, done_count};
-      default:            read_value = '0;
+      ADDRESS_ID:            read_value = BLOCK_ID;
+      ADDRESS_CONFIG:        read_value = {16'b0, config_lines, 3'b0, config_inverse, config_length};
+      ADDRESS_SHIFT:         read_value = {20'b0, pass_shift};
+      ADDRESS_STATUS:        read_value = {done_sequence, cfg_seq, 4'b0, status_flags, 5'b0, link_rst, pending, busy};
+      ADDRESS_DONE_COUNT:    read_value = {16'b0, done_count};
+      ADDRESS_OVERFLOW_PASS: read_value = {26'b0, overflow_pass};
+      default:               read_value = '0;
     endcase
   end
 
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index 01b8906..9be3af9 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -19,6 +19,7 @@ module sequencer
   output logic            done_toggle,
   output logic [7:0]      done_seq,
   output logic            done_overflow,
+  output logic [5:0]      done_pass_overflow,
   output logic            done_frame_error,
 
   output logic            load_start,
@@ -65,6 +66,11 @@ module sequencer
   // and its held bus, so done events are kept at least this far apart.
   localparam logic [5:0] DONE_SPACING = 6'd32;
 
+  // A saturation flag leaves the lanes 15 cycles after the start of its
+  // pass, and the last flag of the pass before comes at most 3 cycles after
+  // that start, so the pass of arriving flags changes halfway, 8 cycles in.
+  localparam logic [3:0] STAGE_DELAY  = 4'd8;
+
   typedef enum logic [2:0] {
     FRONT_IDLE,
     FRONT_TAKEN,
@@ -102,6 +108,7 @@ module sequencer
   logic [7:0]   front_seq;
   logic         front_set;
   logic         front_overflow;
+  logic [5:0]   front_pass_overflow;
   logic [2:0]   pass_index;
   logic [3:0]   gap_q;
 
@@ -110,8 +117,14 @@ module sequencer
   logic         back_sent;
   logic [7:0]   back_seq;
   logic         back_overflow;
+  logic [5:0]   back_pass_overflow;
   logic [5:0]   spacing_q;
 
+  logic [3:0]   stage_delay_q;
+  logic [2:0]   started_stage;
+  logic [2:0]   flag_stage;
+  logic [5:0]   flag_pass;
+
   logic [2:0]   pass_count;
   logic [2:0]   log2p;
   logic         has_three;
@@ -308,6 +321,48 @@ module sequencer
     end
   end
 
+  // -------------------------------------------------------------------------
+  // Pass of each saturation
+  // -------------------------------------------------------------------------
+
+  // The count starts in the cycle before pass_start, so flag_stage takes the
+  // new pass STAGE_DELAY cycles after pass_start. The per-pass registers have
+  // no hold branch, so that synthesis adds no clock gate for them and the
+  // released gates keep their registers.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stage_delay_q <= '0;
+    end else if (front_state == FRONT_WAIT && front_next == FRONT_RUN) begin
+      stage_delay_q <= STAGE_DELAY + 4'd1;
+    end else begin
+      stage_delay_q <= stage_delay_q - 4'(stage_delay_q != 4'd0);
+    end
+  end
+
+  // pass_stage moves on to the next pass before the last flags of this one
+  always_ff @(posedge clk) begin
+    if (front_state == FRONT_WAIT && front_next == FRONT_RUN) begin
+      started_stage <= pass_index;
+    end
+    if (stage_delay_q == 4'd1) begin
+      flag_stage <= started_stage;
+    end
+  end
+
+  // flag_stage has no reset, so the shift is masked rather than shifting
+  // lane_overflow itself, which keeps an unknown pass out of the flags
+  // before the first pass of a batch
+  assign flag_pass = {6{lane_overflow}} & (6'd1 << flag_stage);
+
+  // per pass, set with front_overflow
+  always_ff @(posedge clk) begin
+    if (take) begin
+      front_pass_overflow <= '0;
+    end else begin
+      front_pass_overflow <= front_pass_overflow | ({6{in_pass}} & flag_pass);
+    end
+  end
+
   // -------------------------------------------------------------------------
   // Back slot: unload
   // -------------------------------------------------------------------------
@@ -351,6 +406,15 @@ module sequencer
     end
   end
 
+  // per pass, set with back_overflow
+  always_ff @(posedge clk) begin
+    if (move) begin
+      back_pass_overflow <= front_pass_overflow | flag_pass;
+    end else if (!in_pass && lane_overflow) begin
+      back_pass_overflow <= back_pass_overflow | flag_pass;
+    end
+  end
+
   // -------------------------------------------------------------------------
   // Done events
   // -------------------------------------------------------------------------
@@ -379,6 +443,15 @@ module sequencer
     end
   end
 
+  // held with the rest of the done bus
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      done_pass_overflow <= '0;
+    end else begin
+      done_pass_overflow <= back_done ? back_pass_overflow : {6{!error_done}} & done_pass_overflow;
+    end
+  end
+
   // -------------------------------------------------------------------------
   // Set selects and clock gate enables
   // -------------------------------------------------------------------------
