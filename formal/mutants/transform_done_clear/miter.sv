// Register file and transform_done flag against their mutated copies, outputs compared every step
// The rest of the engine sees fft_regs only through its outputs, and the flag only through STATUS. While those
// are equal in both copies, the rest behaves the same and returns the same core-domain status, so leaving that
// status free but equal in both copies covers every value that the engine can give it.
module miter (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        first_step,
  input  logic        power_up,
  input  logic        cfg_rst_n,
  input  logic        core_rst_sync_n,
  input  logic        axil_awvalid,
  input  logic [11:0] axil_awaddr,
  input  logic [2:0]  axil_awprot,
  input  logic        axil_wvalid,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_bready,
  input  logic        axil_arvalid,
  input  logic [11:0] axil_araddr,
  input  logic [2:0]  axil_arprot,
  input  logic        axil_rready,
  input  logic        status_busy,
  input  logic        status_header_error,
  input  logic        status_brick_length_error,
  input  logic        status_core_reset_seen,
  input  logic        status_credit_overflow,
  input  logic [31:0] done_count,
  input  logic [31:0] cycles,
  input  logic [8:0]  bad_header,
  input  logic        transform_finish
);

  // Function mode
  // In scan test the chains, stitched after placement, load every flop, so the RTL says nothing there.
  logic test_mode;
  logic test_enable;

  assign test_mode = 1'b0;
  assign test_enable = 1'b0;

  // cfg reset, as fft_engine synchronizes it
  logic cfg_rst_sync_n;

  reset_sync u_cfg_reset (.clk(cfg_clk), .rst_in_n(cfg_rst_n), .test_mode(test_mode), .rst_out_n(cfg_rst_sync_n));

  // Both copies
  logic        gold_awready;
  logic        gold_wready;
  logic        gold_bvalid;
  logic [1:0]  gold_bresp;
  logic        gold_arready;
  logic        gold_rvalid;
  logic [31:0] gold_rdata;
  logic [1:0]  gold_rresp;
  logic        gold_enable;
  logic        gold_inverse;
  logic [5:0]  gold_axis_size;
  logic [11:0] gold_node;
  logic [5:0]  gold_axis_order;
  logic [20:0] gold_scale;
  logic        gold_config_error;
  logic        gold_clear_header_error;
  logic        gold_clear_brick_length_error;
  logic        gold_clear_core_reset_seen;
  logic        gold_clear_credit_overflow;
  logic        gold_clear_request;
  logic        gold_write_responding;
  logic        gold_transform_done;
  logic        gate_awready;
  logic        gate_wready;
  logic        gate_bvalid;
  logic [1:0]  gate_bresp;
  logic        gate_arready;
  logic        gate_rvalid;
  logic [31:0] gate_rdata;
  logic [1:0]  gate_rresp;
  logic        gate_enable;
  logic        gate_inverse;
  logic [5:0]  gate_axis_size;
  logic [11:0] gate_node;
  logic [5:0]  gate_axis_order;
  logic [20:0] gate_scale;
  logic        gate_config_error;
  logic        gate_clear_header_error;
  logic        gate_clear_brick_length_error;
  logic        gate_clear_core_reset_seen;
  logic        gate_clear_credit_overflow;
  logic        gate_clear_request;
  logic        gate_write_responding;
  logic        gate_transform_done;

  fft_regs gold (
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_sync_n), .test_enable(test_enable),
    .axil_awvalid(axil_awvalid), .axil_awready(gold_awready), .axil_awaddr(axil_awaddr), .axil_awprot(axil_awprot),
    .axil_wvalid(axil_wvalid), .axil_wready(gold_wready), .axil_wdata(axil_wdata), .axil_wstrb(axil_wstrb),
    .axil_bvalid(gold_bvalid), .axil_bready(axil_bready), .axil_bresp(gold_bresp),
    .axil_arvalid(axil_arvalid), .axil_arready(gold_arready), .axil_araddr(axil_araddr), .axil_arprot(axil_arprot),
    .axil_rvalid(gold_rvalid), .axil_rready(axil_rready), .axil_rdata(gold_rdata), .axil_rresp(gold_rresp),
    .cfg_enable(gold_enable), .cfg_inverse(gold_inverse), .cfg_axis_size(gold_axis_size), .cfg_node(gold_node),
    .cfg_axis_order(gold_axis_order), .cfg_scale(gold_scale), .cfg_config_error(gold_config_error),
    .status_busy(status_busy), .status_header_error(status_header_error),
    .status_brick_length_error(status_brick_length_error), .status_core_reset_seen(status_core_reset_seen),
    .status_credit_overflow(status_credit_overflow), .status_transform_done(gold_transform_done),
    .done_count(done_count), .cycles(cycles), .bad_header(bad_header),
    .clear_header_error(gold_clear_header_error), .clear_brick_length_error(gold_clear_brick_length_error),
    .clear_core_reset_seen(gold_clear_core_reset_seen), .clear_credit_overflow(gold_clear_credit_overflow),
    .transform_done_clear_request(gold_clear_request), .write_responding(gold_write_responding)
  );

  transform_done_flag gold_flag (
    .core_clk(core_clk), .core_rst_sync_n(core_rst_sync_n), .transform_finish(transform_finish),
    .transform_done_clear_request(gold_clear_request), .write_responding(gold_write_responding),
    .transform_done_flag(gold_transform_done)
  );

  fft_regs_gate gate (
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_sync_n), .test_enable(test_enable),
    .axil_awvalid(axil_awvalid), .axil_awready(gate_awready), .axil_awaddr(axil_awaddr), .axil_awprot(axil_awprot),
    .axil_wvalid(axil_wvalid), .axil_wready(gate_wready), .axil_wdata(axil_wdata), .axil_wstrb(axil_wstrb),
    .axil_bvalid(gate_bvalid), .axil_bready(axil_bready), .axil_bresp(gate_bresp),
    .axil_arvalid(axil_arvalid), .axil_arready(gate_arready), .axil_araddr(axil_araddr), .axil_arprot(axil_arprot),
    .axil_rvalid(gate_rvalid), .axil_rready(axil_rready), .axil_rdata(gate_rdata), .axil_rresp(gate_rresp),
    .cfg_enable(gate_enable), .cfg_inverse(gate_inverse), .cfg_axis_size(gate_axis_size), .cfg_node(gate_node),
    .cfg_axis_order(gate_axis_order), .cfg_scale(gate_scale), .cfg_config_error(gate_config_error),
    .status_busy(status_busy), .status_header_error(status_header_error),
    .status_brick_length_error(status_brick_length_error), .status_core_reset_seen(status_core_reset_seen),
    .status_credit_overflow(status_credit_overflow), .status_transform_done(gate_transform_done),
    .done_count(done_count), .cycles(cycles), .bad_header(bad_header),
    .clear_header_error(gate_clear_header_error), .clear_brick_length_error(gate_clear_brick_length_error),
    .clear_core_reset_seen(gate_clear_core_reset_seen), .clear_credit_overflow(gate_clear_credit_overflow),
    .transform_done_clear_request(gate_clear_request), .write_responding(gate_write_responding)
  );

  transform_done_flag gate_flag (
    .core_clk(core_clk), .core_rst_sync_n(core_rst_sync_n), .transform_finish(transform_finish),
    .transform_done_clear_request(gate_clear_request), .write_responding(gate_write_responding),
    .transform_done_flag(gate_transform_done)
  );

  // Same state at power-up
  // The clock gate latches need no assumption, because a gated clock can't rise before its latch has been
  // open in a low phase of cfg_clk.
  always_comb begin
    if (first_step) begin
      assume (gold.write_address_full == gate.write_address_full);
      assume (gold.write_address == gate.write_address);
      assume (gold.write_data_full == gate.write_data_full);
      assume (gold.write_data == gate.write_data);
      assume (gold.write_strobe == gate.write_strobe);
      assume (gold.write_response == gate.write_response);
      assume (gold.cfg_enable == gate.cfg_enable);
      assume (gold.cfg_inverse == gate.cfg_inverse);
      assume (gold.size_x == gate.size_x);
      assume (gold.size_y == gate.size_y);
      assume (gold.size_z == gate.size_z);
      assume (gold.node_x == gate.node_x);
      assume (gold.node_y == gate.node_y);
      assume (gold.node_z == gate.node_z);
      assume (gold.order_first == gate.order_first);
      assume (gold.order_second == gate.order_second);
      assume (gold.order_third == gate.order_third);
      assume (gold.cfg_scale == gate.cfg_scale);
      assume (gold.clear_header_error == gate.clear_header_error);
      assume (gold.clear_brick_length_error == gate.clear_brick_length_error);
      assume (gold.clear_core_reset_seen == gate.clear_core_reset_seen);
      assume (gold.clear_credit_overflow == gate.clear_credit_overflow);
      assume (gold.axil_rdata == gate.axil_rdata);
      assume (gold.read_response == gate.read_response);
      assume (gold_flag.transform_done_clear_armed == gate_flag.transform_done_clear_armed);
      assume (gold_flag.transform_done_flag == gate_flag.transform_done_flag);
    end
  end

  // Outputs
  // The clear request is left out: it differs by the mutation and goes only to the flag registers here.
  always_comb begin
    awready_equal: assert (gold_awready == gate_awready);
    wready_equal: assert (gold_wready == gate_wready);
    bvalid_equal: assert (gold_bvalid == gate_bvalid);
    bresp_equal: assert (gold_bresp == gate_bresp);
    arready_equal: assert (gold_arready == gate_arready);
    rvalid_equal: assert (gold_rvalid == gate_rvalid);
    rdata_equal: assert (gold_rdata == gate_rdata);
    rresp_equal: assert (gold_rresp == gate_rresp);
    enable_equal: assert (gold_enable == gate_enable);
    inverse_equal: assert (gold_inverse == gate_inverse);
    axis_size_equal: assert (gold_axis_size == gate_axis_size);
    node_equal: assert (gold_node == gate_node);
    axis_order_equal: assert (gold_axis_order == gate_axis_order);
    scale_equal: assert (gold_scale == gate_scale);
    config_error_equal: assert (gold_config_error == gate_config_error);
    clear_header_error_equal: assert (gold_clear_header_error == gate_clear_header_error);
    clear_brick_length_error_equal: assert (gold_clear_brick_length_error == gate_clear_brick_length_error);
    clear_core_reset_seen_equal: assert (gold_clear_core_reset_seen == gate_clear_core_reset_seen);
    clear_credit_overflow_equal: assert (gold_clear_credit_overflow == gate_clear_credit_overflow);
    write_responding_equal: assert (gold_write_responding == gate_write_responding);
  end

