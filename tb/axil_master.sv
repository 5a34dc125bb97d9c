// AXI4-Lite master on cfg_clk
module axil_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  int errors = 0;
  bit checking = 0;
  int response_delay_min = 0;
  int response_delay_max = 0;

  logic       last_bvalid = 0;
  logic       last_bready = 0;
  logic [1:0] last_bresp = 0;
  logic       last_rvalid = 0;
  logic       last_rready = 0;
  logic [31:0] last_rdata = 0;
  logic [1:0] last_rresp = 0;
  logic       last_rst_n = 0;

  initial begin
    awvalid = 0;
    awaddr = 0;
    awprot = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    arprot = 0;
    rready = 0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL %0.3f ns axil: %s", $realtime, message);
    end
  endtask

  // A response held back by bready or rready must stay valid and unchanged
  always @(posedge clk) begin
    if (checking && rst_n && last_rst_n) begin
      if (last_bvalid && !last_bready) begin
        if (!bvalid || bresp !== last_bresp) begin
          fail("bvalid or bresp changed before bready");
        end
      end
      if (last_rvalid && !last_rready) begin
        if (!rvalid || rdata !== last_rdata || rresp !== last_rresp) begin
          fail("rvalid, rdata or rresp changed before rready");
        end
      end
    end
    last_bvalid <= bvalid;
    last_bready <= bready;
    last_bresp <= bresp;
    last_rvalid <= rvalid;
    last_rready <= rready;
    last_rdata <= rdata;
    last_rresp <= rresp;
    last_rst_n <= rst_n;
  end

  // Handshakes seen at the last edge
  logic aw_taken = 0;
  logic w_taken = 0;
  logic b_taken = 0;
  logic ar_taken = 0;
  logic r_taken = 0;
  logic [1:0] b_response = 0;
  logic [1:0] r_response = 0;
  logic [31:0] r_data = 0;
  bit aborted = 0;
  bit aw_pending = 0;
  bit w_pending = 0;
  bit ar_pending = 0;

  always @(posedge clk) begin
    aw_taken <= awvalid && awready === 1'b1;
    w_taken <= wvalid && wready === 1'b1;
    b_taken <= bready && bvalid === 1'b1;
    ar_taken <= arvalid && arready === 1'b1;
    r_taken <= rready && rvalid === 1'b1;
    b_response <= bresp;
    r_response <= rresp;
    r_data <= rdata;
    if (checking && rst_n && bvalid === 1'b1 && !(awvalid || aw_pending || wvalid || w_pending || bready)) begin
      fail("bvalid with no write outstanding");
    end
    if (checking && rst_n && rvalid === 1'b1 && !(arvalid || ar_pending || rready)) begin
      fail("rvalid with no read outstanding");
    end
  end

  // Requests are driven a little after the rising edge, so that they never race the edge
  task automatic tick();
    @(posedge clk);
    #100ps;
  endtask

  // Request to the process below, which runs one access at a time
  int request_count = 0;
  int done_count = 0;
  bit request_write = 0;
  bit request_read = 0;
  logic [11:0] request_write_address = 0;
  logic [31:0] request_write_data = 0;
  logic [11:0] request_read_address = 0;
  logic [3:0] request_strobe = 4'hf;
  int request_address_delay = 0;
  int request_data_delay = 0;
  logic [31:0] result_read_data = 0;
  logic [1:0] result_write_response = 0;
  logic [1:0] result_read_response = 0;

  // One write, one read or both, started in the current cycle. The write address and data
  // can be delayed by some cycles to check that the slave takes them apart. A reset drops
  // the request, as a master in the same reset would.
  initial begin
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int count;
    int b_wait;
    int r_wait;

    forever begin
      wait (request_count != done_count);
      aw_done = !request_write;
      w_done = !request_write;
      b_done = !request_write;
      ar_done = !request_read;
      r_done = !request_read;
      aw_pending = request_write;
      w_pending = request_write;
      ar_pending = request_read;
      count = 0;
      aborted = 0;
      b_wait = $urandom_range(response_delay_max, response_delay_min);
      r_wait = $urandom_range(response_delay_max, response_delay_min);
      result_read_data = 0;
      result_write_response = 2'b11;
      result_read_response = 2'b11;
      awaddr = request_write_address;
      wdata = request_write_data;
      wstrb = request_strobe;
      if (request_read) begin
        araddr = request_read_address;
      end

      // A write alone leaves the read channels to overlapping_read
      while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
        awvalid = !aw_done && count >= request_address_delay;
        wvalid = !w_done && count >= request_data_delay;
        bready = !b_done && b_wait == 0;
        if (request_read) begin
          arvalid = !ar_done;
          rready = !r_done && r_wait == 0;
        end
        tick();
        if (!rst_n) begin
          aborted = 1;
          break;
        end
        if (b_taken && !(aw_done && w_done)) begin
          fail("write response before both write address and data were taken");
        end
        if (r_taken && !ar_done) begin
          fail("read data before the read address was taken");
        end
        if (aw_taken) begin
          aw_done = 1;
        end
        if (w_taken) begin
          w_done = 1;
        end
        if (b_taken) begin
          b_done = 1;
          result_write_response = b_response;
        end
        else if (bvalid === 1'b1 && b_wait > 0) begin
          b_wait--;
        end
        if (ar_taken) begin
          ar_done = 1;
        end
        if (r_taken) begin
          r_done = 1;
          result_read_data = r_data;
          result_read_response = r_response;
        end
        else if (rvalid === 1'b1 && r_wait > 0) begin
          r_wait--;
        end
        count++;
        if (count > 200) begin
          fail($sformatf("access to %03h or %03h not finished after 200 cycles", request_write_address,
                         request_read_address));
          break;
        end
      end

      awvalid = 0;
      wvalid = 0;
      bready = 0;
      if (request_read) begin
        arvalid = 0;
        rready = 0;
      end
      aw_pending = 0;
      w_pending = 0;
      ar_pending = 0;
      done_count++;
    end
  end

  task automatic access(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                        input int address_delay, input int data_delay,
                        input bit do_read, input logic [11:0] read_address,
                        output logic [31:0] read_data, output logic [1:0] write_response,
                        output logic [1:0] read_response);
    request_write = do_write;
    request_read = do_read;
    request_write_address = write_address;
    request_write_data = write_data;
    request_read_address = read_address;
    request_address_delay = address_delay;
    request_data_delay = data_delay;
    request_count++;
    wait (done_count == request_count);
    read_data = result_read_data;
    write_response = result_write_response;
    read_response = result_read_response;
  endtask

  // A read on the read channels alone, so that it can be accepted while a write of the process above is open.
  // It holds rready high, and a reset drops it with data 0.
  task automatic overlapping_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    int count;

    data = 0;
    done = 0;
    count = 0;
    araddr = address;
    arvalid = 1;
    rready = 1;
    while (!done) begin
      tick();
      if (!rst_n) begin
        break;
      end
      if (ar_taken) begin
        arvalid = 0;
      end
      if (r_taken) begin
        done = 1;
        data = r_data;
      end
      count++;
      if (count > 200) begin
        fail($sformatf("overlapping read of %03h not finished after 200 cycles", address));
        break;
      end
    end
    arvalid = 0;
    rready = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    logic [1:0] response;
    logic [1:0] unused_response;
    access(1, address, data, 0, 0, 0, 12'h000, unused_data, response, unused_response);
    if (!aborted && response !== 2'b00) begin
      fail($sformatf("write of %08h to %03h answered %0d, expected OKAY", data, address, response));
    end
  endtask

  // A write with only some byte strobes set
  task automatic write_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    request_strobe = strobe;
    write(address, data);
    request_strobe = 4'hf;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] unused_response;
    logic [1:0] response;
    access(0, 12'h000, 32'h0, 0, 0, 1, address, data, unused_response, response);
    if (!aborted && response !== 2'b00) begin
      fail($sformatf("read of %03h answered %0d, expected OKAY", address, response));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read(address, data);
    if (!aborted && (data & mask) !== (expected & mask)) begin
      fail($sformatf("register %03h read %08h, expected %08h (mask %08h)", address, data, expected, mask));
    end
  endtask

endmodule
