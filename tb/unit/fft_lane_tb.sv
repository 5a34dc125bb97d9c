// Unit testbench of fft_lane against the reference vectors
module fft_lane_tb;

  localparam string VECTOR_FILE = "tests/cases/unit/fft_lane.hex";
  localparam int FIELDS = 6;
  localparam int MAX_VECTORS = 4096;
  localparam int LATENCY = 6;

  logic        clk;
  logic        rst_n;
  logic        test_enable;
  logic        in_valid;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_w;
  logic        in_scale;
  logic        out_valid;
  logic [31:0] out_a;
  logic [31:0] out_b;

  fft_lane u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (in_valid),
    .in_a        (in_a),
    .in_b        (in_b),
    .in_w        (in_w),
    .in_scale    (in_scale),
    .out_valid   (out_valid),
    .out_a       (out_a),
    .out_b       (out_b)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Vectors: a, b, w, scale, out_a, out_b
  logic [31:0] vectors [MAX_VECTORS * FIELDS];
  int          vector_count;

  // In-flight butterflies, oldest at head
  int flight_index [MAX_VECTORS * 2];
  int flight_cycle [MAX_VECTORS * 2];
  int head;
  int tail;
  int cycle;
  int passed;
  int failed;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  task automatic send(input int index);
    in_valid = 1'b1;
    in_a = vectors[index * FIELDS];
    in_b = vectors[index * FIELDS + 1];
    in_w = vectors[index * FIELDS + 2];
    in_scale = vectors[index * FIELDS + 3][0];
    flight_index[tail] = index;
    flight_cycle[tail] = cycle;
    tail = tail + 1;
  endtask

  task automatic idle();
    in_valid = 1'b0;
    in_a = $urandom();
    in_b = $urandom();
    in_w = $urandom();
    in_scale = 1'($urandom());
  endtask

  task automatic report_failure(input string what);
    failed = failed + 1;
    if (failed <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Checker, between clock edges
  always @(negedge clk) begin
    if (!rst_n) begin
      if (out_valid) begin
        report_failure("out_valid during reset");
      end
      head = tail;
    end else if (out_valid) begin
      if (head == tail) begin
        report_failure("out_valid with no butterfly in flight");
      end else begin : compare
        int index;
        logic [31:0] expected_a;
        logic [31:0] expected_b;
        index = flight_index[head];
        expected_a = vectors[index * FIELDS + 4];
        expected_b = vectors[index * FIELDS + 5];
        if (cycle - flight_cycle[head] != LATENCY) begin
          report_failure($sformatf("vector %0d came out after %0d cycles", index, cycle - flight_cycle[head]));
        end else if (out_a !== expected_a || out_b !== expected_b) begin
          report_failure($sformatf("vector %0d a=%08h b=%08h w=%08h scale=%0d: got %08h %08h, expected %08h %08h",
                                   index, vectors[index * FIELDS], vectors[index * FIELDS + 1],
                                   vectors[index * FIELDS + 2], vectors[index * FIELDS + 3],
                                   out_a, out_b, expected_a, expected_b));
        end else begin
          passed = passed + 1;
        end
        head = head + 1;
      end
    end
  end

  initial begin
    // A scale word above 1 marks the end of the file's vectors.
    for (int i = 0; i < MAX_VECTORS * FIELDS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(VECTOR_FILE, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count * FIELDS + 3] <= 1) begin
      vector_count = vector_count + 1;
    end
    $display("fft_lane_tb: %0d vectors from %s", vector_count, VECTOR_FILE);

    head = 0;
    tail = 0;
    cycle = 0;
    passed = 0;
    failed = 0;
    rst_n = 1'b0;
    test_enable = 1'b0;
    idle();
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Every vector once, with bubbles, and the gates held open for the middle third
    for (int index = 0; index < vector_count; index++) begin
      while ($urandom_range(3) == 0) begin
        idle();
        @(posedge clk);
        #1;
      end
      test_enable = (index >= vector_count / 3) && (index < 2 * vector_count / 3);
      send(index);
      @(posedge clk);
      #1;
    end
    idle();
    test_enable = 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    #1;
    if (head != tail) begin
      report_failure($sformatf("%0d butterflies never came out", tail - head));
    end

    // Reset with three butterflies in flight, then a butterfly in the first cycle after it
    for (int index = 0; index < 3; index++) begin
      send(index);
      @(posedge clk);
      #1;
    end
    idle();
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    send(vector_count - 1);
    @(posedge clk);
    #1;
    idle();
    repeat (LATENCY + 2) @(posedge clk);
    #1;
    if (head != tail) begin
      report_failure("butterfly after reset never came out");
    end

    if (vector_count == 0) begin
      report_failure("no vectors read");
    end
    if (failed == 0) begin
      $display("PASS fft_lane_tb (%0d butterflies)", passed);
    end else begin
      $fatal(1, "FAIL fft_lane_tb: %0d of %0d butterflies failed", failed, passed + failed);
    end
    $finish;
  end

endmodule
