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
  logic [31:0] done_count = 32'd0;
  logic [31:0] cycles = 32'd0;
  logic [8:0]  bad_header = 9'd0;
  logic        clear_header_error;
  logic        clear_brick_length_error;
  logic        clear_core_reset_seen;

  int errors = 0;

  fft_regs dut (.*);

  always #5 cfg_clk = ~cfg_clk;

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
      OFFSET_STATUS: return {21'd0, status_core_reset_seen, status_brick_length_error, status_header_error, 6'd0, model_config_error(), status_busy};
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
  // comes in the cycle in which BVALID rises.
  logic        reset_applied = 1'b0;
  logic        previous_bvalid = 1'b0;
  logic        previous_bready = 1'b0;
  logic        previous_rvalid = 1'b0;
  logic        previous_rready = 1'b0;
  logic [31:0] previous_rdata = 32'd0;
  logic [2:0]  previous_clears = 3'd0;
  logic [2:0]  clears;
  int          open_writes = 0;
  int          open_reads = 0;
  int          header_clears = 0;
  int          length_clears = 0;
  int          reset_seen_clears = 0;

  always @(negedge cfg_clk) begin
    if (reset_applied && (^{axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp, axil_rdata, cfg_enable, cfg_inverse, cfg_axis_size, cfg_node, cfg_axis_order, cfg_scale, cfg_config_error, clear_header_error, clear_brick_length_error, clear_core_reset_seen}) === 1'bx) begin
      $display("ERROR %0t: unknown output after reset", $time);
      errors++;
    end
    if (!cfg_rst_n)
      reset_applied = 1'b1;

    clears = {clear_core_reset_seen, clear_brick_length_error, clear_header_error};
    if ((previous_clears & clears) != 3'd0) begin
      $display("ERROR %0t: clear pulse longer than one cycle", $time);
      errors++;
    end
    if (clears != 3'd0 && !(axil_bvalid && !previous_bvalid)) begin
      $display("ERROR %0t: clear pulse outside the cycle in which BVALID rises", $time);
      errors++;
    end
    previous_clears = clears;
    header_clears += int'(clear_header_error);
    length_clears += int'(clear_brick_length_error);
    reset_seen_clears += int'(clear_core_reset_seen);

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
    if (header_clears != header_expected || length_clears != length_expected || reset_seen_clears != reset_seen_expected) begin
      $display("ERROR %s: clear pulses %0d %0d %0d, expected %0d %0d %0d", where, header_clears, length_clears, reset_seen_clears, header_expected, length_expected, reset_seen_expected);
      errors++;
    end
  endtask

  task automatic randomize_status();
    status_busy = 1'($urandom);
    status_header_error = 1'($urandom);
    status_brick_length_error = 1'($urandom);
    status_core_reset_seen = 1'($urandom);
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

  // STATUS writes and the clear pulses that each must give
  logic [31:0] clear_writes [8][3] = '{
    '{32'h0000_0100, 32'hF, 32'b001},
    '{32'h0000_0200, 32'hF, 32'b010},
    '{32'h0000_0400, 32'hF, 32'b100},
    '{32'hFFFF_FFFF, 32'hF, 32'b111},
    '{32'hFFFF_FFFF, 32'hD, 32'b000},
    '{32'hFFFF_F8FB, 32'hF, 32'b000},
    '{32'h0000_0500, 32'h2, 32'b101},
    '{32'h0000_0000, 32'hF, 32'b000}
  };

  task automatic check_write_one_to_clear();
    int previous_count [3];
    foreach (clear_writes[index]) begin
      previous_count = '{header_clears, length_clears, reset_seen_clears};
      write_register(OFFSET_STATUS + 12'(index % 4), clear_writes[index][0], clear_writes[index][1][3:0], 0, 0);
      tick();
      if (header_clears - previous_count[0] != int'(clear_writes[index][2][0]) || length_clears - previous_count[1] != int'(clear_writes[index][2][1]) || reset_seen_clears - previous_count[2] != int'(clear_writes[index][2][2])) begin
        $display("ERROR STATUS write %h strobe %h: clear pulses %0d %0d %0d", clear_writes[index][0], clear_writes[index][1], header_clears - previous_count[0], length_clears - previous_count[1], reset_seen_clears - previous_count[2]);
        errors++;
      end
    end
    write_simple(OFFSET_CTRL, 32'hFFFF_0700);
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
