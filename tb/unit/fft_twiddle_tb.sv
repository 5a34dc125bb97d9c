// Unit testbench of fft_twiddle against the reference vectors
module fft_twiddle_tb;

  localparam string VECTOR_FILE = "tests/cases/unit/fft_twiddle.hex";
  localparam int FIELDS = 5;
  localparam int MAX_VECTORS = 1024;
  localparam int LATENCY = 2;

  logic        clk;
  logic        rst_n;
  logic        test_enable;
  logic        in_valid;
  logic [6:0]  in_exp0;
  logic [6:0]  in_exp1;
  logic        in_inverse;
  logic [31:0] out_w0;
  logic [31:0] out_w1;

  fft_twiddle u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (in_valid),
    .in_exp0     (in_exp0),
    .in_exp1     (in_exp1),
    .in_inverse  (in_inverse),
    .out_w0      (out_w0),
    .out_w1      (out_w1)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Vectors: exponent0, exponent1, inverse, w0, w1
  logic [31:0] vectors [MAX_VECTORS * FIELDS];
  int          vector_count;

  // Vector issued in each of the last eight cycles, or -1
  int issued [8];
  int cycle;
  int passed;
  int failed;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  task automatic report_failure(input string what);
    failed = failed + 1;
    if (failed <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Checker, between clock edges
  always @(negedge clk) begin
    if (cycle >= LATENCY && issued[(cycle - LATENCY) % 8] >= 0) begin : compare
      int index;
      logic [31:0] expected0;
      logic [31:0] expected1;
      index = issued[(cycle - LATENCY) % 8];
      expected0 = vectors[index * FIELDS + 3];
      expected1 = vectors[index * FIELDS + 4];
      if (out_w0 !== expected0 || out_w1 !== expected1) begin
        report_failure($sformatf("vector %0d exponents %0d %0d inverse %0d: got %08h %08h, expected %08h %08h",
                                 index, vectors[index * FIELDS], vectors[index * FIELDS + 1],
                                 vectors[index * FIELDS + 2], out_w0, out_w1, expected0, expected1));
      end else begin
        passed = passed + 1;
      end
    end
  end

  initial begin
    // An inverse word above 1 marks the end of the file's vectors.
    for (int i = 0; i < MAX_VECTORS * FIELDS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(VECTOR_FILE, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count * FIELDS + 2] <= 1) begin
      vector_count = vector_count + 1;
    end
    $display("fft_twiddle_tb: %0d vectors from %s", vector_count, VECTOR_FILE);

    for (int i = 0; i < 8; i++) begin
      issued[i] = -1;
    end
    cycle = 0;
    passed = 0;
    failed = 0;
    rst_n = 1'b0;
    test_enable = 1'b0;
    in_valid = 1'b0;
    in_exp0 = '0;
    in_exp1 = '0;
    in_inverse = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Every vector once, with bubbles that change the inputs
    for (int index = 0; index < vector_count; index++) begin
      while ($urandom_range(3) == 0) begin
        in_valid = 1'b0;
        in_exp0 = 7'($urandom());
        in_exp1 = 7'($urandom());
        in_inverse = 1'($urandom());
        issued[cycle % 8] = -1;
        @(posedge clk);
        #1;
      end
      test_enable = (index % 64) < 16;
      in_valid = 1'b1;
      in_exp0 = vectors[index * FIELDS][6:0];
      in_exp1 = vectors[index * FIELDS + 1][6:0];
      in_inverse = vectors[index * FIELDS + 2][0];
      issued[cycle % 8] = index;
      @(posedge clk);
      #1;
    end
    in_valid = 1'b0;
    repeat (LATENCY + 2) begin
      issued[cycle % 8] = -1;
      @(posedge clk);
      #1;
    end

    if (passed != vector_count) begin
      report_failure($sformatf("%0d of %0d vectors checked", passed, vector_count));
    end
    if (vector_count == 0) begin
      report_failure("no vectors read");
    end
    if (failed == 0) begin
      $display("PASS fft_twiddle_tb (%0d vectors)", passed);
    end else begin
      $fatal(1, "FAIL fft_twiddle_tb: %0d failures, %0d of %0d vectors passed", failed, passed, vector_count);
    end
    $finish;
  end

endmodule
