diff -ru a/rtl/fft_engine.sv b/rtl/fft_engine.sv
--- a/rtl/fft_engine.sv	2026-12-21 09:27:22.206548294 +0000
+++ b/rtl/fft_engine.sv	2026-12-21 09:27:32.285001969 +0000
@@ -75,12 +75,14 @@
   logic        header_error_flag;
   logic        brick_length_error_flag;
   logic        core_reset_seen_flag;
+  logic        credit_overflow_flag;
   logic [31:0] done_count;
   logic [31:0] cycles;
   logic [8:0]  bad_header_status;
   logic        clear_header_error;
   logic        clear_brick_length_error;
   logic        clear_core_reset_seen;
+  logic        clear_credit_overflow;
 
   fft_regs u_regs (
     .cfg_clk(cfg_clk),
@@ -116,12 +118,14 @@
     .status_header_error(header_error_flag),
     .status_brick_length_error(brick_length_error_flag),
     .status_core_reset_seen(core_reset_seen_flag),
+    .status_credit_overflow(credit_overflow_flag),
     .done_count(done_count),
     .cycles(cycles),
     .bad_header(bad_header_status),
     .clear_header_error(clear_header_error),
     .clear_brick_length_error(clear_brick_length_error),
-    .clear_core_reset_seen(clear_core_reset_seen)
+    .clear_core_reset_seen(clear_core_reset_seen),
+    .clear_credit_overflow(clear_credit_overflow)
   );
 
   // sequencer
@@ -342,6 +346,7 @@
   logic [63:0] rx_wr_data1;
   logic        header_error;
   logic [7:0]  bad_header;
+  logic        credit_overflow;
 
   fft_exch_tx u_exch_tx (
     .clk(core_clk),
@@ -356,7 +361,8 @@
     .exch_out_valid(exch_out_valid),
     .exch_out_head(exch_out_head),
     .exch_out_data(exch_out_data),
-    .exch_out_credit(exch_out_credit)
+    .exch_out_credit(exch_out_credit),
+    .credit_overflow(credit_overflow)
   );
 
   fft_exch_rx u_exch_rx (
@@ -504,9 +510,9 @@
 
   // A W1C clear arrives as one cfg_clk cycle, two core_clk cycles. It acts in the first of them only, so that
   // an event in the second is kept, and an event in the same cycle as the clear wins over it.
-  assign clear_pulse = clear_header_error || clear_brick_length_error || clear_core_reset_seen;
+  assign clear_pulse = clear_header_error || clear_brick_length_error || clear_core_reset_seen || clear_credit_overflow;
   assign clear_now = clear_pulse && !clear_pulse_seen;
-  assign status_event = header_error || length_error || clear_pulse || clear_pulse_seen || !core_reset_done || !core_rst_sync_n;
+  assign status_event = header_error || length_error || credit_overflow || clear_pulse || clear_pulse_seen || !core_reset_done || !core_rst_sync_n;
 
   clock_gate u_status_gate (.clk(core_clk), .enable(status_event), .test_enable(scan_en), .gated_clk(status_clock));
 
@@ -515,6 +521,7 @@
       header_error_flag <= 1'b0;
       brick_length_error_flag <= 1'b0;
       core_reset_seen_flag <= 1'b0;
+      credit_overflow_flag <= 1'b0;
       core_reset_done <= 1'b0;
       bad_header_status <= 9'd0;
       clear_pulse_seen <= 1'b0;
@@ -537,6 +544,11 @@
       end else if (clear_now && clear_brick_length_error) begin
         brick_length_error_flag <= 1'b0;
       end
+      if (credit_overflow) begin
+        credit_overflow_flag <= 1'b1;
+      end else if (clear_now && clear_credit_overflow) begin
+        credit_overflow_flag <= 1'b0;
+      end
     end
   end
 
diff -ru a/rtl/fft_exch_tx.sv b/rtl/fft_exch_tx.sv
--- a/rtl/fft_exch_tx.sv	2026-12-21 09:27:22.206718844 +0000
+++ b/rtl/fft_exch_tx.sv	2026-12-21 09:27:32.283809733 +0000
@@ -2,7 +2,8 @@
 // their flit is complete, and the flit is then pushed into a 16-flit FIFO. The head flit leaves
 // when its channel holds a router credit, so a flit that waits for credit also holds back the
 // flits behind it. We keep one credit count per channel, raised by the router's credit pulses and
-// lowered by every flit sent.
+// lowered by every flit sent. A credit pulse on a channel whose count is already 31 breaks the
+// router's contract: the count stays at 31 and credit_overflow is raised for one cycle.
 module fft_exch_tx (
   input  logic         clk,
   input  logic         rst_n,
@@ -16,7 +17,8 @@
   output logic         exch_out_valid,
   output logic [7:0]   exch_out_head,
   output logic [127:0] exch_out_data,
-  input  logic [11:0]  exch_out_credit
+  input  logic [11:0]  exch_out_credit,
+  output logic         credit_overflow
 );
 
   localparam int DEPTH = 16;
@@ -193,16 +195,35 @@
     .gated_clk   (clk_credit)
   );
 
