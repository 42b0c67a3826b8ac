diff --git a/rtl/fft_engine.sv b/rtl/fft_engine.sv
index a14ed3f..7bac198 100644
--- a/rtl/fft_engine.sv
+++ b/rtl/fft_engine.sv
@@ -108,7 +108,6 @@ module fft_engine
     .cfg_ack_toggle   (cfg_ack_toggle),
     .done_toggle      (done_toggle),
     .done_seq         (done_seq),
-    .done_overflow    (done_overflow),
     .done_pass_overflow (done_pass_overflow),
     .done_frame_error (done_frame_error)
   );
diff --git a/rtl/reg_port.sv b/rtl/reg_port.sv
index 82e52ef..971eff8 100644
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -24,7 +24,6 @@ module reg_port (
 
   input  logic        done_toggle,
   input  logic [7:0]  done_seq,
-  input  logic        done_overflow,
   input  logic [5:0]  done_pass_overflow,
   input  logic        done_frame_error
 );
@@ -41,7 +40,7 @@ module reg_port (
   localparam logic [15:0] ADDRESS_DONE_COUNT    = 16'h0014;
   localparam logic [15:0] ADDRESS_OVERFLOW_PASS = 16'h0018;
 
-  localparam logic [31:0] BLOCK_ID           = 32'h4646_5402;
+  localparam logic [31:0] BLOCK_ID           = 32'h4646_5403;
   localparam logic [3:0]  RESET_LENGTH       = 4'd7;
   localparam logic [7:0]  RESET_LINES        = 8'd42;
 
@@ -87,6 +86,7 @@ module reg_port (
   logic [3:0]  flag_clear;
 
   logic [5:0]  overflow_pass;
+  logic [5:0]  pass_sample_n;
   logic [5:0]  pass_flag_set;
   logic [5:0]  pass_flag_clear;
 
@@ -239,9 +239,20 @@ module reg_port (
   // Sticky flags
   // -------------------------------------------------------------------------
 
+  // The per-pass flags of the done bus are sampled once, in the cycle before
+  // an event is taken, and OVERFLOW is formed from that sample after the
+  // flops. A core reset can clear the bus at the capturing edge, and bits
+  // taken by separate flops could then come from either side of the clear.
+  // The sample is held inverted, as the only output of its flops is inverted.
+  always_ff @(posedge reg_clk) begin
+    if (!done_accept) begin
+      pass_sample_n <= ~done_pass_overflow;
+    end
+  end
+
   // ABORTED waits one cycle after a register reset for the same reason as
   // the request port.
-  assign flag_set[FLAG_OVERFLOW]      = done_accept & done_overflow;
+  assign flag_set[FLAG_OVERFLOW]      = done_accept & ~&pass_sample_n;
   assign flag_set[FLAG_FRAME_ERROR]   = done_accept & done_frame_error;
   assign flag_set[FLAG_ABORTED]       = link_rst & ~reg_rst_last;
   assign flag_set[FLAG_START_REFUSED] = start_refuse;
@@ -258,7 +269,7 @@ module reg_port (
   end
 
   // OVERFLOW_PASS, one W1C flag per pass
-  assign pass_flag_set   = done_accept ? done_pass_overflow : 6'b0;
+  assign pass_flag_set   = done_accept ? ~pass_sample_n : 6'b0;
   assign pass_flag_clear = write_access && request_address == ADDRESS_OVERFLOW_PASS ? request_data[5:0] : 6'b0;
 
   always_ff @(posedge reg_clk) begin
