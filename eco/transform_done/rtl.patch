diff -ruN a/rtl/fft_engine.sv b/rtl/fft_engine.sv
--- a/rtl/fft_engine.sv	2026-12-22 14:35:59.636779365 +0000
+++ b/rtl/fft_engine.sv	2026-12-22 14:36:03.876166958 +0000
@@ -83,6 +83,10 @@
   logic        clear_brick_length_error;
   logic        clear_core_reset_seen;
   logic        clear_credit_overflow;
+  logic        transform_done_flag;
+  logic        transform_done_clear_request;
+  logic        write_responding;
+  logic        transform_finish;
 
   fft_regs u_regs (
     .cfg_clk(cfg_clk),
@@ -125,7 +129,10 @@
     .clear_header_error(clear_header_error),
     .clear_brick_length_error(clear_brick_length_error),
     .clear_core_reset_seen(clear_core_reset_seen),
-    .clear_credit_overflow(clear_credit_overflow)
+    .clear_credit_overflow(clear_credit_overflow),
+    .status_transform_done(transform_done_flag),
+    .transform_done_clear_request(transform_done_clear_request),
+    .write_responding(write_responding)
   );
 
   // sequencer
@@ -221,7 +228,8 @@
     .write_busy(write_busy),
     .busy(busy),
     .done_count(done_count),
-    .cycles(cycles)
+    .cycles(cycles),
+    .transform_finish(transform_finish)
   );
 
   // twiddles, arriving with the operands in cycle 2
@@ -552,4 +560,17 @@
     end
   end
 
+  // STATUS.transform_done (release 1.3, a metal-only change from the spare cells)
+  // Both registers are spare flops: ungated core_clk, no reset, so the core reset is built into the flag's next
+  // state. The clear request (the write decode of bit 12 with byte 1's strobe) is held for one core edge by
+  // transform_done_clear_armed; the flag clears where the held request meets the write's response, which is the
+  // first core edge after the commit, the edge at which bits 8 to 11 clear. A write that a cfg reset drops raises
+  // no response and clears nothing. A transform that finishes at the clearing edge sets the flag: the finish wins.
+  logic transform_done_clear_armed;
+
+  always_ff @(posedge core_clk) begin
+    transform_done_clear_armed <= transform_done_clear_request;
+    transform_done_flag <= core_rst_sync_n && (transform_finish || (transform_done_flag && !(transform_done_clear_armed && write_responding)));
+  end
+
 endmodule
diff -ruN a/rtl/fft_regs.sv b/rtl/fft_regs.sv
--- a/rtl/fft_regs.sv	2026-12-22 14:35:59.637119653 +0000
+++ b/rtl/fft_regs.sv	2026-12-22 14:35:59.726879700 +0000
@@ -42,13 +42,16 @@
   input  logic        status_brick_length_error,
   input  logic        status_core_reset_seen,
   input  logic        status_credit_overflow,
+  input  logic        status_transform_done,
   input  logic [31:0] done_count,
   input  logic [31:0] cycles,
   input  logic [8:0]  bad_header,
   output logic        clear_header_error,
   output logic        clear_brick_length_error,
   output logic        clear_core_reset_seen,
-  output logic        clear_credit_overflow
+  output logic        clear_credit_overflow,
+  output logic        transform_done_clear_request,
+  output logic        write_responding
 );
 
   // register map
@@ -346,6 +349,12 @@
     end
   end
 
+  // STATUS.transform_done lives in the core domain. Its clear request is the write decode of bit 12, high in the
+  // cfg_clk cycle before the write commits; the core acts on it only once the write's response is up, so that a
+  // read accepted before the response returns the old value and a write that a cfg reset drops clears nothing.
+  assign transform_done_clear_request = cfg_rst_n & status_write & write_data[12];
+  assign write_responding = write_response;
+
   // read select
   assign read_address = {axil_araddr[11:2], 2'b00};
   assign scale_value = {9'd0, cfg_scale[20:14], 1'b0, cfg_scale[13:7], 1'b0, cfg_scale[6:0]};
@@ -365,7 +374,7 @@
       OFFSET_SCALE:
         read_value = scale_value;
       OFFSET_STATUS:
-        read_value = {20'd0, status_credit_overflow, status_core_reset_seen, status_brick_length_error, status_header_error, 6'd0, cfg_config_error, status_busy};
+        read_value = {19'd0, status_transform_done, status_credit_overflow, status_core_reset_seen, status_brick_length_error, status_header_error, 6'd0, cfg_config_error, status_busy};
       OFFSET_DONE_COUNT:
         read_value = done_count;
       OFFSET_CYCLES:
diff -ruN a/rtl/fft_sequencer.sv b/rtl/fft_sequencer.sv
--- a/rtl/fft_sequencer.sv	2026-12-22 14:35:59.637153636 +0000
+++ b/rtl/fft_sequencer.sv	2026-12-22 14:35:59.727087800 +0000
@@ -64,7 +64,8 @@
 
   output logic        busy,
   output logic [31:0] done_count,
-  output logic [31:0] cycles
+  output logic [31:0] cycles,
+  output logic        transform_finish
 );
 
   localparam logic [2:0] PAIR_FREE = 3'd0;
@@ -837,6 +838,8 @@
   logic        transform_last;
   assign transform_last = last_group && last_of_axis && (axis_index == 2'd2);
   assign finish = (state == ST_FINISH) && !pipe_busy && !issue_valid && !write_busy;
+  // DONE_COUNT counts a transform at the edge where finish is high; STATUS.transform_done sets at the same edge
+  assign transform_finish = finish;
 
   assign state_enable = start || setup_a || setup_b || last_group || finish || (state != ST_IDLE) || !rst_n;
 
