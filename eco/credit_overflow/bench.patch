diff -ruN a/tb/fft_engine_tb.sv b/tb/fft_engine_tb.sv
--- a/tb/fft_engine_tb.sv	2026-12-21 10:57:19.739358898 +0000
+++ b/tb/fft_engine_tb.sv	2026-12-21 10:57:19.883543291 +0000
@@ -37,7 +37,11 @@
   localparam logic [31:0] HEADER_ERROR = 32'h100;
   localparam logic [31:0] LENGTH_ERROR = 32'h200;
   localparam logic [31:0] CORE_RESET_SEEN = 32'h400;
-  localparam logic [31:0] STATUS_ERRORS = BUSY | CONFIG_ERROR | HEADER_ERROR | LENGTH_ERROR;
+  localparam logic [31:0] CREDIT_OVERFLOW = 32'h800;
+  localparam logic [31:0] STATUS_ERRORS = BUSY | CONFIG_ERROR | HEADER_ERROR | LENGTH_ERROR | CREDIT_OVERFLOW;
+
+  // Credits that a transmit channel holds at most
+  localparam int CREDIT_LIMIT = 31;
 
   // Clocks and resets
   logic core_clk = 0;
@@ -929,7 +933,121 @@
     quiet = 0;
   endtask
 
-  // Register map, and configuration written while a transform runs
+  // Edges from a STATUS write requested just after a cfg_clk edge to the edge that raises its BVALID
+  task automatic measure_write_latency(input logic [31:0] data, output int latency);
+    int write_edge;
+
+    cfg_tick();
+    write_edge = cycle;
+    bvalid_rise_edge = -1;
+    u_axil.write(STATUS, data);
+    latency = bvalid_rise_edge - write_edge;
+    if (bvalid_rise_edge < 0 || latency <= 0) begin
+      fail($sformatf("no BVALID edge seen for a write started at edge %0d", write_edge));
+    end
+  endtask
+
+  // A W1C clear of credit_overflow meets an overflowing pulse on the channels of mask, sampled offset edges from
+  // the edge that raises BVALID. Each channel of mask holds 31 credits and has no flit to send.
+  task automatic overflow_against_clear(input logic [11:0] mask, input int offset, input int latency);
+    int write_edge;
+    int events;
+    int clear_edge;
+    int set_edge;
+    logic [31:0] value;
+    logic [31:0] expected;
+    string outcome;
+
+    for (int channel = 0; channel < 12; channel++) begin
+      if (mask[channel] && u_router.engine_count[channel] != CREDIT_LIMIT) begin
+        fail($sformatf("channel %0d holds %0d credits before its overflow, not %0d", channel,
+                       u_router.engine_count[channel], CREDIT_LIMIT));
+      end
+    end
+
+    cfg_tick();
+    write_edge = cycle + 8;
+    events = u_router.overflow_events;
+    u_router.send_credit(mask, write_edge + latency + offset - 2);
+    wait_until_cycle(write_edge);
+    u_axil.write(STATUS, CREDIT_OVERFLOW);
+    wait_cycles(8);
+
+    if (u_router.overflow_events != events + 1 || u_router.overflow_mask != mask) begin
+      fail($sformatf("pulse on channels %03h: %0d overflows seen, the last on channels %03h", mask,
+                     u_router.overflow_events - events, u_router.overflow_mask));
+    end
+    else if (u_router.overflow_edge - bvalid_rise_edge != offset) begin
+      fail($sformatf("overflowing pulse sampled at edge %0d, %0d edges from BVALID at edge %0d, instead of %0d",
+                     u_router.overflow_edge, u_router.overflow_edge - bvalid_rise_edge, bvalid_rise_edge, offset));
+    end
+
+    // Cleared only if the flag was set before the clear's edge
+    clear_edge = bvalid_rise_edge + 1;
+    set_edge = u_router.overflow_edge + 2;
+    expected = (set_edge >= clear_edge) ? CREDIT_OVERFLOW : 32'h0;
+    u_axil.read(STATUS, value);
+    if ((value & CREDIT_OVERFLOW) !== expected) begin
+      outcome = (expected != 0) ? "credit_overflow set" : "credit_overflow clear";
+      fail($sformatf("W1C clear with an overflowing pulse sampled %0d edges from the BVALID edge: STATUS %08h, expected %s",
+                     offset, value, outcome));
+    end
+  endtask
+
+  // The same sweep for credit_overflow. Channel 7 is filled to 31 credits first, and with no transform
+  // running it sends nothing, so every later pulse on it overflows.
+  task automatic sweep_credit_overflow_clear();
+    logic [11:0] mask;
+    int latency;
+
+    quiet = 1;
+    mask = 12'h080;
+    u_router.inject(mask, CREDIT_LIMIT - u_router.engine_count[7]);
+    wait_cycles(4);
+    if (u_router.engine_count[7] != CREDIT_LIMIT || u_router.overflow_events != 0) begin
+      fail($sformatf("channel 7 holds %0d credits, with %0d overflows", u_router.engine_count[7],
+                     u_router.overflow_events));
+    end
+    check_status(32'h0, CREDIT_OVERFLOW);
+    measure_write_latency(CREDIT_OVERFLOW, latency);
+
+    for (int offset = -4; offset <= 2; offset++) begin
+      // Flag set by a first overflow
+      u_router.send_credit(mask, cycle);
+      wait_cycles(6);
+      check_status(CREDIT_OVERFLOW, CREDIT_OVERFLOW);
+
+      overflow_against_clear(mask, offset, latency);
+    end
+
+    // Writing 0 to bit 11, or 1 without the strobe of byte 1, leaves the flag
+    check_status(CREDIT_OVERFLOW, CREDIT_OVERFLOW);
+    u_axil.write(STATUS, 32'h0);
+    check_status(CREDIT_OVERFLOW, CREDIT_OVERFLOW);
+    u_axil.write(STATUS, ~CREDIT_OVERFLOW);
+    check_status(CREDIT_OVERFLOW, CREDIT_OVERFLOW);
+    u_axil.write_strobed(STATUS, CREDIT_OVERFLOW, 4'b1101);
+    check_status(CREDIT_OVERFLOW, CREDIT_OVERFLOW);
+
+    // A cfg reset alone leaves the flag set
+    cfg_rst_n = 0;
+    repeat (12) cfg_tick();
+    cfg_rst_n = 1;
+    u_axil.expect_read(AXIS_SIZE, 32'h111, 32'h333);
+    check_status(CREDIT_OVERFLOW, STATUS_ERRORS);
+
+    // A core reset alone clears it from its first edge
+    core_rst_n = 0;
+    wait_cycles(4);
+    check_status(32'h0, STATUS_ERRORS | CORE_RESET_SEEN);
+    tick();
+    core_rst_n = 1;
+    wait_exch_ready(64);
+    check_status(CORE_RESET_SEEN, STATUS_ERRORS | CORE_RESET_SEEN);
+    quiet = 0;
+  endtask
+
+  // Register map, configuration written while a transform runs, and credit overflows around a later transform
   task automatic test_regs();
     logic [31:0] line_params [7];
     logic [31:0] inverse_params [7];
@@ -954,6 +1072,7 @@
     u_axil.expect_read(ID, ID_VALUE, 32'hffff_ffff);
 
     sweep_header_error_clear();
+    sweep_credit_overflow_clear();
 
     // Unmapped addresses read 0 and ignore writes
     unmapped = '{12'h028, 12'h02c, 12'h040, 12'h100, 12'h800, 12'hffc};
@@ -1063,6 +1182,8 @@
     if (value < TRANSFORM_FLOOR) begin
       fail($sformatf("CYCLES reads %0d after an inverse on 8 nodes an axis, below %0d", value, TRANSFORM_FLOOR));
     end
+
+    credit_overflow_transform();
   endtask
 
   // Idle with the engine enabled, then transforms started at half the full rate
@@ -1130,6 +1251,162 @@
     check_done_count(transforms);
   endtask
 
+  // Wait for the overflow numbered count, at most limit cycles
+  task automatic wait_overflow(input int count, input int limit);
+    int waited;
+    waited = 0;
+    while (u_router.overflow_events < count && waited < limit) begin
+      tick();
+      waited++;
+    end
+    if (u_router.overflow_events < count) begin
+      fail($sformatf("no credit overflow within %0d cycles", limit));
+    end
+  endtask
+
+  // A starved channel that overflowed sends exactly its 31 credits, then waits for a new one
+  task automatic expect_flits_after_overflow(input int channel, input int hold);
+    int flits;
+    int idle;
+
+    idle = 0;
+    while (idle < hold) begin
+      flits = u_router.flits_since_overflow[channel];
+      tick();
+      idle = (u_router.flits_since_overflow[channel] == flits) ? idle + 1 : 0;
+    end
+    if (u_router.flits_since_overflow[channel] != CREDIT_LIMIT || u_router.sent_count >= u_router.flit_total) begin
+      fail($sformatf("%0d flits left on channel %0d after its overflow with no new credit, expected %0d and then none",
+                     u_router.flits_since_overflow[channel], channel, CREDIT_LIMIT));
+    end
+  endtask
+
+  task automatic expect_overflow_flag();
+    wait_cycles(8);
+    check_status(CREDIT_OVERFLOW, CREDIT_OVERFLOW);
+    u_axil.write(STATUS, CREDIT_OVERFLOW);
+    check_status(32'h0, CREDIT_OVERFLOW);
+  endtask
+
+  // Credit overflows around one forward transform on 8 nodes an axis, after both resets. Its rounds
+  // send on channels 2, 1, 0, 6, 5, 4, 10, 9 and 8.
+  task automatic credit_overflow_transform();
+    int round_channel [9];
+    int latency;
+    int events;
+    int first_event;
+
+    watchdog_limit = cycle + 9000;
+    round_channel = '{2, 1, 0, 6, 5, 4, 10, 9, 8};
+    first_event = u_router.overflow_events;
+
+    // Both resets held while the streams, the router and the settings of the register checks are cleared
+    core_rst_n = 0;
+    cfg_rst_n = 0;
+    bad_tlast_brick = -1;
+    u_axil.response_delay_max = 0;
+    clear_streams();
+
+    // The router keeps back every credit of channels 5 and 6 until the test lets them go, and gives
+    // round 0 only 63, so that its last flit waits with round 1's first flits behind it.
+    u_router.credit_cap[5] = 0;
+    u_router.credit_cap[6] = 0;
+    u_router.credit_cap[2] = FLITS_PER_ROUND - 1;
+    power_on();
+    load_case("workload", 0, 1, 0);
+    for (int round = 0; round < 9; round++) begin
+      if (int'(u_router.sent_flit[round * FLITS_PER_ROUND][131:128]) != round_channel[round]) begin
+        fail($sformatf("round %0d of the workload sends on channel %0d, not %0d", round,
+                       u_router.sent_flit[round * FLITS_PER_ROUND][131:128], round_channel[round]));
+      end
+    end
+
+    // Before the transform, channels 5 and 6 overflow together with no flit to send. The flag of the
+    // first overflow is set before the clear's edge, and that of the second at it.
+    check_status(CORE_RESET_SEEN, STATUS_ERRORS | CORE_RESET_SEEN);
+    u_router.inject(12'h060, CREDIT_LIMIT);
+    wait_cycles(4);
+    if (u_router.engine_count[5] != CREDIT_LIMIT || u_router.engine_count[6] != CREDIT_LIMIT
+        || u_router.overflow_events != first_event) begin
+      fail($sformatf("channels 5 and 6 hold %0d and %0d credits after %0d pulses, with %0d overflows",
+                     u_router.engine_count[5], u_router.engine_count[6], CREDIT_LIMIT,
+                     u_router.overflow_events - first_event));
+    end
+    check_status(32'h0, CREDIT_OVERFLOW);
+    measure_write_latency(CREDIT_OVERFLOW, latency);
+    overflow_against_clear(12'h060, -2, latency);
+    overflow_against_clear(12'h060, -1, latency);
+    if (u_router.overflow_with_flit) begin
+      fail("a flit left on channel 5 or 6 before the transform");
+    end
+    u_axil.write(STATUS, CREDIT_OVERFLOW);
+    check_status(32'h0, CREDIT_OVERFLOW);
+
+    configure(params, params[2]);
+    brick_limit = brick_total;
+
+    // Round 0 stops at its 63rd flit. Channel 1 is filled to 31 credits and gets no more from the router.
+    wait_flits(FLITS_PER_ROUND - 1);
+    wait_cycles(300);
+    if (u_router.sent_count != FLITS_PER_ROUND - 1 || u_router.engine_count[2] != 0) begin
+      fail($sformatf("round 0 with 63 credits: %0d flits sent, channel 2 holds %0d", u_router.sent_count,
+                     u_router.engine_count[2]));
+    end
+    u_router.inject(12'h002, CREDIT_LIMIT - u_router.engine_count[1]);
+    wait_cycles(4);
+    u_router.credit_cap[1] = u_router.pulses_seen[1];
+    if (u_router.engine_count[1] != CREDIT_LIMIT || u_router.sent_count != FLITS_PER_ROUND - 1) begin
+      fail($sformatf("channel 1 holds %0d credits, and %0d flits have left", u_router.engine_count[1],
+                     u_router.sent_count));
+    end
+    check_status(32'h0, CREDIT_OVERFLOW);
+
+    // The 64th credit of round 0 lets its last flit go. A pulse on channel 1 in the cycle in which that
+    // flit leaves overflows, and round 1's first flit leaves in the next cycle.
+    events = u_router.overflow_events;
+    u_router.react(2, 12'h002);
+    u_router.credit_cap[2] = u_router.NO_CAP;
+    wait_overflow(events + 1, 100);
+    wait_cycles(2);
+    if (u_router.overflow_mask != 12'h002 || !u_router.overflow_with_flit) begin
+      fail($sformatf("overflow on channels %03h, with a flit in the next cycle %b: expected channel 1 and a flit",
+                     u_router.overflow_mask, u_router.overflow_with_flit));
+    end
+    expect_overflow_flag();
+
+    // Channel 1 then sends 31 flits, since the flit in the next cycle used one of the 31 credits
+    expect_flits_after_overflow(1, 200);
+    u_router.credit_cap[1] = u_router.NO_CAP;
+
+    // Channels 6 and 5 each send 31 flits of their rounds on the credits that they kept
+    wait_flits(3 * FLITS_PER_ROUND + 1);
+    expect_flits_after_overflow(6, 200);
+    u_router.credit_cap[6] = u_router.NO_CAP;
+    wait_flits(4 * FLITS_PER_ROUND + 1);
+    expect_flits_after_overflow(5, 200);
+    u_router.credit_cap[5] = u_router.NO_CAP;
+
+    // Channel 10 gets a pulse every cycle in the middle of its round until one overflows
+    wait_flits(6 * FLITS_PER_ROUND + 8);
+    events = u_router.overflow_events;
+    check_status(32'h0, CREDIT_OVERFLOW);
+    u_router.fill_mask = 12'h400;
+    wait_overflow(events + 1, 200);
+    if (u_router.overflow_mask != 12'h400 || u_router.overflow_sent_count >= 7 * FLITS_PER_ROUND) begin
+      fail($sformatf("overflow on channels %03h after %0d flits: expected channel 10 within round 6",
+                     u_router.overflow_mask, u_router.overflow_sent_count));
+    end
+    expect_overflow_flag();
+
+    // Two overflows before the transform, one on channel 1 and one on channel 10, and no other
+    drain();
+    if (u_router.overflow_events != first_event + 4) begin
+      fail($sformatf("%0d credit overflows, expected 4", u_router.overflow_events - first_event));
+    end
+    check_status(32'h0, STATUS_ERRORS);
+    check_done_count(1);
+  endtask
+
   // Run-time choice of test
   string test_name;
 
diff -ruN a/tb/router_model.sv b/tb/router_model.sv
--- a/tb/router_model.sv	2026-12-21 10:57:19.815358894 +0000
+++ b/tb/router_model.sv	2026-12-21 10:57:19.883752112 +0000
@@ -17,6 +17,11 @@
 
   localparam int CHANNELS = 12;
   localparam int SLOTS = 8;
+  localparam int CREDIT_LIMIT = 31;
+  localparam int NO_CAP = 1 << 30;
+
+  // Room for the credits that a test adds beyond the router's slots
+  localparam int RELEASE_SLOTS = 64;
   localparam int FLITS_PER_ROUND = 64;
   localparam int MAX_ROUNDS = MAX_FLITS / FLITS_PER_ROUND;
 
@@ -42,7 +47,23 @@
   // Our side
   int engine_credit [CHANNELS];
   int release_count [CHANNELS];
-  int release_time [CHANNELS][SLOTS];
+  int release_time [CHANNELS][RELEASE_SLOTS];
+  int credit_cap [CHANNELS];
+  logic [11:0] returned_credit;
+  logic [11:0] injected_credit;
+
+  assign exch_out_credit = returned_credit | injected_credit;
+
+  // The engine's credit count of each channel, followed from the ports as the interface defines it
+  int engine_count [CHANNELS];
+  int pulses_seen [CHANNELS];
+  int flits_since_overflow [CHANNELS];
+  int overflow_events = 0;
+  int overflow_edge = -1;
+  logic [11:0] overflow_mask = 0;
+  logic [11:0] overflow_watch = 0;
+  bit overflow_with_flit = 0;
+  int overflow_sent_count = 0;
 
   // Settings
   bit checking = 0;
@@ -69,6 +90,14 @@
   logic [135:0] probe_flit = 0;
   int single_cycle = -1;
   logic [135:0] single_flit = 0;
+  int credit_cycle = -1;
+  logic [11:0] credit_mask = 0;
+  int inject_count = 0;
+  logic [11:0] inject_mask = 0;
+  logic [11:0] fill_mask = 0;
+  bit react_armed = 0;
+  int react_channel = 0;
+  logic [11:0] react_mask = 0;
 
   logic last_exch_ready = 0;
   int credit_idle = 0;
@@ -77,7 +106,8 @@
     trace = $test$plusargs("trace");
     void'($value$plusargs("partner_delay=%d", partner_delay));
     void'($value$plusargs("partner_gap=%d", partner_gap));
-    exch_out_credit = 0;
+    returned_credit = 0;
+    injected_credit = 0;
     exch_in_valid = 0;
     exch_in_head = 0;
     exch_in_data = 0;
@@ -107,9 +137,13 @@
       partner_credit[channel] = 0;
       engine_credit[channel] = 0;
       release_count[channel] = SLOTS;
-      for (int slot = 0; slot < SLOTS; slot++) begin
+      for (int slot = 0; slot < RELEASE_SLOTS; slot++) begin
         release_time[channel][slot] = 0;
       end
+      credit_cap[channel] = NO_CAP;
+      engine_count[channel] = 0;
+      pulses_seen[channel] = 0;
+      flits_since_overflow[channel] = 0;
     end
     for (int round = 0; round < MAX_ROUNDS; round++) begin
       round_delivered[round] = 0;
@@ -213,6 +247,7 @@
     int waiting;
     bit ready;
     bit settled_low;
+    logic [11:0] credit_next;
 
     ready = (exch_ready === 1'b1);
 
@@ -224,7 +259,7 @@
                exch_out_valid, exch_out_head, exch_out_credit, exch_in_valid, exch_in_head, exch_in_credit);
     end
 
-    // Flits from the engine
+    // Flits from the engine. A flit in cycle t needs a credit from a pulse before t.
     if (checking && exch_out_valid === 1'b1 && settled_low) begin
       fail("exch_out_valid while exch_ready is low");
     end
@@ -233,14 +268,22 @@
       if (channel >= CHANNELS) begin
         fail($sformatf("flit with header %02h names no channel", exch_out_head));
       end
-      else if (engine_credit[channel] <= 0) begin
+      else if (engine_count[channel] <= 0) begin
         fail($sformatf("flit %0d sent on channel %0d without a credit", sent_count, channel));
       end
+      else if (release_count[channel] >= RELEASE_SLOTS) begin
+        fail($sformatf("flit %0d on channel %0d finds no free router slot", sent_count, channel));
+      end
       else begin
         engine_credit[channel]--;
+        engine_count[channel]--;
+        flits_since_overflow[channel]++;
         release_time[channel][release_count[channel]] = cycle + $urandom_range(return_max, return_min);
         release_count[channel]++;
       end
+      if (channel < CHANNELS && overflow_watch[channel]) begin
+        overflow_with_flit = 1;
+      end
       if (sent_count >= flit_total) begin
         fail($sformatf("flit %02h_%032h beyond the %0d expected", exch_out_head, exch_out_data, flit_total));
       end
@@ -255,6 +298,34 @@
       end
     end
 
+    // Credit pulses to the engine. A pulse in cycle t on a channel that holds 31 credits after the flits
+    // up to and including t is not counted, and sets credit_overflow two edges after this one.
+    overflow_watch = 0;
+    if (ready) begin
+      for (channel = 0; channel < CHANNELS; channel++) begin
+        if (exch_out_credit[channel] === 1'b1) begin
+          pulses_seen[channel]++;
+          if (engine_count[channel] == CREDIT_LIMIT) begin
+            overflow_watch[channel] = 1'b1;
+            flits_since_overflow[channel] = 0;
+          end
+          else begin
+            engine_count[channel]++;
+          end
+        end
+      end
+    end
+    if (overflow_watch != 0) begin
+      $display("router: credit overflow on channels %03h, pulse sampled at edge %0d, %0d flits sent", overflow_watch,
+               cycle + 1, sent_count);
+      overflow_events++;
+      overflow_edge = cycle + 1;
+      overflow_mask = overflow_watch;
+      overflow_with_flit = 0;
+      overflow_sent_count = sent_count;
+      fill_mask &= ~overflow_watch;
+    end
+
     // Credits from the engine. Round g may be credited only when round g - 2, which
     // shares its buffer half, has been received in full.
     if (checking && exch_in_credit !== 12'h000 && settled_low) begin
@@ -305,8 +376,10 @@
       for (channel = 0; channel < CHANNELS; channel++) begin
         partner_credit[channel] = 0;
         engine_credit[channel] = 0;
+        engine_count[channel] = 0;
+        pulses_seen[channel] = 0;
         release_count[channel] = SLOTS;
-        for (int slot = 0; slot < SLOTS; slot++) begin
+        for (int slot = 0; slot < RELEASE_SLOTS; slot++) begin
           release_time[channel][slot] = 0;
         end
       end
@@ -352,14 +425,18 @@
       end
     end
 
-    // Credits for our flits, returned some cycles after the router took them
-    exch_out_credit <= 12'h000;
+    // Credits for our flits, returned some cycles after the router took them. A channel gets no more
+    // than credit_cap pulses. Credits that a test added beyond the slots are kept back when they return.
+    credit_next = 12'h000;
     if (ready && !(cycle >= starve_begin && cycle < starve_end)) begin
       for (channel = 0; channel < CHANNELS; channel++) begin
-        if (release_count[channel] > 0 && release_time[channel][0] <= cycle) begin
-          exch_out_credit[channel] <= 1'b1;
-          engine_credit[channel]++;
-          for (int slot = 1; slot < SLOTS; slot++) begin
+        if (release_count[channel] > 0 && release_time[channel][0] <= cycle
+            && pulses_seen[channel] < credit_cap[channel]) begin
+          if (engine_count[channel] + release_count[channel] <= SLOTS) begin
+            credit_next[channel] = 1'b1;
+            engine_credit[channel]++;
+          end
+          for (int slot = 1; slot < RELEASE_SLOTS; slot++) begin
             release_time[channel][slot - 1] = release_time[channel][slot];
           end
           release_count[channel]--;
@@ -367,6 +444,11 @@
       end
     end
 
+    // One credit pulse outside the credit flow
+    if (credit_cycle >= 0 && cycle == credit_cycle) begin
+      credit_next |= credit_mask;
+    end
+
     // One flit outside the credit flow
     if (single_cycle >= 0 && cycle == single_cycle) begin
       exch_in_valid <= 1;
@@ -383,12 +465,32 @@
       exch_in_valid <= 1;
       exch_in_head <= probe_flit[135:128];
       exch_in_data <= probe_flit[127:0];
-      exch_out_credit <= probe_credit;
+      credit_next = probe_credit;
     end
+    returned_credit <= credit_next;
 
     last_exch_ready <= exch_ready;
   end
 
+  // Pulses that a test adds, driven 50 ps after the edge so that they can answer the flit of the same
+  // cycle: a number of pulses in a row, a pulse every cycle until the channel overflows, or one pulse
+  // in the cycle in which a flit of react_channel leaves.
+  always @(posedge clk) begin
+    logic [11:0] credit;
+
+    #50ps;
+    credit = fill_mask;
+    if (inject_count > 0) begin
+      credit |= inject_mask;
+      inject_count--;
+    end
+    if (react_armed && exch_out_valid === 1'b1 && int'(exch_out_head[3:0]) == react_channel) begin
+      credit |= react_mask;
+      react_armed = 0;
+    end
+    injected_credit = credit;
+  end
+
   // Ask for one flit whose header is the next partner flit's XOR mask, sent with a credit of its channel
   task automatic inject_bad_header(input logic [7:0] mask);
     bad_mask[bad_requests % 8] = mask;
@@ -408,6 +510,26 @@
     single_cycle = at_cycle;
   endtask
 
+  // Drive a credit pulse from the edge numbered at_cycle for one cycle, whatever the slots
+  task automatic send_credit(input logic [11:0] mask, input int at_cycle);
+    credit_mask = mask;
+    credit_cycle = at_cycle;
+  endtask
+
+  // Credit pulses on the channels of mask in count cycles in a row, from the next edge
+  task automatic inject(input logic [11:0] mask, input int count);
+    inject_mask = mask;
+    inject_count = count;
+    wait (inject_count == 0);
+  endtask
+
+  // A pulse on the channels of mask in the cycle in which the next flit of channel leaves
+  task automatic react(input int channel, input logic [11:0] mask);
+    react_channel = channel;
+    react_mask = mask;
+    react_armed = 1;
+  endtask
+
   task automatic set_round_delay(input int round, input int delay);
     round_delay[round] = delay;
   endtask
diff -ruN a/tb/unit/fft_exch_tx_tb.sv b/tb/unit/fft_exch_tx_tb.sv
--- a/tb/unit/fft_exch_tx_tb.sv	2026-12-21 10:57:19.826320292 +0000
+++ b/tb/unit/fft_exch_tx_tb.sv	2026-12-21 10:57:19.884206705 +0000
@@ -5,6 +5,7 @@
   localparam int DEPTH = 16;
   localparam int LOG_SIZE = 64;
   localparam int CREDIT_LIMIT = 28;
+  localparam int CREDIT_MAX = 31;
 
   logic         clk;
   logic         rst_n;
@@ -19,6 +20,7 @@
   logic [7:0]   exch_out_head;
   logic [127:0] exch_out_data;
   logic [11:0]  exch_out_credit;
+  logic         credit_overflow;
 
   fft_exch_tx u_dut (
     .clk             (clk),
@@ -33,7 +35,8 @@
     .exch_out_valid  (exch_out_valid),
     .exch_out_head   (exch_out_head),
     .exch_out_data   (exch_out_data),
-    .exch_out_credit (exch_out_credit)
+    .exch_out_credit (exch_out_credit),
+    .credit_overflow (credit_overflow)
   );
 
   initial begin
@@ -59,6 +62,8 @@
   // Reference state since the last reset
   // A flit whose last points arrive in cycle a can leave in cycle a + 3, and a credit pulse in
   // cycle b can pay for a flit in cycle b + 3. The head flit leaves in the first cycle that both allow.
+  // A pulse in cycle b on a channel that holds 31 credits after the flits up to and including b is not
+  // counted, and raises credit_overflow in cycle b + 2.
   logic [7:0]   flit_head [LOG_SIZE];
   logic [127:0] flit_data [LOG_SIZE];
   int           flit_cycle [LOG_SIZE];
@@ -68,6 +73,10 @@
   int           credit_total [CHANNELS];
   int           credit_ring [4][CHANNELS];
   int           sent_on [CHANNELS];
+  logic         overflow_ring [4];
+  int           overflow_count;
+  int           overflow_with_flit;
+  logic [CHANNELS-1:0] overflow_last;
   logic [127:0] driven_flit;
 
   task automatic clear_reference();
@@ -81,6 +90,10 @@
         credit_ring[slot][channel] = 0;
       end
     end
+    for (int slot = 0; slot < 4; slot++) begin
+      overflow_ring[slot] = 1'b0;
+    end
+    overflow_last = '0;
   endtask
 
   // Checker, between clock edges
@@ -114,7 +127,17 @@
     if (due && exch_out_valid === expect_valid) begin
       sent_on[channel] = sent_on[channel] + 1;
       flit_sent = flit_sent + 1;
+      if (overflow_last[channel]) begin
+        overflow_with_flit = overflow_with_flit + 1;
+      end
+    end
+
+    // Overflow event
+    if (credit_overflow !== overflow_ring[cycle % 4]) begin
+      report_failure($sformatf("credit_overflow %b, expected %b", credit_overflow, overflow_ring[cycle % 4]));
     end
+    overflow_ring[cycle % 4] = 1'b0;
+    overflow_last = '0;
 
     // Free slots
     while (flit_pushed < flit_count && flit_cycle[flit_pushed % LOG_SIZE] <= cycle - 2) begin
@@ -137,10 +160,16 @@
         flit_count = flit_count + 1;
       end
       for (int credit_channel = 0; credit_channel < CHANNELS; credit_channel++) begin
-        if (exch_out_credit[credit_channel]) begin
+        if (exch_out_credit[credit_channel] && credit_total[credit_channel] - sent_on[credit_channel] == CREDIT_MAX) begin
+          overflow_last[credit_channel] = 1'b1;
+        end else if (exch_out_credit[credit_channel]) begin
           credit_total[credit_channel] = credit_total[credit_channel] + 1;
         end
       end
+      if (overflow_last != '0) begin
+        overflow_ring[(cycle + 2) % 4] = 1'b1;
+        overflow_count = overflow_count + 1;
+      end
     end
     for (int credit_channel = 0; credit_channel < CHANNELS; credit_channel++) begin
       credit_ring[cycle % 4][credit_channel] = credit_total[credit_channel];
@@ -261,6 +290,8 @@
     cycle = 0;
     passed = 0;
     failed = 0;
+    overflow_count = 0;
+    overflow_with_flit = 0;
     clear_reference();
     rst_n = 1'b0;
     test_enable = 1'b0;
@@ -306,6 +337,47 @@
       report_failure($sformatf("%0d of %0d flits on saved credit sent", flit_sent, flit_count));
     end
 
+    // Credit overflow
+    // Channels 4, 7 and 9 save 31 credits. A 32nd pulse on channel 4 alone is not counted, and then one on
+    // channels 7 and 9 together.
+    for (int credit = 0; credit < 31; credit++) begin
+      exch_out_credit = 12'h290;
+      next_cycle();
+    end
+    exch_out_credit = 12'h010;
+    next_cycle();
+    exch_out_credit = 12'h280;
+    next_cycle();
+    exch_out_credit = '0;
+    repeat (4) next_cycle();
+
+    // A pulse in the cycle before a flit on channel 4 leaves is not counted either, and the flit leaves
+    // channel 4 with 30 credits. A pulse in the cycle in which a flit leaves is counted.
+    send_flit(4'd4, 4'b0000, 0);
+    next_cycle();
+    give_credit(4'd4);
+    repeat (4) next_cycle();
+    give_credit(4'd4);
+    send_flit(4'd4, 4'b0000, 0);
+    next_cycle();
+    next_cycle();
+    give_credit(4'd4);
+    repeat (4) next_cycle();
+    if (overflow_count != 3 || overflow_with_flit != 1) begin
+      report_failure($sformatf("%0d overflows, %0d with a flit in the next cycle, expected 3 and 1", overflow_count,
+                               overflow_with_flit));
+    end
+
+    // The 31 credits of channel 4 send 31 flits, and the 32nd waits for a new pulse
+    for (int flit = 0; flit < 32; flit++) begin
+      send_flit(4'd4, 4'b0000, 0);
+    end
+    repeat (8) next_cycle();
+    if (flit_count - flit_sent != 1) begin
+      report_failure($sformatf("%0d flits wait after 32 on 31 credits, expected 1", flit_count - flit_sent));
+    end
+    drain();
+
     // Reset with flits queued, credits held and half a flit in assembly
     for (int flit = 0; flit < 10; flit++) begin
       send_flit(4'(flit), 4'b0000, 0);
