// Torus router as seen from one engine, with the partner nodes behind it
module router_model #(
  parameter int MAX_FLITS = 6144
) (
  input  logic         clk,
  input  int           cycle,
  input  logic         exch_ready,
  input  logic         exch_out_valid,
  input  logic [7:0]   exch_out_head,
  input  logic [127:0] exch_out_data,
  output logic [11:0]  exch_out_credit,
  output logic         exch_in_valid,
  output logic [7:0]   exch_in_head,
  output logic [127:0] exch_in_data,
  input  logic [11:0]  exch_in_credit
);

  localparam int CHANNELS = 12;
  localparam int SLOTS = 8;
  localparam int CREDIT_LIMIT = 31;
  localparam int NO_CAP = 1 << 30;

  // Room for the credits that a test adds beyond the router's slots
  localparam int RELEASE_SLOTS = 64;
  localparam int FLITS_PER_ROUND = 64;
  localparam int MAX_ROUNDS = MAX_FLITS / FLITS_PER_ROUND;

  // Expected traffic: header in 135:128, data in 127:0
  logic [135:0] sent_flit [MAX_FLITS];
  logic [135:0] partner_flit [MAX_FLITS];
  logic [135:0] file_flit [MAX_FLITS];
  int flit_total = 0;
  int sent_count = 0;
  int sent_time [MAX_FLITS];

  // Partner side
  int channel_flit [CHANNELS][MAX_FLITS];
  int channel_count [CHANNELS];
  int channel_next [CHANNELS];
  int channel_credits [CHANNELS];
  int channel_bad [CHANNELS];
  int partner_credit [CHANNELS];
  int round_delivered [MAX_ROUNDS];
  int round_delay [MAX_ROUNDS];
  int round_lead [MAX_ROUNDS];

  // Our side
  int engine_credit [CHANNELS];
  int release_count [CHANNELS];
  int release_time [CHANNELS][RELEASE_SLOTS];
  int credit_cap [CHANNELS];
  logic [11:0] returned_credit;
  logic [11:0] injected_credit;

  assign exch_out_credit = returned_credit | injected_credit;

  // The engine's credit count of each channel, followed from the ports as the interface defines it
  int engine_count [CHANNELS];
  int pulses_seen [CHANNELS];
  int flits_since_overflow [CHANNELS];
  int overflow_events = 0;
  int overflow_edge = -1;
  logic [11:0] overflow_mask = 0;
  logic [11:0] overflow_watch = 0;
  bit overflow_with_flit = 0;
  int overflow_sent_count = 0;

  // Settings
  bit checking = 0;
  bit trace = 0;
  int partner_delay = 150;
  int lead_delay = 10;
  int partner_gap = 1;
  int next_delivery = 0;
  int return_min = 2;
  int return_max = 12;
  int starve_begin = -1;
  int starve_end = -1;
  int credit_watch = 0;
  int errors = 0;

  // Test stimulus
  int bad_requests = 0;
  int bad_done = 0;
  logic [7:0] bad_mask [8];
  logic [7:0] bad_head = 0;
  bit junk = 0;
  int probe_cycle = -1;
  logic [11:0] probe_credit = 0;
  logic [135:0] probe_flit = 0;
  int single_cycle = -1;
  logic [135:0] single_flit = 0;
  int credit_cycle = -1;
  logic [11:0] credit_mask = 0;
  int inject_count = 0;
  logic [11:0] inject_mask = 0;
  logic [11:0] fill_mask = 0;
  bit react_armed = 0;
  int react_channel = 0;
  logic [11:0] react_mask = 0;

  logic last_exch_ready = 0;
  int credit_idle = 0;

  initial begin
    trace = $test$plusargs("trace");
    void'($value$plusargs("partner_delay=%d", partner_delay));
    void'($value$plusargs("partner_gap=%d", partner_gap));
    returned_credit = 0;
    injected_credit = 0;
    exch_in_valid = 0;
    exch_in_head = 0;
    exch_in_data = 0;
    clear();
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL %0.3f ns router: %s", $realtime, message);
    end
  endtask

  // Forget every flit, as after a core reset of this node and its partners
  task automatic clear();
    flit_total = 0;
    sent_count = 0;
    next_delivery = 0;
    for (int index = 0; index < MAX_FLITS; index++) begin
      sent_time[index] = -1;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_count[channel] = 0;
      channel_next[channel] = 0;
      channel_credits[channel] = 0;
      channel_bad[channel] = 0;
      partner_credit[channel] = 0;
      engine_credit[channel] = 0;
      release_count[channel] = SLOTS;
      for (int slot = 0; slot < RELEASE_SLOTS; slot++) begin
        release_time[channel][slot] = 0;
      end
      credit_cap[channel] = NO_CAP;
      engine_count[channel] = 0;
      pulses_seen[channel] = 0;
      flits_since_overflow[channel] = 0;
    end
    for (int round = 0; round < MAX_ROUNDS; round++) begin
      round_delivered[round] = 0;
      round_delay[round] = -1;
      round_lead[round] = 0;
    end
  endtask

  // Append transforms first to first + count - 1 of a case; the sequence field restarts at first_sequence
  task automatic load(input string folder, input int first, input int count, input int rounds,
                      input int first_sequence);
    int base;
    int flits;
    int channel;
    logic [135:0] line;

    for (int index = 0; index < MAX_FLITS; index++) begin
      file_flit[index] = '0;
    end
    flits = count * rounds * FLITS_PER_ROUND;
    if (flit_total + flits > MAX_FLITS) begin
      fail($sformatf("%0d flits do not fit", flit_total + flits));
      return;
    end
    base = flit_total;

    $readmemh({folder, "/exch_out.hex"}, file_flit);
    for (int index = 0; index < flits; index++) begin
      line = file_flit[first * rounds * FLITS_PER_ROUND + index];
      line[135:133] = 3'(first_sequence + index / (rounds * FLITS_PER_ROUND));
      sent_flit[base + index] = line;
    end

    $readmemh({folder, "/exch_in.hex"}, file_flit);
    for (int index = 0; index < flits; index++) begin
      line = file_flit[first * rounds * FLITS_PER_ROUND + index];
      line[135:133] = 3'(first_sequence + index / (rounds * FLITS_PER_ROUND));
      partner_flit[base + index] = line;
      channel = int'(line[131:128]);
      if (channel >= CHANNELS) begin
        fail($sformatf("%s: partner flit %0d has channel %0d", folder, index, channel));
      end
      else begin
        channel_flit[channel][channel_count[channel]] = base + index;
        channel_count[channel]++;
      end
    end
    flit_total = base + flits;
  endtask

  // Our flit j of a round is answered by the partner's flit j of that round. A leading round is
  // answered as if the partner were that many rounds ahead of us.
  function automatic bit partner_ready(input int index);
    int round;
    int reference;
    int delay;
    round = index / FLITS_PER_ROUND;
    reference = index - round_lead[round] * FLITS_PER_ROUND;
    delay = (round_lead[round] > 0) ? lead_delay : (round_delay[round] >= 0) ? round_delay[round] : partner_delay;
    if (reference < 0 || sent_time[reference] < 0) begin
      return 0;
    end
    return cycle >= sent_time[reference] + delay;
  endfunction

  // Oldest partner flit that is ready, not yet credited and of an open round, else -1. Our first flit of
  // round g leaves in the stage before round g, after round g - 2 has released its buffer half.
  function automatic int waiting_flit();
    int found;
    int credit_index;
    int flit;
    found = -1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      credit_index = channel_credits[channel] - channel_bad[channel];
      if (credit_index < channel_count[channel]) begin
        flit = channel_flit[channel][credit_index];
        if (sent_count > flit / FLITS_PER_ROUND * FLITS_PER_ROUND && partner_ready(flit)
            && (found < 0 || flit < found)) begin
          found = flit;
        end
      end
    end
    return found;
  endfunction

  function automatic int credit_sum();
    int total;
    total = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      total += partner_credit[channel];
    end
    return total;
  endfunction

  always @(posedge clk) begin
    int channel;
    int chosen;
    int flit;
    int round;
    int credit_index;
    int waiting;
    bit ready;
    bit settled_low;
    logic [11:0] credit_next;

    ready = (exch_ready === 1'b1);

    // An asynchronous reset can cut the cycle short, so a flit or a credit at the first edge
    // that sees exch_ready low is only dropped
    settled_low = !ready && last_exch_ready !== 1'b1;
    if (trace && (exch_out_valid === 1'b1 || exch_in_credit != 0 || exch_in_valid || exch_out_credit != 0)) begin
      $display("trace %0d ready %b out %b %02h credit_out %03h | in %b %02h credit_in %03h", cycle, exch_ready,
               exch_out_valid, exch_out_head, exch_out_credit, exch_in_valid, exch_in_head, exch_in_credit);
    end

    // Flits from the engine. A flit in cycle t needs a credit from a pulse before t.
    if (checking && exch_out_valid === 1'b1 && settled_low) begin
      fail("exch_out_valid while exch_ready is low");
    end
    if (checking && exch_out_valid === 1'b1 && ready) begin
      channel = int'(exch_out_head[3:0]);
      if (channel >= CHANNELS) begin
        fail($sformatf("flit with header %02h names no channel", exch_out_head));
      end
      else if (engine_count[channel] <= 0) begin
        fail($sformatf("flit %0d sent on channel %0d without a credit", sent_count, channel));
      end
      else if (release_count[channel] >= RELEASE_SLOTS) begin
        fail($sformatf("flit %0d on channel %0d finds no free router slot", sent_count, channel));
      end
      else begin
        engine_credit[channel]--;
        engine_count[channel]--;
        flits_since_overflow[channel]++;
        release_time[channel][release_count[channel]] = cycle + $urandom_range(return_max, return_min);
        release_count[channel]++;
      end
      if (channel < CHANNELS && overflow_watch[channel]) begin
        overflow_with_flit = 1;
      end
      if (sent_count >= flit_total) begin
        fail($sformatf("flit %02h_%032h beyond the %0d expected", exch_out_head, exch_out_data, flit_total));
      end
      else begin
        if ({exch_out_head, exch_out_data} !== sent_flit[sent_count]) begin
          fail($sformatf("flit %0d (round %0d, flit %0d): got %02h_%032h, expected %02h_%032h", sent_count,
                         sent_count / FLITS_PER_ROUND, sent_count % FLITS_PER_ROUND, exch_out_head, exch_out_data,
                         sent_flit[sent_count][135:128], sent_flit[sent_count][127:0]));
        end
        sent_time[sent_count] = cycle;
        sent_count++;
      end
    end

    // Credit pulses to the engine. A pulse in cycle t on a channel that holds 31 credits after the flits
    // up to and including t is not counted, and sets credit_overflow two edges after this one.
    overflow_watch = 0;
    if (ready) begin
      for (channel = 0; channel < CHANNELS; channel++) begin
        if (exch_out_credit[channel] === 1'b1) begin
          pulses_seen[channel]++;
          if (engine_count[channel] == CREDIT_LIMIT) begin
            overflow_watch[channel] = 1'b1;
            flits_since_overflow[channel] = 0;
          end
          else begin
            engine_count[channel]++;
          end
        end
      end
    end
    if (overflow_watch != 0) begin
      $display("router: credit overflow on channels %03h, pulse sampled at edge %0d, %0d flits sent", overflow_watch,
               cycle + 1, sent_count);
      overflow_events++;
      overflow_edge = cycle + 1;
      overflow_mask = overflow_watch;
      overflow_with_flit = 0;
      overflow_sent_count = sent_count;
      fill_mask &= ~overflow_watch;
    end

    // Credits from the engine. Round g may be credited only when round g - 2, which
    // shares its buffer half, has been received in full.
    if (checking && exch_in_credit !== 12'h000 && settled_low) begin
      fail($sformatf("exch_in_credit %03h while exch_ready is low", exch_in_credit));
    end
    if (checking && exch_in_credit !== 12'h000 && ready) begin
      for (channel = 0; channel < CHANNELS; channel++) begin
        if (exch_in_credit[channel]) begin
          credit_index = channel_credits[channel] - channel_bad[channel];
          if (credit_index < channel_count[channel]) begin
            round = channel_flit[channel][credit_index] / FLITS_PER_ROUND;
            if (round >= 2 && round_delivered[round - 2] < FLITS_PER_ROUND) begin
              fail($sformatf("credit on channel %0d for round %0d while round %0d has %0d of %0d flits", channel,
                             round, round - 2, round_delivered[round - 2], FLITS_PER_ROUND));
            end
          end
          channel_credits[channel]++;
          partner_credit[channel]++;
        end
      end
      if (credit_sum() > SLOTS) begin
        fail($sformatf("%0d receive credits outstanding, more than the %0d slots", credit_sum(), SLOTS));
      end
    end

    // Receive credits while ours are withheld. With fewer than SLOTS credits held here, the engine's
    // FIFO has a free slot or a flit that it can write into the exchange macros once issue stops for
    // transmit room, so a credit must follow within credit_watch cycles.
    waiting = -1;
    if (checking && credit_watch > 0 && ready && cycle >= starve_begin && cycle < starve_end) begin
      waiting = waiting_flit();
    end
    if (waiting >= 0 && credit_sum() < SLOTS && exch_in_credit === 12'h000) begin
      credit_idle++;
      if (credit_idle == credit_watch) begin
        fail({$sformatf("no receive credit for %0d cycles while exch_out_credit is withheld: partner flit %0d ",
                        credit_watch, waiting),
              $sformatf("(round %0d, flit %0d) waits uncredited, and the router holds %0d of %0d credits",
                        waiting / FLITS_PER_ROUND, waiting % FLITS_PER_ROUND, credit_sum(), SLOTS)});
      end
    end
    else begin
      credit_idle = 0;
    end

    // Reset of the engine: the router clears its counts for this port
    if (!ready) begin
      for (channel = 0; channel < CHANNELS; channel++) begin
        partner_credit[channel] = 0;
        engine_credit[channel] = 0;
        engine_count[channel] = 0;
        pulses_seen[channel] = 0;
        release_count[channel] = SLOTS;
        for (int slot = 0; slot < RELEASE_SLOTS; slot++) begin
          release_time[channel][slot] = 0;
        end
      end
    end

    // Partner flits, oldest first among the channels with a credit, at most one every partner_gap
    // cycles. With junk set, the header and data carry random bits in every cycle without a flit.
    exch_in_valid <= 0;
    if (junk) begin
      exch_in_head <= 8'($urandom);
      exch_in_data <= {$urandom, $urandom, $urandom, $urandom};
    end
    if (ready && cycle >= next_delivery) begin
      chosen = -1;
      flit = MAX_FLITS;
      for (channel = 0; channel < CHANNELS; channel++) begin
        if (partner_credit[channel] > 0 && channel_next[channel] < channel_count[channel]) begin
          if (channel_flit[channel][channel_next[channel]] < flit
              && partner_ready(channel_flit[channel][channel_next[channel]])) begin
            chosen = channel;
            flit = channel_flit[channel][channel_next[channel]];
          end
        end
      end
      if (chosen >= 0 && bad_done < bad_requests) begin
        bad_head = partner_flit[flit][135:128] ^ bad_mask[bad_done % 8];
        bad_done++;
        exch_in_valid <= 1;
        exch_in_head <= bad_head;
        exch_in_data <= ~partner_flit[flit][127:0];
        partner_credit[chosen]--;
        channel_bad[chosen]++;
        next_delivery = cycle + partner_gap;
      end
      else if (chosen >= 0) begin
        exch_in_valid <= 1;
        exch_in_head <= partner_flit[flit][135:128];
        exch_in_data <= partner_flit[flit][127:0];
        partner_credit[chosen]--;
        channel_next[chosen]++;
        round_delivered[flit / FLITS_PER_ROUND]++;
        next_delivery = cycle + partner_gap;
      end
    end

    // Credits for our flits, returned some cycles after the router took them. A channel gets no more
    // than credit_cap pulses. Credits that a test added beyond the slots are kept back when they return.
    credit_next = 12'h000;
    if (ready && !(cycle >= starve_begin && cycle < starve_end)) begin
      for (channel = 0; channel < CHANNELS; channel++) begin
        if (release_count[channel] > 0 && release_time[channel][0] <= cycle
            && pulses_seen[channel] < credit_cap[channel]) begin
          if (engine_count[channel] + release_count[channel] <= SLOTS) begin
            credit_next[channel] = 1'b1;
            engine_credit[channel]++;
          end
          for (int slot = 1; slot < RELEASE_SLOTS; slot++) begin
            release_time[channel][slot - 1] = release_time[channel][slot];
          end
          release_count[channel]--;
        end
      end
    end

    // One credit pulse outside the credit flow
    if (credit_cycle >= 0 && cycle == credit_cycle) begin
      credit_next |= credit_mask;
    end

    // One flit outside the credit flow
    if (single_cycle >= 0 && cycle == single_cycle) begin
      exch_in_valid <= 1;
      exch_in_head <= single_flit[135:128];
      exch_in_data <= single_flit[127:0];
    end

    // A flit and a credit that the engine must ignore, driven for two cycles. The reset
    // synchronizer keeps exch_ready low at both edges that sample them.
    if (checking && probe_cycle >= 0 && cycle > probe_cycle && cycle <= probe_cycle + 2 && ready) begin
      fail("exch_ready high at the first or second edge after core reset release");
    end
    if (probe_cycle >= 0 && cycle >= probe_cycle && cycle < probe_cycle + 2) begin
      exch_in_valid <= 1;
      exch_in_head <= probe_flit[135:128];
      exch_in_data <= probe_flit[127:0];
      credit_next = probe_credit;
    end
    returned_credit <= credit_next;

    last_exch_ready <= exch_ready;
  end

  // Pulses that a test adds, driven 50 ps after the edge so that they can answer the flit of the same
  // cycle: a number of pulses in a row, a pulse every cycle until the channel overflows, or one pulse
  // in the cycle in which a flit of react_channel leaves.
  always @(posedge clk) begin
    logic [11:0] credit;

    #50ps;
    credit = fill_mask;
    if (inject_count > 0) begin
      credit |= inject_mask;
      inject_count--;
    end
    if (react_armed && exch_out_valid === 1'b1 && int'(exch_out_head[3:0]) == react_channel) begin
      credit |= react_mask;
      react_armed = 0;
    end
    injected_credit = credit;
  end

  // Ask for one flit whose header is the next partner flit's XOR mask, sent with a credit of its channel
  task automatic inject_bad_header(input logic [7:0] mask);
    bad_mask[bad_requests % 8] = mask;
    bad_requests++;
  endtask

  // Drive a flit and a credit from the edge numbered at_cycle for two cycles
  task automatic probe(input logic [135:0] flit, input logic [11:0] credit, input int at_cycle);
    probe_flit = flit;
    probe_credit = credit;
    probe_cycle = at_cycle;
  endtask

  // Drive one flit from the edge numbered at_cycle for one cycle, whatever the credits
  task automatic send_flit(input logic [135:0] flit, input int at_cycle);
    single_flit = flit;
    single_cycle = at_cycle;
  endtask

  // Drive a credit pulse from the edge numbered at_cycle for one cycle, whatever the slots
  task automatic send_credit(input logic [11:0] mask, input int at_cycle);
    credit_mask = mask;
    credit_cycle = at_cycle;
  endtask

  // Credit pulses on the channels of mask in count cycles in a row, from the next edge
  task automatic inject(input logic [11:0] mask, input int count);
    inject_mask = mask;
    inject_count = count;
    wait (inject_count == 0);
  endtask

  // A pulse on the channels of mask in the cycle in which the next flit of channel leaves
  task automatic react(input int channel, input logic [11:0] mask);
    react_channel = channel;
    react_mask = mask;
    react_armed = 1;
  endtask

  task automatic set_round_delay(input int round, input int delay);
    round_delay[round] = delay;
  endtask

  task automatic set_round_lead(input int round, input int lead);
    round_lead[round] = lead;
  endtask

  task automatic show_state();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel_count[channel] > 0) begin
        $display("channel %0d: %0d of %0d partner flits sent, %0d credits held, %0d credits received, engine holds %0d credits",
                 channel, channel_next[channel], channel_count[channel], partner_credit[channel],
                 channel_credits[channel], engine_credit[channel]);
      end
    end
  endtask

  function automatic int delivered_total();
    int total;
    total = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      total += channel_next[channel];
    end
    return total;
  endfunction

endmodule
