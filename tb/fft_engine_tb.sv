// Top-level testbench of fft_engine, replaying the model's cases
module fft_engine_tb;

  localparam int BEATS = 128;
  localparam int FLITS_PER_ROUND = 64;
  localparam int MAX_TRANSFORMS = 10;
  localparam int MAX_BEATS = MAX_TRANSFORMS * BEATS;
  localparam int TRANSFORM_LIMIT = 2800;

  // 18 stages of 128 cycles on 8 nodes an axis, two butterflies a cycle at most
  localparam int TRANSFORM_FLOOR = 2304;

  // Partial load starts a transform every two full-load intervals of about 2,730 cycles
  localparam int PARTIAL_PERIOD = 5460;

  // Longest wait for a receive credit while our transmit credits are withheld and a partner flit waits
  localparam int RECEIVE_CREDIT_WAIT = 100;

  // Stretched rounds: partner flits at half their full-load rate of one every two cycles
  localparam int STRETCHED_GAP = 4;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] AXIS_SIZE = 12'h008;
  localparam logic [11:0] NODE = 12'h00c;
  localparam logic [11:0] AXIS_ORDER = 12'h010;
  localparam logic [11:0] SCALE = 12'h014;
  localparam logic [11:0] STATUS = 12'h018;
  localparam logic [11:0] DONE_COUNT = 12'h01c;
  localparam logic [11:0] CYCLES = 12'h020;
  localparam logic [11:0] BAD_HEADER = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h4646_5433;
  localparam logic [31:0] BUSY = 32'h001;
  localparam logic [31:0] CONFIG_ERROR = 32'h002;
  localparam logic [31:0] HEADER_ERROR = 32'h100;
  localparam logic [31:0] LENGTH_ERROR = 32'h200;
  localparam logic [31:0] CORE_RESET_SEEN = 32'h400;
  localparam logic [31:0] CREDIT_OVERFLOW = 32'h800;
  localparam logic [31:0] TRANSFORM_DONE = 32'h1000;
  localparam logic [31:0] STATUS_ERRORS = BUSY | CONFIG_ERROR | HEADER_ERROR | LENGTH_ERROR | CREDIT_OVERFLOW;

  // Credits that a transmit channel holds at most
  localparam int CREDIT_LIMIT = 31;

  // Clocks and resets
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  int cycle = 0;

  // core_clk at the run's period, low for the longer half on an odd count of picoseconds (445 and 444 ps at
  // 889 ps). cfg_clk toggles on every rising edge of core_clk, so its rising edges line up with core_clk's.
  initial begin
    real period_ns;
    int period_ps;
    int low_ps;
    int high_ps;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL no +period_ns for core_clk");
      $finish;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps);
      core_clk = 1;
      cfg_clk = !cfg_clk;
      #(high_ps * 1ps);
      core_clk = 0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // DUT ports
  logic         brick_in_tvalid = 0;
  logic         brick_in_tready;
  logic [127:0] brick_in_tdata = 0;
  logic         brick_in_tlast = 0;
  logic         result_out_tvalid;
  logic         result_out_tready = 0;
  logic [127:0] result_out_tdata;
  logic         result_out_tlast;
  logic         exch_out_valid;
  logic [7:0]   exch_out_head;
  logic [127:0] exch_out_data;
  logic [11:0]  exch_out_credit;
  logic         exch_in_valid;
  logic [7:0]   exch_in_head;
  logic [127:0] exch_in_data;
  logic [11:0]  exch_in_credit;
  logic         exch_ready;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic [2:0]   axil_awprot;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic [2:0]   axil_arprot;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [7:0]   scan_out;

  fft_engine dut (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out),
    .brick_in_tvalid   (brick_in_tvalid),
    .brick_in_tready   (brick_in_tready),
    .brick_in_tdata    (brick_in_tdata),
    .brick_in_tlast    (brick_in_tlast),
    .result_out_tvalid (result_out_tvalid),
    .result_out_tready (result_out_tready),
    .result_out_tdata  (result_out_tdata),
    .result_out_tlast  (result_out_tlast),
    .exch_out_valid    (exch_out_valid),
    .exch_out_head     (exch_out_head),
    .exch_out_data     (exch_out_data),
    .exch_out_credit   (exch_out_credit),
    .exch_in_valid     (exch_in_valid),
    .exch_in_head      (exch_in_head),
    .exch_in_data      (exch_in_data),
    .exch_in_credit    (exch_in_credit),
    .exch_ready        (exch_ready),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_awprot       (axil_awprot),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_arprot       (axil_arprot),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp)
  );

  axil_master u_axil (
    .clk     (cfg_clk),
    .rst_n   (cfg_rst_n),
    .awvalid (axil_awvalid),
    .awready (axil_awready),
    .awaddr  (axil_awaddr),
    .awprot  (axil_awprot),
    .wvalid  (axil_wvalid),
    .wready  (axil_wready),
    .wdata   (axil_wdata),
    .wstrb   (axil_wstrb),
    .bvalid  (axil_bvalid),
    .bready  (axil_bready),
    .bresp   (axil_bresp),
    .arvalid (axil_arvalid),
    .arready (axil_arready),
    .araddr  (axil_araddr),
    .arprot  (axil_arprot),
    .rvalid  (axil_rvalid),
    .rready  (axil_rready),
    .rdata   (axil_rdata),
    .rresp   (axil_rresp)
  );

  router_model u_router (
    .clk             (core_clk),
    .cycle           (cycle),
    .exch_ready      (exch_ready),
    .exch_out_valid  (exch_out_valid),
    .exch_out_head   (exch_out_head),
    .exch_out_data   (exch_out_data),
    .exch_out_credit (exch_out_credit),
    .exch_in_valid   (exch_in_valid),
    .exch_in_head    (exch_in_head),
    .exch_in_data    (exch_in_data),
    .exch_in_credit  (exch_in_credit)
  );

  // Failures
  int errors = 0;
  int first_error_cycle = -1;
  int watchdog_limit = 40000;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    end
  endtask

  function automatic int total_errors();
    return errors + u_router.errors + u_axil.errors;
  endfunction

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL with %0d errors", total_errors());
    end
    $finish;
  endtask

  // Watchdog, and a short grace after the first failure so that its context is printed
  always @(posedge core_clk) begin
    if (first_error_cycle < 0 && total_errors() > 0) begin
      first_error_cycle = cycle;
    end
    if (first_error_cycle >= 0 && cycle > first_error_cycle + 300) begin
      finish_run();
    end
    if (cycle >= watchdog_limit) begin
      $display("BENCH FAIL watchdog after %0d cycles: beats in %0d of %0d, out %0d of %0d, flits out %0d of %0d, in %0d",
               cycle, brick_next, brick_total, result_next, result_total, u_router.sent_count, u_router.flit_total,
               u_router.delivered_total());
      u_router.show_state();
      $finish;
    end
  end

  // +trace prints the traffic at the ports
  bit trace = 0;

  initial begin
    trace = $test$plusargs("trace");
  end

  // Case files
  logic [31:0] params [7];
  logic [127:0] file_beat [MAX_BEATS];

  function automatic string case_folder(input string name);
    return {"tests/cases/", name};
  endfunction

  // Brick source
  logic [127:0] brick_beat [MAX_BEATS];
  int brick_total = 0;
  int brick_next = 0;
  int brick_limit = 0;
  int brick_gap_percent = 0;
  int brick_every = 1;
  int brick_wait = 0;
  int bad_tlast_brick = -1;
  int brick_start_time [MAX_TRANSFORMS];
  bit source_on = 0;
  bit expect_no_brick = 0;

  always @(posedge core_clk) begin
    if (expect_no_brick && brick_in_tready === 1'b1) begin
      fail("brick_in_tready high while enable is clear");
    end
    if (source_on && brick_in_tvalid && brick_in_tready === 1'b1) begin
      if (trace && (brick_next % BEATS == 0 || brick_next % BEATS == BEATS - 1)) begin
        $display("trace %0d brick beat %0d taken", cycle, brick_next);
      end
      if (brick_next % BEATS == 0) begin
        brick_start_time[brick_next / BEATS] = cycle;
      end
      brick_next++;
      brick_wait = brick_every - 1;
    end
    else if (brick_wait > 0) begin
      brick_wait--;
    end

    if (!source_on) begin
      brick_in_tvalid <= 0;
      brick_in_tlast <= 0;
    end
    else if (!(brick_in_tvalid && brick_in_tready !== 1'b1)) begin
      if (brick_next < brick_limit && brick_next < brick_total && brick_wait == 0
          && $urandom_range(99, 0) >= brick_gap_percent) begin
        brick_in_tvalid <= 1;
        brick_in_tdata <= brick_beat[brick_next];
        if (brick_next / BEATS == bad_tlast_brick) begin
          brick_in_tlast <= (brick_next % BEATS == 63);
        end
        else begin
          brick_in_tlast <= (brick_next % BEATS == BEATS - 1);
        end
      end
      else begin
        brick_in_tvalid <= 0;
        brick_in_tlast <= 0;
        brick_in_tdata <= 128'h0;
      end
    end
  end

  // Result sink: every beat against the model, and the AXI4-Stream holding rule
  logic [127:0] result_beat [MAX_BEATS];
  int result_total = 0;
  int result_next = 0;
  int ready_percent = 100;
  int block_begin = -1;
  int block_end = -1;
  int result_start_time [MAX_TRANSFORMS];
  int result_end_time [MAX_TRANSFORMS];
  real result_end_ns [MAX_TRANSFORMS];
  bit sink_checking = 0;
  logic last_result_valid = 0;
  logic last_result_ready = 0;
  logic [128:0] last_result = 0;

  always @(posedge core_clk) begin
    if (sink_checking && core_rst_n === 1'b1 && last_result_valid === 1'b1 && !last_result_ready) begin
      if (result_out_tvalid !== 1'b1 || {result_out_tlast, result_out_tdata} !== last_result) begin
        fail("result_out changed while tvalid was high and tready low");
      end
    end
    if (sink_checking && result_out_tvalid === 1'b1 && result_out_tready) begin
      if (result_next >= result_total) begin
        fail($sformatf("result beat %032h beyond the %0d expected", result_out_tdata, result_total));
      end
      else begin
        if (result_out_tdata !== result_beat[result_next]) begin
          fail($sformatf("result transform %0d beat %0d: got %032h, expected %032h", result_next / BEATS,
                         result_next % BEATS, result_out_tdata, result_beat[result_next]));
        end
        if (result_out_tlast !== (result_next % BEATS == BEATS - 1)) begin
          fail($sformatf("result transform %0d beat %0d: tlast %b", result_next / BEATS, result_next % BEATS,
                         result_out_tlast));
        end
        if (result_next % BEATS == 0) begin
          result_start_time[result_next / BEATS] = cycle;
        end
        if (result_next % BEATS == BEATS - 1) begin
          result_end_time[result_next / BEATS] = cycle;
          result_end_ns[result_next / BEATS] = $realtime;
        end
      end
      if (trace && (result_next % BEATS == 0 || result_next % BEATS == BEATS - 1)) begin
        $display("trace %0d result beat %0d taken", cycle, result_next);
      end
      result_next++;
    end
    last_result_valid <= result_out_tvalid;
    last_result_ready <= result_out_tready;
    last_result <= {result_out_tlast, result_out_tdata};

    if (cycle >= block_begin && cycle < block_end) begin
      result_out_tready <= 0;
    end
    else begin
      result_out_tready <= ($urandom_range(99, 0) < ready_percent);
    end
  end

  // Outputs while a domain is in reset
  bit reset_checking = 0;
  int core_reset_age = 0;
  int cfg_reset_age = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_reset_age++;
    end
    else begin
      core_reset_age = 0;
    end
    // Registered outputs may take one edge to follow an asynchronous assertion
    if (reset_checking && core_reset_age >= 2) begin
      if (exch_ready !== 1'b0 || brick_in_tready !== 1'b0 || result_out_tvalid !== 1'b0 || exch_out_valid !== 1'b0
          || exch_in_credit !== 12'h000) begin
        fail($sformatf("in core reset: exch_ready %b brick_in_tready %b result_out_tvalid %b exch_out_valid %b exch_in_credit %03h",
                       exch_ready, brick_in_tready, result_out_tvalid, exch_out_valid, exch_in_credit));
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0) begin
      cfg_reset_age++;
    end
    else begin
      cfg_reset_age = 0;
    end
    if (reset_checking && cfg_reset_age >= 1) begin
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0 || axil_bvalid !== 1'b0
          || axil_rvalid !== 1'b0) begin
        fail($sformatf("in cfg reset: awready %b wready %b arready %b bvalid %b rvalid %b", axil_awready,
                       axil_wready, axil_arready, axil_bvalid, axil_rvalid));
      end
    end
  end

  // Nothing may move on the engine's outputs while quiet is set
  bit quiet = 0;

  always @(posedge core_clk) begin
    if (quiet) begin
      if (exch_out_valid !== 1'b0 || result_out_tvalid !== 1'b0 || exch_in_credit !== 12'h000) begin
        fail($sformatf("engine not idle: exch_out_valid %b result_out_tvalid %b exch_in_credit %03h", exch_out_valid,
                       result_out_tvalid, exch_in_credit));
      end
    end
  end

  // Edges that sample a flit and that raise BVALID, each as the value that cycle takes at that edge
  int flit_sample_edge = -1;
  int bvalid_rise_edge = -1;
  logic last_axil_bvalid = 0;

  always @(posedge core_clk) begin
    if (exch_in_valid === 1'b1) begin
      flit_sample_edge = cycle + 1;
    end
    if (axil_bvalid === 1'b1 && last_axil_bvalid !== 1'b1) begin
      bvalid_rise_edge = cycle;
    end
    last_axil_bvalid <= axil_bvalid;
  end

  // Edge that accepted the last read address
  int read_accept_edge = -1;

  always @(posedge cfg_clk) begin
    if (axil_arvalid === 1'b1 && axil_arready === 1'b1) begin
      read_accept_edge = cycle + 1;
    end
  end

  // Sequencing. Every step runs a little after a rising edge so that it never races the edge.

  task automatic tick();
    @(posedge core_clk);
    #100ps;
  endtask

  task automatic cfg_tick();
    @(posedge cfg_clk);
    #100ps;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  task automatic wait_until_cycle(input int target);
    while (cycle < target) begin
      tick();
    end
  endtask

  task automatic wait_flits(input int count);
    while (u_router.sent_count < count) begin
      tick();
    end
  endtask

  task automatic wait_results(input int count);
    while (result_next < count) begin
      tick();
    end
  endtask

  task automatic wait_beats(input int count);
    while (brick_next < count) begin
      tick();
    end
  endtask

  task automatic wait_exch_ready(input int limit);
    int count;
    count = 0;
    while (exch_ready !== 1'b1 && count < limit) begin
      tick();
      count++;
    end
    if (exch_ready !== 1'b1) begin
      fail($sformatf("exch_ready still low %0d cycles after core reset", limit));
    end
  endtask

  // Case files are read by one process, so that its code is built once
  int load_requests = 0;
  int load_done = 0;
  string load_name = "";
  int load_first = 0;
  int load_count = 0;
  int load_sequence = 0;

  initial begin
    forever begin
      wait (load_requests != load_done);
      for (int index = 0; index < 7; index++) begin
        params[index] = 32'h0;
      end
      $readmemh({case_folder(load_name), "/params.hex"}, params);
      if (params[0] == 0 || params[0] > MAX_TRANSFORMS || params[1] == 0) begin
        fail($sformatf("%s: params.hex gives %0d transforms of %0d rounds", load_name, params[0], params[1]));
      end
      else if (load_first + load_count > int'(params[0]) || brick_total + load_count * BEATS > MAX_BEATS) begin
        fail($sformatf("%s: transforms %0d to %0d are not in the case or do not fit", load_name, load_first,
                       load_first + load_count - 1));
      end
      else if (load_count > 0) begin
        for (int index = 0; index < MAX_BEATS; index++) begin
          file_beat[index] = 128'h0;
        end
        $readmemh({case_folder(load_name), "/brick_in.hex"}, file_beat);
        for (int index = 0; index < load_count * BEATS; index++) begin
          brick_beat[brick_total + index] = file_beat[load_first * BEATS + index];
        end

        for (int index = 0; index < MAX_BEATS; index++) begin
          file_beat[index] = 128'h0;
        end
        $readmemh({case_folder(load_name), "/result_out.hex"}, file_beat);
        for (int index = 0; index < load_count * BEATS; index++) begin
          result_beat[result_total + index] = file_beat[load_first * BEATS + index];
        end

        brick_total += load_count * BEATS;
        result_total += load_count * BEATS;
        u_router.load(case_folder(load_name), load_first, load_count, int'(params[1]), load_sequence);
      end
      load_done++;
    end
  end

  // Append transforms first to first + count - 1 of a case to the streams
  task automatic load_case(input string name, input int first, input int count, input int first_sequence);
    load_name = name;
    load_first = first;
    load_count = count;
    load_sequence = first_sequence;

    // Request one scheduling pass later, at the same time. Verilator 5.032 misses a wait condition that goes
    // false and true again within one pass, as the loader's does when a request follows the last completion.
    #0;
    load_requests++;
    wait (load_done == load_requests);
  endtask

  task automatic read_params(input string name);
    load_case(name, 0, 0, 0);
  endtask

  // Forget every stream, as after a core reset
  task automatic clear_streams();
    source_on = 0;
    tick();
    brick_total = 0;
    brick_next = 0;
    brick_limit = 0;
    result_total = 0;
    result_next = 0;
    u_router.clear();
    source_on = 1;
  endtask

  task automatic configure(input logic [31:0] values [7], input logic [31:0] ctrl);
    u_axil.write(AXIS_SIZE, values[3]);
    u_axil.write(NODE, values[4]);
    u_axil.write(AXIS_ORDER, values[5]);
    u_axil.write(SCALE, values[6]);
    u_axil.write(CTRL, ctrl);
  endtask

  // Both resets from the start, released together between two edges of both clocks
  task automatic power_on();
    core_rst_n = 0;
    cfg_rst_n = 0;
    repeat (12) cfg_tick();
    reset_checking = 1;
    u_axil.checking = 1;
    u_router.checking = 1;
    sink_checking = 1;
    source_on = 1;
    repeat (4) cfg_tick();
    core_rst_n = 1;
    cfg_rst_n = 1;
    wait_exch_ready(64);
  endtask

  // Every loaded beat and flit has passed, and nothing more comes out
  task automatic drain();
    wait_results(result_total);
    wait_flits(u_router.flit_total);
    wait_cycles(64);
    if (u_router.delivered_total() != u_router.flit_total) begin
      fail($sformatf("%0d of %0d partner flits delivered", u_router.delivered_total(), u_router.flit_total));
    end
    if (brick_next != brick_total) begin
      fail($sformatf("%0d of %0d brick beats taken", brick_next, brick_total));
    end
  endtask

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask);
    u_axil.expect_read(STATUS, expected, mask);
  endtask

  task automatic check_done_count(input int expected);
    u_axil.expect_read(DONE_COUNT, expected, 32'hffff_ffff);
  endtask

  // Start every transform of one case back to back
  task automatic run_case(input string name, input int delay);
    power_on();
    read_params(name);
    load_case(name, 0, int'(params[0]), 0);
    if (!$test$plusargs("partner_delay")) begin
      u_router.partner_delay = delay;
    end
    configure(params, params[2]);
    brick_limit = brick_total;
    drain();
    check_status(32'h0, STATUS_ERRORS);
    check_done_count(int'(params[0]));
  endtask

  // Tests

  task automatic test_workload();
    int transforms;
    int interval;
    int worst;
    int latency;
    logic [31:0] cycles_register;

    watchdog_limit = 15000;
    power_on();
    read_params("workload");
    transforms = int'(params[0]);
    load_case("workload", 0, transforms, 0);
    configure(params, params[2]);
    brick_limit = brick_total;
    drain();

    worst = 0;
    for (int index = 1; index < transforms; index++) begin
      interval = result_start_time[index] - result_start_time[index - 1];
      worst = (interval > worst) ? interval : worst;
      interval = result_end_time[index] - result_end_time[index - 1];
      worst = (interval > worst) ? interval : worst;
    end
    latency = result_end_time[0] - brick_start_time[0];
    u_axil.read(CYCLES, cycles_register);
    $display("FIGURE transform_cycles %0d", worst);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE cycles %0d", cycles_register);
    $display("FIGURE full_begin_ns %0.3f", result_end_ns[0]);
    $display("FIGURE full_end_ns %0.3f", result_end_ns[transforms - 1]);
    if (worst > TRANSFORM_LIMIT) begin
      fail($sformatf("back-to-back transforms repeat every %0d cycles, above %0d", worst, TRANSFORM_LIMIT));
    end
    if (cycles_register > TRANSFORM_LIMIT || cycles_register < TRANSFORM_FLOOR) begin
      fail($sformatf("CYCLES reads %0d, expected %0d to %0d", cycles_register, TRANSFORM_FLOOR, TRANSFORM_LIMIT));
    end
    check_status(32'h0, STATUS_ERRORS);
    check_done_count(transforms);
  endtask

  task automatic test_mixed();
    watchdog_limit = 9000;
    power_on();
    load_case("mixed", 0, 1, 0);
    configure(params, params[2]);
    brick_limit = brick_total;
    drain();
    check_status(32'h0, STATUS_ERRORS);
    check_done_count(1);

    // New configuration at idle, and a partner that answers sooner
    load_case("mixed_inverse", 0, 1, 1);
    u_router.partner_delay = 90;
    configure(params, params[2]);
    brick_limit = brick_total;
    drain();
    check_status(32'h0, STATUS_ERRORS);
    check_done_count(2);
  endtask

  // Credit starvation, result back-pressure and a slow brick source
  task automatic test_stalls();
    watchdog_limit = 20000;
    power_on();
    load_case("workload", 1, 3, 0);
    u_router.return_min = 1;
    u_router.return_max = 40;
    brick_gap_percent = 50;
    ready_percent = 60;
    configure(params, params[2]);
    brick_limit = brick_total;

    // No credit comes back for 600 cycles in the middle of transform 0. Issue stops for transmit room
    // in round 1, so the receiver must go on writing the partner's flits and granting credit.
    wait_flits(2 * FLITS_PER_ROUND + 10);
    u_router.credit_watch = RECEIVE_CREDIT_WAIT;
    u_router.starve_begin = cycle;
    u_router.starve_end = cycle + 600;

    // tready low through most of transform 1, so that brick 2 waits for a free pair
    wait_results(1);
    block_begin = cycle;
    block_end = cycle + 3200;
    drain();
    check_status(32'h0, STATUS_ERRORS);
    check_done_count(3);
  endtask

  // A partner 300 cycles late while the next two are ahead, then a flit with a wrong header
  task automatic test_partners();
    int rounds;

    watchdog_limit = 9000;
    power_on();
    load_case("workload", 2, 2, 0);
    rounds = int'(params[1]);
    u_router.set_round_delay(1, 300);
    u_router.set_round_lead(2, 1);
    u_router.set_round_lead(3, 2);
    configure(params, params[2]);
    brick_limit = brick_total;

    while (u_router.delivered_total() < (rounds + 4) * FLITS_PER_ROUND + 20) begin
      tick();
    end

    // Transform 1 runs with sequence 1. A wrong sequence with header bit 7 set, read back at once.
    u_router.inject_bad_header(8'ha0);
    while (u_router.bad_done < 1) begin
      tick();
    end
    wait_cycles(8);
    check_status(HEADER_ERROR, STATUS_ERRORS & ~BUSY);
    u_axil.expect_read(BAD_HEADER, {23'h0, 1'b1, u_router.bad_head}, 32'h1ff);

    // A wrong direction, then a wrong sequence with bit 7 clear: BAD_HEADER keeps the later one
    u_router.inject_bad_header(8'h10);
    u_router.inject_bad_header(8'h60);
    drain();
    check_status(HEADER_ERROR, STATUS_ERRORS);
    u_axil.expect_read(BAD_HEADER, {23'h0, 1'b1, u_router.bad_head}, 32'h1ff);

    // Other writes leave the flag set
    u_axil.write(STATUS, LENGTH_ERROR | BUSY);
    u_axil.write(SCALE, params[6]);
    check_status(HEADER_ERROR, STATUS_ERRORS);
    u_axil.write(STATUS, HEADER_ERROR);
    check_status(32'h0, STATUS_ERRORS);
    check_done_count(2);
  endtask

  // Core reset alone in the middle of a round, on 16 nodes an axis so that the transform uses
  // every exchange channel. Junk on the exchange input between flits must be ignored.
  task automatic test_core_reset();
    logic [135:0] flit;
    logic [11:0] credit;
    int channel;
    int release_cycle;

    watchdog_limit = 12000;
    power_on();
    load_case("channels", 0, 1, 0);
    u_router.partner_delay = 100;
    u_router.junk = 1;
    configure(params, params[2]);
    brick_limit = brick_total;

    // Our flits and the partner's both in flight, with credits in hand on the round's channel
    channel = int'(u_router.sent_flit[0][131:128]);
    while (u_router.sent_count < 50 || u_router.delivered_total() < 4 || u_router.engine_credit[channel] == 0) begin
      tick();
    end
    core_rst_n = 0;

    // The registers on cfg_clk keep their values
    wait_cycles(4);
    u_axil.expect_read(AXIS_SIZE, params[3], 32'h333);
    u_axil.expect_read(NODE, params[4], 32'hfff);
    u_axil.expect_read(AXIS_ORDER, params[5], 32'h3f);
    u_axil.expect_read(SCALE, params[6], 32'h7f7f7f);
    u_axil.expect_read(CTRL, params[2], 32'h3);
    check_status(32'h0, BUSY);

    // Partners are reset too, so the fresh transform starts at sequence 0. The source
    // offers its first beat all through the reset.
    clear_streams();
    load_case("channels", 0, 1, 0);
    brick_limit = brick_total;
    u_router.return_min = 60;
    u_router.return_max = 60;
    wait_cycles(30);

    // A flit and a credit on the first round's channel, seen at the first two edges after release.
    // Credits come back slowly all through the transform, so every round uses its eight fresh credits
    // before the router frees a slot. A count that kept a credit from before the reset, or took the
    // probe's, sends a flit that the router never credited.
    flit = u_router.partner_flit[0];
    credit = 12'h001 << channel;
    release_cycle = cycle;
    u_router.probe(flit, credit, release_cycle);
    tick();
    core_rst_n = 1;
    wait_exch_ready(64);
    drain();

    check_status(CORE_RESET_SEEN, STATUS_ERRORS | CORE_RESET_SEEN);
    u_axil.expect_read(BAD_HEADER, 32'h0, 32'h1ff);
    u_axil.write(STATUS, CORE_RESET_SEEN);
    check_status(32'h0, STATUS_ERRORS | CORE_RESET_SEEN);
    check_done_count(1);
  endtask

  // cfg reset alone while a transform runs and the AXI4-Lite port is busy
  task automatic test_cfg_reset();
    logic [31:0] value;
    logic [31:0] done_before;
    logic [1:0] write_response;
    logic [1:0] read_response;

    watchdog_limit = 9000;
    power_on();
    load_case("inverse", 0, 2, 0);
    configure(params, params[2]);
    brick_limit = brick_total;
    wait_beats(2 * BEATS);
    wait_flits(40);

    // The reset comes while the read data waits for rready
    u_axil.response_delay_min = 20;
    u_axil.response_delay_max = 20;
    fork
      u_axil.read(DONE_COUNT, value);
      begin
        while (axil_rvalid !== 1'b1) begin
          cfg_tick();
        end
        cfg_tick();
        #300ps;
        cfg_rst_n = 0;
      end
    join
    u_axil.response_delay_min = 0;
    u_axil.response_delay_max = 0;
    repeat (12) cfg_tick();

    // A write and a read in the first cycle after release
    cfg_rst_n = 1;
    u_axil.access(1, NODE, 32'h0000_0253, 0, 0, 1, AXIS_SIZE, value, write_response, read_response);
    if (write_response !== 2'b00 || read_response !== 2'b00 || (value & 32'h333) !== 32'h111) begin
      fail($sformatf("first access after cfg reset: write %0d, read %0d of AXIS_SIZE %08h", write_response,
                     read_response, value));
    end
    u_axil.expect_read(NODE, 32'h0000_0253, 32'hfff);
    u_axil.expect_read(ID, ID_VALUE, 32'hffff_ffff);
    u_axil.expect_read(CTRL, 32'h0, 32'h3);
    u_axil.expect_read(AXIS_ORDER, 32'h24, 32'h3f);

    // Transform 0 ends on its own configuration. Brick 1 stays loaded while enable is clear.
    wait_results(BEATS);
    wait_flits(int'(params[1]) * FLITS_PER_ROUND);
    wait_cycles(300);
    if (u_router.sent_count != int'(params[1]) * FLITS_PER_ROUND) begin
      fail("a transform started while enable was clear");
    end
    check_status(32'h0, STATUS_ERRORS);
    u_axil.read(DONE_COUNT, done_before);

    configure(params, params[2]);
    drain();
    check_status(32'h0, STATUS_ERRORS);
    check_done_count(int'(done_before) + 1);
  endtask

  // A W1C clear of header_error meets a new dropped flit, sampled from four edges before the edge that raises
  // BVALID to two after. No round is open before the first transform, so every flit is dropped and flagged.
  task automatic sweep_header_error_clear();
    int write_edge;
    int latency;
    int clear_edge;
    int set_edge;
    logic [7:0] head;
    logic [31:0] value;
    logic [31:0] expected;
    string outcome;

    quiet = 1;

    // Edges from the request to BVALID
    cfg_tick();
    write_edge = cycle;
    bvalid_rise_edge = -1;
    u_axil.write(STATUS, HEADER_ERROR);
    latency = bvalid_rise_edge - write_edge;
    if (bvalid_rise_edge < 0 || latency <= 0) begin
      fail($sformatf("no BVALID edge seen for a write started at edge %0d", write_edge));
    end

    for (int offset = -4; offset <= 2; offset++) begin
      // Flag set by a first flit
      u_router.send_flit({8'h20 | 8'(offset + 4), 128'h0}, cycle);
      wait_cycles(6);
      check_status(HEADER_ERROR, HEADER_ERROR);

      // The clear, with a second flit sampled at the offset. The router drives a flit one edge after
      // the edge that it is given, and the engine samples it at the edge after that.
      cfg_tick();
      write_edge = cycle + 8;
      head = 8'h40 | 8'(offset + 4);
      u_router.send_flit({head, {4{32'h5a5a_0000 | 32'(offset + 4)}}}, write_edge + latency + offset - 2);
      wait_until_cycle(write_edge);
      u_axil.write(STATUS, HEADER_ERROR);
      wait_cycles(8);

      // Cleared only if the new flag was set before the clear's edge
      if (flit_sample_edge - bvalid_rise_edge != offset) begin
        fail($sformatf("flit sampled at edge %0d, %0d edges from BVALID at edge %0d, instead of %0d", flit_sample_edge,
                       flit_sample_edge - bvalid_rise_edge, bvalid_rise_edge, offset));
      end
      clear_edge = bvalid_rise_edge + 1;
      set_edge = flit_sample_edge + 2;
      expected = (set_edge >= clear_edge) ? HEADER_ERROR : 32'h0;
      u_axil.read(STATUS, value);
      if ((value & HEADER_ERROR) !== expected) begin
        outcome = (expected != 0) ? "header_error set" : "header_error clear";
        fail($sformatf("W1C clear with a flit sampled %0d edges from the BVALID edge: STATUS %08h, expected %s",
                       offset, value, outcome));
      end
      u_axil.expect_read(BAD_HEADER, {23'h0, 1'b1, head}, 32'h1ff);
    end

    u_axil.write(STATUS, HEADER_ERROR);
    check_status(32'h0, STATUS_ERRORS);
    quiet = 0;
  endtask

  // Edges from a STATUS write requested just after a cfg_clk edge to the edge that raises its BVALID
  task automatic measure_write_latency(input logic [31:0] data, output int latency);
    int write_edge;

    cfg_tick();
    write_edge = cycle;
    bvalid_rise_edge = -1;
    u_axil.write(STATUS, data);
    latency = bvalid_rise_edge - write_edge;
    if (bvalid_rise_edge < 0 || latency <= 0) begin
      fail($sformatf("no BVALID edge seen for a write started at edge %0d", write_edge));
    end
  endtask

  // A W1C clear of credit_overflow meets an overflowing pulse on the channels of mask, sampled offset edges from
  // the edge that raises BVALID. Each channel of mask holds 31 credits and has no flit to send.
  task automatic overflow_against_clear(input logic [11:0] mask, input int offset, input int latency);
    int write_edge;
    int events;
    int clear_edge;
    int set_edge;
    logic [31:0] value;
    logic [31:0] expected;
    string outcome;

    for (int channel = 0; channel < 12; channel++) begin
      if (mask[channel] && u_router.engine_count[channel] != CREDIT_LIMIT) begin
        fail($sformatf("channel %0d holds %0d credits before its overflow, not %0d", channel,
                       u_router.engine_count[channel], CREDIT_LIMIT));
      end
    end

    cfg_tick();
    write_edge = cycle + 8;
    events = u_router.overflow_events;
    u_router.send_credit(mask, write_edge + latency + offset - 2);
    wait_until_cycle(write_edge);
    u_axil.write(STATUS, CREDIT_OVERFLOW);
    wait_cycles(8);

    if (u_router.overflow_events != events + 1 || u_router.overflow_mask != mask) begin
      fail($sformatf("pulse on channels %03h: %0d overflows seen, the last on channels %03h", mask,
                     u_router.overflow_events - events, u_router.overflow_mask));
    end
    else if (u_router.overflow_edge - bvalid_rise_edge != offset) begin
      fail($sformatf("overflowing pulse sampled at edge %0d, %0d edges from BVALID at edge %0d, instead of %0d",
                     u_router.overflow_edge, u_router.overflow_edge - bvalid_rise_edge, bvalid_rise_edge, offset));
    end

    // Cleared only if the flag was set before the clear's edge
    clear_edge = bvalid_rise_edge + 1;
    set_edge = u_router.overflow_edge + 2;
    expected = (set_edge >= clear_edge) ? CREDIT_OVERFLOW : 32'h0;
    u_axil.read(STATUS, value);
    if ((value & CREDIT_OVERFLOW) !== expected) begin
      outcome = (expected != 0) ? "credit_overflow set" : "credit_overflow clear";
      fail($sformatf("W1C clear with an overflowing pulse sampled %0d edges from the BVALID edge: STATUS %08h, expected %s",
                     offset, value, outcome));
    end
  endtask

  // The same sweep for credit_overflow. Channel 7 is filled to 31 credits first, and with no transform
  // running it sends nothing, so every later pulse on it overflows.
  task automatic sweep_credit_overflow_clear();
    logic [11:0] mask;
    int latency;

    quiet = 1;
    mask = 12'h080;
    u_router.inject(mask, CREDIT_LIMIT - u_router.engine_count[7]);
    wait_cycles(4);
    if (u_router.engine_count[7] != CREDIT_LIMIT || u_router.overflow_events != 0) begin
      fail($sformatf("channel 7 holds %0d credits, with %0d overflows", u_router.engine_count[7],
                     u_router.overflow_events));
    end
    check_status(32'h0, CREDIT_OVERFLOW);
    measure_write_latency(CREDIT_OVERFLOW, latency);

    for (int offset = -4; offset <= 2; offset++) begin
      // Flag set by a first overflow
      u_router.send_credit(mask, cycle);
      wait_cycles(6);
      check_status(CREDIT_OVERFLOW, CREDIT_OVERFLOW);

      overflow_against_clear(mask, offset, latency);
    end

    // Writing 0 to bit 11, or 1 without the strobe of byte 1, leaves the flag
    check_status(CREDIT_OVERFLOW, CREDIT_OVERFLOW);
    u_axil.write(STATUS, 32'h0);
    check_status(CREDIT_OVERFLOW, CREDIT_OVERFLOW);
    u_axil.write(STATUS, ~CREDIT_OVERFLOW);
    check_status(CREDIT_OVERFLOW, CREDIT_OVERFLOW);
    u_axil.write_strobed(STATUS, CREDIT_OVERFLOW, 4'b1101);
    check_status(CREDIT_OVERFLOW, CREDIT_OVERFLOW);

    // A cfg reset alone leaves the flag set
    cfg_rst_n = 0;
    repeat (12) cfg_tick();
    cfg_rst_n = 1;
    u_axil.expect_read(AXIS_SIZE, 32'h111, 32'h333);
    check_status(CREDIT_OVERFLOW, STATUS_ERRORS);

    // A core reset alone clears it from its first edge
    core_rst_n = 0;
    wait_cycles(4);
    check_status(32'h0, STATUS_ERRORS | CORE_RESET_SEEN);
    tick();
    core_rst_n = 1;
    wait_exch_ready(64);
    check_status(CORE_RESET_SEEN, STATUS_ERRORS | CORE_RESET_SEEN);
    quiet = 0;
  endtask

  // Register map, configuration written while a transform runs, credit overflows around a later transform, and
  // transform_done around the transforms after that
  task automatic test_regs();
    logic [31:0] line_params [7];
    logic [31:0] inverse_params [7];
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [11:0] unmapped [6];

    watchdog_limit = 12000;
    power_on();
    u_axil.response_delay_max = 3;

    // Reset values and read-only registers
    u_axil.expect_read(ID, ID_VALUE, 32'hffff_ffff);
    u_axil.expect_read(CTRL, 32'h0, 32'h3);
    u_axil.expect_read(AXIS_SIZE, 32'h111, 32'h333);
    u_axil.expect_read(AXIS_ORDER, 32'h24, 32'h3f);
    check_status(32'h0, STATUS_ERRORS);
    check_status(CORE_RESET_SEEN, 32'hffff_ffff);
    check_done_count(0);
    u_axil.expect_read(BAD_HEADER, 32'h0, 32'h1ff);
    u_axil.write(ID, 32'h0);
    u_axil.expect_read(ID, ID_VALUE, 32'hffff_ffff);

    sweep_header_error_clear();
    sweep_credit_overflow_clear();

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{12'h028, 12'h02c, 12'h040, 12'h100, 12'h800, 12'hffc};
    foreach (unmapped[index]) begin
      u_axil.write(unmapped[index], 32'hffff_ffff);
      u_axil.expect_read(unmapped[index], 32'h0, 32'hffff_ffff);
    end

    // Write and read back
    u_axil.write(SCALE, 32'h007f_007f);
    u_axil.expect_read(SCALE, 32'h007f_007f, 32'h7f7f7f);
    u_axil.write(NODE, 32'h0000_0fff);
    u_axil.expect_read(NODE, 32'h0000_0fff, 32'hfff);
    u_axil.write(AXIS_ORDER, 32'h0000_0012);
    u_axil.expect_read(AXIS_ORDER, 32'h0000_0012, 32'h3f);

    // Only the bytes whose strobe is set change
    u_axil.write_strobed(NODE, 32'h0000_0000, 4'b0010);
    u_axil.expect_read(NODE, 32'h0000_00ff, 32'hfff);
    u_axil.write_strobed(NODE, 32'h0000_0a5a, 4'b1101);
    u_axil.expect_read(NODE, 32'h0000_005a, 32'hfff);
    u_axil.write_strobed(NODE, 32'h0000_0fff, 4'b0000);
    u_axil.expect_read(NODE, 32'h0000_005a, 32'hfff);
    u_axil.write_strobed(SCALE, 32'h0012_3456, 4'b0100);
    u_axil.expect_read(SCALE, 32'h0012_007f, 32'h7f7f7f);
    u_axil.write_strobed(SCALE, 32'h0000_3400, 4'b1010);
    u_axil.expect_read(SCALE, 32'h0012_347f, 32'h7f7f7f);
    u_axil.write_strobed(AXIS_SIZE, 32'h0000_0200, 4'b0010);
    u_axil.expect_read(AXIS_SIZE, 32'h0000_0211, 32'h333);
    u_axil.write_strobed(AXIS_SIZE, 32'h0000_0000, 4'b1110);
    u_axil.expect_read(AXIS_SIZE, 32'h0000_0011, 32'h333);
    u_axil.write_strobed(AXIS_ORDER, 32'h0000_0024, 4'b1110);
    u_axil.expect_read(AXIS_ORDER, 32'h0000_0012, 32'h3f);
    u_axil.write_strobed(CTRL, 32'h0000_0003, 4'b1110);
    u_axil.expect_read(CTRL, 32'h0, 32'h3);

    // Write address and data in different cycles, each way round
    u_axil.access(1, NODE, 32'h0000_0123, 0, 3, 0, 12'h000, value, write_response, read_response);
    u_axil.expect_read(NODE, 32'h0000_0123, 32'hfff);
    u_axil.access(1, NODE, 32'h0000_0456, 3, 0, 0, 12'h000, value, write_response, read_response);
    u_axil.expect_read(NODE, 32'h0000_0456, 32'hfff);

    // A read and a write of one register in the same cycle: either order is allowed
    u_axil.write(SCALE, 32'h0012_3456);
    u_axil.access(1, SCALE, 32'h0065_4321, 0, 0, 1, SCALE, value, write_response, read_response);
    if (write_response !== 2'b00 || read_response !== 2'b00
        || ((value & 32'h7f7f7f) !== 32'h0012_3456 && (value & 32'h7f7f7f) !== 32'h0065_4321)) begin
      fail($sformatf("read and write of SCALE in one cycle: read %08h, responses %0d and %0d", value,
                     read_response, write_response));
    end
    u_axil.expect_read(SCALE, 32'h0065_4321, 32'h7f7f7f);

    // Two cases: the line forward, then the inverse with sequence 1
    load_case("line", 0, 1, 0);
    line_params = params;
    load_case("inverse", 0, 1, 1);
    inverse_params = params;

    // An invalid axis size holds a loaded brick back. The brick has tlast on beat 63.
    configure(line_params, line_params[2]);
    u_axil.write(AXIS_SIZE, line_params[3] | 32'h300);
    check_status(CONFIG_ERROR, CONFIG_ERROR | BUSY);
    bad_tlast_brick = 0;
    quiet = 1;
    brick_limit = BEATS;
    wait_beats(BEATS);
    wait_cycles(300);
    quiet = 0;
    check_status(CONFIG_ERROR | LENGTH_ERROR, STATUS_ERRORS);
    u_axil.write(AXIS_SIZE, line_params[3]);
    wait_flits(1);

    // The next configuration, written while transform 0 runs, with enable clear
    check_status(BUSY, BUSY | CONFIG_ERROR);
    configure(inverse_params, inverse_params[2] & ~32'h1);
    u_axil.expect_read(NODE, inverse_params[4], 32'hfff);
    u_axil.expect_read(CTRL, inverse_params[2] & ~32'h1, 32'h3);
    wait_cycles(4);
    expect_no_brick = 1;
    brick_limit = 2 * BEATS;
    wait_results(BEATS);
    wait_cycles(200);
    expect_no_brick = 0;
    if (brick_next != BEATS || u_router.sent_count != int'(line_params[1]) * FLITS_PER_ROUND) begin
      fail($sformatf("with enable clear: %0d beats taken, %0d flits sent", brick_next, u_router.sent_count));
    end
    check_status(LENGTH_ERROR, STATUS_ERRORS);
    check_done_count(1);

    // Enable again: the waiting brick runs on the new configuration
    u_axil.write(CTRL, inverse_params[2]);
    drain();

    // Sticky flag, cleared by writing one with the strobe of byte 1
    check_status(LENGTH_ERROR, STATUS_ERRORS);
    u_axil.write_strobed(STATUS, LENGTH_ERROR, 4'b1101);
    check_status(LENGTH_ERROR, STATUS_ERRORS);
    u_axil.write(STATUS, 32'h0);
    u_axil.write(DONE_COUNT, 32'h0);
    check_status(LENGTH_ERROR, STATUS_ERRORS);
    u_axil.write(STATUS, HEADER_ERROR | BUSY | CONFIG_ERROR);
    check_status(LENGTH_ERROR, STATUS_ERRORS);
    u_axil.write(STATUS, LENGTH_ERROR);
    check_status(32'h0, STATUS_ERRORS);
    check_done_count(2);
    u_axil.read(CYCLES, value);
    if (value < TRANSFORM_FLOOR) begin
      fail($sformatf("CYCLES reads %0d after an inverse on 8 nodes an axis, below %0d", value, TRANSFORM_FLOOR));
    end

    credit_overflow_transform();
    transform_done_checks();
  endtask

  // Idle with the engine enabled, then transforms started at half the full rate
  task automatic test_idle_partial();
    int start;

    watchdog_limit = 14000;
    power_on();
    load_case("workload", 0, 2, 0);
    configure(params, params[2]);

    wait_cycles(100);
    $display("FIGURE idle_begin_ns %0.3f", $realtime);
    quiet = 1;
    wait_cycles(1000);
    quiet = 0;
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    check_status(32'h0, STATUS_ERRORS);

    start = cycle;
    $display("FIGURE partial_begin_ns %0.3f", $realtime);
    brick_limit = BEATS;
    wait_until_cycle(start + PARTIAL_PERIOD);
    brick_limit = 2 * BEATS;
    wait_until_cycle(start + 2 * PARTIAL_PERIOD);
    $display("FIGURE partial_end_ns %0.3f", $realtime);
    if (result_next != result_total) begin
      fail($sformatf("%0d of %0d result beats within two periods of %0d cycles", result_next, result_total,
                     PARTIAL_PERIOD));
    end
    drain();
    check_status(32'h0, STATUS_ERRORS);
    check_done_count(2);
  endtask

  // The workload with partner flits at half rate, so only the rounds slow down
  task automatic test_stretched();
    int transforms;
    int interval;
    int worst;

    watchdog_limit = 24000;
    power_on();
    read_params("workload");
    transforms = int'(params[0]);
    load_case("workload", 0, transforms, 0);
    u_router.partner_gap = STRETCHED_GAP;
    configure(params, params[2]);
    brick_limit = brick_total;
    drain();

    worst = 0;
    for (int index = 1; index < transforms; index++) begin
      interval = result_end_time[index] - result_end_time[index - 1];
      worst = (interval > worst) ? interval : worst;
    end
    $display("FIGURE stretched_cycles %0d", worst);
    $display("FIGURE stretched_begin_ns %0.3f", result_end_ns[0]);
    $display("FIGURE stretched_end_ns %0.3f", result_end_ns[transforms - 1]);
    if (worst <= TRANSFORM_LIMIT) begin
      fail($sformatf("with partner flits one every %0d cycles, transforms still repeat every %0d cycles",
                     STRETCHED_GAP, worst));
    end
    check_status(32'h0, STATUS_ERRORS);
    check_done_count(transforms);
  endtask

  // Wait for the overflow numbered count, at most limit cycles
  task automatic wait_overflow(input int count, input int limit);
    int waited;
    waited = 0;
    while (u_router.overflow_events < count && waited < limit) begin
      tick();
      waited++;
    end
    if (u_router.overflow_events < count) begin
      fail($sformatf("no credit overflow within %0d cycles", limit));
    end
  endtask

  // A starved channel that overflowed sends exactly its 31 credits, then waits for a new one
  task automatic expect_flits_after_overflow(input int channel, input int hold);
    int flits;
    int idle;

    idle = 0;
    while (idle < hold) begin
      flits = u_router.flits_since_overflow[channel];
      tick();
      idle = (u_router.flits_since_overflow[channel] == flits) ? idle + 1 : 0;
    end
    if (u_router.flits_since_overflow[channel] != CREDIT_LIMIT || u_router.sent_count >= u_router.flit_total) begin
      fail($sformatf("%0d flits left on channel %0d after its overflow with no new credit, expected %0d and then none",
                     u_router.flits_since_overflow[channel], channel, CREDIT_LIMIT));
    end
  endtask

  task automatic expect_overflow_flag();
    wait_cycles(8);
    check_status(CREDIT_OVERFLOW, CREDIT_OVERFLOW);
    u_axil.write(STATUS, CREDIT_OVERFLOW);
    check_status(32'h0, CREDIT_OVERFLOW);
  endtask

  // Credit overflows around one forward transform on 8 nodes an axis, after both resets. Its rounds
  // send on channels 2, 1, 0, 6, 5, 4, 10, 9 and 8.
  task automatic credit_overflow_transform();
    int round_channel [9];
    int latency;
    int events;
    int first_event;

    watchdog_limit = cycle + 9000;
    round_channel = '{2, 1, 0, 6, 5, 4, 10, 9, 8};
    first_event = u_router.overflow_events;

    // Both resets held while the streams, the router and the settings of the register checks are cleared
    core_rst_n = 0;
    cfg_rst_n = 0;
    bad_tlast_brick = -1;
    u_axil.response_delay_max = 0;
    clear_streams();

    // The router keeps back every credit of channels 5 and 6 until the test lets them go, and gives
    // round 0 only 63, so that its last flit waits with round 1's first flits behind it.
    u_router.credit_cap[5] = 0;
    u_router.credit_cap[6] = 0;
    u_router.credit_cap[2] = FLITS_PER_ROUND - 1;
    power_on();
    load_case("workload", 0, 1, 0);
    for (int round = 0; round < 9; round++) begin
      if (int'(u_router.sent_flit[round * FLITS_PER_ROUND][131:128]) != round_channel[round]) begin
        fail($sformatf("round %0d of the workload sends on channel %0d, not %0d", round,
                       u_router.sent_flit[round * FLITS_PER_ROUND][131:128], round_channel[round]));
      end
    end

    // Before the transform, channels 5 and 6 overflow together with no flit to send. The flag of the
    // first overflow is set before the clear's edge, and that of the second at it.
    check_status(CORE_RESET_SEEN, STATUS_ERRORS | CORE_RESET_SEEN);
    u_router.inject(12'h060, CREDIT_LIMIT);
    wait_cycles(4);
    if (u_router.engine_count[5] != CREDIT_LIMIT || u_router.engine_count[6] != CREDIT_LIMIT
        || u_router.overflow_events != first_event) begin
      fail($sformatf("channels 5 and 6 hold %0d and %0d credits after %0d pulses, with %0d overflows",
                     u_router.engine_count[5], u_router.engine_count[6], CREDIT_LIMIT,
                     u_router.overflow_events - first_event));
    end
    check_status(32'h0, CREDIT_OVERFLOW);
    measure_write_latency(CREDIT_OVERFLOW, latency);
    overflow_against_clear(12'h060, -2, latency);
    overflow_against_clear(12'h060, -1, latency);
    if (u_router.overflow_with_flit) begin
      fail("a flit left on channel 5 or 6 before the transform");
    end
    u_axil.write(STATUS, CREDIT_OVERFLOW);
    check_status(32'h0, CREDIT_OVERFLOW);

    configure(params, params[2]);
    brick_limit = brick_total;

    // Round 0 stops at its 63rd flit. Channel 1 is filled to 31 credits and gets no more from the router.
    wait_flits(FLITS_PER_ROUND - 1);
    wait_cycles(300);
    if (u_router.sent_count != FLITS_PER_ROUND - 1 || u_router.engine_count[2] != 0) begin
      fail($sformatf("round 0 with 63 credits: %0d flits sent, channel 2 holds %0d", u_router.sent_count,
                     u_router.engine_count[2]));
    end
    u_router.inject(12'h002, CREDIT_LIMIT - u_router.engine_count[1]);
    wait_cycles(4);
    u_router.credit_cap[1] = u_router.pulses_seen[1];
    if (u_router.engine_count[1] != CREDIT_LIMIT || u_router.sent_count != FLITS_PER_ROUND - 1) begin
      fail($sformatf("channel 1 holds %0d credits, and %0d flits have left", u_router.engine_count[1],
                     u_router.sent_count));
    end
    check_status(32'h0, CREDIT_OVERFLOW);

    // The 64th credit of round 0 lets its last flit go. A pulse on channel 1 in the cycle in which that
    // flit leaves overflows, and round 1's first flit leaves in the next cycle.
    events = u_router.overflow_events;
    u_router.react(2, 12'h002);
    u_router.credit_cap[2] = u_router.NO_CAP;
    wait_overflow(events + 1, 100);
    wait_cycles(2);
    if (u_router.overflow_mask != 12'h002 || !u_router.overflow_with_flit) begin
      fail($sformatf("overflow on channels %03h, with a flit in the next cycle %b: expected channel 1 and a flit",
                     u_router.overflow_mask, u_router.overflow_with_flit));
    end
    expect_overflow_flag();

    // Channel 1 then sends 31 flits, since the flit in the next cycle used one of the 31 credits
    expect_flits_after_overflow(1, 200);
    u_router.credit_cap[1] = u_router.NO_CAP;

    // Channels 6 and 5 each send 31 flits of their rounds on the credits that they kept
    wait_flits(3 * FLITS_PER_ROUND + 1);
    expect_flits_after_overflow(6, 200);
    u_router.credit_cap[6] = u_router.NO_CAP;
    wait_flits(4 * FLITS_PER_ROUND + 1);
    expect_flits_after_overflow(5, 200);
    u_router.credit_cap[5] = u_router.NO_CAP;

    // Channel 10 gets a pulse every cycle in the middle of its round until one overflows
    wait_flits(6 * FLITS_PER_ROUND + 8);
    events = u_router.overflow_events;
    check_status(32'h0, CREDIT_OVERFLOW);
    u_router.fill_mask = 12'h400;
    wait_overflow(events + 1, 200);
    if (u_router.overflow_mask != 12'h400 || u_router.overflow_sent_count >= 7 * FLITS_PER_ROUND) begin
      fail($sformatf("overflow on channels %03h after %0d flits: expected channel 10 within round 6",
                     u_router.overflow_mask, u_router.overflow_sent_count));
    end
    expect_overflow_flag();

    // Two overflows before the transform, one on channel 1 and one on channel 10, and no other
    drain();
    if (u_router.overflow_events != first_event + 4) begin
      fail($sformatf("%0d credit overflows, expected 4", u_router.overflow_events - first_event));
    end
    check_status(32'h0, STATUS_ERRORS);
    check_done_count(1);
  endtask

  // Poll STATUS back to back until the transform has finished, and give the accepting edges of the last read
  // that saw busy and of the first that saw it fall. busy and bit 12 change at the same edge, so with check_flag
  // set a read shows bit 12 clear until busy has been seen, and the inverse of busy after that.
  task automatic poll_finish(input bit check_flag, output int busy_edge, output int idle_edge);
    logic [31:0] value;
    bit busy_seen;
    bit expected;

    busy_seen = 0;
    busy_edge = -1;
    idle_edge = -1;
    while (idle_edge < 0) begin
      u_axil.overlapping_read(STATUS, value);
      busy_seen |= value[0];
      expected = busy_seen && !value[0];
      if (value[0]) begin
        busy_edge = read_accept_edge;
      end
      else if (busy_seen) begin
        idle_edge = read_accept_edge;
      end
      if (check_flag && value[12] !== expected) begin
        fail($sformatf("STATUS read accepted at edge %0d: busy %b, transform_done %b, expected transform_done %b",
                       read_accept_edge, value[0], value[12], expected));
      end
    end
  endtask

  // Next brick in from release_edge
  task automatic release_brick(input int release_edge);
    wait_until_cycle(release_edge);
    brick_limit = brick_next + BEATS;
  endtask

  // W1C write of bit 12 under overlapping STATUS reads. The reads are accepted every other cfg cycle and start
  // one cfg cycle before the write when phase is set, and BVALID is held for three cycles, so that the two
  // phases together put a read on every cfg edge from before the handshake to after the response. Bit 12
  // reads 1 up to the clearing edge, the core edge after the one that raises BVALID, and 0 after it.
  task automatic clear_watched(input int phase, input int data_delay);
    int write_edge;
    int reads;
    int read_edge [16];
    logic [31:0] read_value [16];
    bit write_open;
    bit expected;
    logic [31:0] unused_data;
    logic [1:0] write_response;
    logic [1:0] read_response;

    u_axil.response_delay_min = 3;
    u_axil.response_delay_max = 3;
    cfg_tick();
    write_edge = cycle + 2 * phase;
    bvalid_rise_edge = -1;
    write_open = 1;
    reads = 0;
    fork
      begin
        wait_until_cycle(write_edge);
        u_axil.access(1, STATUS, TRANSFORM_DONE, 0, data_delay, 0, 12'h000, unused_data, write_response,
                      read_response);
        write_open = 0;
      end
      while (write_open && reads < 16) begin
        u_axil.overlapping_read(STATUS, read_value[reads]);
        read_edge[reads] = read_accept_edge;
        reads++;
      end
    join
    u_axil.response_delay_min = 0;
    u_axil.response_delay_max = 0;

    if (write_response !== 2'b00 || bvalid_rise_edge < write_edge) begin
      fail($sformatf("W1C write of bit 12 requested at edge %0d: response %0d, BVALID raised at edge %0d",
                     write_edge, write_response, bvalid_rise_edge));
    end
    for (int index = 0; index < reads; index++) begin
      expected = read_edge[index] <= bvalid_rise_edge + 1;
      if (read_value[index][12] !== expected) begin
        fail($sformatf("STATUS read accepted at edge %0d during a W1C write of bit 12 requested at edge %0d, BVALID at edge %0d: transform_done %b, expected %b",
                       read_edge[index], write_edge, bvalid_rise_edge, read_value[index][12], expected));
      end
    end
    check_status(32'h0, TRANSFORM_DONE);
  endtask

  // A W1C clear of bit 12 against a finish offset edges after the clearing edge. The clear acts at the core edge
  // after the cfg edge that raises BVALID, always between two cfg edges, and the write can only be placed on a
  // cfg edge. The finish comes finish_delay edges after the brick's release, so we place the write from the
  // release and move the release by one core cycle when the write would miss a cfg edge. The finish then
  // lands on either core edge of a cfg cycle, and the polls confirm it to within a cfg cycle.
  task automatic finish_against_clear(input int offset, input int finish_delay, input int latency);
    int release_edge;
    int finish_edge;
    int write_edge;
    int clear_edge;
    int busy_edge;
    int idle_edge;
    logic [31:0] value;
    logic [31:0] expected;
    string outcome;

    wait_results(brick_next);
    u_axil.write(STATUS, TRANSFORM_DONE);
    check_status(32'h0, TRANSFORM_DONE | BUSY);

    cfg_tick();
    release_edge = cycle + 200;
    write_edge = release_edge + finish_delay - offset - 1 - latency;
    if ((write_edge - cycle) % 2 != 0) begin
      release_edge++;
      write_edge++;
    end
    finish_edge = release_edge + finish_delay;
    release_brick(release_edge);

    fork
      poll_finish(0, busy_edge, idle_edge);
      begin
        wait_until_cycle(write_edge);
        bvalid_rise_edge = -1;
        u_axil.write(STATUS, TRANSFORM_DONE);
      end
    join

    if (bvalid_rise_edge != write_edge + latency) begin
      fail($sformatf("W1C write requested at edge %0d raised BVALID at edge %0d, not %0d", write_edge,
                     bvalid_rise_edge, write_edge + latency));
    end
    if (busy_edge > finish_edge || idle_edge <= finish_edge) begin
      fail($sformatf("finish expected at edge %0d, but reads saw busy at edge %0d and idle at edge %0d", finish_edge,
                     busy_edge, idle_edge));
    end

    // Set only if the finish came at or after the clearing edge
    clear_edge = bvalid_rise_edge + 1;
    expected = (finish_edge >= clear_edge) ? TRANSFORM_DONE : 32'h0;
    u_axil.read(STATUS, value);
    if ((value & TRANSFORM_DONE) !== expected) begin
      outcome = (expected != 0) ? "transform_done set" : "transform_done clear";
      fail($sformatf("W1C clear at edge %0d with the finish at edge %0d (%0d edges later): STATUS %08h, expected %s",
                     clear_edge, finish_edge, finish_edge - clear_edge, value, outcome));
    end
  endtask

  // A cfg reset asserted in each core cycle of a W1C write of bit 12, from its request to the edge before its
  // commit, drops the write, and the flag stays set
  task automatic cfg_reset_against_clear(input int data_delay);
    int write_edge;
    int latency;
    logic [31:0] value;
    logic [31:0] unused_data;
    logic [1:0] write_response;
    logic [1:0] read_response;

    // Edges from the request to BVALID, measured with a write of 0
    cfg_tick();
    write_edge = cycle;
    bvalid_rise_edge = -1;
    u_axil.access(1, STATUS, 32'h0, 0, data_delay, 0, 12'h000, unused_data, write_response, read_response);
    latency = bvalid_rise_edge - write_edge;
    if (bvalid_rise_edge < 0 || latency <= 0) begin
      fail($sformatf("no BVALID edge seen for a write started at edge %0d", write_edge));
    end

    for (int delay = 0; delay < latency; delay++) begin
      check_status(TRANSFORM_DONE, TRANSFORM_DONE);
      cfg_tick();
      write_edge = cycle;
      bvalid_rise_edge = -1;
      fork
        u_axil.access(1, STATUS, TRANSFORM_DONE, 0, data_delay, 0, 12'h000, unused_data, write_response,
                      read_response);
        begin
          wait_until_cycle(write_edge + delay);
          #300ps;
          cfg_rst_n = 0;
        end
      join
      repeat (12) cfg_tick();
      cfg_rst_n = 1;
      if (bvalid_rise_edge >= 0) begin
        fail($sformatf("a W1C write dropped by a cfg reset %0d cycles after its request raised BVALID at edge %0d",
                       delay, bvalid_rise_edge));
      end
      u_axil.read(STATUS, value);
      if (value[12] !== 1'b1) begin
        fail($sformatf("cfg reset %0d core cycles after a W1C write of bit 12 was requested, data %0d cfg cycles late: STATUS %08h, expected transform_done set",
                       delay, data_delay, value));
      end
    end
  endtask

  // transform_done over nine transforms after a fresh power-up, then against both resets
  task automatic transform_done_checks();
    int base_edge;
    int release_edge;
    int busy_edge;
    int idle_edge;
    int earliest;
    int latest;
    int latency;

    // Credits come back after a fixed delay, so that every transform takes the same number of cycles
    watchdog_limit = cycle + 40000;
    core_rst_n = 0;
    cfg_rst_n = 0;
    clear_streams();
    u_router.return_min = 8;
    u_router.return_max = 8;
    power_on();
    check_status(CORE_RESET_SEEN, 32'hffff_ffff);
    load_case("workload", 0, 4, 0);
    load_case("workload", 0, 4, 4);
    load_case("workload", 0, 1, 8);
    configure(params, params[2]);

    // Set by each finish, with busy falling in the same read, and cleared between the transforms. Odd runs
    // release the brick one core cycle later and the last two start polling one cfg cycle later, so that the
    // reads, one every two cfg cycles, meet the finish at each of its four phases. The bounds of the four
    // runs then pin the number of edges from the release to the finish.
    earliest = 0;
    latest = 1 << 30;
    for (int run = 0; run < 4; run++) begin
      wait_results(brick_next);
      cfg_tick();
      base_edge = cycle + 200;
      release_edge = base_edge + run % 2;
      release_brick(release_edge);
      wait_until_cycle(base_edge + 2 + 2 * (run / 2));
      poll_finish(1, busy_edge, idle_edge);
      earliest = (busy_edge - release_edge > earliest) ? busy_edge - release_edge : earliest;
      latest = (idle_edge - 1 - release_edge < latest) ? idle_edge - 1 - release_edge : latest;
      clear_watched(run % 2, 2 * (run / 2));
    end
    if (earliest != latest) begin
      fail($sformatf("finish %0d to %0d edges after the brick's release over four transforms, expected one number",
                     earliest, latest));
    end
    check_done_count(4);

    // Clears swept across the finish
    measure_write_latency(TRANSFORM_DONE, latency);
    for (int offset = -2; offset <= 2; offset++) begin
      finish_against_clear(offset, earliest, latency);
    end
    check_done_count(9);

    // Writes that clear nothing, the flag set by the last finish
    drain();
    check_status(TRANSFORM_DONE, TRANSFORM_DONE | STATUS_ERRORS);
    cfg_reset_against_clear(0);
    cfg_reset_against_clear(2);
    u_axil.write(STATUS, 32'h0);
    check_status(TRANSFORM_DONE, TRANSFORM_DONE);
    u_axil.write(STATUS, ~TRANSFORM_DONE);
    check_status(TRANSFORM_DONE, TRANSFORM_DONE);
    u_axil.write_strobed(STATUS, TRANSFORM_DONE, 4'b1101);
    check_status(TRANSFORM_DONE, TRANSFORM_DONE);
    u_axil.write(DONE_COUNT, TRANSFORM_DONE);
    u_axil.write(ID, TRANSFORM_DONE);
    check_status(TRANSFORM_DONE, 32'hffff_ffff);

    // Each reset alone
    cfg_rst_n = 0;
    repeat (12) cfg_tick();
    cfg_rst_n = 1;
    u_axil.expect_read(AXIS_SIZE, 32'h111, 32'h333);
    check_status(TRANSFORM_DONE, 32'hffff_ffff);
    core_rst_n = 0;
    wait_cycles(4);
    check_status(32'h0, 32'hffff_ffff);
    tick();
    core_rst_n = 1;
    wait_exch_ready(64);
    check_status(CORE_RESET_SEEN, 32'hffff_ffff);
  endtask

  // Run-time choice of test
  string test_name;

  initial begin
    for (int index = 0; index < MAX_TRANSFORMS; index++) begin
      brick_start_time[index] = 0;
      result_start_time[index] = 0;
      result_end_time[index] = 0;
      result_end_ns[index] = 0.0;
    end
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    case (test_name)
      "workload": test_workload();
      "inverse": begin
        watchdog_limit = 8000;
        run_case("inverse", 40);
      end
      "mixed": test_mixed();
      "saturation": begin
        watchdog_limit = 8000;
        run_case("saturation", 150);
      end
      "line": begin
        watchdog_limit = 8000;
        run_case("line", 150);
      end
      "stalls": test_stalls();
      "partners": test_partners();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "regs": test_regs();
      "idle_partial": test_idle_partial();
      "stretched": test_stretched();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
