// Unit testbench for fft_stream_in

module fft_stream_in_tb;

  localparam int BRICKS = 14;
  localparam int BEATS = 128;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_enable = 1'b0;
  logic         brick_in_tvalid = 1'b0;
  logic         brick_in_tready;
  logic [127:0] brick_in_tdata = 128'd0;
  logic         brick_in_tlast = 1'b0;
  logic         load_allow = 1'b0;
  logic         wr_valid;
  logic [6:0]   wr_addr;
  logic [63:0]  wr_data_ram0;
  logic [63:0]  wr_data_ram1;
  logic         load_done;
  logic         length_error;

  fft_stream_in dut (.*);

  always #5 clk = ~clk;

  int errors = 0;

  // source bricks
  logic [127:0] source_data [BRICKS * BEATS];
  logic         source_last [BRICKS * BEATS];
  int           source_index = 0;
  int           source_limit = 0;
  int           valid_percent = 100;
  logic         hold_valid_in_reset = 1'b0;

  // core model
  // allow_mode 0: the next pair is free at once, 1: it is busy for a while after each brick,
  // 2: load_allow also drops at random inside a brick. The core moves load_allow and its load
  // pair to the next brick core_latency cycles after load_done, and a write must go to the brick
  // that the core was loading in the cycle before it, when load_allow let it through.
  int   allow_mode = 0;
  int   core_latency = 1;
  int   core_brick = 0;
  int   switch_cycle = -1;
  int   busy_until = 0;
  logic allow_in_reset = 1'b0;
  int   reset_cycles = 0;

  // checker state
  int   cycle = 0;
  int   write_brick = 0;
  int   write_beat = 0;
  int   bricks_loaded = 0;
  int   load_done_expected = 0;
  int   length_errors = 0;
  int   length_errors_expected = 0;
  int   first_accept [BRICKS];
  int   last_accept [BRICKS];
  int   accepted = 0;
  logic previous_allow = 1'b0;
  int   previous_core_brick = 0;
  logic previous_reset_n = 1'b0;
  logic reset_applied = 1'b0;
  logic handshake;

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin
    for (int brick = 0; brick < BRICKS; brick++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        source_data[brick * BEATS + beat] = random_beat();
        source_last[brick * BEATS + beat] = (beat == BEATS - 1);
      end
    end
    // tlast early and missing, and tlast on every beat at the end
    source_last[6 * BEATS + 50] = 1'b1;
    source_last[6 * BEATS + 127] = 1'b0;
    for (int beat = 120; beat < BEATS; beat++)
      source_last[7 * BEATS + beat] = 1'b1;
  end

  // checks on the settled values of each cycle
  task automatic check_cycle();
    int index;
    logic [63:0] word_outer;
    logic [63:0] word_inner;
    logic [127:0] beat_data;
    logic parity;

    handshake = brick_in_tvalid && brick_in_tready;

    if (reset_applied && (^{brick_in_tready, wr_valid, wr_addr, load_done, length_error}) === 1'bx) begin
      $display("ERROR %0d: unknown control output after reset", cycle);
      errors++;
    end
    if (!rst_n)
      reset_applied = 1'b1;

    if (!rst_n && brick_in_tready) begin
      $display("ERROR %0d: tready high in reset", cycle);
      errors++;
    end
    if (brick_in_tready && !previous_allow) begin
      $display("ERROR %0d: tready high after a cycle without load_allow", cycle);
      errors++;
    end

    if (!previous_reset_n) begin
      if (wr_valid || load_done || length_error) begin
        $display("ERROR %0d: output pulse after a reset cycle", cycle);
        errors++;
      end
    end else begin
      if (load_done !== (load_done_expected == cycle)) begin
        $display("ERROR %0d: load_done %b", cycle, load_done);
        errors++;
      end
      if (wr_valid) begin
        index = write_brick * BEATS + write_beat;
        beat_data = source_data[index];
        parity = ^write_beat[6:0];
        word_outer = {beat_data[127:96], beat_data[31:0]};
        word_inner = {beat_data[95:64], beat_data[63:32]};
        if (!previous_allow) begin
          $display("ERROR %0d: write without load_allow", cycle);
          errors++;
        end
        if (previous_core_brick != write_brick) begin
          $display("ERROR %0d: brick %0d written while the core loads brick %0d", cycle, write_brick, previous_core_brick);
          errors++;
        end
        if (wr_addr !== 7'(write_beat)) begin
          $display("ERROR %0d: write address %0d, expected %0d", cycle, wr_addr, write_beat);
          errors++;
        end
        if (wr_data_ram0 !== (parity ? word_inner : word_outer) || wr_data_ram1 !== (parity ? word_outer : word_inner)) begin
          $display("ERROR %0d: brick %0d beat %0d data %h %h", cycle, write_brick, write_beat, wr_data_ram1, wr_data_ram0);
          errors++;
        end
        if (length_error !== (source_last[index] != (write_beat == BEATS - 1))) begin
          $display("ERROR %0d: length_error %b on beat %0d", cycle, length_error, write_beat);
          errors++;
        end
        length_errors_expected += int'(source_last[index] != (write_beat == BEATS - 1));
        write_beat++;
        if (write_beat == BEATS) begin
          write_beat = 0;
          write_brick++;
          load_done_expected = cycle + 1;
        end
      end else if (length_error) begin
        $display("ERROR %0d: length_error without a write", cycle);
        errors++;
      end
      length_errors += int'(length_error);
    end

    if (load_done && previous_reset_n) begin
      bricks_loaded++;
      switch_cycle = cycle + core_latency;
      if (allow_mode != 0)
        busy_until = cycle + core_latency + $urandom_range(1, 40);
    end

    if (handshake) begin
      if (brick_in_tdata !== source_data[source_index] || brick_in_tlast !== source_last[source_index]) begin
        $display("ERROR %0d: source out of step", cycle);
        errors++;
      end
      source_index++;
      accepted++;
      if (source_index % BEATS == 1)
        first_accept[source_index / BEATS] = cycle;
      if (source_index % BEATS == 0)
        last_accept[source_index / BEATS - 1] = cycle;
    end
    // A reset drops the brick in progress, and the source goes on with the next one.
    if (!rst_n) begin
      write_beat = 0;
      load_done_expected = -1;
      switch_cycle = -1;
      busy_until = 0;
      if (source_index % BEATS != 0)
        source_index = (source_index / BEATS + 1) * BEATS;
      write_brick = source_index / BEATS;
      core_brick = write_brick;
    end

    previous_allow = load_allow;
    previous_core_brick = core_brick;
    previous_reset_n = rst_n;
  endtask

  // inputs for the next cycle
  task automatic drive_cycle();
    cycle++;

    if (reset_cycles > 0) begin
      rst_n = 1'b0;
      reset_cycles--;
    end else begin
      rst_n = 1'b1;
    end

    if (switch_cycle == cycle)
      core_brick++;

    if (!rst_n)
      load_allow = allow_in_reset;
    else if (switch_cycle >= cycle && allow_mode != 0)
      load_allow = 1'b0;
    else if (cycle < busy_until)
      load_allow = 1'b0;
    else if (allow_mode == 2)
      load_allow = ($urandom_range(99) >= 30);
    else
      load_allow = 1'b1;

    if (!rst_n && !hold_valid_in_reset) begin
      brick_in_tvalid = 1'b0;
    end else if (!brick_in_tvalid || handshake || !rst_n) begin
      if (source_index < source_limit && ($urandom_range(99) < valid_percent || !rst_n)) begin
        brick_in_tvalid = 1'b1;
        brick_in_tdata = source_data[source_index];
        brick_in_tlast = source_last[source_index];
      end else begin
        brick_in_tvalid = 1'b0;
        brick_in_tdata = random_beat();
        brick_in_tlast = 1'($urandom);
      end
    end
  endtask

  initial begin
    forever begin
      @(negedge clk);
      check_cycle();
      @(posedge clk);
      #1;
      drive_cycle();
    end
  end

  task automatic wait_bricks(input int count);
    int start;
    start = bricks_loaded;
    while (bricks_loaded < start + count)
      @(posedge clk);
  endtask

  task automatic wait_beat(input int beat);
    while (write_beat != beat)
      @(posedge clk);
  endtask

  task automatic reset_for(input int length);
    @(posedge clk);
    reset_cycles = length;
    while (reset_cycles > 0 || !rst_n)
      @(posedge clk);
  endtask

  initial begin
    // full rate from reset
    reset_cycles = 3;
    source_limit = 3 * BEATS;
    wait_bricks(3);
    for (int brick = 0; brick < 3; brick++) begin
      if (last_accept[brick] - first_accept[brick] > ((brick == 0) ? BEATS - 1 : BEATS + 3)) begin
        $display("ERROR brick %0d accepted over %0d cycles", brick, last_accept[brick] - first_accept[brick] + 1);
        errors++;
      end
    end

    // slow source, core answering load_done after two cycles
    core_latency = 2;
    valid_percent = 70;
    source_limit = 5 * BEATS;
    wait_bricks(2);

    // busy pair after each brick
    allow_mode = 1;
    valid_percent = 95;
    source_limit = 6 * BEATS;
    wait_bricks(1);

    // load_allow dropping inside a brick, bad tlast
    allow_mode = 2;
    valid_percent = 60;
    source_limit = 8 * BEATS;
    wait_bricks(2);
    if (length_errors != 9) begin
      $display("ERROR %0d length errors, expected 9", length_errors);
      errors++;
    end

    // reset in the middle of a brick, with tvalid and load_allow held high through it
    allow_mode = 0;
    valid_percent = 100;
    source_limit = 11 * BEATS;
    hold_valid_in_reset = 1'b1;
    allow_in_reset = 1'b1;
    wait_beat(60);
    reset_for(3);
    wait_bricks(1);

    // one-cycle reset while the skid buffer is full
    allow_mode = 2;
    source_limit = 12 * BEATS;
    hold_valid_in_reset = 1'b0;
    allow_in_reset = 1'b0;
    wait_beat(30);
    @(posedge clk);
    busy_until = cycle + 10;
    repeat (5) @(posedge clk);
    if (dut.entry_valid !== 1'b1 || dut.queue_count !== 2'd2) begin
      $display("ERROR skid buffer not full before the reset");
      errors++;
    end
    reset_for(1);
    wait_bricks(1);

    // the rest with random traffic
    source_limit = BRICKS * BEATS;
    valid_percent = 80;
    wait_bricks(2);
    repeat (20) @(posedge clk);

    if (write_brick != BRICKS || write_beat != 0 || source_index != BRICKS * BEATS) begin
      $display("ERROR ended at brick %0d beat %0d, source %0d", write_brick, write_beat, source_index);
      errors++;
    end
    if (length_errors != length_errors_expected) begin
      $display("ERROR %0d length errors, expected %0d", length_errors, length_errors_expected);
      errors++;
    end
    if (errors == 0)
      $display("PASS fft_stream_in_tb (%0d bricks loaded, %0d beats accepted)", bricks_loaded, accepted);
    else
      $fatal(1, "FAIL fft_stream_in_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "FAIL fft_stream_in_tb: timeout");
  end

endmodule
