// Unit testbench for fft_regs

module fft_regs_tb;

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

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        test_enable = 1'b0;

  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [11:0] axil_awaddr = 12'd0;
  logic [2:0]  axil_awprot = 3'd0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = 32'd0;
  logic [3:0]  axil_wstrb = 4'd0;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [11:0] axil_araddr = 12'd0;
  logic [2:0]  axil_arprot = 3'd0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  logic        cfg_enable;
  logic        cfg_inverse;
  logic [5:0]  cfg_axis_size;
  logic [11:0] cfg_node;
  logic [5:0]  cfg_axis_order;
  logic [20:0] cfg_scale;
  logic        cfg_config_error;

  logic        status_busy = 1'b0;
  logic        status_header_error = 1'b0;
  logic        status_brick_length_error = 1'b0;
  logic        status_core_reset_seen = 1'b0;
  logic        status_credit_overflow = 1'b0;
  logic        status_transform_done = 1'b0;
  logic [31:0] done_count = 32'd0;
  logic [31:0] cycles = 32'd0;
  logic [8:0]  bad_header = 9'd0;
  logic        clear_header_error;
  logic        clear_brick_length_error;
  logic        clear_core_reset_seen;
  logic        clear_credit_overflow;
  logic        transform_done_clear_request;
  logic        write_responding;

  int errors = 0;

  fft_regs dut (.*);

  // clocks
  // cfg_clk toggles at every rising edge of core_clk, so their rising edges line up.
  initial begin
    forever begin
      #5;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #5;
      core_clk = 1'b0;
    end
  end

  logic [11:0] all_offsets [10];

  // reference register values, as read back
  logic [31:0] model_ctrl;
  logic [31:0] model_axis_size;
  logic [31:0] model_node;
  logic [31:0] model_axis_order;
  logic [31:0] model_scale;
  int          header_expected = 0;
  int          length_expected = 0;
  int          reset_seen_expected = 0;
  int          overflow_expected = 0;
  int          done_clear_expected = 0;

  task automatic model_reset();
    model_ctrl = 32'h0000_0000;
    model_axis_size = 32'h0000_0111;
    model_node = 32'h0000_0000;
    model_axis_order = 32'h0000_0024;
    model_scale = 32'h0000_0000;
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe, input logic [31:0] mask);
    logic [31:0] byte_mask;
    byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}} & mask;
    return (old_value & ~byte_mask) | (data & byte_mask);
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    if ({address[11:2], 2'b00} == OFFSET_STATUS && strobe[1]) begin
      header_expected += int'(data[8]);
      length_expected += int'(data[9]);
      reset_seen_expected += int'(data[10]);
      overflow_expected += int'(data[11]);
      done_clear_expected += int'(data[12]);
    end
    case ({address[11:2], 2'b00})
      OFFSET_CTRL: model_ctrl = merge(model_ctrl, data, strobe, 32'h0000_0003);
      OFFSET_AXIS_SIZE: model_axis_size = merge(model_axis_size, data, strobe, 32'h0000_0333);
      OFFSET_NODE: model_node = merge(model_node, data, strobe, 32'h0000_0FFF);
      OFFSET_AXIS_ORDER: model_axis_order = merge(model_axis_order, data, strobe, 32'h0000_003F);
      OFFSET_SCALE: model_scale = merge(model_scale, data, strobe, 32'h007F_7F7F);
      default: ;
    endcase
  endtask

  function automatic logic node_in_range(input logic [1:0] size, input logic [3:0] coordinate);
    int nodes;
    nodes = 4 << size;
    return (size != 2'd3) && (int'(coordinate) < nodes);
  endfunction

  function automatic logic model_config_error();
    logic [1:0] first;
    logic [1:0] second;
    logic [1:0] third;
    logic order_ok;
    logic nodes_ok;
    first = model_axis_order[1:0];
    second = model_axis_order[3:2];
    third = model_axis_order[5:4];
    order_ok = (first != 2'd3) && (second != 2'd3) && (third != 2'd3) && (first != second) && (first != third) && (second != third);
    nodes_ok = node_in_range(model_axis_size[1:0], model_node[3:0]) && node_in_range(model_axis_size[5:4], model_node[7:4]) && node_in_range(model_axis_size[9:8], model_node[11:8]);
    return !(order_ok && nodes_ok);
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      OFFSET_ID: return 32'h4646_5433;
      OFFSET_CTRL: return model_ctrl;
      OFFSET_AXIS_SIZE: return model_axis_size;
      OFFSET_NODE: return model_node;
      OFFSET_AXIS_ORDER: return model_axis_order;
      OFFSET_SCALE: return model_scale;
      OFFSET_STATUS: return {19'd0, status_transform_done, status_credit_overflow, status_core_reset_seen, status_brick_length_error, status_header_error, 6'd0, model_config_error(), status_busy};
      OFFSET_DONE_COUNT: return done_count;
      OFFSET_CYCLES: return cycles;
      OFFSET_BAD_HEADER: return {23'd0, bad_header};
      default: return 32'd0;
    endcase
  endfunction

  task automatic check_config_outputs(input string where);
    logic [5:0] size;
    logic [20:0] scale;
    size = {model_axis_size[9:8], model_axis_size[5:4], model_axis_size[1:0]};
    scale = {model_scale[22:16], model_scale[14:8], model_scale[6:0]};
    if (cfg_enable !== model_ctrl[0] || cfg_inverse !== model_ctrl[1] || cfg_axis_size !== size || cfg_node !== model_node[11:0] || cfg_axis_order !== model_axis_order[5:0] || cfg_scale !== scale || cfg_config_error !== model_config_error()) begin
      $display("ERROR %s: configuration outputs enable %b inverse %b size %h node %h order %h scale %h error %b", where, cfg_enable, cfg_inverse, cfg_axis_size, cfg_node, cfg_axis_order, cfg_scale, cfg_config_error);
      errors++;
    end
  endtask

  // channel drivers
  // Requests wait in queues and each channel has its own process. Test code sets its inputs one
  // time unit after a rising edge, the drivers two units after it, and every handshake is taken
  // at the falling edge, where inputs and outputs have settled. A reset drops the request that a
  // driver holds.
  int          address_write_delay [$];
  logic [11:0] address_write [$];
  int          data_write_delay [$];
  logic [31:0] data_write [$];
  logic [3:0]  strobe_write [$];
  int          address_read_delay [$];
  logic [11:0] address_read [$];
  logic [31:0] read_data [$];
  logic [11:0] model_address [$];
  logic [31:0] model_data [$];
  logic [3:0]  model_strobe [$];
  int          writes_queued = 0;
  int          reads_queued = 0;
  int          write_responses = 0;
  int          read_responses = 0;
  int          stall_percent = 0;
  int          resets = 0;

  task automatic tick();
    @(posedge cfg_clk);
    #1;
  endtask

  task automatic driver_tick();
    @(posedge cfg_clk);
    #2;
  endtask

  initial begin
    logic accepted;
    int generation;
    int delay;
    logic [11:0] address;
    forever begin
      driver_tick();
      while (address_write.size() != 0) begin
        generation = resets;
        address = address_write.pop_front();
        delay = address_write_delay.pop_front();
        while (delay > 0 && generation == resets) begin
          driver_tick();
          delay--;
        end
        axil_awvalid = (generation == resets);
        axil_awaddr = address;
        axil_awprot = 3'($urandom);
        do begin
          @(negedge cfg_clk);
          accepted = axil_awready || generation != resets;
          driver_tick();
        end while (!accepted);
        axil_awvalid = 1'b0;
        axil_awaddr = 12'($urandom);
      end
    end
  end

  initial begin
    logic accepted;
    int generation;
    int delay;
    logic [31:0] data;
    logic [3:0] strobe;
    forever begin
      driver_tick();
      while (data_write.size() != 0) begin
        generation = resets;
        data = data_write.pop_front();
        strobe = strobe_write.pop_front();
        delay = data_write_delay.pop_front();
        while (delay > 0 && generation == resets) begin
          driver_tick();
          delay--;
        end
        axil_wvalid = (generation == resets);
        axil_wdata = data;
        axil_wstrb = strobe;
        do begin
          @(negedge cfg_clk);
          accepted = axil_wready || generation != resets;
          driver_tick();
        end while (!accepted);
        axil_wvalid = 1'b0;
        axil_wdata = $urandom;
        axil_wstrb = 4'($urandom);
      end
    end
  end

  initial begin
    logic accepted;
    int generation;
    int delay;
    logic [11:0] address;
    forever begin
      driver_tick();
      while (address_read.size() != 0) begin
        generation = resets;
        address = address_read.pop_front();
        delay = address_read_delay.pop_front();
        while (delay > 0 && generation == resets) begin
          driver_tick();
          delay--;
        end
        axil_arvalid = (generation == resets);
        axil_araddr = address;
        axil_arprot = 3'($urandom);
        do begin
          @(negedge cfg_clk);
          accepted = axil_arready || generation != resets;
          driver_tick();
        end while (!accepted);
        axil_arvalid = 1'b0;
        axil_araddr = 12'($urandom);
      end
    end
  end

  initial begin
    forever begin
      driver_tick();
      axil_bready = ($urandom_range(99) >= stall_percent);
      axil_rready = ($urandom_range(99) >= stall_percent);
      @(negedge cfg_clk);
      if (axil_bvalid && axil_bready) begin
        if (axil_bresp !== 2'b00) begin
          $display("ERROR write response %b", axil_bresp);
          errors++;
        end
        write_responses++;
      end
      if (axil_rvalid && axil_rready) begin
        if (axil_rresp !== 2'b00) begin
          $display("ERROR read response %b", axil_rresp);
          errors++;
        end
        read_data.push_back(axil_rdata);
        read_responses++;
      end
    end
  end

  // transactions
  task automatic queue_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int address_delay, input int data_delay);
    address_write.push_back(address);
    address_write_delay.push_back(address_delay);
    data_write.push_back(data);
    strobe_write.push_back(strobe);
    data_write_delay.push_back(data_delay);
    model_address.push_back(address);
    model_data.push_back(data);
    model_strobe.push_back(strobe);
    writes_queued++;
  endtask

  task automatic queue_read(input logic [11:0] address, input int delay);
    address_read.push_back(address);
    address_read_delay.push_back(delay);
    reads_queued++;
  endtask

  // Waits for every queued response, then applies the writes to the model in order.
  task automatic complete();
    wait (write_responses == writes_queued && read_responses == reads_queued);
    while (model_address.size() != 0)
      model_write(model_address.pop_front(), model_data.pop_front(), model_strobe.pop_front());
    tick();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int address_delay, input int data_delay);
    queue_write(address, data, strobe, address_delay, data_delay);
    complete();
  endtask

  task automatic write_simple(input logic [11:0] address, input logic [31:0] data);
    write_register(address, data, 4'hF, 0, 0);
  endtask

  task automatic check_read(input logic [31:0] expected, input logic [11:0] address, input string where);
    logic [31:0] value;
    value = read_data.pop_front();
    if (value !== expected) begin
      $display("ERROR %s read %h: got %h, expected %h", where, address, value, expected);
      errors++;
    end
  endtask

  task automatic read_check(input logic [11:0] address, input int delay);
    logic [31:0] expected;
    expected = model_read(address);
    queue_read(address, delay);
    complete();
    check_read(expected, address, "single");
  endtask

  task automatic read_all();
    foreach (all_offsets[index])
      read_check(all_offsets[index], 0);
  endtask

  // Holds the reset for the given number of rising edges. Requests not yet sent are dropped, and
  // anything set on the channels by hand stays there.
  task automatic reset_for(input int length);
    resets++;
    cfg_rst_n = 1'b0;
    address_write.delete();
    address_write_delay.delete();
    data_write.delete();
    data_write_delay.delete();
    strobe_write.delete();
    address_read.delete();
    address_read_delay.delete();
    read_data.delete();
    model_address.delete();
    model_data.delete();
    model_strobe.delete();
    writes_queued = write_responses;
    reads_queued = read_responses;
    repeat (length) tick();
    model_reset();
    cfg_rst_n = 1'b1;
  endtask

  // port checks
  // Nothing may be offered or accepted in reset. A response held against a low ready must keep
  // its value, at most one write and one read may be open, and a clear pulse lasts one cycle and
  // comes in the cycle in which BVALID rises. The clear of transform_done goes to the core as a
  // request whose timing the engine checks below, so here only its count is checked, one
  // request for each write of 1 to bit 12 with byte 1's strobe.
  logic        reset_applied = 1'b0;
  logic        previous_bvalid = 1'b0;
  logic        previous_bready = 1'b0;
  logic        previous_rvalid = 1'b0;
  logic        previous_rready = 1'b0;
  logic [31:0] previous_rdata = 32'd0;
  logic [3:0]  previous_clears = 4'd0;
  logic [3:0]  clears;
  logic        previous_done_request = 1'b0;
  int          open_writes = 0;
  int          open_reads = 0;
  int          header_clears = 0;
  int          length_clears = 0;
  int          reset_seen_clears = 0;
  int          overflow_clears = 0;
  int          done_clear_requests = 0;

  always @(negedge cfg_clk) begin
    if (reset_applied && (^{axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp, axil_rdata, cfg_enable, cfg_inverse, cfg_axis_size, cfg_node, cfg_axis_order, cfg_scale, cfg_config_error, clear_header_error, clear_brick_length_error, clear_core_reset_seen, clear_credit_overflow, transform_done_clear_request, write_responding}) === 1'bx) begin
      $display("ERROR %0t: unknown output after reset", $time);
      errors++;
    end
    if (!cfg_rst_n)
      reset_applied = 1'b1;

    clears = {clear_credit_overflow, clear_core_reset_seen, clear_brick_length_error, clear_header_error};
    if ((previous_clears & clears) != 4'd0) begin
      $display("ERROR %0t: clear pulse longer than one cycle", $time);
      errors++;
    end
    if (clears != 4'd0 && !(axil_bvalid && !previous_bvalid)) begin
      $display("ERROR %0t: clear pulse outside the cycle in which BVALID rises", $time);
      errors++;
    end
    previous_clears = clears;
    header_clears += int'(clear_header_error);
    length_clears += int'(clear_brick_length_error);
    reset_seen_clears += int'(clear_core_reset_seen);
    overflow_clears += int'(clear_credit_overflow);
    done_clear_requests += int'(transform_done_clear_request && !previous_done_request);
    previous_done_request = transform_done_clear_request;

    if (!cfg_rst_n) begin
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid) begin
        $display("ERROR %0t: ready or valid high in reset", $time);
        errors++;
      end
      open_writes = 0;
      open_reads = 0;
    end else begin
      if (previous_bvalid && !previous_bready && !axil_bvalid) begin
        $display("ERROR %0t: BVALID dropped before BREADY", $time);
        errors++;
      end
      if (previous_rvalid && !previous_rready && (!axil_rvalid || axil_rdata !== previous_rdata)) begin
        $display("ERROR %0t: read response changed before RREADY", $time);
        errors++;
      end
      if (axil_awvalid && axil_awready)
        open_writes++;
      if (axil_arvalid && axil_arready)
        open_reads++;
      if (open_writes > 1 || open_reads > 1) begin
        $display("ERROR %0t: %0d writes and %0d reads open", $time, open_writes, open_reads);
        errors++;
      end
      if (axil_bvalid && axil_bready)
        open_writes--;
      if (axil_rvalid && axil_rready)
        open_reads--;
    end
    previous_bvalid = axil_bvalid;
    previous_bready = axil_bready;
    previous_rvalid = axil_rvalid;
    previous_rready = axil_rready;
    previous_rdata = axil_rdata;
  end

  task automatic expect_clears(input string where);
    if (header_clears != header_expected || length_clears != length_expected || reset_seen_clears != reset_seen_expected || overflow_clears != overflow_expected || done_clear_requests != done_clear_expected) begin
      $display("ERROR %s: clear pulses %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d", where, header_clears, length_clears, reset_seen_clears, overflow_clears, done_clear_requests, header_expected, length_expected, reset_seen_expected, overflow_expected, done_clear_expected);
      errors++;
    end
  endtask

  task automatic randomize_status();
    status_busy = 1'($urandom);
    status_header_error = 1'($urandom);
    status_brick_length_error = 1'($urandom);
    status_core_reset_seen = 1'($urandom);
    status_credit_overflow = 1'($urandom);
    status_transform_done = 1'($urandom);
    done_count = $urandom;
    cycles = $urandom;
    bad_header = 9'($urandom);
  endtask

  function automatic logic [11:0] random_address();
    logic [11:0] address;
    int choice;
    choice = $urandom_range(11);
    if (choice < 10)
      address = 12'(choice * 4);
    else if (choice == 10)
      address = 12'($urandom_range(10, 1023) * 4);
    else
      address = 12'($urandom);
    if ($urandom_range(7) == 0)
      address[1:0] = 2'($urandom);
    return address;
  endfunction

  // A register other than STATUS, whose configuration error bit may follow any write.
  function automatic logic [11:0] other_register(input logic [11:0] excluded_first, input logic [11:0] excluded_second);
    logic [11:0] address;
    do
      address = all_offsets[$urandom_range(9)];
    while (address == {excluded_first[11:2], 2'b00} || address == {excluded_second[11:2], 2'b00} || address == OFFSET_STATUS);
    return address;
  endfunction

  task automatic check_masks();
    foreach (all_offsets[index])
      write_simple(all_offsets[index], 32'hFFFF_F8FF);
    check_config_outputs("all ones");
    randomize_status();
    read_all();
  endtask

  // size, node and order settings, and whether they are valid
  logic [31:0] settings [18][4] = '{
    '{32'h0000_0111, 32'h0000_0777, 32'h0000_0024, 32'd0},
    '{32'h0000_0100, 32'h0000_0733, 32'h0000_0024, 32'd0},
    '{32'h0000_0100, 32'h0000_0734, 32'h0000_0024, 32'd1},
    '{32'h0000_0100, 32'h0000_0833, 32'h0000_0024, 32'd1},
    '{32'h0000_0222, 32'h0000_0FFF, 32'h0000_0012, 32'd0},
    '{32'h0000_0300, 32'h0000_0033, 32'h0000_0024, 32'd1},
    '{32'h0000_0111, 32'h0000_0080, 32'h0000_0024, 32'd1},
    '{32'h0000_0111, 32'h0000_0000, 32'h0000_0014, 32'd1},
    '{32'h0000_0111, 32'h0000_0000, 32'h0000_0027, 32'd1},
    '{32'h0000_0111, 32'h0000_0000, 32'h0000_0006, 32'd0},
    '{32'h0000_0111, 32'h0000_0000, 32'h0000_0021, 32'd0},
    '{32'h0000_0000, 32'h0000_0333, 32'h0000_0039, 32'd1},
    '{32'h0000_0011, 32'h0000_0377, 32'h0000_0024, 32'd0},
    '{32'h0000_0011, 32'h0000_0577, 32'h0000_0024, 32'd1},
    '{32'h0000_0101, 32'h0000_0747, 32'h0000_0024, 32'd1},
    '{32'h0000_0111, 32'h0000_0000, 32'h0000_0004, 32'd1},
    '{32'h0000_0111, 32'h0000_0000, 32'h0000_0018, 32'd0},
    '{32'h0000_0111, 32'h0000_0000, 32'h0000_001A, 32'd1}
  };

  task automatic check_configuration_error();
    foreach (settings[index]) begin
      write_simple(OFFSET_AXIS_SIZE, settings[index][0]);
      write_simple(OFFSET_NODE, settings[index][1]);
      write_simple(OFFSET_AXIS_ORDER, settings[index][2]);
      check_config_outputs("configuration check");
      if (cfg_config_error !== settings[index][3][0]) begin
        $display("ERROR configuration error %b for size %h node %h order %h", cfg_config_error, settings[index][0], settings[index][1], settings[index][2]);
        errors++;
      end
      read_check(OFFSET_STATUS, 0);
    end
  endtask

  task automatic check_byte_strobes();
    repeat (60) begin
      write_register(all_offsets[$urandom_range(9)], $urandom, 4'($urandom), 0, 0);
      check_config_outputs("byte strobes");
    end
    read_all();
  endtask

  // STATUS writes and the clears that each must give, bits 8 to 12
  logic [31:0] clear_writes [11][3] = '{
    '{32'h0000_0100, 32'hF, 32'b00001},
    '{32'h0000_0200, 32'hF, 32'b00010},
    '{32'h0000_0400, 32'hF, 32'b00100},
    '{32'h0000_0800, 32'hF, 32'b01000},
    '{32'h0000_1000, 32'hF, 32'b10000},
    '{32'hFFFF_FFFF, 32'hF, 32'b11111},
    '{32'hFFFF_FFFF, 32'hD, 32'b00000},
    '{32'hFFFF_E0FB, 32'hF, 32'b00000},
    '{32'h0000_1500, 32'h2, 32'b10101},
    '{32'h0000_0A00, 32'h2, 32'b01010},
    '{32'h0000_0000, 32'hF, 32'b00000}
  };

  task automatic check_write_one_to_clear();
    int previous_count [5];
    int count [5];
    foreach (clear_writes[index]) begin
      previous_count = '{header_clears, length_clears, reset_seen_clears, overflow_clears, done_clear_requests};
      write_register(OFFSET_STATUS + 12'(index % 4), clear_writes[index][0], clear_writes[index][1][3:0], 0, 0);
      tick();
      count = '{header_clears, length_clears, reset_seen_clears, overflow_clears, done_clear_requests};
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if (count[bit_index] - previous_count[bit_index] != int'(clear_writes[index][2][bit_index])) begin
          $display("ERROR STATUS write %h strobe %h: %0d clears of bit %0d", clear_writes[index][0], clear_writes[index][1], count[bit_index] - previous_count[bit_index], bit_index + 8);
          errors++;
        end
      end
    end
    write_simple(OFFSET_CTRL, 32'hFFFF_1F00);
    write_simple(OFFSET_STATUS + 12'h100, 32'hFFFF_1F00);
    expect_clears("write one to clear");
    read_all();
  endtask

  task automatic check_random_traffic();
    repeat (300) begin
      int kind;
      logic [11:0] address;
      logic [11:0] read_address;
      logic [31:0] expected;
      kind = $urandom_range(5);
      address = random_address();
      stall_percent = $urandom_range(70);
      if ($urandom_range(3) == 0)
        randomize_status();
      if (kind < 2) begin
        write_register(address, $urandom, 4'($urandom), $urandom_range(3), $urandom_range(3));
      end else if (kind < 4) begin
        read_check(address, $urandom_range(3));
      end else begin
        if ({address[11:2], 2'b00} == OFFSET_STATUS)
          address = OFFSET_SCALE;
        read_address = other_register(address, address);
        expected = model_read(read_address);
        queue_write(address, $urandom, 4'($urandom), $urandom_range(3), $urandom_range(3));
        queue_read(read_address, $urandom_range(3));
        complete();
        check_read(expected, read_address, "concurrent");
      end
      check_config_outputs("random traffic");
      expect_clears("random traffic");
    end
    stall_percent = 0;
  endtask

  task automatic check_queued_traffic();
    repeat (100) begin
      logic [11:0] write_address [2];
      logic [11:0] read_address [2];
      logic [31:0] expected [2];
      write_address[0] = other_register(OFFSET_STATUS, OFFSET_STATUS);
      write_address[1] = other_register(write_address[0], write_address[0]);
      stall_percent = $urandom_range(80);
      for (int index = 0; index < 2; index++) begin
        read_address[index] = other_register(write_address[0], write_address[1]);
        expected[index] = model_read(read_address[index]);
        queue_write(write_address[index], $urandom, 4'($urandom), (index == 0) ? $urandom_range(2) : 0, (index == 0) ? $urandom_range(2) : 0);
        queue_read(read_address[index], (index == 0) ? $urandom_range(2) : 0);
      end
      complete();
      for (int index = 0; index < 2; index++)
        check_read(expected[index], read_address[index], "queued");
      check_config_outputs("queued traffic");
    end
    stall_percent = 0;
  endtask

  // Address, data and read address all meet the slave in one cycle, so the read must return the
  // value from before the write.
  task automatic check_same_cycle();
    logic [31:0] old_value;
    foreach (all_offsets[index]) begin
      if (all_offsets[index] == OFFSET_STATUS)
        continue;
      old_value = model_read(all_offsets[index]);
      queue_write(all_offsets[index], ~old_value, 4'hF, 0, 0);
      queue_read(all_offsets[index], 0);
      complete();
      check_read(old_value, all_offsets[index], "same cycle");
      read_check(all_offsets[index], 0);
    end
  endtask

  task automatic check_resets();
    logic [31:0] expected_value;

    // reset with a write and a read open, and every channel offered during it
    write_simple(OFFSET_SCALE, 32'h0012_3456);
    write_simple(OFFSET_CTRL, 32'h0000_0003);
    stall_percent = 100;
    queue_write(OFFSET_SCALE, 32'hFFFF_FFFF, 4'hF, 0, 20);
    queue_read(OFFSET_CTRL, 0);
    repeat (3) tick();
    if (axil_awvalid || axil_wvalid || !axil_rvalid) begin
      $display("ERROR write and read not open before the reset");
      errors++;
    end
    axil_awvalid = 1'b1;
    axil_awaddr = OFFSET_CTRL;
    axil_wvalid = 1'b1;
    axil_wdata = 32'hFFFF_FFFF;
    axil_wstrb = 4'hF;
    axil_arvalid = 1'b1;
    axil_araddr = OFFSET_SCALE;
    reset_for(3);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    stall_percent = 0;
    check_config_outputs("reset in traffic");

    // access in the first cycle after reset
    queue_write(OFFSET_NODE, 32'h0000_0321, 4'hF, 0, 0);
    queue_read(OFFSET_AXIS_ORDER, 0);
    expected_value = model_read(OFFSET_AXIS_ORDER);
    @(negedge cfg_clk);
    if (!axil_awvalid || !axil_wvalid || !axil_arvalid) begin
      $display("ERROR requests not offered in the first cycle after reset");
      errors++;
    end
    complete();
    check_read(expected_value, OFFSET_AXIS_ORDER, "first cycle after reset");
    check_config_outputs("first cycle after reset");
    read_all();

    // one-cycle reset while both responses wait, then a write in the first cycle after it
    stall_percent = 100;
    queue_write(OFFSET_CTRL, 32'h1, 4'hF, 0, 0);
    queue_read(OFFSET_ID, 0);
    repeat (4) tick();
    if (!axil_bvalid || !axil_rvalid) begin
      $display("ERROR responses not waiting before the reset");
      errors++;
    end
    model_write(OFFSET_CTRL, 32'h1, 4'hF);
    model_address.delete();
    model_data.delete();
    model_strobe.delete();
    check_config_outputs("write before reset");
    reset_for(1);
    check_config_outputs("reset after write");
    stall_percent = 40;
    write_register(OFFSET_CTRL, 32'h2, 4'hF, 0, 0);
    check_config_outputs("write after short reset");
    expect_clears("resets");
    read_all();
    stall_percent = 0;
  endtask

  // transform_done at the engine's ports
  // The flag and the register that holds its clear sit in fft_engine beside the other sticky
  // flags of the core domain, so these checks run on an engine. The sequencer's finish is
  // forced from the bench, so that a finish can be put on any core edge, the edge at which a
  // clear acts among them. Writes, reads and resets go through the engine's own ports.
  localparam logic [31:0] TRANSFORM_DONE = 32'h0000_1000;
  localparam logic [31:0] CORE_RESET_SEEN = 32'h0000_0400;

  logic        engine_core_rst_n = 1'b0;
  logic        engine_cfg_rst_n = 1'b0;
  logic        engine_awvalid = 1'b0;
  logic        engine_awready;
  logic [11:0] engine_awaddr = 12'd0;
  logic        engine_wvalid = 1'b0;
  logic        engine_wready;
  logic [31:0] engine_wdata = 32'd0;
  logic [3:0]  engine_wstrb = 4'd0;
  logic        engine_bvalid;
  logic        engine_bready = 1'b0;
  logic [1:0]  engine_bresp;
  logic        engine_arvalid = 1'b0;
  logic        engine_arready;
  logic [11:0] engine_araddr = 12'd0;
  logic        engine_rvalid;
  logic        engine_rready = 1'b1;
  logic [31:0] engine_rdata;
  logic [1:0]  engine_rresp;

  fft_engine u_engine (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(engine_core_rst_n),
    .cfg_rst_n(engine_cfg_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(),
    .brick_in_tvalid(1'b0),
    .brick_in_tready(),
    .brick_in_tdata(128'd0),
    .brick_in_tlast(1'b0),
    .result_out_tvalid(),
    .result_out_tready(1'b1),
    .result_out_tdata(),
    .result_out_tlast(),
    .exch_out_valid(),
    .exch_out_head(),
    .exch_out_data(),
    .exch_out_credit(12'd0),
    .exch_in_valid(1'b0),
    .exch_in_head(8'd0),
    .exch_in_data(128'd0),
    .exch_in_credit(),
    .exch_ready(),
    .axil_awvalid(engine_awvalid),
    .axil_awready(engine_awready),
    .axil_awaddr(engine_awaddr),
    .axil_awprot(3'd0),
    .axil_wvalid(engine_wvalid),
    .axil_wready(engine_wready),
    .axil_wdata(engine_wdata),
    .axil_wstrb(engine_wstrb),
    .axil_bvalid(engine_bvalid),
    .axil_bready(engine_bready),
    .axil_bresp(engine_bresp),
    .axil_arvalid(engine_arvalid),
    .axil_arready(engine_arready),
    .axil_araddr(engine_araddr),
    .axil_arprot(3'd0),
    .axil_rvalid(engine_rvalid),
    .axil_rready(engine_rready),
    .axil_rdata(engine_rdata),
    .axil_rresp(engine_rresp)
  );

  // core edges and planned finishes
  // Edges are counted from 1, and a finish planned for edge E is high in the core cycle that
  // ends at E.
  int   core_edge = 0;
  logic finish = 1'b0;
  bit   finish_planned [int];

  always @(posedge core_clk)
    core_edge++;

  always @(negedge core_clk)
    finish = finish_planned.exists(core_edge + 1);

  // nothing offered or accepted in cfg reset
  always @(negedge core_clk) begin
    if (!engine_cfg_rst_n && (engine_awready || engine_wready || engine_arready || engine_bvalid || engine_rvalid)) begin
      $display("ERROR %0t: engine ready or valid high in cfg reset", $time);
      errors++;
    end
  end

  task automatic fail(input string message);
    $display("ERROR edge %0d: %s", core_edge, message);
    errors++;
  endtask

  // Every task below starts and ends just after a cfg_clk edge.
  task automatic cfg_edge();
    do
      @(posedge core_clk);
    while (!cfg_clk);
    #1;
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) cfg_edge();
  endtask

  // the falling edge of core_clk before the next cfg_clk edge, where that edge's handshakes are seen
  task automatic before_cfg_edge();
    do
      @(negedge core_clk);
    while (cfg_clk);
  endtask

  task automatic engine_read(input logic [11:0] address, output int accept_edge, output logic [31:0] value);
    engine_arvalid = 1'b1;
    engine_araddr = address;
    do
      before_cfg_edge();
    while (!engine_arready);
    accept_edge = core_edge + 1;
    cfg_edge();
    engine_arvalid = 1'b0;
    engine_araddr = 12'($urandom);
    if (!engine_rvalid || engine_rresp !== 2'b00) begin
      fail($sformatf("read of %h accepted at edge %0d: rvalid %b rresp %b", address, accept_edge, engine_rvalid, engine_rresp));
    end
    value = engine_rdata;
    cfg_edge();
  endtask

  // Address and data are presented address_delay and data_delay cfg cycles from now, and BREADY
  // stays low for hold cycles of BVALID. BVALID must rise at the cfg edge after the later of the
  // two handshakes.
  task automatic engine_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int address_delay, input int data_delay, input int hold, output int handshake_edge, output int response_edge);
    int address_edge;
    int data_edge;
    int cycle;

    address_edge = -1;
    data_edge = -1;
    cycle = 0;
    while (address_edge < 0 || data_edge < 0) begin
      if (cycle == address_delay) begin
        engine_awvalid = 1'b1;
        engine_awaddr = address;
      end
      if (cycle == data_delay) begin
        engine_wvalid = 1'b1;
        engine_wdata = data;
        engine_wstrb = strobe;
      end
      before_cfg_edge();
      if (engine_awvalid && engine_awready)
        address_edge = core_edge + 1;
      if (engine_wvalid && engine_wready)
        data_edge = core_edge + 1;
      cfg_edge();
      if (address_edge >= 0)
        engine_awvalid = 1'b0;
      if (data_edge >= 0)
        engine_wvalid = 1'b0;
      cycle++;
    end
    handshake_edge = (address_edge > data_edge) ? address_edge : data_edge;

    // response
    response_edge = -1;
    for (int wait_cycle = 0; wait_cycle < 8 && response_edge < 0; wait_cycle++) begin
      if (engine_bvalid)
        response_edge = core_edge;
      else
        cfg_edge();
    end
    if (response_edge != handshake_edge + 2) begin
      fail($sformatf("write of %h to %h: handshake at edge %0d, BVALID raised at edge %0d", data, address, handshake_edge, response_edge));
    end
    repeat (hold) begin
      cfg_edge();
      if (!engine_bvalid)
        fail("BVALID dropped before BREADY");
    end
    engine_bready = 1'b1;
    before_cfg_edge();
    if (!engine_bvalid || engine_bresp !== 2'b00)
      fail($sformatf("write response: bvalid %b bresp %b", engine_bvalid, engine_bresp));
    cfg_edge();
    engine_bready = 1'b0;
  endtask

  task automatic engine_write_simple(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int handshake_edge;
    int response_edge;
    engine_write(address, data, strobe, 0, 0, 0, handshake_edge, response_edge);
  endtask

  task automatic expect_engine_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string where);
    int accept_edge;
    logic [31:0] value;
    engine_read(address, accept_edge, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read of %h accepted at edge %0d gave %h, expected %h under mask %h", where, address, accept_edge, value, expected, mask));
    end
  endtask

  task automatic set_flag();
    finish_planned[core_edge + 1] = 1'b1;
    expect_engine_read(OFFSET_STATUS, TRANSFORM_DONE, TRANSFORM_DONE, "set by a finish");
  endtask

  task automatic clear_flag();
    engine_write_simple(OFFSET_STATUS, TRANSFORM_DONE, 4'hF);
    expect_engine_read(OFFSET_STATUS, 32'h0, TRANSFORM_DONE, "cleared by a write of 1");
  endtask

  task automatic engine_power_up();
    engine_core_rst_n = 1'b0;
    engine_cfg_rst_n = 1'b0;
    cfg_cycles(4);
    engine_core_rst_n = 1'b1;
    engine_cfg_rst_n = 1'b1;
    cfg_cycles(4);
    expect_engine_read(OFFSET_STATUS, CORE_RESET_SEEN, 32'hFFFF_FFFF, "after power-up");
  endtask

  // A finish shift edges from the edge that accepts a STATUS read. The read returns the value
  // after the edge before its own, so it sees the finish when shift is below 0.
  task automatic set_against_read(input int shift);
    int accept_edge;
    int finish_edge;
    logic [31:0] value;

    clear_flag();
    finish_edge = core_edge + 4 + shift;
    finish_planned[finish_edge] = 1'b1;
    cfg_edge();
    engine_read(OFFSET_STATUS, accept_edge, value);
    if (accept_edge != finish_edge - shift)
      fail($sformatf("read accepted at edge %0d, not %0d", accept_edge, finish_edge - shift));
    if (value[12] !== (shift < 0))
      fail($sformatf("finish at edge %0d, read accepted at edge %0d: transform_done %b", finish_edge, accept_edge, value[12]));
    expect_engine_read(OFFSET_STATUS, TRANSFORM_DONE, TRANSFORM_DONE, "after a finish");
  endtask

  // A write of 1 to bit 12 against a finish offset edges from the clearing edge, which is the
  // core edge after the cfg edge that raises BVALID. A finish at that edge or later wins. The
  // address and data come address_delay and data_delay cfg cycles late, BVALID waits hold
  // cycles for BREADY, and a STATUS read is presented read_delay cycles late.
  task automatic clear_against_finish(input int offset, input int address_delay, input int data_delay, input int hold, input int read_delay);
    int start_edge;
    int later;
    int handshake_edge;
    int response_edge;
    int clear_edge;
    int finish_edge;
    int accept_edge;
    logic [31:0] value;
    logic expected;

    set_flag();
    start_edge = core_edge;
    later = (address_delay > data_delay) ? address_delay : data_delay;
    clear_edge = start_edge + 2 * later + 5;
    finish_edge = clear_edge + offset;
    finish_planned[finish_edge] = 1'b1;
    fork
      engine_write(OFFSET_STATUS, TRANSFORM_DONE, 4'hF, address_delay, data_delay, hold, handshake_edge, response_edge);
      begin
        cfg_cycles(read_delay);
        engine_read(OFFSET_STATUS, accept_edge, value);
      end
    join
    if (response_edge + 1 != clear_edge)
      fail($sformatf("BVALID raised at edge %0d, expected %0d", response_edge, clear_edge - 1));

    // the read sees the flag as it was after the edge before its own
    expected = (accept_edge - 1 < clear_edge) || (finish_edge >= clear_edge && finish_edge <= accept_edge - 1);
    if (value[12] !== expected)
      fail($sformatf("clear at edge %0d, finish at edge %0d, read accepted at edge %0d: transform_done %b, expected %b", clear_edge, finish_edge, accept_edge, value[12], expected));
    while (core_edge < finish_edge)
      cfg_edge();
    expect_engine_read(OFFSET_STATUS, (finish_edge >= clear_edge) ? TRANSFORM_DONE : 32'h0, TRANSFORM_DONE, $sformatf("clear at edge %0d, finish at edge %0d", clear_edge, finish_edge));
  endtask

  // writes that leave the flag set
  logic [11:0] keep_address [10] = '{OFFSET_STATUS, OFFSET_STATUS, OFFSET_STATUS, OFFSET_ID, OFFSET_CTRL, OFFSET_DONE_COUNT, OFFSET_CYCLES, OFFSET_BAD_HEADER, 12'h028, 12'h118};
  logic [31:0] keep_data [10] = '{32'h0000_0000, 32'hFFFF_EFFF, 32'hFFFF_FFFF, TRANSFORM_DONE, TRANSFORM_DONE, TRANSFORM_DONE, TRANSFORM_DONE, TRANSFORM_DONE, TRANSFORM_DONE, TRANSFORM_DONE};
  logic [3:0]  keep_strobe [10] = '{4'hF, 4'hF, 4'hD, 4'hF, 4'hF, 4'hF, 4'hF, 4'hF, 4'hF, 4'hF};

  task automatic check_writes_that_keep();
    set_flag();
    foreach (keep_address[index]) begin
      engine_write_simple(keep_address[index], keep_data[index], keep_strobe[index]);
      expect_engine_read(OFFSET_STATUS, TRANSFORM_DONE, TRANSFORM_DONE, $sformatf("write of %h to %h with strobe %h", keep_data[index], keep_address[index], keep_strobe[index]));
    end

    // address bits 1:0 are ignored
    engine_write_simple(OFFSET_STATUS + 12'd3, TRANSFORM_DONE, 4'h2);
    expect_engine_read(OFFSET_STATUS, 32'h0, TRANSFORM_DONE, "write of 1 to bit 12 at STATUS + 3");
    cfg_cycles(20);
    expect_engine_read(OFFSET_STATUS, 32'h0, TRANSFORM_DONE, "no finish");
  endtask

  // The flag clears from the first core edge of the reset, a finish in reset or at the edge
  // that releases it is lost, and one in the first cycle after that sets it. The cfg domain
  // keeps its registers and goes on taking writes and reads.
  task automatic check_core_reset();
    int reset_edge;
    int release_edge;

    engine_write_simple(OFFSET_AXIS_SIZE, 32'h0000_0222, 4'hF);
    set_flag();
    reset_edge = core_edge;
    release_edge = reset_edge + 40;
    for (int edge_index = reset_edge + 1; edge_index <= release_edge + 2; edge_index++)
      finish_planned[edge_index] = 1'b1;
    engine_core_rst_n = 1'b0;
    expect_engine_read(OFFSET_STATUS, 32'h0, 32'hFFFF_FFFF, "from the first core edge of a core reset");
    engine_write_simple(OFFSET_SCALE, 32'h0055_2A15, 4'hF);
    engine_write_simple(OFFSET_STATUS, TRANSFORM_DONE, 4'hF);
    expect_engine_read(OFFSET_SCALE, 32'h0055_2A15, 32'hFFFF_FFFF, "SCALE written in a core reset");
    expect_engine_read(OFFSET_STATUS, 32'h0, 32'hFFFF_FFFF, "in a core reset, finishing");
    while (core_edge < release_edge)
      cfg_edge();
    if (core_edge != release_edge)
      fail($sformatf("core reset released after edge %0d, not %0d", core_edge, release_edge));
    engine_core_rst_n = 1'b1;
    cfg_cycles(4);
    expect_engine_read(OFFSET_STATUS, CORE_RESET_SEEN, 32'hFFFF_FFFF, "after a core reset with finishes through its release");
    expect_engine_read(OFFSET_AXIS_SIZE, 32'h0000_0222, 32'hFFFF_FFFF, "AXIS_SIZE after a core reset");
    cfg_cycles(10);
    expect_engine_read(OFFSET_STATUS, 32'h0, TRANSFORM_DONE, "after a core reset, no finish");

    // a finish in the first cycle after the release
    set_flag();
    engine_core_rst_n = 1'b0;
    cfg_cycles(4);
    release_edge = core_edge;
    finish_planned[release_edge + 3] = 1'b1;
    engine_core_rst_n = 1'b1;
    cfg_cycles(4);
    expect_engine_read(OFFSET_STATUS, TRANSFORM_DONE | CORE_RESET_SEEN, 32'hFFFF_FFFF, "finish in the first cycle after a core reset");
  endtask

  // The flag keeps its value through a cfg reset, and a finish in one sets it. A read and a
  // write of 1 to bit 12 held since the reset are taken in the first cycle after its release,
  // which ends two cfg edges after the release edge.
  task automatic check_cfg_reset();
    int handshake_edge;
    int response_edge;
    int accept_edge;
    int release_edge;
    logic [31:0] value;

    // flag set, a write waiting for BREADY
    engine_write_simple(OFFSET_AXIS_SIZE, 32'h0000_0222, 4'hF);
    set_flag();
    engine_awvalid = 1'b1;
    engine_awaddr = OFFSET_SCALE;
    engine_wvalid = 1'b1;
    engine_wdata = 32'h0012_3456;
    engine_wstrb = 4'hF;
    cfg_edge();
    engine_awvalid = 1'b0;
    engine_wvalid = 1'b0;
    cfg_edge();
    if (!engine_bvalid)
      fail("no write waiting for BREADY before the cfg reset");
    engine_cfg_rst_n = 1'b0;
    fork
      engine_read(OFFSET_STATUS, accept_edge, value);
      begin
        cfg_cycles(6);
        release_edge = core_edge;
        engine_cfg_rst_n = 1'b1;
      end
    join
    if (accept_edge != release_edge + 6)
      fail($sformatf("read held through a cfg reset released at edge %0d accepted at edge %0d", release_edge, accept_edge));
    if (value !== (TRANSFORM_DONE | CORE_RESET_SEEN))
      fail($sformatf("STATUS %h in the first cycle after a cfg reset", value));
    expect_engine_read(OFFSET_AXIS_SIZE, 32'h0000_0111, 32'hFFFF_FFFF, "AXIS_SIZE after a cfg reset");

    // flag clear, a finish in the reset, then a read and a clear in the first cycle after it
    clear_flag();
    engine_cfg_rst_n = 1'b0;
    finish_planned[core_edge + 4] = 1'b1;
    fork
      engine_read(OFFSET_STATUS, accept_edge, value);
      engine_write(OFFSET_STATUS, TRANSFORM_DONE, 4'hF, 0, 0, 0, handshake_edge, response_edge);
      begin
        cfg_cycles(6);
        release_edge = core_edge;
        engine_cfg_rst_n = 1'b1;
      end
    join
    if (accept_edge != release_edge + 6 || handshake_edge != release_edge + 6)
      fail($sformatf("cfg reset released at edge %0d: read accepted at edge %0d, write at edge %0d", release_edge, accept_edge, handshake_edge));
    if (value[12] !== 1'b1)
      fail("a finish in a cfg reset was lost");
    expect_engine_read(OFFSET_STATUS, 32'h0, TRANSFORM_DONE, "write of 1 in the first cycle after a cfg reset");
  endtask

  // A cfg reset asserted delay core cycles after a write of 1 to bit 12 is presented. The write
  // is taken at the second edge and raises BVALID at the fourth, so a reset before the fourth
  // edge drops it and the flag stays set, and a reset after it leaves the write done. A reset
  // just after the fourth edge hides that BVALID from a bench that samples at falling edges.
  task automatic cfg_reset_against_clear(input int delay);
    int start_edge;
    logic response_seen;

    set_flag();
    start_edge = core_edge;
    engine_awvalid = 1'b1;
    engine_awaddr = OFFSET_STATUS;
    engine_wvalid = 1'b1;
    engine_wdata = TRANSFORM_DONE;
    engine_wstrb = 4'hF;
    response_seen = 1'b0;
    while (core_edge < start_edge + delay) begin
      @(negedge core_clk);
      response_seen |= engine_bvalid;
      @(posedge core_clk);
      #1;
    end
    engine_cfg_rst_n = 1'b0;
    engine_awvalid = 1'b0;
    engine_wvalid = 1'b0;
    cfg_cycles(6);
    engine_cfg_rst_n = 1'b1;
    cfg_cycles(3);
    if (delay < 4 && response_seen)
      fail($sformatf("BVALID for a write dropped by a cfg reset %0d core cycles after it was presented", delay));
    if (delay > 4 && !response_seen)
      fail($sformatf("no BVALID before a cfg reset %0d core cycles after the write was presented", delay));
    expect_engine_read(OFFSET_STATUS, (delay >= 4) ? 32'h0 : TRANSFORM_DONE, TRANSFORM_DONE, $sformatf("cfg reset %0d core cycles after a write of 1 to bit 12", delay));
  endtask

  task automatic check_transform_done();
    force u_engine.transform_finish = finish;
    engine_power_up();

    // set
    for (int shift = -3; shift <= 1; shift++)
      set_against_read(shift);

    // clear against finishes around the clearing edge, with reads accepted at the write's
    // handshake, at its BVALID edge and one cfg cycle later
    for (int offset = -3; offset <= 3; offset++) begin
      for (int read = 0; read < 3; read++) begin
        clear_against_finish(offset, 0, 0, 0, read);
        clear_against_finish(offset, 0, 2, 0, 2 + read);
        clear_against_finish(offset, 1, 0, 3, 1 + read);
      end
    end

    check_writes_that_keep();
    check_core_reset();
    check_cfg_reset();
    for (int delay = 0; delay <= 6; delay++)
      cfg_reset_against_clear(delay);
  endtask

  initial begin
    all_offsets = '{OFFSET_ID, OFFSET_CTRL, OFFSET_AXIS_SIZE, OFFSET_NODE, OFFSET_AXIS_ORDER, OFFSET_SCALE, OFFSET_STATUS, OFFSET_DONE_COUNT, OFFSET_CYCLES, OFFSET_BAD_HEADER};
    model_reset();

    tick();
    reset_for(4);
    check_config_outputs("after reset");
    read_all();

    check_masks();
    check_configuration_error();
    check_byte_strobes();
    check_write_one_to_clear();
    check_random_traffic();
    check_queued_traffic();
    check_same_cycle();
    check_resets();
    check_transform_done();

    repeat (4) tick();
    if (errors == 0)
      $display("PASS fft_regs_tb");
    else
      $fatal(1, "FAIL fft_regs_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "FAIL fft_regs_tb: timeout");
  end

endmodule
