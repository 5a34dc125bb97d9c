// Unit testbench of fft_exch_rx
module fft_exch_rx_tb;

  localparam int CHANNELS = 12;
  localparam int DEPTH = 8;
  localparam int QUEUE_SIZE = 1024;
  localparam int ROUND_FLITS = 64;
  localparam int ROUND_WORDS = 128;
  localparam int MAX_ROUNDS = 12;

  logic         clk;
  logic         rst_n;
  logic         test_enable;
  logic         exch_in_valid;
  logic [7:0]   exch_in_head;
  logic [127:0] exch_in_data;
  logic [11:0]  exch_in_credit;
  logic         exch_ready;
  logic         xfer_start;
  logic [2:0]   xfer_sequence;
  logic         xfer_inverse;
  logic [5:0]   xfer_axis_size;
  logic [5:0]   xfer_axis_order;
  logic [1:0]   half_release;
  logic [1:0]   exch_read_next;
  logic [7:0]   words_ready0;
  logic [7:0]   words_ready1;
  logic         wr_en0;
  logic [6:0]   wr_addr0;
  logic [63:0]  wr_data0;
  logic         wr_en1;
  logic [6:0]   wr_addr1;
  logic [63:0]  wr_data1;
  logic         header_error;
  logic [7:0]   bad_header;

  fft_exch_rx u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .exch_in_valid   (exch_in_valid),
    .exch_in_head    (exch_in_head),
    .exch_in_data    (exch_in_data),
    .exch_in_credit  (exch_in_credit),
    .exch_ready      (exch_ready),
    .xfer_start      (xfer_start),
    .xfer_sequence   (xfer_sequence),
    .xfer_inverse    (xfer_inverse),
    .xfer_axis_size  (xfer_axis_size),
    .xfer_axis_order (xfer_axis_order),
    .half_release    (half_release),
    .exch_read_next  (exch_read_next),
    .words_ready0    (words_ready0),
    .words_ready1    (words_ready1),
    .wr_en0          (wr_en0),
    .wr_addr0        (wr_addr0),
    .wr_data0        (wr_data0),
    .wr_en1          (wr_en1),
    .wr_addr1        (wr_addr1),
    .wr_data1        (wr_data1),
    .header_error    (header_error),
    .bad_header      (bad_header)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  int cycle;
  int passed;
  int failed;
  int errors_seen;
  int interleaved;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  task automatic report_failure(input string what);
    failed = failed + 1;
    if (failed <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Schedule of the running transform, built round by round as the engine runs it
  int           round_total;
  logic [7:0]   round_head [MAX_ROUNDS];
  logic [127:0] round_data [MAX_ROUNDS][ROUND_FLITS];
  int           round_credits [MAX_ROUNDS];
  int           round_returns [MAX_ROUNDS];
  int           half_round [2];
  logic         half_open [2];
  int           word0_count [2];
  int           word1_count [2];
  int           next_release;

  task automatic build_schedule(input logic [2:0] sequence_number, input logic inverse,
                                input logic [5:0] sizes, input logic [5:0] order);
    int axis;
    int rounds;
    int bit_index;

    round_total = 0;
    for (int position = 0; position < 3; position++) begin
      axis = int'(order[2 * position +: 2]);
      rounds = int'(sizes[2 * axis +: 2]) + 2;
      for (int round = 0; round < rounds; round++) begin
        bit_index = inverse ? round : rounds - 1 - round;
        round_head[round_total] = {sequence_number, inverse, 2'(axis), 2'(bit_index)};
        round_total = round_total + 1;
      end
    end
  endtask

  // Round that owns a channel in the testbench's view, or -1
  function automatic int open_round(input int channel);
    for (int half = 0; half < 2; half++) begin
      if (half_open[half] && int'(round_head[half_round[half]][3:0]) == channel) begin
        return half_round[half];
      end
    end
    return -1;
  endfunction

  // Router
  // Each channel holds its flits in order, and a flit leaves only on a credit of its channel.
  // The flag in bit 136 marks a flit that the receiver must take.
  logic [136:0] queue [CHANNELS][QUEUE_SIZE];
  int           queue_head [CHANNELS];
  int           queue_tail [CHANNELS];
  int           router_credit [CHANNELS];
  int           in_flight;
  int           router_percent;
  int           older_percent;
  logic         inject_pending;
  logic [7:0]   inject_head;
  logic         sent_valid;
  logic         sent_good;
  logic         sent_on_credit;
  logic [7:0]   sent_head;

  task automatic enqueue(input int channel, input logic good, input logic [7:0] head, input logic [127:0] data);
    queue[channel][queue_tail[channel] % QUEUE_SIZE] = {good, head, data};
    queue_tail[channel] = queue_tail[channel] + 1;
  endtask

  always @(posedge clk) begin : router
    int           first;
    int           channel;
    logic [136:0] flit;
    int           round;
    int           older;
    int           slow_channel;

    #2;
    exch_in_valid = 1'b0;
    exch_in_head = 8'($urandom());
    exch_in_data = {$urandom(), $urandom(), $urandom(), $urandom()};
    sent_valid = 1'b0;
    sent_good = 1'b0;
    sent_on_credit = 1'b0;
    sent_head = '0;
    if (inject_pending) begin
      // A flit sent without credit
      exch_in_valid = 1'b1;
      exch_in_head = inject_head;
      sent_valid = 1'b1;
      sent_head = inject_head;
      inject_pending = 1'b0;
    end else if (exch_ready && $urandom_range(99) < router_percent) begin
      first = $urandom_range(CHANNELS - 1);
      older = half_round[1] < half_round[0] ? 1 : 0;
      slow_channel = -1;
      if (half_open[older] && $urandom_range(99) >= older_percent) begin
        slow_channel = int'(round_head[half_round[older]][3:0]);
      end
      for (int offset = 0; offset < CHANNELS; offset++) begin
        channel = (first + offset) % CHANNELS;
        if (!sent_valid && channel != slow_channel && router_credit[channel] > 0
            && queue_head[channel] != queue_tail[channel]) begin
          flit = queue[channel][queue_head[channel] % QUEUE_SIZE];
          queue_head[channel] = queue_head[channel] + 1;
          router_credit[channel] = router_credit[channel] - 1;
          in_flight = in_flight + 1;
          exch_in_valid = 1'b1;
          exch_in_head = flit[135:128];
          exch_in_data = flit[127:0];
          sent_valid = 1'b1;
          sent_good = flit[136];
          sent_on_credit = 1'b1;
          sent_head = flit[135:128];
          if (!flit[136]) begin
            round = open_round(channel);
            if (round < 0) begin
              report_failure($sformatf("credit held on channel %0d with no open round", channel));
            end else begin
              round_returns[round] = round_returns[round] + 1;
            end
          end
        end
      end
    end
  end

  // Lanes
  // Read modes: 0 alternate between the macros, 1 random, 2 both busy, 3 both free.
  // A round is released some cycles after its last word is written, in round order.
  int   read_mode;
  int   release_delay;
  logic lanes_enable;

  always @(posedge clk) begin : lanes
    int half;

    #2;
    case (read_mode)
      0: exch_read_next = cycle[0] ? 2'b01 : 2'b10;
      1: exch_read_next = 2'($urandom());
      2: exch_read_next = 2'b11;
      default: exch_read_next = 2'b00;
    endcase
    half_release = 2'b00;
    if (lanes_enable && rst_n && next_release < round_total) begin
      half = next_release % 2;
      if (half_round[half] == next_release && word1_count[half] == ROUND_FLITS) begin
        if (release_delay == 0) begin
          half_release[half] = 1'b1;
          release_delay = $urandom_range(12);
        end else begin
          release_delay = release_delay - 1;
        end
      end
    end
  end

  // Checker, between clock edges
  logic [1:0]  read_next_before;
  logic        reset_before;
  logic        error_pipe_valid [4];
  logic        error_pipe_bad [4];
  logic        error_pipe_credit [4];
  logic [7:0]  error_pipe_head [4];
  logic [63:0] expected_word;
  int          last_round;

  // Each macro takes its words of a half in flit order, and word 1 of a flit never goes ahead of
  // its word 0. Word 0 of a later flit may go ahead of word 1 of an earlier one.
  task automatic check_write(input int macro, input logic [6:0] address, input logic [63:0] data);
    int half;
    int index;
    int round;
    int expected_index;

    half = int'(address[6]);
    index = int'(address[5:0]);
    round = half_round[half];
    expected_index = macro == 0 ? word0_count[half] : word1_count[half];
    if (read_next_before[macro]) begin
      report_failure($sformatf("write into u_exch%0d while the lanes read it", macro));
    end
    if (!half_open[half] || index != expected_index || (macro == 1 && word1_count[half] >= word0_count[half])) begin
      report_failure($sformatf("u_exch%0d write of flit %0d in half %0d, expected flit %0d (word 0 of %0d flits written)",
                               macro, index, half, expected_index, word0_count[half]));
    end else begin
      expected_word = macro == 0 ? round_data[round][index][63:0] : round_data[round][index][127:64];
      if (data !== expected_word) begin
        report_failure($sformatf("round %0d flit %0d word %0d: %016h, expected %016h", round, index, macro, data,
                                 expected_word));
      end
    end
    if (macro == 0) begin
      word0_count[half] = word0_count[half] + 1;
      if (round < last_round) begin
        interleaved = interleaved + 1;
      end
      last_round = round;
    end else begin
      word1_count[half] = word1_count[half] + 1;
      in_flight = in_flight - 1;
      passed = passed + 1;
    end
  endtask

  // The other open round is older and surely still needs credit: it has had one and lacks at least three
  function automatic logic older_waits(input int round);
    int half;
    int older;

    half = 1 - round % 2;
    older = half_round[half];
    return half_open[half] && older < round && round_credits[older] > 0
           && round_credits[older] - round_returns[older] <= ROUND_FLITS - 3;
  endfunction

  int fifo_peak;

  always @(negedge clk) begin
    if (int'(u_dut.fifo_count) > fifo_peak) begin
      fifo_peak = int'(u_dut.fifo_count);
    end
  end

  always @(negedge clk) begin : check
    int   credit_channel;
    int   round;
    int   credit_sum;
    int   slot;
    logic expect_error;

    // Link ready and credit, forced low from the cycle in which the reset asserts
    if (exch_ready !== (reset_before && rst_n)) begin
      report_failure($sformatf("exch_ready %b with rst_n %b, then %b", exch_ready, reset_before, rst_n));
    end
    if ($countones(exch_in_credit) > 1 || (!(reset_before && rst_n) && exch_in_credit != 12'd0)) begin
      report_failure($sformatf("exch_in_credit %03h", exch_in_credit));
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (exch_in_credit[channel]) begin
        round = open_round(channel);
        if (round < 0) begin
          report_failure($sformatf("credit on channel %0d with no open round", channel));
        end else begin
          if (older_waits(round)) begin
            report_failure($sformatf("credit to round %0d while round %0d waits", round, half_round[1 - round % 2]));
          end
          round_credits[round] = round_credits[round] + 1;
          if (round_credits[round] - round_returns[round] > ROUND_FLITS) begin
            report_failure($sformatf("round %0d granted %0d credits", round, round_credits[round]));
          end
        end
        router_credit[channel] = router_credit[channel] + 1;
      end
    end

    // Header errors, two cycles after the flit
    slot = (cycle + 2) % 4;
    expect_error = error_pipe_valid[slot] && error_pipe_bad[slot] && reset_before;
    if (header_error !== expect_error) begin
      report_failure($sformatf("header_error %b, expected %b (header %02h)", header_error, expect_error,
                               error_pipe_head[slot]));
    end else if (expect_error) begin
      errors_seen = errors_seen + 1;
      if (bad_header !== error_pipe_head[slot]) begin
        report_failure($sformatf("bad_header %02h, expected %02h", bad_header, error_pipe_head[slot]));
      end
      if (error_pipe_credit[slot]) begin
        in_flight = in_flight - 1;
      end
    end

    // This cycle's writes, then the words that they complete
    // A flit counts as two words from the cycle in which its word 1 write lands.
    if (wr_en0 === 1'b1) begin
      check_write(0, wr_addr0, wr_data0);
    end
    if (wr_en1 === 1'b1) begin
      check_write(1, wr_addr1, wr_data1);
    end
    if (words_ready0 !== 8'(2 * word1_count[0]) || words_ready1 !== 8'(2 * word1_count[1])) begin
      report_failure($sformatf("words_ready %0d %0d, expected %0d %0d", words_ready0, words_ready1,
                               2 * word1_count[0], 2 * word1_count[1]));
    end
    if (wr_en0 === 1'bx || wr_en1 === 1'bx) begin
      report_failure("write enable unknown");
    end

    // Credits outstanding plus flits held stay within the FIFO
    credit_sum = in_flight;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      credit_sum = credit_sum + router_credit[channel];
    end
    if (credit_sum > DEPTH) begin
      report_failure($sformatf("%0d credits and flits outstanding", credit_sum));
    end

    // Round release
    for (int half = 0; half < 2; half++) begin
      if (half_release[half]) begin
        credit_channel = int'(round_head[half_round[half]][3:0]);
        if (router_credit[credit_channel] != 0) begin
          report_failure($sformatf("round %0d released with %0d credits left", half_round[half],
                                   router_credit[credit_channel]));
        end
        half_round[half] = half_round[half] + 2;
        half_open[half] = half_round[half] < round_total;
        word0_count[half] = 0;
        word1_count[half] = 0;
        next_release = next_release + 1;
      end
    end

    // Inputs of this cycle
    error_pipe_valid[cycle % 4] = sent_valid && rst_n;
    error_pipe_bad[cycle % 4] = !sent_good;
    error_pipe_credit[cycle % 4] = sent_on_credit;
    error_pipe_head[cycle % 4] = sent_head;
    read_next_before = exch_read_next;
    reset_before = rst_n;
    if (!exch_ready) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        router_credit[channel] = 0;
      end
    end
    if (!rst_n) begin
      in_flight = 0;
      half_open[0] = 1'b0;
      half_open[1] = 1'b0;
      word0_count[0] = 0;
      word0_count[1] = 0;
      word1_count[0] = 0;
      word1_count[1] = 0;
      next_release = round_total;
    end
  end

  // Stimulus
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // Starts a transform and queues its flits at the router. A flit with the previous sequence
  // number goes ahead of round stale_round, and one with the wrong direction into the middle of
  // round turned_round (-1 for none).
  task automatic start_transform(input logic [2:0] sequence_number, input logic inverse, input logic [5:0] sizes,
                                 input logic [5:0] order, input int stale_round, input int turned_round);
    logic [127:0] data;
    logic [7:0]   head;
    int           channel;

    build_schedule(sequence_number, inverse, sizes, order);
    $display("cycle %0d: transform sequence %0d", cycle, sequence_number);
    for (int round = 0; round < round_total; round++) begin
      head = round_head[round];
      channel = int'(head[3:0]);
      if (round == stale_round) begin
        enqueue(channel, 1'b0, {sequence_number - 3'd1, head[4:0]}, {$urandom(), $urandom(), $urandom(), $urandom()});
      end
      for (int flit = 0; flit < ROUND_FLITS; flit++) begin
        if (round == turned_round && flit == 20) begin
          enqueue(channel, 1'b0, head ^ 8'h10, {$urandom(), $urandom(), $urandom(), $urandom()});
        end
        data = {$urandom(), $urandom(), $urandom(), $urandom()};
        round_data[round][flit] = data;
        enqueue(channel, 1'b1, head, data);
      end
      round_credits[round] = 0;
      round_returns[round] = 0;
    end

    xfer_start = 1'b1;
    xfer_sequence = sequence_number;
    xfer_inverse = inverse;
    xfer_axis_size = sizes;
    xfer_axis_order = order;
    half_round[0] = 0;
    half_round[1] = 1;
    half_open[0] = round_total > 0;
    half_open[1] = round_total > 1;
    word0_count[0] = 0;
    word0_count[1] = 0;
    word1_count[0] = 0;
    word1_count[1] = 0;
    next_release = 0;
    last_round = 0;
    next_cycle();
    xfer_start = 1'b0;
  endtask

  task automatic finish_transform(input string name);
    int limit;

    limit = cycle + 20000;
    while (next_release < round_total && cycle < limit) begin
      next_cycle();
    end
    if (next_release < round_total) begin
      report_failure($sformatf("%s: stuck at round %0d of %0d", name, next_release, round_total));
    end
    repeat (4) next_cycle();
  endtask

  task automatic inject(input logic [7:0] head);
    inject_pending = 1'b1;
    inject_head = head;
  endtask

  int expected_errors;

  initial begin
    cycle = 0;
    passed = 0;
    failed = 0;
    errors_seen = 0;
    interleaved = 0;
    fifo_peak = 0;
    expected_errors = 0;
    last_round = 0;
    round_total = 0;
    next_release = 0;
    in_flight = 0;
    half_open[0] = 1'b0;
    half_open[1] = 1'b0;
    half_round[0] = 0;
    half_round[1] = 1;
    word0_count[0] = 0;
    word0_count[1] = 0;
    word1_count[0] = 0;
    word1_count[1] = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      queue_head[channel] = 0;
      queue_tail[channel] = 0;
      router_credit[channel] = 0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      error_pipe_valid[slot] = 1'b0;
      error_pipe_bad[slot] = 1'b0;
      error_pipe_credit[slot] = 1'b0;
      error_pipe_head[slot] = '0;
    end
    read_next_before = 2'b00;
    reset_before = 1'b0;
    router_percent = 0;
    older_percent = 100;
    inject_pending = 1'b0;
    inject_head = '0;
    read_mode = 1;
    release_delay = 0;
    lanes_enable = 1'b1;
    rst_n = 1'b0;
    test_enable = 1'b0;
    xfer_start = 1'b0;
    xfer_sequence = '0;
    xfer_inverse = 1'b0;
    xfer_axis_size = '0;
    xfer_axis_order = 6'b10_01_00;
    repeat (4) next_cycle();
    rst_n = 1'b1;
    repeat (6) next_cycle();

    // Forward, 16, 4 and 8 nodes on x, y and z, axes in order x, y, z: nine rounds. Both open
    // rounds interleave at the router, and a flit on channel 7 (y, bit 3), which no round uses,
    // arrives without credit.
    router_percent = 70;
    start_transform(3'd0, 1'b0, 6'b01_00_10, 6'b10_01_00, -1, -1);
    repeat (300) next_cycle();
    inject(8'h07);
    expected_errors = expected_errors + 1;
    finish_transform("forward 16, 4, 8");

    // Inverse, 8 nodes an axis, order z, x, y, with a stale sequence number and a wrong direction
    // on open channels, and a flit for axis 3. The older round's flits come slowly, as from a
    // partner on a congested path, so the newer round's flits overtake them.
    read_mode = 0;
    router_percent = 90;
    older_percent = 10;
    start_transform(3'd1, 1'b1, 6'b01_01_01, 6'b01_00_10, 2, 4);
    expected_errors = expected_errors + 2;
    repeat (100) next_cycle();
    inject(8'h2d);
    expected_errors = expected_errors + 1;
    finish_transform("inverse 8, 8, 8");
    older_percent = 100;
    if (interleaved < 5) begin
      report_failure($sformatf("an older round's flit followed a newer round's %0d times", interleaved));
    end

    // Credit starvation: the router sends nothing for a while, and then the lanes keep both
    // macros busy while the FIFO fills
    read_mode = 1;
    router_percent = 0;
    start_transform(3'd2, 1'b0, 6'b00_00_00, 6'b00_10_01, -1, -1);
    repeat (300) next_cycle();
    if (router_credit[round_head[0][3:0]] + router_credit[round_head[1][3:0]] != DEPTH) begin
      report_failure($sformatf("idle router holds %0d and %0d credits", router_credit[round_head[0][3:0]],
                               router_credit[round_head[1][3:0]]));
    end
    router_percent = 80;
    repeat (150) next_cycle();
    read_mode = 2;
    repeat (300) next_cycle();
    if (u_dut.fifo_count != 4'(DEPTH) || in_flight != DEPTH) begin
      report_failure($sformatf("busy lanes: %0d flits queued, %0d held", u_dut.fifo_count, in_flight));
    end

    // With every credit spent, a flit with the right header but no credit is dropped
    inject(round_head[half_round[0]]);
    expected_errors = expected_errors + 1;
    repeat (4) next_cycle();
    read_mode = 1;
    finish_transform("forward 4, 4, 4");

    // Reset in mid-traffic, with flits in the FIFO and credits outstanding. Flits offered during
    // the reset are ignored, and one in the first cycle after release finds no open round.
    read_mode = 1;
    router_percent = 80;
    start_transform(3'd3, 1'b0, 6'b10_10_10, 6'b10_01_00, -1, -1);
    while (next_release < 3) begin
      next_cycle();
    end
    read_mode = 2;
    repeat (30) next_cycle();
    if (u_dut.fifo_count == 4'd0) begin
      report_failure("reset test: FIFO empty before the reset");
    end
    $display("cycle %0d: reset", cycle);
    rst_n = 1'b0;
    for (int idle = 0; idle < 4; idle++) begin
      inject(8'h60);
      next_cycle();
    end
    rst_n = 1'b1;
    read_mode = 1;
    inject(8'h60);
    expected_errors = expected_errors + 1;
    repeat (6) next_cycle();

    // The flits still at the router carry sequence number 3, so the next transform, which is
    // sequence 0 again, drops each one and grants its credit again.
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int entry = queue_head[channel]; entry < queue_tail[channel]; entry++) begin
        queue[channel][entry % QUEUE_SIZE][136] = 1'b0;
        expected_errors = expected_errors + 1;
      end
    end
    start_transform(3'd0, 1'b0, 6'b10_10_10, 6'b10_01_00, -1, -1);
    finish_transform("forward 16, 16, 16 after reset");

    // With both macros free, both words of a flit go in together, so the FIFO holds a flit at most
    read_mode = 3;
    router_percent = 100;
    start_transform(3'd1, 1'b1, 6'b00_00_00, 6'b10_01_00, -1, -1);
    fifo_peak = 0;
    finish_transform("inverse 4, 4, 4");
    if (fifo_peak > 1) begin
      report_failure($sformatf("%0d flits queued with both macros free", fifo_peak));
    end
    repeat (20) next_cycle();

    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (queue_head[channel] != queue_tail[channel] || router_credit[channel] != 0) begin
        report_failure($sformatf("channel %0d ends with %0d flits and %0d credits", channel,
                                 queue_tail[channel] - queue_head[channel], router_credit[channel]));
      end
    end
    if (errors_seen != expected_errors) begin
      report_failure($sformatf("%0d header errors, expected %0d", errors_seen, expected_errors));
    end
    if (failed == 0 && passed > 0) begin
      $display("PASS fft_exch_rx_tb (%0d flits written, %0d header errors, %0d older flits after newer ones)",
               passed, errors_seen, interleaved);
    end else begin
      $fatal(1, "FAIL fft_exch_rx_tb: %0d failures, %0d flits written", failed, passed);
    end
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "FAIL fft_exch_rx_tb: timeout at cycle %0d", cycle);
  end

endmodule
