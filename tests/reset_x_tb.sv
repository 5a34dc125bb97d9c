// Four-state reset check of fft_engine for Icarus
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 64;
  localparam int CONTROL_OUTPUTS = 14;

  // clocks
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  // cfg_clk toggles on every rising edge of core_clk, so its rising edges line up with core_clk's
  initial begin
    forever begin
      #0.445;
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #0.444;
      core_clk = 1'b0;
    end
  end

  // ports
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;
  logic         brick_in_tvalid = 1'b0;
  logic         brick_in_tready;
  logic [127:0] brick_in_tdata = 128'd0;
  logic         brick_in_tlast = 1'b0;
  logic         result_out_tvalid;
  logic         result_out_tready = 1'b1;
  logic [127:0] result_out_tdata;
  logic         result_out_tlast;
  logic         exch_out_valid;
  logic [7:0]   exch_out_head;
  logic [127:0] exch_out_data;
  logic [11:0]  exch_out_credit = 12'd0;
  logic         exch_in_valid = 1'b0;
  logic [7:0]   exch_in_head = 8'd0;
  logic [127:0] exch_in_data = 128'd0;
  logic [11:0]  exch_in_credit;
  logic         exch_ready;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = 12'd0;
  logic [2:0]   axil_awprot = 3'd0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = 32'd0;
  logic [3:0]   axil_wstrb = 4'd0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = 12'd0;
  logic [2:0]   axil_arprot = 3'd0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  fft_engine dut (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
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

  // control outputs, every output port but the data buses
  // Icarus gets $isunknown wrong on a concatenation, so each signal is reduced on its own.
  logic [CONTROL_OUTPUTS-1:0] unknown;
  string names [CONTROL_OUTPUTS] = '{
    "scan_out", "brick_in_tready", "result_out_tvalid", "result_out_tlast",
    "exch_out_valid", "exch_in_credit", "exch_ready", "axil_awready",
    "axil_wready", "axil_bvalid", "axil_bresp", "axil_arready",
    "axil_rvalid", "axil_rresp"
  };

  always_comb begin
    unknown[0] = (^scan_out) === 1'bx;
    unknown[1] = (^brick_in_tready) === 1'bx;
    unknown[2] = (^result_out_tvalid) === 1'bx;
    unknown[3] = (^result_out_tlast) === 1'bx;
    unknown[4] = (^exch_out_valid) === 1'bx;
    unknown[5] = (^exch_in_credit) === 1'bx;
    unknown[6] = (^exch_ready) === 1'bx;
    unknown[7] = (^axil_awready) === 1'bx;
    unknown[8] = (^axil_wready) === 1'bx;
    unknown[9] = (^axil_bvalid) === 1'bx;
    unknown[10] = (^axil_bresp) === 1'bx;
    unknown[11] = (^axil_arready) === 1'bx;
    unknown[12] = (^axil_rvalid) === 1'bx;
    unknown[13] = (^axil_rresp) === 1'bx;
  end

  // stimulus and check
  // +skip_reset keeps both resets high from the start, the failing case that the check must catch
  int unknown_cycles [CONTROL_OUTPUTS];
  int first_unknown [CONTROL_OUTPUTS];
  int failures;

  initial begin
    if ($test$plusargs("skip_reset")) begin
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      $display("resets never asserted");
    end
    for (int i = 0; i < CONTROL_OUTPUTS; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
    end

    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    if (!core_rst_n) begin
      $display("resets released after %0d core cycles", RESET_CYCLES);
    end
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int i = 0; i < CONTROL_OUTPUTS; i++) begin
        if (unknown[i]) begin
          unknown_cycles[i]++;
          if (first_unknown[i] < 0) begin
            first_unknown[i] = cycle;
          end
        end
      end
    end

    failures = 0;
    for (int i = 0; i < CONTROL_OUTPUTS; i++) begin
      if (unknown_cycles[i] != 0) begin
        failures++;
        $display("OUTPUT %s unknown in %0d of %0d cycles, first at cycle %0d", names[i], unknown_cycles[i], RUN_CYCLES, first_unknown[i]);
      end else begin
        $display("OUTPUT %s known in all %0d cycles", names[i], RUN_CYCLES);
      end
    end
    $display("CHECKED %0d outputs over %0d cycles, %0d unknown", CONTROL_OUTPUTS, RUN_CYCLES, failures);
    $finish;
  end

endmodule
