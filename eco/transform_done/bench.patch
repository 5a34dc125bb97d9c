diff -ruN a/tb/axil_master.sv b/tb/axil_master.sv
--- a/tb/axil_master.sv	2026-12-22 15:11:00.540389668 +0000
+++ b/tb/axil_master.sv	2026-12-22 15:11:00.542221668 +0000
@@ -167,14 +167,19 @@
       awaddr = request_write_address;
       wdata = request_write_data;
       wstrb = request_strobe;
-      araddr = request_read_address;
+      if (request_read) begin
+        araddr = request_read_address;
+      end
 
+      // A write alone leaves the read channels to overlapping_read
       while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
         awvalid = !aw_done && count >= request_address_delay;
         wvalid = !w_done && count >= request_data_delay;
         bready = !b_done && b_wait == 0;
-        arvalid = !ar_done;
-        rready = !r_done && r_wait == 0;
+        if (request_read) begin
+          arvalid = !ar_done;
+          rready = !r_done && r_wait == 0;
+        end
         tick();
         if (!rst_n) begin
           aborted = 1;
@@ -221,8 +226,10 @@
       awvalid = 0;
       wvalid = 0;
       bready = 0;
-      arvalid = 0;
-      rready = 0;
+      if (request_read) begin
+        arvalid = 0;
+        rready = 0;
+      end
       aw_pending = 0;
       w_pending = 0;
       ar_pending = 0;
@@ -249,6 +256,40 @@
     read_response = result_read_response;
   endtask
 
+  // A read on the read channels alone, so that it can be accepted while a write of the process above is open.
+  // It holds rready high, and a reset drops it with data 0.
+  task automatic overlapping_read(input logic [11:0] address, output logic [31:0] data);
+    bit done;
+    int count;
+
+    data = 0;
+    done = 0;
+    count = 0;
+    araddr = address;
+    arvalid = 1;
+    rready = 1;
+    while (!done) begin
+      tick();
+      if (!rst_n) begin
+        break;
+      end
+      if (ar_taken) begin
+        arvalid = 0;
+      end
+      if (r_taken) begin
+        done = 1;
+        data = r_data;
+      end
+      count++;
+      if (count > 200) begin
+        fail($sformatf("overlapping read of %03h not finished after 200 cycles", address));
+        break;
+      end
+    end
+    arvalid = 0;
+    rready = 0;
+  endtask
+
   task automatic write(input logic [11:0] address, input logic [31:0] data);
     logic [31:0] unused_data;
     logic [1:0] response;
diff -ruN a/tb/fft_engine_tb.sv b/tb/fft_engine_tb.sv
--- a/tb/fft_engine_tb.sv	2026-12-22 15:11:00.540507980 +0000
+++ b/tb/fft_engine_tb.sv	2026-12-22 15:11:00.542253176 +0000
@@ -38,6 +38,7 @@
   localparam logic [31:0] LENGTH_ERROR = 32'h200;
   localparam logic [31:0] CORE_RESET_SEEN = 32'h400;
   localparam logic [31:0] CREDIT_OVERFLOW = 32'h800;
+  localparam logic [31:0] TRANSFORM_DONE = 32'h1000;
   localparam logic [31:0] STATUS_ERRORS = BUSY | CONFIG_ERROR | HEADER_ERROR | LENGTH_ERROR | CREDIT_OVERFLOW;
 
   // Credits that a transmit channel holds at most
@@ -426,6 +427,15 @@
     last_axil_bvalid <= axil_bvalid;
   end
 
+  // Edge that accepted the last read address
+  int read_accept_edge = -1;
+
+  always @(posedge cfg_clk) begin
+    if (axil_arvalid === 1'b1 && axil_arready === 1'b1) begin
+      read_accept_edge = cycle + 1;
+    end
+  end
+
   // Sequencing. Every step runs a little after a rising edge so that it never races the edge.
 
   task automatic tick();
@@ -1047,7 +1057,8 @@
     quiet = 0;
   endtask
 
-  // Register map, configuration written while a transform runs, and credit overflows around a later transform
+  // Register map, configuration written while a transform runs, credit overflows around a later transform, and
+  // transform_done around the transforms after that
   task automatic test_regs();
     logic [31:0] line_params [7];
     logic [31:0] inverse_params [7];
