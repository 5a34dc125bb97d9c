// Scan shift through every chain of the fft_engine netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime HALF_PERIOD = 5.0;

  // clocks, both ports carrying the same 100 MHz shift clock
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  // ports
  // Both resets stay asserted, so the shift relies on test_mode to hold the synchronizers released.
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;
  logic         brick_in_tvalid = 1'b0;
  logic         brick_in_tready;
  logic [127:0] brick_in_tdata = 128'd0;
  logic         brick_in_tlast = 1'b0;
  logic         result_out_tvalid;
  logic         result_out_tready = 1'b0;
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
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = 12'd0;
  logic [2:0]   axil_arprot = 3'd0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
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

  // chains from the plusargs
  int cycles;
  int seed;
  int value;
  int length [CHAINS];
  int inversions [CHAINS];
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] polarity;
  logic [CHAINS-1:0] expected;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("seed=%d", seed)) begin
      $display("FAIL: +cycles and +seed are needed");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), value)) begin
        $display("FAIL: no +inversions%0d", chain);
        $finish;
      end
      inversions[chain] = value;
      polarity[chain] = 1'((length[chain] + inversions[chain]) % 2);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    sent = new[cycles];
    void'($urandom(seed));

    // shift
    // A bit sent before rising edge k reaches scan_out after edge k + length - 1, inverted by every SDFH stage.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
      #HALF_PERIOD;
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #HALF_PERIOD;
      core_clk = 1'b0;
      cfg_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain] - 1) begin
          compared[chain]++;
          expected = sent[cycle - length[chain] + 1] ^ polarity;
          if (scan_out[chain] !== expected[chain]) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d LENGTH %0d COMPARED %0d MISMATCHES %0d FIRST %0d", chain, length[chain], compared[chain],
               mismatches[chain], first_mismatch[chain]);
    end
    $display("SHIFTED %0d cycles", cycles);
    $finish;
  end

endmodule
