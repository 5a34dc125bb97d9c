// AXI4-Lite register file on cfg_clk. A write waits until both its address and its data have
// arrived, updates its register in the next cycle and raises BVALID in that cycle, while a read
// returns the value at the edge that accepts its address, so it never sees a write that commits at
// that same edge. Configuration goes to the core and status comes back without synchronizers,
// because cfg_clk is core_clk divided by two and those paths are timed as single-cycle paths.

module fft_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        test_enable,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic [2:0]  axil_awprot,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  input  logic [2:0]  axil_arprot,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic        cfg_enable,
  output logic        cfg_inverse,
  output logic [5:0]  cfg_axis_size,
  output logic [11:0] cfg_node,
  output logic [5:0]  cfg_axis_order,
  output logic [20:0] cfg_scale,
  output logic        cfg_config_error,

  input  logic        status_busy,
  input  logic        status_header_error,
  input  logic        status_brick_length_error,
  input  logic        status_core_reset_seen,
  input  logic        status_credit_overflow,
  input  logic        status_transform_done,
  input  logic [31:0] done_count,
  input  logic [31:0] cycles,
  input  logic [8:0]  bad_header,
  output logic        clear_header_error,
  output logic        clear_brick_length_error,
  output logic        clear_core_reset_seen,
  output logic        clear_credit_overflow,
  output logic        transform_done_clear_request,
  output logic        write_responding
);

  // register map
  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_CTRL = 12'h004;
  localparam logic [11:0] OFFSET_AXIS_SIZE = 12'h008;
  localparam logic [11:0] OFFSET_NODE = 12'h00C;
  localparam logic [11:0] OFFSET_AXIS_ORDER = 12'h010;
  localparam logic [11:0] OFFSET_SCALE = 12'h014;
  localparam logic [11:0] OFFSET_STATUS = 12'h018;
  localparam logic [11:0] OFFSET_DONE_COUNT = 12'h01C;
  localparam logic [11:0] OFFSET_CYCLES = 12'h020;
  localparam logic [11:0] OFFSET_BAD_HEADER = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h4646_5433;

  logic        write_address_full;
  logic [11:2] write_address;
  logic        write_data_full;
  logic [22:0] write_data;
  logic [2:0]  write_strobe;
  logic        write_response;
  logic        write_address_handshake;
  logic        write_data_handshake;
  logic        write_commit;
  logic        write_control_enable;
  logic        clk_write_address;
  logic        clk_write_data;
  logic        clk_write_control;

  logic        read_response;
  logic        read_address_handshake;
  logic [11:0] read_address;
  logic [31:0] read_value;
  logic [31:0] scale_value;
  logic        read_control_enable;
  logic        read_data_enable;
  logic        clk_read_control;
  logic        clk_read_data;

  logic        ctrl_enable;
  logic        axis_size_enable;
  logic        node_enable;
  logic        axis_order_enable;
  logic        scale_enable;
  logic        clear_enable;
  logic        status_write;
  logic        clk_ctrl;
  logic        clk_axis_size;
  logic        clk_node;
  logic        clk_axis_order;
  logic        clk_scale;
  logic        clk_clear;

  logic [1:0]  size_x;
  logic [1:0]  size_y;
  logic [1:0]  size_z;
  logic [3:0]  node_x;
  logic [3:0]  node_y;
  logic [3:0]  node_z;
  logic [1:0]  order_first;
  logic [1:0]  order_second;
  logic [1:0]  order_third;
  logic        size_invalid;
  logic        order_invalid;
  logic        node_x_invalid;
  logic        node_y_invalid;
  logic        node_z_invalid;

  // handshakes
  // Every ready and valid is forced low while cfg_rst_n is low, because the flops only clear
  // at the first clock edge of a reset.
  assign axil_awready = cfg_rst_n & ~write_address_full & ~write_response;
  assign axil_wready = cfg_rst_n & ~write_data_full & ~write_response;
  assign axil_bvalid = cfg_rst_n & write_response;
  assign axil_bresp = 2'b00;
  assign axil_arready = cfg_rst_n & ~read_response;
  assign axil_rvalid = cfg_rst_n & read_response;
  assign axil_rresp = 2'b00;

  assign write_address_handshake = axil_awvalid & axil_awready;
  assign write_data_handshake = axil_wvalid & axil_wready;
  assign write_commit = write_address_full & write_data_full;
  assign read_address_handshake = axil_arvalid & axil_arready;

  // write address and data
  clock_gate u_gate_write_address (
    .clk(cfg_clk),
    .enable(write_address_handshake),
    .test_enable(test_enable),
    .gated_clk(clk_write_address)
  );

  always_ff @(posedge clk_write_address) begin
    write_address <= axil_awaddr[11:2];
  end

  clock_gate u_gate_write_data (
    .clk(cfg_clk),
    .enable(write_data_handshake),
    .test_enable(test_enable),
    .gated_clk(clk_write_data)
  );

  always_ff @(posedge clk_write_data) begin
    write_data <= axil_wdata[22:0];
    write_strobe <= axil_wstrb[2:0];
  end

  // write state
  assign write_control_enable = ~cfg_rst_n | write_address_handshake | write_data_handshake | write_address_full | write_data_full | write_response;

  clock_gate u_gate_write_control (
    .clk(cfg_clk),
    .enable(write_control_enable),
    .test_enable(test_enable),
    .gated_clk(clk_write_control)
  );

  always_ff @(posedge clk_write_control) begin
    if (!cfg_rst_n) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      write_response <= 1'b0;
    end else begin
      if (write_address_handshake)
        write_address_full <= 1'b1;
      else if (write_commit)
        write_address_full <= 1'b0;

      if (write_data_handshake)
        write_data_full <= 1'b1;
      else if (write_commit)
        write_data_full <= 1'b0;

      if (write_commit)
        write_response <= 1'b1;
      else if (axil_bready)
        write_response <= 1'b0;
    end
  end

  // CTRL
  assign ctrl_enable = ~cfg_rst_n | (write_commit & (write_address == OFFSET_CTRL[11:2]));

  clock_gate u_gate_ctrl (
    .clk(cfg_clk),
    .enable(ctrl_enable),
    .test_enable(test_enable),
    .gated_clk(clk_ctrl)
  );

  always_ff @(posedge clk_ctrl) begin
    if (!cfg_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_inverse <= 1'b0;
    end else if (write_strobe[0]) begin
      cfg_enable <= write_data[0];
      cfg_inverse <= write_data[1];
    end
  end

  // AXIS_SIZE
  assign axis_size_enable = ~cfg_rst_n | (write_commit & (write_address == OFFSET_AXIS_SIZE[11:2]));

  clock_gate u_gate_axis_size (
    .clk(cfg_clk),
    .enable(axis_size_enable),
    .test_enable(test_enable),
    .gated_clk(clk_axis_size)
  );

  always_ff @(posedge clk_axis_size) begin
    if (!cfg_rst_n) begin
      size_x <= 2'd1;
      size_y <= 2'd1;
      size_z <= 2'd1;
    end else begin
      if (write_strobe[0]) begin
        size_x <= write_data[1:0];
        size_y <= write_data[5:4];
      end
      if (write_strobe[1])
        size_z <= write_data[9:8];
    end
  end

  // NODE
  assign node_enable = ~cfg_rst_n | (write_commit & (write_address == OFFSET_NODE[11:2]));

  clock_gate u_gate_node (
    .clk(cfg_clk),
    .enable(node_enable),
    .test_enable(test_enable),
    .gated_clk(clk_node)
  );

  always_ff @(posedge clk_node) begin
    if (!cfg_rst_n) begin
      node_x <= 4'd0;
      node_y <= 4'd0;
      node_z <= 4'd0;
    end else begin
      if (write_strobe[0]) begin
        node_x <= write_data[3:0];
        node_y <= write_data[7:4];
      end
      if (write_strobe[1])
        node_z <= write_data[11:8];
    end
  end

  // AXIS_ORDER
  assign axis_order_enable = ~cfg_rst_n | (write_commit & (write_address == OFFSET_AXIS_ORDER[11:2]));

  clock_gate u_gate_axis_order (
    .clk(cfg_clk),
    .enable(axis_order_enable),
    .test_enable(test_enable),
    .gated_clk(clk_axis_order)
  );

  always_ff @(posedge clk_axis_order) begin
    if (!cfg_rst_n) begin
      order_first <= 2'd0;
      order_second <= 2'd1;
      order_third <= 2'd2;
    end else if (write_strobe[0]) begin
      order_first <= write_data[1:0];
      order_second <= write_data[3:2];
      order_third <= write_data[5:4];
    end
  end

  // SCALE
  assign scale_enable = ~cfg_rst_n | (write_commit & (write_address == OFFSET_SCALE[11:2]));

  clock_gate u_gate_scale (
    .clk(cfg_clk),
    .enable(scale_enable),
    .test_enable(test_enable),
    .gated_clk(clk_scale)
  );

  always_ff @(posedge clk_scale) begin
    if (!cfg_rst_n) begin
      cfg_scale <= 21'd0;
    end else begin
      if (write_strobe[0])
        cfg_scale[6:0] <= write_data[6:0];
      if (write_strobe[1])
        cfg_scale[13:7] <= write_data[14:8];
      if (write_strobe[2])
        cfg_scale[20:14] <= write_data[22:16];
    end
  end

  // configuration to the core
  // The core copies these when a transform starts, so a write during a transform only
  // affects the next one.
  assign cfg_axis_size = {size_z, size_y, size_x};
  assign cfg_node = {node_z, node_y, node_x};
  assign cfg_axis_order = {order_third, order_second, order_first};

  // configuration check
  assign size_invalid = (size_x == 2'd3) | (size_y == 2'd3) | (size_z == 2'd3);
  assign order_invalid = (order_first == 2'd3) | (order_second == 2'd3) | (order_third == 2'd3) | (order_first == order_second) | (order_first == order_third) | (order_second == order_third);
  assign node_x_invalid = ((size_x == 2'd0) & (node_x[3:2] != 2'd0)) | ((size_x == 2'd1) & node_x[3]);
  assign node_y_invalid = ((size_y == 2'd0) & (node_y[3:2] != 2'd0)) | ((size_y == 2'd1) & node_y[3]);
  assign node_z_invalid = ((size_z == 2'd0) & (node_z[3:2] != 2'd0)) | ((size_z == 2'd1) & node_z[3]);
  assign cfg_config_error = size_invalid | order_invalid | node_x_invalid | node_y_invalid | node_z_invalid;

  // STATUS clear pulses
  assign status_write = write_commit & (write_address == OFFSET_STATUS[11:2]) & write_strobe[1];
  assign clear_enable = ~cfg_rst_n | status_write | clear_header_error | clear_brick_length_error | clear_core_reset_seen | clear_credit_overflow;

  clock_gate u_gate_clear (
    .clk(cfg_clk),
    .enable(clear_enable),
    .test_enable(test_enable),
    .gated_clk(clk_clear)
  );

  always_ff @(posedge clk_clear) begin
    if (!cfg_rst_n) begin
      clear_header_error <= 1'b0;
      clear_brick_length_error <= 1'b0;
      clear_core_reset_seen <= 1'b0;
      clear_credit_overflow <= 1'b0;
    end else begin
      clear_header_error <= status_write & write_data[8];
      clear_brick_length_error <= status_write & write_data[9];
      clear_core_reset_seen <= status_write & write_data[10];
      clear_credit_overflow <= status_write & write_data[11];
    end
  end

  // STATUS.transform_done lives in the core domain. Its clear request is the write decode of bit 12, high in the
  // cfg_clk cycle before the write commits; the core acts on it only once the write's response is up, so that a
  // read accepted before the response returns the old value and a write that a cfg reset drops clears nothing.
  assign transform_done_clear_request = cfg_rst_n & status_write & write_data[12];
  assign write_responding = write_response;

  // read select
  assign read_address = {axil_araddr[11:2], 2'b00};
  assign scale_value = {9'd0, cfg_scale[20:14], 1'b0, cfg_scale[13:7], 1'b0, cfg_scale[6:0]};

  always_comb begin
    case (read_address)
      OFFSET_ID:
        read_value = ID_VALUE;
      OFFSET_CTRL:
        read_value = {30'd0, cfg_inverse, cfg_enable};
      OFFSET_AXIS_SIZE:
        read_value = {22'd0, size_z, 2'd0, size_y, 2'd0, size_x};
      OFFSET_NODE:
        read_value = {20'd0, node_z, node_y, node_x};
      OFFSET_AXIS_ORDER:
        read_value = {26'd0, order_third, order_second, order_first};
      OFFSET_SCALE:
        read_value = scale_value;
      OFFSET_STATUS:
        read_value = {19'd0, status_transform_done, status_credit_overflow, status_core_reset_seen, status_brick_length_error, status_header_error, 6'd0, cfg_config_error, status_busy};
      OFFSET_DONE_COUNT:
        read_value = done_count;
      OFFSET_CYCLES:
        read_value = cycles;
      OFFSET_BAD_HEADER:
        read_value = {23'd0, bad_header};
      default:
        read_value = 32'd0;
    endcase
  end

  // read data
  assign read_data_enable = ~cfg_rst_n | read_address_handshake;

  clock_gate u_gate_read_data (
    .clk(cfg_clk),
    .enable(read_data_enable),
    .test_enable(test_enable),
    .gated_clk(clk_read_data)
  );

  always_ff @(posedge clk_read_data) begin
    if (!cfg_rst_n)
      axil_rdata <= 32'd0;
    else
      axil_rdata <= read_value;
  end

  // read state
  assign read_control_enable = ~cfg_rst_n | read_address_handshake | read_response;

  clock_gate u_gate_read_control (
    .clk(cfg_clk),
    .enable(read_control_enable),
    .test_enable(test_enable),
    .gated_clk(clk_read_control)
  );

  always_ff @(posedge clk_read_control) begin
    if (!cfg_rst_n)
      read_response <= 1'b0;
    else if (read_address_handshake)
      read_response <= 1'b1;
    else if (axil_rready)
      read_response <= 1'b0;
  end

endmodule