@@ -1066,6 +1077,7 @@
     u_axil.expect_read(AXIS_SIZE, 32'h111, 32'h333);
     u_axil.expect_read(AXIS_ORDER, 32'h24, 32'h3f);
     check_status(32'h0, STATUS_ERRORS);
+    check_status(CORE_RESET_SEEN, 32'hffff_ffff);
     check_done_count(0);
     u_axil.expect_read(BAD_HEADER, 32'h0, 32'h1ff);
     u_axil.write(ID, 32'h0);
@@ -1184,6 +1196,7 @@
     end
 
     credit_overflow_transform();
+    transform_done_checks();
   endtask
 
   // Idle with the engine enabled, then transforms started at half the full rate
@@ -1407,6 +1420,284 @@
     check_done_count(1);
   endtask
 
+  // Poll STATUS back to back until the transform has finished, and give the accepting edges of the last read
+  // that saw busy and of the first that saw it fall. busy and bit 12 change at the same edge, so with check_flag
+  // set a read shows bit 12 clear until busy has been seen, and the inverse of busy after that.
+  task automatic poll_finish(input bit check_flag, output int busy_edge, output int idle_edge);
+    logic [31:0] value;
+    bit busy_seen;
+    bit expected;
+
+    busy_seen = 0;
+    busy_edge = -1;
+    idle_edge = -1;
+    while (idle_edge < 0) begin
+      u_axil.overlapping_read(STATUS, value);
+      busy_seen |= value[0];
+      expected = busy_seen && !value[0];
+      if (value[0]) begin
+        busy_edge = read_accept_edge;
+      end
+      else if (busy_seen) begin
+        idle_edge = read_accept_edge;
+      end
+      if (check_flag && value[12] !== expected) begin
+        fail($sformatf("STATUS read accepted at edge %0d: busy %b, transform_done %b, expected transform_done %b",
+                       read_accept_edge, value[0], value[12], expected));
+      end
+    end
+  endtask
+
+  // Next brick in from release_edge
+  task automatic release_brick(input int release_edge);
+    wait_until_cycle(release_edge);
+    brick_limit = brick_next + BEATS;
+  endtask
+
+  // W1C write of bit 12 under overlapping STATUS reads. The reads are accepted every other cfg cycle and start
+  // one cfg cycle before the write when phase is set, and BVALID is held for three cycles, so that the two
+  // phases together put a read on every cfg edge from before the handshake to after the response. Bit 12
+  // reads 1 up to the clearing edge, the core edge after the one that raises BVALID, and 0 after it.
+  task automatic clear_watched(input int phase, input int data_delay);
+    int write_edge;
+    int reads;
+    int read_edge [16];
+    logic [31:0] read_value [16];
+    bit write_open;
+    bit expected;
+    logic [31:0] unused_data;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+
+    u_axil.response_delay_min = 3;
+    u_axil.response_delay_max = 3;
+    cfg_tick();
+    write_edge = cycle + 2 * phase;
+    bvalid_rise_edge = -1;
+    write_open = 1;
+    reads = 0;
+    fork
+      begin
+        wait_until_cycle(write_edge);
+        u_axil.access(1, STATUS, TRANSFORM_DONE, 0, data_delay, 0, 12'h000, unused_data, write_response,
+                      read_response);
+        write_open = 0;
+      end
+      while (write_open && reads < 16) begin
+        u_axil.overlapping_read(STATUS, read_value[reads]);
+        read_edge[reads] = read_accept_edge;
+        reads++;
+      end
+    join
+    u_axil.response_delay_min = 0;
+    u_axil.response_delay_max = 0;
+
+    if (write_response !== 2'b00 || bvalid_rise_edge < write_edge) begin
+      fail($sformatf("W1C write of bit 12 requested at edge %0d: response %0d, BVALID raised at edge %0d",
+                     write_edge, write_response, bvalid_rise_edge));
+    end
+    for (int index = 0; index < reads; index++) begin
+      expected = read_edge[index] <= bvalid_rise_edge + 1;
+      if (read_value[index][12] !== expected) begin
+        fail($sformatf("STATUS read accepted at edge %0d during a W1C write of bit 12 requested at edge %0d, BVALID at edge %0d: transform_done %b, expected %b",
+                       read_edge[index], write_edge, bvalid_rise_edge, read_value[index][12], expected));
+      end
+    end
+    check_status(32'h0, TRANSFORM_DONE);
+  endtask
+
+  // A W1C clear of bit 12 against a finish offset edges after the clearing edge. The clear acts at the core edge
+  // after the cfg edge that raises BVALID, always between two cfg edges, and the write can only be placed on a
+  // cfg edge. The finish comes finish_delay edges after the brick's release, so we place the write from the
+  // release and move the release by one core cycle when the write would miss a cfg edge. The finish then
+  // lands on either core edge of a cfg cycle, and the polls confirm it to within a cfg cycle.
+  task automatic finish_against_clear(input int offset, input int finish_delay, input int latency);
+    int release_edge;
+    int finish_edge;
+    int write_edge;
+    int clear_edge;
+    int busy_edge;
+    int idle_edge;
+    logic [31:0] value;
+    logic [31:0] expected;
+    string outcome;
+
+    wait_results(brick_next);
+    u_axil.write(STATUS, TRANSFORM_DONE);
+    check_status(32'h0, TRANSFORM_DONE | BUSY);
+
+    cfg_tick();
+    release_edge = cycle + 200;
+    write_edge = release_edge + finish_delay - offset - 1 - latency;
+    if ((write_edge - cycle) % 2 != 0) begin
+      release_edge++;
+      write_edge++;
+    end
+    finish_edge = release_edge + finish_delay;
+    release_brick(release_edge);
+
+    fork
+      poll_finish(0, busy_edge, idle_edge);
+      begin
+        wait_until_cycle(write_edge);
+        bvalid_rise_edge = -1;
+        u_axil.write(STATUS, TRANSFORM_DONE);
+      end
+    join
+
+    if (bvalid_rise_edge != write_edge + latency) begin
+      fail($sformatf("W1C write requested at edge %0d raised BVALID at edge %0d, not %0d", write_edge,
+                     bvalid_rise_edge, write_edge + latency));
+    end
+    if (busy_edge > finish_edge || idle_edge <= finish_edge) begin
+      fail($sformatf("finish expected at edge %0d, but reads saw busy at edge %0d and idle at edge %0d", finish_edge,
+                     busy_edge, idle_edge));
+    end
+
+    // Set only if the finish came at or after the clearing edge
+    clear_edge = bvalid_rise_edge + 1;
+    expected = (finish_edge >= clear_edge) ? TRANSFORM_DONE : 32'h0;
+    u_axil.read(STATUS, value);
+    if ((value & TRANSFORM_DONE) !== expected) begin
+      outcome = (expected != 0) ? "transform_done set" : "transform_done clear";
+      fail($sformatf("W1C clear at edge %0d with the finish at edge %0d (%0d edges later): STATUS %08h, expected %s",
+                     clear_edge, finish_edge, finish_edge - clear_edge, value, outcome));
+    end
+  endtask
+
+  // A cfg reset asserted in each core cycle of a W1C write of bit 12, from its request to the edge before its
+  // commit, drops the write, and the flag stays set
+  task automatic cfg_reset_against_clear(input int data_delay);
+    int write_edge;
+    int latency;
+    logic [31:0] value;
+    logic [31:0] unused_data;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+
+    // Edges from the request to BVALID, measured with a write of 0
+    cfg_tick();
+    write_edge = cycle;
+    bvalid_rise_edge = -1;
+    u_axil.access(1, STATUS, 32'h0, 0, data_delay, 0, 12'h000, unused_data, write_response, read_response);
+    latency = bvalid_rise_edge - write_edge;
+    if (bvalid_rise_edge < 0 || latency <= 0) begin
+      fail($sformatf("no BVALID edge seen for a write started at edge %0d", write_edge));
+    end
+
+    for (int delay = 0; delay < latency; delay++) begin
+      check_status(TRANSFORM_DONE, TRANSFORM_DONE);
+      cfg_tick();
+      write_edge = cycle;
+      bvalid_rise_edge = -1;
+      fork
+        u_axil.access(1, STATUS, TRANSFORM_DONE, 0, data_delay, 0, 12'h000, unused_data, write_response,
+                      read_response);
+        begin
+          wait_until_cycle(write_edge + delay);
+          #300ps;
+          cfg_rst_n = 0;
+        end
+      join
+      repeat (12) cfg_tick();
+      cfg_rst_n = 1;
+      if (bvalid_rise_edge >= 0) begin
+        fail($sformatf("a W1C write dropped by a cfg reset %0d cycles after its request raised BVALID at edge %0d",
+                       delay, bvalid_rise_edge));
+      end
+      u_axil.read(STATUS, value);
+      if (value[12] !== 1'b1) begin
+        fail($sformatf("cfg reset %0d core cycles after a W1C write of bit 12 was requested, data %0d cfg cycles late: STATUS %08h, expected transform_done set",
+                       delay, data_delay, value));
+      end
+    end
+  endtask
+
+  // transform_done over nine transforms after a fresh power-up, then against both resets
+  task automatic transform_done_checks();
+    int base_edge;
+    int release_edge;
+    int busy_edge;
+    int idle_edge;
+    int earliest;
+    int latest;
+    int latency;
+
+    // Credits come back after a fixed delay, so that every transform takes the same number of cycles
+    watchdog_limit = cycle + 40000;
+    core_rst_n = 0;
+    cfg_rst_n = 0;
+    clear_streams();
+    u_router.return_min = 8;
+    u_router.return_max = 8;
+    power_on();
+    check_status(CORE_RESET_SEEN, 32'hffff_ffff);
+    load_case("workload", 0, 4, 0);
+    load_case("workload", 0, 4, 4);
+    load_case("workload", 0, 1, 8);
+    configure(params, params[2]);
+
+    // Set by each finish, with busy falling in the same read, and cleared between the transforms. Odd runs
+    // release the brick one core cycle later and the last two start polling one cfg cycle later, so that the
+    // reads, one every two cfg cycles, meet the finish at each of its four phases. The bounds of the four
+    // runs then pin the number of edges from the release to the finish.
+    earliest = 0;
+    latest = 1 << 30;
+    for (int run = 0; run < 4; run++) begin
+      wait_results(brick_next);
+      cfg_tick();
+      base_edge = cycle + 200;
+      release_edge = base_edge + run % 2;
+      release_brick(release_edge);
+      wait_until_cycle(base_edge + 2 + 2 * (run / 2));
+      poll_finish(1, busy_edge, idle_edge);
+      earliest = (busy_edge - release_edge > earliest) ? busy_edge - release_edge : earliest;
+      latest = (idle_edge - 1 - release_edge < latest) ? idle_edge - 1 - release_edge : latest;
+      clear_watched(run % 2, 2 * (run / 2));
+    end
+    if (earliest != latest) begin
+      fail($sformatf("finish %0d to %0d edges after the brick's release over four transforms, expected one number",
+                     earliest, latest));
+    end
+    check_done_count(4);
+
+    // Clears swept across the finish
+    measure_write_latency(TRANSFORM_DONE, latency);
+    for (int offset = -2; offset <= 2; offset++) begin
+      finish_against_clear(offset, earliest, latency);
+    end
+    check_done_count(9);
+
+    // Writes that clear nothing, the flag set by the last finish
+    drain();
+    check_status(TRANSFORM_DONE, TRANSFORM_DONE | STATUS_ERRORS);
+    cfg_reset_against_clear(0);
+    cfg_reset_against_clear(2);
+    u_axil.write(STATUS, 32'h0);
+    check_status(TRANSFORM_DONE, TRANSFORM_DONE);
+    u_axil.write(STATUS, ~TRANSFORM_DONE);
+    check_status(TRANSFORM_DONE, TRANSFORM_DONE);
+    u_axil.write_strobed(STATUS, TRANSFORM_DONE, 4'b1101);
+    check_status(TRANSFORM_DONE, TRANSFORM_DONE);
+    u_axil.write(DONE_COUNT, TRANSFORM_DONE);
+    u_axil.write(ID, TRANSFORM_DONE);
+    check_status(TRANSFORM_DONE, 32'hffff_ffff);
+
+    // Each reset alone
+    cfg_rst_n = 0;
+    repeat (12) cfg_tick();
+    cfg_rst_n = 1;
+    u_axil.expect_read(AXIS_SIZE, 32'h111, 32'h333);
+    check_status(TRANSFORM_DONE, 32'hffff_ffff);
+    core_rst_n = 0;
+    wait_cycles(4);
+    check_status(32'h0, 32'hffff_ffff);
+    tick();
+    core_rst_n = 1;
+    wait_exch_ready(64);
+    check_status(CORE_RESET_SEEN, 32'hffff_ffff);
+  endtask
+
   // Run-time choice of test
   string test_name;
 