`ifdef COVERS
  // The mutant's decode differs, and the clear and the read-back work
  always_comb begin
    armed_differs: cover (gold_flag.transform_done_clear_armed != gate_flag.transform_done_clear_armed);
    armed_differs_flag_set: cover (!gold_flag.transform_done_clear_armed && gate_flag.transform_done_clear_armed && gold_transform_done && core_rst_sync_n);
    flag_clearing: cover (gold_flag.transform_done_clear_armed && gold_write_responding && gold_transform_done && core_rst_sync_n && !transform_finish);
    flag_read: cover (gold_rvalid && gold_rdata[12]);
  end
`endif

`ifdef LEMMAS
  // Induction lemmas
  // Every register is equal in both copies but the armed clear request. Once the power-up reset has reached
  // the registers, a write never commits while the previous one still waits for its response, and the armed
  // requests differ only while no response is up.
  always_comb begin
    assert (gold.write_address_full == gate.write_address_full);
    assert (gold.write_address == gate.write_address);
    assert (gold.write_data_full == gate.write_data_full);
    assert (gold.write_data == gate.write_data);
    assert (gold.write_strobe == gate.write_strobe);
    assert (gold.write_response == gate.write_response);
    assert (gold.cfg_enable == gate.cfg_enable);
    assert (gold.cfg_inverse == gate.cfg_inverse);
    assert (gold.size_x == gate.size_x);
    assert (gold.size_y == gate.size_y);
    assert (gold.size_z == gate.size_z);
    assert (gold.node_x == gate.node_x);
    assert (gold.node_y == gate.node_y);
    assert (gold.node_z == gate.node_z);
    assert (gold.order_first == gate.order_first);
    assert (gold.order_second == gate.order_second);
    assert (gold.order_third == gate.order_third);
    assert (gold.cfg_scale == gate.cfg_scale);
    assert (gold.clear_header_error == gate.clear_header_error);
    assert (gold.clear_brick_length_error == gate.clear_brick_length_error);
    assert (gold.clear_core_reset_seen == gate.clear_core_reset_seen);
    assert (gold.clear_credit_overflow == gate.clear_credit_overflow);
    assert (gold.axil_rdata == gate.axil_rdata);
    assert (gold.read_response == gate.read_response);
    flag_equal: assert (gold_flag.transform_done_flag == gate_flag.transform_done_flag);
    if (!power_up) begin
      no_commit_responding: assert (!(gold.write_address_full && gold.write_data_full && gold.write_response));
      if (gold_flag.transform_done_clear_armed != gate_flag.transform_done_clear_armed)
        armed_without_response: assert (!gold.write_response);
    end
  end
`endif

endmodule
