// Unit testbench for fft_stream_out

module fft_stream_out_tb;

  localparam int BEATS = 128;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_enable = 1'b0;
  logic         drain_start = 1'b0;
  logic         drain_busy;
  logic         drain_done;
  logic         rd_valid;
  logic [6:0]   rd_addr;
  logic [63:0]  rd_data_ram0 = 64'd0;
  logic [63:0]  rd_data_ram1 = 64'd0;
  logic         result_out_tvalid;
  logic         result_out_tready = 1'b0;
  logic [127:0] result_out_tdata;
  logic         result_out_tlast;

  fft_stream_out dut (.*);

  always #5 clk = ~clk;

  int errors = 0;

  // drain pair contents
  logic [63:0] ram0 [BEATS];
  logic [63:0] ram1 [BEATS];

  // test controls
  int   ready_percent_list [5] = '{90, 50, 20, 75, 100};
  int   ready_percent = 100;
  int   reset_cycles = 0;
  logic start_request = 1'b0;
  logic start_at_done = 1'b0;
  logic start_while_busy = 1'b0;

  // checker state
  int           cycle = 0;
  int           last_reset_release = -1;
  int           drains_done = 0;
  int           reads = 0;
  int           beats = 0;
  int           done_expected = -1;
  int           start_cycle = -1;
  int           first_beat_cycle = -1;
  int           last_beat_cycle = -1;
  logic         busy_expected = 1'b0;
  logic         read_pending = 1'b0;
  logic [6:0]   read_address = 7'd0;
  logic         previous_reset_n = 1'b0;
  logic         reset_applied = 1'b0;
  logic         previous_stall = 1'b0;
  logic [127:0] previous_data = 128'd0;
  logic         previous_last = 1'b0;
  logic         handshake;

  function automatic logic [127:0] expected_beat(input int beat);
    logic parity;
    logic [63:0] word_outer;
    logic [63:0] word_inner;
    parity = ^beat[6:0];
    word_outer = parity ? ram1[beat] : ram0[beat];
    word_inner = parity ? ram0[beat] : ram1[beat];
    return {word_outer[63:32], word_inner[63:32], word_inner[31:0], word_outer[31:0]};
  endfunction

  task automatic fill_pair();
    for (int address = 0; address < BEATS; address++) begin
      ram0[address] = {$urandom, $urandom};
      ram1[address] = {$urandom, $urandom};
    end
  endtask

  // checks on the settled values of each cycle
  task automatic check_cycle();
    logic start;
    handshake = result_out_tvalid && result_out_tready;
    start = drain_start && !busy_expected && rst_n;

    if (reset_applied && (^{result_out_tvalid, result_out_tlast, rd_valid, rd_addr, drain_busy, drain_done}) === 1'bx) begin
      $display("ERROR %0d: unknown control output after reset", cycle);
      errors++;
    end
    if (!rst_n)
      reset_applied = 1'b1;

    if (!rst_n && result_out_tvalid) begin
      $display("ERROR %0d: tvalid high in reset", cycle);
      errors++;
    end

    if (!previous_reset_n) begin
      if (rd_valid || drain_done || drain_busy) begin
        $display("ERROR %0d: read, busy or done after a reset cycle", cycle);
        errors++;
      end
    end else begin
      if (previous_stall && rst_n && (!result_out_tvalid || result_out_tdata !== previous_data || result_out_tlast !== previous_last)) begin
        $display("ERROR %0d: output changed while stalled", cycle);
        errors++;
      end
      if (drain_done !== (done_expected == cycle)) begin
        $display("ERROR %0d: drain_done %b", cycle, drain_done);
        errors++;
      end
      if (drain_busy !== busy_expected) begin
        $display("ERROR %0d: drain_busy %b", cycle, drain_busy);
        errors++;
      end
      if (rd_valid) begin
        if (!busy_expected || reads >= BEATS || rd_addr !== 7'(reads)) begin
          $display("ERROR %0d: read %0d at address %0d", cycle, reads, rd_addr);
          errors++;
        end
        reads++;
      end
      if (handshake) begin
        if (!busy_expected || beats >= BEATS) begin
          $display("ERROR %0d: beat outside a drain", cycle);
          errors++;
        end else if (result_out_tdata !== expected_beat(beats) || result_out_tlast !== (beats == BEATS - 1)) begin
          $display("ERROR %0d: beat %0d data %h last %b", cycle, beats, result_out_tdata, result_out_tlast);
          errors++;
        end
        if (beats == 0)
          first_beat_cycle = cycle;
        beats++;
        if (beats == BEATS) begin
          last_beat_cycle = cycle;
          done_expected = cycle + 1;
          busy_expected = 1'b0;
          drains_done++;
        end
      end
    end

    if (start) begin
      busy_expected = 1'b1;
      reads = 0;
      beats = 0;
      start_cycle = cycle;
    end

    read_pending = rd_valid;
    read_address = rd_addr;
    previous_stall = result_out_tvalid && !result_out_tready;
    previous_data = result_out_tdata;
    previous_last = result_out_tlast;
    previous_reset_n = rst_n;
    if (!rst_n) begin
      busy_expected = 1'b0;
      done_expected = -1;
      previous_stall = 1'b0;
    end
  endtask

  // inputs for the next cycle
  task automatic drive_cycle();
    cycle++;

    if (reset_cycles > 0) begin
      rst_n = 1'b0;
      reset_cycles--;
    end else begin
      if (!rst_n)
        last_reset_release = cycle;
      rst_n = 1'b1;
    end

    // macro read port
    // Outside the cycle after a read the data are random, so that a capture in the wrong cycle
    // shows up as a data error.
    if (read_pending) begin
      rd_data_ram0 = ram0[read_address];
      rd_data_ram1 = ram1[read_address];
    end else begin
      rd_data_ram0 = {$urandom, $urandom};
      rd_data_ram1 = {$urandom, $urandom};
    end

    result_out_tready = ($urandom_range(99) < ready_percent);

    drain_start = 1'b0;
    if (rst_n && (start_request || (start_at_done && done_expected == cycle))) begin
      drain_start = 1'b1;
      start_request = 1'b0;
      fill_pair();
    end else if (start_while_busy && busy_expected && $urandom_range(15) == 0) begin
      drain_start = 1'b1;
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

  task automatic start_drain();
    @(posedge clk);
    start_request = 1'b1;
  endtask

  task automatic wait_drains(input int count);
    int start;
    start = drains_done;
    while (drains_done < start + count)
      @(posedge clk);
  endtask

  task automatic wait_beats(input int count);
    while (beats < count)
      @(posedge clk);
  endtask

  task automatic reset_for(input int length);
    @(posedge clk);
    reset_cycles = length;
    while (reset_cycles > 0 || !rst_n)
      @(posedge clk);
  endtask

  initial begin
    reset_cycles = 3;
    repeat (6) @(posedge clk);

    // full rate
    start_drain();
    wait_drains(1);
    if (last_beat_cycle - first_beat_cycle != BEATS - 1 || last_beat_cycle - start_cycle > BEATS + 6) begin
      $display("ERROR drain took %0d cycles, beats over %0d", last_beat_cycle - start_cycle, last_beat_cycle - first_beat_cycle + 1);
      errors++;
    end

    // back-pressure, drains back to back, drain_start ignored while busy
    start_at_done = 1'b1;
    start_while_busy = 1'b1;
    start_drain();
    foreach (ready_percent_list[index]) begin
      ready_percent = ready_percent_list[index];
      wait_drains(1);
    end
    @(posedge clk);
    start_at_done = 1'b0;
    start_while_busy = 1'b0;
    wait_drains(1);

    // reset in the middle of a drain, then a drain in the first cycle after it
    ready_percent = 60;
    start_drain();
    wait_beats(40);
    @(posedge clk);
    reset_cycles = 3;
    start_request = 1'b1;
    wait_drains(1);
    if (start_cycle != last_reset_release) begin
      $display("ERROR drain after reset started at %0d, reset released at %0d", start_cycle, last_reset_release);
      errors++;
    end

    // one-cycle reset with the queue full
    ready_percent = 0;
    start_drain();
    repeat (20) @(posedge clk);
    if (dut.queue_count !== 3'd4 || !result_out_tvalid) begin
      $display("ERROR queue not full before the reset");
      errors++;
    end
    reset_cycles = 1;
    start_request = 1'b1;
    ready_percent = 30;
    wait_drains(1);
    ready_percent = 100;
    start_drain();
    wait_drains(1);

    repeat (10) @(posedge clk);
    if (errors == 0)
      $display("PASS fft_stream_out_tb (%0d drains)", drains_done);
    else
      $fatal(1, "FAIL fft_stream_out_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "FAIL fft_stream_out_tb: timeout");
  end

endmodule
