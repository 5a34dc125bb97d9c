// Unit testbench of fft_exch_tx
module fft_exch_tx_tb;

  localparam int CHANNELS = 12;
  localparam int DEPTH = 16;
  localparam int LOG_SIZE = 64;
  localparam int CREDIT_LIMIT = 28;
  localparam int CREDIT_MAX = 31;

  logic         clk;
  logic         rst_n;
  logic         test_enable;
  logic         asm_valid;
  logic [3:0]   asm_point_valid;
  logic [127:0] asm_data;
  logic         asm_last;
  logic [7:0]   asm_head;
  logic [4:0]   free_slots;
  logic         exch_out_valid;
  logic [7:0]   exch_out_head;
  logic [127:0] exch_out_data;
  logic [11:0]  exch_out_credit;
  logic         credit_overflow;

  fft_exch_tx u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .asm_valid       (asm_valid),
    .asm_point_valid (asm_point_valid),
    .asm_data        (asm_data),
    .asm_last        (asm_last),
    .asm_head        (asm_head),
    .free_slots      (free_slots),
    .exch_out_valid  (exch_out_valid),
    .exch_out_head   (exch_out_head),
    .exch_out_data   (exch_out_data),
    .exch_out_credit (exch_out_credit),
    .credit_overflow (credit_overflow)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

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

  // Reference state since the last reset
  // A flit whose last points arrive in cycle a can leave in cycle a + 3, and a credit pulse in
  // cycle b can pay for a flit in cycle b + 3. The head flit leaves in the first cycle that both allow.
  // A pulse in cycle b on a channel that holds 31 credits after the flits up to and including b is not
  // counted, and raises credit_overflow in cycle b + 2.
  logic [7:0]   flit_head [LOG_SIZE];
  logic [127:0] flit_data [LOG_SIZE];
  int           flit_cycle [LOG_SIZE];
  int           flit_count;
  int           flit_sent;
  int           flit_pushed;
  int           credit_total [CHANNELS];
  int           credit_ring [4][CHANNELS];
  int           sent_on [CHANNELS];
  logic         overflow_ring [4];
  int           overflow_count;
  int           overflow_with_flit;
  logic [CHANNELS-1:0] overflow_last;
  logic [127:0] driven_flit;

  task automatic clear_reference();
    flit_count = 0;
    flit_sent = 0;
    flit_pushed = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      credit_total[channel] = 0;
      sent_on[channel] = 0;
      for (int slot = 0; slot < 4; slot++) begin
        credit_ring[slot][channel] = 0;
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      overflow_ring[slot] = 1'b0;
    end
    overflow_last = '0;
  endtask

  // Checker, between clock edges
  always @(negedge clk) begin : check
    int   index;
    int   channel;
    logic due;
    logic expect_valid;
    int   expect_free;

    // Output flit. A flit due in the cycle in which the reset asserts has left the FIFO, but its
    // valid is forced low.
    due = 1'b0;
    channel = 0;
    if (flit_sent < flit_count) begin
      index = flit_sent % LOG_SIZE;
      channel = int'(flit_head[index][3:0]);
      due = flit_cycle[index] <= cycle - 3 && credit_ring[(cycle + 1) % 4][channel] > sent_on[channel];
    end
    expect_valid = due && rst_n === 1'b1;
    if (exch_out_valid !== expect_valid) begin
      report_failure($sformatf("exch_out_valid %b, expected %b (flit %0d)", exch_out_valid, expect_valid, flit_sent));
    end else if (expect_valid) begin
      if (exch_out_head !== flit_head[index] || exch_out_data !== flit_data[index]) begin
        report_failure($sformatf("flit %0d: head %02h data %032h, expected %02h %032h", flit_sent,
                                 exch_out_head, exch_out_data, flit_head[index], flit_data[index]));
      end else begin
        passed = passed + 1;
      end
    end
    if (due && exch_out_valid === expect_valid) begin
      sent_on[channel] = sent_on[channel] + 1;
      flit_sent = flit_sent + 1;
      if (overflow_last[channel]) begin
        overflow_with_flit = overflow_with_flit + 1;
      end
    end

    // Overflow event
    if (credit_overflow !== overflow_ring[cycle % 4]) begin
      report_failure($sformatf("credit_overflow %b, expected %b", credit_overflow, overflow_ring[cycle % 4]));
    end
    overflow_ring[cycle % 4] = 1'b0;
    overflow_last = '0;

    // Free slots
    while (flit_pushed < flit_count && flit_cycle[flit_pushed % LOG_SIZE] <= cycle - 2) begin
      flit_pushed = flit_pushed + 1;
    end
    expect_free = DEPTH - flit_pushed + flit_sent;
    if (free_slots !== 5'(expect_free)) begin
      report_failure($sformatf("free_slots %0d, expected %0d", free_slots, expect_free));
    end

    // Inputs of this cycle
    if (rst_n !== 1'b1) begin
      clear_reference();
    end else begin
      if (asm_valid && asm_last) begin
        index = flit_count % LOG_SIZE;
        flit_head[index] = asm_head;
        flit_data[index] = driven_flit;
        flit_cycle[index] = cycle;
        flit_count = flit_count + 1;
      end
      for (int credit_channel = 0; credit_channel < CHANNELS; credit_channel++) begin
        if (exch_out_credit[credit_channel] && credit_total[credit_channel] - sent_on[credit_channel] == CREDIT_MAX) begin
          overflow_last[credit_channel] = 1'b1;
        end else if (exch_out_credit[credit_channel]) begin
          credit_total[credit_channel] = credit_total[credit_channel] + 1;
        end
      end
      if (overflow_last != '0) begin
        overflow_ring[(cycle + 2) % 4] = 1'b1;
        overflow_count = overflow_count + 1;
      end
    end
    for (int credit_channel = 0; credit_channel < CHANNELS; credit_channel++) begin
      credit_ring[cycle % 4][credit_channel] = credit_total[credit_channel];
    end
  end

  // Credit source
  // In random mode each channel gets a pulse with the given chance, while the DUT holds fewer
  // than CREDIT_LIMIT of its credits. Channels 0 and 3 get none before starve_until.
  logic credit_random;
  int   credit_percent;
  int   starve_until;

  always @(posedge clk) begin
    #1;
    if (credit_random) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        exch_out_credit[channel] = $urandom_range(99) < credit_percent
                                   && credit_total[channel] - sent_on[channel] < CREDIT_LIMIT
                                   && !(cycle < starve_until && (channel == 0 || channel == 3));
      end
    end
  end

  // Drivers, each called at the start of the cycle that it drives
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic idle_inputs();
    asm_valid = 1'b0;
    asm_point_valid = 4'($urandom());
    asm_data = {$urandom(), $urandom(), $urandom(), $urandom()};
    asm_last = 1'($urandom());
    asm_head = 8'($urandom());
  endtask

  task automatic wait_for_room();
    while (flit_count - flit_sent >= DEPTH) begin
      idle_inputs();
      next_cycle();
    end
  endtask

  // Split 0: four points in one cycle. Otherwise the first cycle carries the points in split,
  // the second the rest, with gap idle cycles between them.
  task automatic send_flit(input logic [3:0] channel, input logic [3:0] split, input int gap);
    logic [127:0] data;
    logic [127:0] noise;
    logic [127:0] first_mask;

    data = {$urandom(), $urandom(), $urandom(), $urandom()};
    wait_for_room();
    if (split != 4'b0000) begin
      noise = {$urandom(), $urandom(), $urandom(), $urandom()};
      first_mask = {{32{split[3]}}, {32{split[2]}}, {32{split[1]}}, {32{split[0]}}};
      asm_valid = 1'b1;
      asm_point_valid = split;
      asm_data = (data & first_mask) | (noise & ~first_mask);
      asm_last = 1'b0;
      asm_head = 8'($urandom());
      next_cycle();
      for (int idle = 0; idle < gap; idle++) begin
        idle_inputs();
        next_cycle();
      end
      asm_point_valid = ~split;
      asm_data = (data & ~first_mask) | (noise & first_mask);
    end else begin
      asm_point_valid = 4'b1111;
      asm_data = data;
    end
    asm_valid = 1'b1;
    asm_last = 1'b1;
    asm_head = {4'($urandom()), channel};
    driven_flit = data;
    next_cycle();
    idle_inputs();
  endtask

  function automatic logic [3:0] random_split();
    logic [3:0] split;
    split = 4'($urandom_range(14, 1));
    return split;
  endfunction

  task automatic give_credit(input logic [3:0] channel);
    exch_out_credit = 12'(1) << channel;
    next_cycle();
    exch_out_credit = '0;
  endtask

  // Credit for the head flit alone, so no credit is left over
  task automatic drain();
    int channel;

    credit_random = 1'b0;
    while (flit_sent < flit_count) begin
      channel = int'(flit_head[flit_sent % LOG_SIZE][3:0]);
      exch_out_credit = '0;
      if (credit_total[channel] == sent_on[channel]) begin
        exch_out_credit[channel] = 1'b1;
      end
      next_cycle();
    end
    exch_out_credit = '0;
    repeat (4) next_cycle();
  endtask

  task automatic expect_free(input int expected, input string where);
    if (free_slots !== 5'(expected)) begin
      report_failure($sformatf("%s: free_slots %0d, expected %0d", where, free_slots, expected));
    end
  endtask

  initial begin
    cycle = 0;
    passed = 0;
    failed = 0;
    overflow_count = 0;
    overflow_with_flit = 0;
    clear_reference();
    rst_n = 1'b0;
    test_enable = 1'b0;
    credit_random = 1'b0;
    credit_percent = 0;
    starve_until = 0;
    exch_out_credit = '0;
    driven_flit = '0;
    idle_inputs();
    repeat (4) next_cycle();
    rst_n = 1'b1;
    repeat (4) next_cycle();

    // Credit starvation
    // Sixteen flits fill the FIFO with no credit. Credit for the second flit's channel alone
    // moves nothing, since the head flit waits for its own channel.
    send_flit(4'd5, 4'b0000, 0);
    send_flit(4'd6, 4'b0011, 0);
    for (int flit = 2; flit < DEPTH; flit++) begin
      send_flit(4'($urandom_range(CHANNELS - 1, 7)), $urandom_range(1) == 1 ? 4'b0000 : random_split(), $urandom_range(2));
    end
    repeat (20) next_cycle();
    expect_free(0, "starved FIFO");
    repeat (3) give_credit(4'd6);
    repeat (20) next_cycle();
    expect_free(0, "credit behind the head");
    give_credit(4'd5);
    repeat (6) next_cycle();
    expect_free(2, "head released");

    drain();
    expect_free(DEPTH, "drained");

    // Credits saved up to 31, then spent one a cycle
    for (int credit = 0; credit < 31; credit++) begin
      give_credit(4'd2);
    end
    for (int flit = 0; flit < 31; flit++) begin
      send_flit(4'd2, 4'b0000, 0);
    end
    repeat (8) next_cycle();
    if (flit_sent != flit_count) begin
      report_failure($sformatf("%0d of %0d flits on saved credit sent", flit_sent, flit_count));
    end

    // Credit overflow
    // Channels 4, 7 and 9 save 31 credits. A 32nd pulse on channel 4 alone is not counted, and then one on
    // channels 7 and 9 together.
    for (int credit = 0; credit < 31; credit++) begin
      exch_out_credit = 12'h290;
      next_cycle();
    end
    exch_out_credit = 12'h010;
    next_cycle();
    exch_out_credit = 12'h280;
    next_cycle();
    exch_out_credit = '0;
    repeat (4) next_cycle();

    // A pulse in the cycle before a flit on channel 4 leaves is not counted either, and the flit leaves
    // channel 4 with 30 credits. A pulse in the cycle in which a flit leaves is counted.
    send_flit(4'd4, 4'b0000, 0);
    next_cycle();
    give_credit(4'd4);
    repeat (4) next_cycle();
    give_credit(4'd4);
    send_flit(4'd4, 4'b0000, 0);
    next_cycle();
    next_cycle();
    give_credit(4'd4);
    repeat (4) next_cycle();
    if (overflow_count != 3 || overflow_with_flit != 1) begin
      report_failure($sformatf("%0d overflows, %0d with a flit in the next cycle, expected 3 and 1", overflow_count,
                               overflow_with_flit));
    end

    // The 31 credits of channel 4 send 31 flits, and the 32nd waits for a new pulse
    for (int flit = 0; flit < 32; flit++) begin
      send_flit(4'd4, 4'b0000, 0);
    end
    repeat (8) next_cycle();
    if (flit_count - flit_sent != 1) begin
      report_failure($sformatf("%0d flits wait after 32 on 31 credits, expected 1", flit_count - flit_sent));
    end
    drain();

    // Reset with flits queued, credits held and half a flit in assembly
    for (int flit = 0; flit < 10; flit++) begin
      send_flit(4'(flit), 4'b0000, 0);
    end
    repeat (5) give_credit(4'd11);
    give_credit(4'd0);
    asm_valid = 1'b1;
    asm_point_valid = 4'b0011;
    asm_last = 1'b0;
    next_cycle();
    idle_inputs();
    next_cycle();

    // The credit on channel 0 would send the head flit in this cycle, but the reset forces valid low.
    rst_n = 1'b0;
    for (int idle = 0; idle < 3; idle++) begin
      asm_valid = 1'b1;
      asm_point_valid = 4'b1111;
      asm_last = 1'b1;
      asm_head = 8'h0b;
      exch_out_credit = '1;
      next_cycle();
    end

    // First cycle after release: a flit and a credit on channel 11. The five credits from before
    // the reset are gone, so the second flit on channel 11 waits for a new one.
    rst_n = 1'b1;
    exch_out_credit = 12'h800;
    send_flit(4'd11, 4'b0000, 0);
    exch_out_credit = '0;
    send_flit(4'd11, 4'b0000, 0);
    repeat (10) next_cycle();
    if (flit_sent != 1) begin
      report_failure($sformatf("%0d flits sent after reset, expected 1", flit_sent));
    end
    expect_free(DEPTH - 1, "after reset");
    give_credit(4'd11);
    repeat (6) next_cycle();
    expect_free(DEPTH, "after reset, second credit");

    // Random traffic, some channels starved for a while
    credit_random = 1'b1;
    credit_percent = 20;
    starve_until = cycle + 2000;
    for (int flit = 0; flit < 3000; flit++) begin
      if (flit == 1000) begin
        credit_percent = 4;
      end
      if (flit == 2000) begin
        credit_percent = 60;
      end
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(3)) next_cycle();
      end
      send_flit(4'($urandom_range(CHANNELS - 1)), $urandom_range(1) == 1 ? 4'b0000 : random_split(), $urandom_range(1));
    end
    drain();


    if (flit_sent != flit_count) begin
      report_failure($sformatf("%0d flits left in the FIFO", flit_count - flit_sent));
    end
    if (failed == 0 && passed >= 3000) begin
      $display("PASS fft_exch_tx_tb (%0d flits checked)", passed);
    end else begin
      $fatal(1, "FAIL fft_exch_tx_tb: %0d failures, %0d flits checked", failed, passed);
    end
    $finish;
  end

  initial begin
    #10000000;
    $fatal(1, "FAIL fft_exch_tx_tb: timeout at cycle %0d", cycle);
  end

endmodule