+  // A pulse at count 31 means that the router holds 32 unused credits, whether or not a flit
+  // leaves in the same cycle. It is not added, so the count never wraps.
+  logic [CHANNELS-1:0] at_limit;
+  logic [CHANNELS-1:0] overflow;
+  logic [4:0]          credit_next [CHANNELS];
+
   for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_credit
+    assign at_limit[channel] = credit_count[channel] == 5'd31;
+    assign overflow[channel] = credit_q[channel] & at_limit[channel];
+    assign credit_next[channel] = credit_count[channel] + 5'(credit_q[channel] & !at_limit[channel]) - 5'(sent_q[channel]);
+
     always_ff @(posedge clk_credit) begin
       if (!rst_n) begin
         credit_count[channel] <= '0;
       end else begin
-        credit_count[channel] <= credit_count[channel] + 5'(credit_q[channel]) - 5'(sent_q[channel]);
+        credit_count[channel] <= credit_next[channel];
       end
     end
   end
 
+  // Overflow event, registered once so that it reaches STATUS as far from the port as header_error
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      credit_overflow <= 1'b0;
+    end else begin
+      credit_overflow <= |overflow;
+    end
+  end
+
   // Output registers
   logic output_event;
   logic clk_output;
@@ -274,8 +295,11 @@
   for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_overflow
     always_ff @(posedge clk) begin
       if (rst_n) begin
-        assert (!(credit_q[channel] && !sent_q[channel] && credit_count[channel] == 5'd31))
-        else $error("fft_exch_tx: credit count of channel %0d overflows", channel);
+        assert (!(credit_count[channel] == 5'd31 && credit_next[channel] == 5'd0))
+        else $error("fft_exch_tx: credit count of channel %0d wraps from 31 to 0", channel);
+
+        assert (!(credit_count[channel] == 5'd0 && credit_next[channel] == 5'd31))
+        else $error("fft_exch_tx: credit count of channel %0d wraps from 0 to 31", channel);
       end
     end
   end
diff -ru a/rtl/fft_regs.sv b/rtl/fft_regs.sv
--- a/rtl/fft_regs.sv	2026-12-21 09:27:22.206855310 +0000
+++ b/rtl/fft_regs.sv	2026-12-21 09:27:32.285614789 +0000
@@ -41,12 +41,14 @@
   input  logic        status_header_error,
   input  logic        status_brick_length_error,
   input  logic        status_core_reset_seen,
+  input  logic        status_credit_overflow,
   input  logic [31:0] done_count,
   input  logic [31:0] cycles,
   input  logic [8:0]  bad_header,
   output logic        clear_header_error,
   output logic        clear_brick_length_error,
-  output logic        clear_core_reset_seen
+  output logic        clear_core_reset_seen,
+  output logic        clear_credit_overflow
 );
 
   // register map
@@ -321,7 +323,7 @@
 
   // STATUS clear pulses
   assign status_write = write_commit & (write_address == OFFSET_STATUS[11:2]) & write_strobe[1];
-  assign clear_enable = ~cfg_rst_n | status_write | clear_header_error | clear_brick_length_error | clear_core_reset_seen;
+  assign clear_enable = ~cfg_rst_n | status_write | clear_header_error | clear_brick_length_error | clear_core_reset_seen | clear_credit_overflow;
 
   clock_gate u_gate_clear (
     .clk(cfg_clk),
@@ -335,10 +337,12 @@
       clear_header_error <= 1'b0;
       clear_brick_length_error <= 1'b0;
       clear_core_reset_seen <= 1'b0;
+      clear_credit_overflow <= 1'b0;
     end else begin
       clear_header_error <= status_write & write_data[8];
       clear_brick_length_error <= status_write & write_data[9];
       clear_core_reset_seen <= status_write & write_data[10];
+      clear_credit_overflow <= status_write & write_data[11];
     end
   end
 
@@ -361,7 +365,7 @@
       OFFSET_SCALE:
         read_value = scale_value;
       OFFSET_STATUS:
-        read_value = {21'd0, status_core_reset_seen, status_brick_length_error, status_header_error, 6'd0, cfg_config_error, status_busy};
+        read_value = {20'd0, status_credit_overflow, status_core_reset_seen, status_brick_length_error, status_header_error, 6'd0, cfg_config_error, status_busy};
       OFFSET_DONE_COUNT:
         read_value = done_count;
       OFFSET_CYCLES:
