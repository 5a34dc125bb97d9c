// Distributed 3D FFT engine of one node: two butterfly lanes, three brick pairs and two exchange macros.
// Bricks arrive on the west stream port and results leave on it; partner data travel over the exchange
// link to the torus router; the registers sit on cfg_clk, core_clk divided by two.
module fft_engine (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         brick_in_tvalid,
  output logic         brick_in_tready,
  input  logic [127:0] brick_in_tdata,
  input  logic         brick_in_tlast,

  output logic         result_out_tvalid,
  input  logic         result_out_tready,
  output logic [127:0] result_out_tdata,
  output logic         result_out_tlast,

  output logic         exch_out_valid,
  output logic [7:0]   exch_out_head,
  output logic [127:0] exch_out_data,
  input  logic [11:0]  exch_out_credit,

  input  logic         exch_in_valid,
  input  logic [7:0]   exch_in_head,
  input  logic [127:0] exch_in_data,
  output logic [11:0]  exch_in_credit,
  output logic         exch_ready,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic [2:0]   axil_awprot,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  input  logic [2:0]   axil_arprot,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp
);

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // resets
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  reset_sync u_core_reset (.clk(core_clk), .rst_in_n(core_rst_n), .test_mode(test_mode), .rst_out_n(core_rst_sync_n));
  reset_sync u_cfg_reset (.clk(cfg_clk), .rst_in_n(cfg_rst_n), .test_mode(test_mode), .rst_out_n(cfg_rst_sync_n));

  // registers
  logic        cfg_enable;
  logic        cfg_inverse;
  logic [5:0]  cfg_axis_size;
  logic [11:0] cfg_node;
  logic [5:0]  cfg_axis_order;
  logic [20:0] cfg_scale;
  logic        cfg_config_error;
  logic        busy;
  logic        header_error_flag;
  logic        brick_length_error_flag;
  logic        core_reset_seen_flag;
  logic        credit_overflow_flag;
  logic [31:0] done_count;
  logic [31:0] cycles;
  logic [8:0]  bad_header_status;
  logic        clear_header_error;
  logic        clear_brick_length_error;
  logic        clear_core_reset_seen;
  logic        clear_credit_overflow;
  logic        transform_done_flag;
  logic        transform_done_clear_request;
  logic        write_responding;
  logic        transform_finish;

  fft_regs u_regs (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_sync_n),
    .test_enable(scan_en),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_awprot(axil_awprot),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_arprot(axil_arprot),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .cfg_enable(cfg_enable),
    .cfg_inverse(cfg_inverse),
    .cfg_axis_size(cfg_axis_size),
    .cfg_node(cfg_node),
    .cfg_axis_order(cfg_axis_order),
    .cfg_scale(cfg_scale),
    .cfg_config_error(cfg_config_error),
    .status_busy(busy),
    .status_header_error(header_error_flag),
    .status_brick_length_error(brick_length_error_flag),
    .status_core_reset_seen(core_reset_seen_flag),
    .status_credit_overflow(credit_overflow_flag),
    .done_count(done_count),
    .cycles(cycles),
    .bad_header(bad_header_status),
    .clear_header_error(clear_header_error),
    .clear_brick_length_error(clear_brick_length_error),
    .clear_core_reset_seen(clear_core_reset_seen),
    .clear_credit_overflow(clear_credit_overflow),
    .status_transform_done(transform_done_flag),
    .transform_done_clear_request(transform_done_clear_request),
    .write_responding(write_responding)
  );

  // sequencer
  logic         load_allow;
  logic [1:0]   load_pair;
  logic         load_done;
  logic         drain_start;
  logic [1:0]   drain_pair;
  logic         drain_done;
  logic [5:0]   seq_rd_en;
  logic [41:0]  seq_rd_addr;
  logic [1:0]   exch_rd_en;
  logic [6:0]   exch_rd_addr;
  logic [1:0]   exch_read_next;
  logic         issue_valid;
  logic [8:0]   issue_base;
  logic         issue_count0;
  logic [11:0]  issue_operand_sel;
  logic [1:0]   issue_read_pair;
  logic [8:0]   stage_pair_mask;
  logic [1:0]   stage_lane_xor;
  logic [1:0]   stage_write_pair;
  logic [1:0]   stage_send_mode;
  logic [8:0]   stage_send_mask;
  logic         stage_send_value;
  logic [7:0]   stage_send_head;
  logic         stage_scale;
  logic         twiddle_valid;
  logic [6:0]   twiddle_exp0;
  logic [6:0]   twiddle_exp1;
  logic         twiddle_inverse;
  logic         xfer_start;
  logic [2:0]   xfer_sequence;
  logic         xfer_inverse;
  logic [5:0]   xfer_axis_size;
  logic [5:0]   xfer_axis_order;
  logic [1:0]   half_release;
  logic [7:0]   words_ready0;
  logic [7:0]   words_ready1;
  logic [4:0]   tx_free_slots;
  logic         pipe_busy;
  logic         write_busy;

  fft_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_enable(scan_en),
    .cfg_enable(cfg_enable),
    .cfg_inverse(cfg_inverse),
    .cfg_axis_size(cfg_axis_size),
    .cfg_node(cfg_node),
    .cfg_axis_order(cfg_axis_order),
    .cfg_scale(cfg_scale),
    .cfg_config_error(cfg_config_error),
    .load_allow(load_allow),
    .load_pair(load_pair),
    .load_done(load_done),
    .drain_start(drain_start),
    .drain_pair(drain_pair),
    .drain_done(drain_done),
    .brick_rd_en(seq_rd_en),
    .brick_rd_addr(seq_rd_addr),
    .exch_rd_en(exch_rd_en),
    .exch_rd_addr(exch_rd_addr),
    .exch_read_next(exch_read_next),
    .issue_valid(issue_valid),
    .issue_base(issue_base),
    .issue_count0(issue_count0),
    .issue_operand_sel(issue_operand_sel),
    .issue_read_pair(issue_read_pair),
    .stage_pair_mask(stage_pair_mask),
    .stage_lane_xor(stage_lane_xor),
    .stage_write_pair(stage_write_pair),
    .stage_send_mode(stage_send_mode),
    .stage_send_mask(stage_send_mask),
    .stage_send_value(stage_send_value),
    .stage_send_head(stage_send_head),
    .stage_scale(stage_scale),
    .twiddle_valid(twiddle_valid),
    .twiddle_exp0(twiddle_exp0),
    .twiddle_exp1(twiddle_exp1),
    .twiddle_inverse(twiddle_inverse),
    .xfer_start(xfer_start),
    .xfer_sequence(xfer_sequence),
    .xfer_inverse(xfer_inverse),
    .xfer_axis_size(xfer_axis_size),
    .xfer_axis_order(xfer_axis_order),
    .half_release(half_release),
    .words_ready0(words_ready0),
    .words_ready1(words_ready1),
    .tx_free_slots(tx_free_slots),
    .pipe_busy(pipe_busy),
    .write_busy(write_busy),
    .busy(busy),
    .done_count(done_count),
    .cycles(cycles),
    .transform_finish(transform_finish)
  );

  // twiddles, arriving with the operands in cycle 2
  logic [31:0] twiddle0;
  logic [31:0] twiddle1;

  fft_twiddle u_twiddle (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_enable(scan_en),
    .in_valid(twiddle_valid),
    .in_exp0(twiddle_exp0),
    .in_exp1(twiddle_exp1),
    .in_inverse(twiddle_inverse),
    .out_w0(twiddle0),
    .out_w1(twiddle1)
  );

  // crossbar and lanes
  logic [383:0] brick_rd_data;
  logic [127:0] exch_rd_data;
  logic         lane0_valid;
  logic [31:0]  lane0_a;
  logic [31:0]  lane0_b;
  logic         lane1_valid;
  logic [31:0]  lane1_a;
  logic [31:0]  lane1_b;
  logic         result0_valid;
  logic [31:0]  result0_a;
  logic [31:0]  result0_b;
  logic         result1_valid;
  logic [31:0]  result1_a;
  logic [31:0]  result1_b;
  logic [5:0]   xbar_wr_en;
  logic [6:0]   xbar_wr_addr0;
  logic [63:0]  xbar_wr_data0;
  logic [6:0]   xbar_wr_addr1;
  logic [63:0]  xbar_wr_data1;
  logic         asm_valid;
  logic [3:0]   asm_point_valid;
  logic [127:0] asm_data;
  logic         asm_last;
  logic [7:0]   asm_head;

  fft_xbar u_xbar (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_enable(scan_en),
    .issue_valid(issue_valid),
    .issue_base(issue_base),
    .issue_count0(issue_count0),
    .issue_operand_sel(issue_operand_sel),
    .issue_read_pair(issue_read_pair),
    .brick_rd_data(brick_rd_data),
    .exch_rd_data(exch_rd_data),
    .lane0_valid(lane0_valid),
    .lane0_a(lane0_a),
    .lane0_b(lane0_b),
    .lane1_valid(lane1_valid),
    .lane1_a(lane1_a),
    .lane1_b(lane1_b),
    .result_valid(result0_valid),
    .result0_a(result0_a),
    .result0_b(result0_b),
    .result1_a(result1_a),
    .result1_b(result1_b),
    .stage_pair_mask(stage_pair_mask),
    .stage_lane_xor(stage_lane_xor),
    .stage_write_pair(stage_write_pair),
    .stage_send_mode(stage_send_mode),
    .stage_send_mask(stage_send_mask),
    .stage_send_value(stage_send_value),
    .stage_send_head(stage_send_head),
    .brick_wr_en(xbar_wr_en),
    .wr_addr0(xbar_wr_addr0),
    .wr_data0(xbar_wr_data0),
    .wr_addr1(xbar_wr_addr1),
    .wr_data1(xbar_wr_data1),
    .asm_valid(asm_valid),
    .asm_point_valid(asm_point_valid),
    .asm_data(asm_data),
    .asm_last(asm_last),
    .asm_head(asm_head),
    .pipe_busy(pipe_busy),
    .write_busy(write_busy)
  );

  fft_lane u_lane0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_enable(scan_en),
    .in_valid(lane0_valid),
    .in_a(lane0_a),
    .in_b(lane0_b),
    .in_w(twiddle0),
    .in_scale(stage_scale),
    .out_valid(result0_valid),
    .out_a(result0_a),
    .out_b(result0_b)
  );

  fft_lane u_lane1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_enable(scan_en),
    .in_valid(lane1_valid),
    .in_a(lane1_a),
    .in_b(lane1_b),
    .in_w(twiddle1),
    .in_scale(stage_scale),
    .out_valid(result1_valid),
    .out_a(result1_a),
    .out_b(result1_b)
  );

  // exchange port
  logic        rx_wr_en0;
  logic [6:0]  rx_wr_addr0;
  logic [63:0] rx_wr_data0;
  logic        rx_wr_en1;
  logic [6:0]  rx_wr_addr1;
  logic [63:0] rx_wr_data1;
  logic        header_error;
  logic [7:0]  bad_header;
  logic        credit_overflow;

  fft_exch_tx u_exch_tx (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_enable(scan_en),
    .asm_valid(asm_valid),
    .asm_point_valid(asm_point_valid),
    .asm_data(asm_data),
    .asm_last(asm_last),
    .asm_head(asm_head),
    .free_slots(tx_free_slots),
    .exch_out_valid(exch_out_valid),
    .exch_out_head(exch_out_head),
    .exch_out_data(exch_out_data),
    .exch_out_credit(exch_out_credit),
    .credit_overflow(credit_overflow)
  );

  fft_exch_rx u_exch_rx (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_enable(scan_en),
    .exch_in_valid(exch_in_valid),
    .exch_in_head(exch_in_head),
    .exch_in_data(exch_in_data),
    .exch_in_credit(exch_in_credit),
    .exch_ready(exch_ready),
    .xfer_start(xfer_start),
    .xfer_sequence(xfer_sequence),
    .xfer_inverse(xfer_inverse),
    .xfer_axis_size(xfer_axis_size),
    .xfer_axis_order(xfer_axis_order),
    .half_release(half_release),
    .exch_read_next(exch_read_next),
    .words_ready0(words_ready0),
    .words_ready1(words_ready1),
    .wr_en0(rx_wr_en0),
    .wr_addr0(rx_wr_addr0),
    .wr_data0(rx_wr_data0),
    .wr_en1(rx_wr_en1),
    .wr_addr1(rx_wr_addr1),
    .wr_data1(rx_wr_data1),
    .header_error(header_error),
    .bad_header(bad_header)
  );

  // stream ports
  logic        load_wr_valid;
  logic [6:0]  load_wr_addr;
  logic [63:0] load_wr_data0;
  logic [63:0] load_wr_data1;
  logic        length_error;
  logic        drain_busy;
  logic        drain_rd_valid;
  logic [6:0]  drain_rd_addr;
  logic [63:0] drain_rd_data0;
  logic [63:0] drain_rd_data1;

  fft_stream_in u_stream_in (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_enable(scan_en),
    .brick_in_tvalid(brick_in_tvalid),
    .brick_in_tready(brick_in_tready),
    .brick_in_tdata(brick_in_tdata),
    .brick_in_tlast(brick_in_tlast),
    .load_allow(load_allow),
    .wr_valid(load_wr_valid),
    .wr_addr(load_wr_addr),
    .wr_data_ram0(load_wr_data0),
    .wr_data_ram1(load_wr_data1),
    .load_done(load_done),
    .length_error(length_error)
  );

  fft_stream_out u_stream_out (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_enable(scan_en),
    .drain_start(drain_start),
    .drain_busy(drain_busy),
    .drain_done(drain_done),
    .rd_valid(drain_rd_valid),
    .rd_addr(drain_rd_addr),
    .rd_data_ram0(drain_rd_data0),
    .rd_data_ram1(drain_rd_data1),
    .result_out_tvalid(result_out_tvalid),
    .result_out_tready(result_out_tready),
    .result_out_tdata(result_out_tdata),
    .result_out_tlast(result_out_tlast)
  );

  // brick macros: a pair's roles never overlap, so each port takes at most one request
  logic [5:0]  ram_rd_en;
  logic [6:0]  ram_rd_addr [6];
  logic [5:0]  ram_wr_en;
  logic [6:0]  ram_wr_addr [6];
  logic [63:0] ram_wr_data [6];
  logic [63:0] ram_rd_data [6];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      for (int m = 0; m < 2; m++) begin
        ram_rd_en[2 * p + m] = seq_rd_en[2 * p + m] || (drain_rd_valid && (drain_pair == 2'(p)));
        ram_rd_addr[2 * p + m] = seq_rd_en[2 * p + m] ? seq_rd_addr[14 * p + 7 * m +: 7] : drain_rd_addr;
        ram_wr_en[2 * p + m] = xbar_wr_en[2 * p + m] || (load_wr_valid && (load_pair == 2'(p)));
        if (xbar_wr_en[2 * p + m]) begin
          ram_wr_addr[2 * p + m] = (m == 0) ? xbar_wr_addr0 : xbar_wr_addr1;
          ram_wr_data[2 * p + m] = (m == 0) ? xbar_wr_data0 : xbar_wr_data1;
        end else begin
          ram_wr_addr[2 * p + m] = load_wr_addr;
          ram_wr_data[2 * p + m] = (m == 0) ? load_wr_data0 : load_wr_data1;
        end
      end
    end
  end

  sram_128x64 u_brick0_ram0 (.clk(core_clk), .rd_en(ram_rd_en[0]), .rd_addr(ram_rd_addr[0]), .wr_en(ram_wr_en[0]), .wr_addr(ram_wr_addr[0]), .wr_data(ram_wr_data[0]), .rd_data(ram_rd_data[0]));
  sram_128x64 u_brick0_ram1 (.clk(core_clk), .rd_en(ram_rd_en[1]), .rd_addr(ram_rd_addr[1]), .wr_en(ram_wr_en[1]), .wr_addr(ram_wr_addr[1]), .wr_data(ram_wr_data[1]), .rd_data(ram_rd_data[1]));
  sram_128x64 u_brick1_ram0 (.clk(core_clk), .rd_en(ram_rd_en[2]), .rd_addr(ram_rd_addr[2]), .wr_en(ram_wr_en[2]), .wr_addr(ram_wr_addr[2]), .wr_data(ram_wr_data[2]), .rd_data(ram_rd_data[2]));
  sram_128x64 u_brick1_ram1 (.clk(core_clk), .rd_en(ram_rd_en[3]), .rd_addr(ram_rd_addr[3]), .wr_en(ram_wr_en[3]), .wr_addr(ram_wr_addr[3]), .wr_data(ram_wr_data[3]), .rd_data(ram_rd_data[3]));
  sram_128x64 u_brick2_ram0 (.clk(core_clk), .rd_en(ram_rd_en[4]), .rd_addr(ram_rd_addr[4]), .wr_en(ram_wr_en[4]), .wr_addr(ram_wr_addr[4]), .wr_data(ram_wr_data[4]), .rd_data(ram_rd_data[4]));
  sram_128x64 u_brick2_ram1 (.clk(core_clk), .rd_en(ram_rd_en[5]), .rd_addr(ram_rd_addr[5]), .wr_en(ram_wr_en[5]), .wr_addr(ram_wr_addr[5]), .wr_data(ram_wr_data[5]), .rd_data(ram_rd_data[5]));

  assign brick_rd_data = {ram_rd_data[5], ram_rd_data[4], ram_rd_data[3], ram_rd_data[2], ram_rd_data[1], ram_rd_data[0]};

  // the drain pair does not change while its reads are in flight
  always_comb begin
    case (drain_pair)
      2'd0: begin
        drain_rd_data0 = ram_rd_data[0];
        drain_rd_data1 = ram_rd_data[1];
      end
      2'd1: begin
        drain_rd_data0 = ram_rd_data[2];
        drain_rd_data1 = ram_rd_data[3];
      end
      default: begin
        drain_rd_data0 = ram_rd_data[4];
        drain_rd_data1 = ram_rd_data[5];
      end
    endcase
  end

  // exchange macros: lanes read, the receiver writes
  logic [63:0] exch0_rd_data;
  logic [63:0] exch1_rd_data;

  sram_128x64 u_exch0 (.clk(core_clk), .rd_en(exch_rd_en[0]), .rd_addr(exch_rd_addr), .wr_en(rx_wr_en0), .wr_addr(rx_wr_addr0), .wr_data(rx_wr_data0), .rd_data(exch0_rd_data));
  sram_128x64 u_exch1 (.clk(core_clk), .rd_en(exch_rd_en[1]), .rd_addr(exch_rd_addr), .wr_en(rx_wr_en1), .wr_addr(rx_wr_addr1), .wr_data(rx_wr_data1), .rd_data(exch1_rd_data));

  assign exch_rd_data = {exch1_rd_data, exch0_rd_data};

  // sticky status flags of the core domain
  logic status_clock;
  logic status_event;
  logic core_reset_done;
  logic clear_pulse;
  logic clear_pulse_seen;
  logic clear_now;

  // A W1C clear arrives as one cfg_clk cycle, two core_clk cycles. It acts in the first of them only, so that
  // an event in the second is kept, and an event in the same cycle as the clear wins over it.
  assign clear_pulse = clear_header_error || clear_brick_length_error || clear_core_reset_seen || clear_credit_overflow;
  assign clear_now = clear_pulse && !clear_pulse_seen;
  assign status_event = header_error || length_error || credit_overflow || clear_pulse || clear_pulse_seen || !core_reset_done || !core_rst_sync_n;

  clock_gate u_status_gate (.clk(core_clk), .enable(status_event), .test_enable(scan_en), .gated_clk(status_clock));

  always_ff @(posedge status_clock) begin
    if (!core_rst_sync_n) begin
      header_error_flag <= 1'b0;
      brick_length_error_flag <= 1'b0;
      core_reset_seen_flag <= 1'b0;
      credit_overflow_flag <= 1'b0;
      core_reset_done <= 1'b0;
      bad_header_status <= 9'd0;
      clear_pulse_seen <= 1'b0;
    end else begin
      core_reset_done <= 1'b1;
      clear_pulse_seen <= clear_pulse;
      if (!core_reset_done) begin
        core_reset_seen_flag <= 1'b1;
      end else if (clear_now && clear_core_reset_seen) begin
        core_reset_seen_flag <= 1'b0;
      end
      if (header_error) begin
        header_error_flag <= 1'b1;
        bad_header_status <= {1'b1, bad_header};
      end else if (clear_now && clear_header_error) begin
        header_error_flag <= 1'b0;
      end
      if (length_error) begin
        brick_length_error_flag <= 1'b1;
      end else if (clear_now && clear_brick_length_error) begin
        brick_length_error_flag <= 1'b0;
      end
      if (credit_overflow) begin
        credit_overflow_flag <= 1'b1;
      end else if (clear_now && clear_credit_overflow) begin
        credit_overflow_flag <= 1'b0;
      end
    end
  end

  // STATUS.transform_done (release 1.3, a metal-only change from the spare cells)
  // Both registers are spare flops: ungated core_clk, no reset, so the core reset is built into the flag's next
  // state. The clear request (the write decode of bit 12 with byte 1's strobe) is held for one core edge by
  // transform_done_clear_armed; the flag clears where the held request meets the write's response, which is the
  // first core edge after the commit, the edge at which bits 8 to 11 clear. A write that a cfg reset drops raises
  // no response and clears nothing. A transform that finishes at the clearing edge sets the flag: the finish wins.
  logic transform_done_clear_armed;

  always_ff @(posedge core_clk) begin
    transform_done_clear_armed <= transform_done_clear_request;
    transform_done_flag <= core_rst_sync_n && (transform_finish || (transform_done_flag && !(transform_done_clear_armed && write_responding)));
  end

endmodule
