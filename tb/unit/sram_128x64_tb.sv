// Unit testbench of sram_128x64 with the macro model; +collide makes the wrapper's assertion fire
module sram_128x64_tb;

  logic        clk;
  logic        rd_en;
  logic [6:0]  rd_addr;
  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;
  logic [63:0] rd_data;

  sram_128x64 u_dut (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_data (rd_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  logic [63:0] shadow [128];
  logic [63:0] last_read;
  logic        read_pending;
  int          passed;
  int          failed;

  task automatic check(input logic [63:0] expected, input string what);
    if (rd_data !== expected) begin
      failed = failed + 1;
      if (failed <= 20) begin
        $display("FAIL %s: got %016h, expected %016h", what, rd_data, expected);
      end
    end else begin
      passed = passed + 1;
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    rd_en = 1'b0;
    wr_en = 1'b0;
    rd_addr = '0;
    wr_addr = '0;
    wr_data = '0;
    read_pending = 1'b0;
    @(posedge clk);
    #1;

    // Fill every word
    for (int address = 0; address < 128; address++) begin
      wr_en = 1'b1;
      wr_addr = 7'(address);
      wr_data = {$urandom(), $urandom()};
      shadow[address] = wr_data;
      @(posedge clk);
      #1;
    end
    wr_en = 1'b0;

    // Random reads, writes and idle cycles, one access a cycle
    for (int step = 0; step < 2000; step++) begin
      int kind;
      kind = $urandom_range(2);
      rd_en = kind == 0;
      wr_en = kind == 1;
      rd_addr = 7'($urandom());
      wr_addr = 7'($urandom());
      wr_data = {$urandom(), $urandom()};
      if (wr_en) begin
        shadow[wr_addr] = wr_data;
      end
      if (rd_en) begin
        last_read = shadow[rd_addr];
      end
      @(posedge clk);
      #1;
      if (rd_en || read_pending) begin
        check(last_read, "read data");
        read_pending = 1'b1;
      end
    end
    rd_en = 1'b0;
    wr_en = 1'b0;

    if ($test$plusargs("collide")) begin
      rd_en = 1'b1;
      wr_en = 1'b1;
      @(posedge clk);
      #1;
      rd_en = 1'b0;
      wr_en = 1'b0;
      @(posedge clk);
      #1;
    end

    if (passed == 0) begin
      failed = failed + 1;
    end
    if (failed == 0) begin
      $display("PASS sram_128x64_tb (%0d reads)", passed);
    end else begin
      $fatal(1, "FAIL sram_128x64_tb: %0d of %0d reads failed", failed, passed + failed);
    end
    $finish;
  end

endmodule
