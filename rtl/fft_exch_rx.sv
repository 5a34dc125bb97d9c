// Exchange receiver. Each half of the exchange buffer belongs to one round of the transform, and a
// partner flit is taken only on the channel of an open round with exactly the header that round
// expects. Taken flits wait in an 8-flit FIFO with their half and flit index until the lanes leave
// u_exch0 and u_exch1 free, and then go in as two words. We grant credit one pulse a cycle and only
// while credits outstanding plus queued flits stay within the FIFO, so the router can never overrun it.
module fft_exch_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         exch_in_valid,
  input  logic [7:0]   exch_in_head,
  input  logic [127:0] exch_in_data,
  output logic [11:0]  exch_in_credit,
  output logic         exch_ready,
  input  logic         xfer_start,
  input  logic [2:0]   xfer_sequence,
  input  logic         xfer_inverse,
  input  logic [5:0]   xfer_axis_size,
  input  logic [5:0]   xfer_axis_order,
  input  logic [1:0]   half_release,
  input  logic [1:0]   exch_read_next,
  output logic [7:0]   words_ready0,
  output logic [7:0]   words_ready1,
  output logic         wr_en0,
  output logic [6:0]   wr_addr0,
  output logic [63:0]  wr_data0,
  output logic         wr_en1,
  output logic [6:0]   wr_addr1,
  output logic [63:0]  wr_data1,
  output logic         header_error,
  output logic [7:0]   bad_header
);

  localparam int DEPTH = 8;
  localparam int CHANNELS = 12;
  localparam logic [6:0] ROUND_FLITS = 7'd64;
  localparam logic [7:0] ROUND_WORDS = 8'd128;

  // Link ready
  // The outputs to the router are forced low as soon as the reset asserts, not at the next edge.
  logic        ready_reg;
  logic [11:0] credit_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= 1'b1;
    end
  end

  assign exch_ready = ready_reg & rst_n;
  assign exch_in_credit = credit_reg & {12{rst_n}};

  // Input registers
  logic         in_valid;
  logic [7:0]   in_head;
  logic [127:0] in_data;
  logic         clk_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= exch_in_valid;
    end
  end

  clock_gate u_gate_input (
    .clk         (clk),
    .enable      (exch_in_valid),
    .test_enable (test_enable),
    .gated_clk   (clk_input)
  );

  always_ff @(posedge clk_input) begin
    in_head <= exch_in_head;
    in_data <= exch_in_data;
  end

  // Transform configuration
  // We take each axis's place in the order, its round count and the first round number of the
  // second and third axes at the start, so that opening a round is only compares and a subtract.
  logic [2:0] sequence_number;
  logic       inverse;
  logic [1:0] order_axis [3];
  logic [2:0] order_rounds [3];
  logic [3:0] second_first;
  logic [3:0] third_first;
  logic [3:0] round_total;
  logic [1:0] start_axis [3];
  logic [2:0] start_rounds [3];
  logic       clk_config;

  for (genvar position = 0; position < 3; position++) begin : g_order
    assign start_axis[position] = xfer_axis_order[2 * position +: 2];
    assign start_rounds[position] = 3'd2 + 3'(xfer_axis_size[2 * start_axis[position] +: 2]);
  end

  clock_gate u_gate_config (
    .clk         (clk),
    .enable      (xfer_start),
    .test_enable (test_enable),
    .gated_clk   (clk_config)
  );

  always_ff @(posedge clk_config) begin
    sequence_number <= xfer_sequence;
    inverse <= xfer_inverse;
    for (int position = 0; position < 3; position++) begin
      order_axis[position] <= start_axis[position];
      order_rounds[position] <= start_rounds[position];
    end
    second_first <= 4'(start_rounds[0]);
    third_first <= 4'(start_rounds[0]) + 4'(start_rounds[1]);
    round_total <= 4'(start_rounds[0]) + 4'(start_rounds[1]) + 4'(start_rounds[2]);
  end

  // FIFO state
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] fifo_count;
  logic       push;
  logic       pop;

  // Round state of each half
  logic [3:0] round_number [2];
  logic       round_open [2];
  logic       round_load [2];
  logic [7:0] round_head [2];
  logic [6:0] grants_left [2];
  logic [3:0] outstanding [2];
  logic [6:0] received [2];
  logic [7:0] words_ready [2];
  logic       match [2];
  logic       credited [2];
  logic       accepted [2];
  logic       consumed [2];
  logic       returned [2];
  logic       need [2];
  logic       granted [2];
  logic       written [2];
  logic         write0;
  logic         write1;
  logic [127:0] entry_data [DEPTH];
  logic         entry_half [DEPTH];
  logic [5:0]   entry_index [DEPTH];

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [1:0] position;
    logic [3:0] position_first;
    logic [1:0] round_in_axis;
    logic [1:0] last_round;
    logic [1:0] coordinate_bit;
    logic       in_transform;
    logic [7:0] expected_head;
    logic       clear;
    logic       clk_head;
    logic [7:0] head;

    // Round number to header
    assign position = round_number[half] < second_first ? 2'd0 : round_number[half] < third_first ? 2'd1 : 2'd2;
    assign position_first = position == 2'd0 ? 4'd0 : position == 2'd1 ? second_first : third_first;
    assign round_in_axis = 2'(round_number[half] - position_first);
    assign last_round = 2'(order_rounds[position] - 3'd1);
    assign coordinate_bit = inverse ? round_in_axis : last_round - round_in_axis;
    assign in_transform = round_number[half] < round_total;
    assign expected_head = {sequence_number, inverse, order_axis[position], coordinate_bit};

    // Start takes rounds 0 and 1, and a release moves the half two rounds on. The header is
    // loaded in the next cycle, from the configuration registered at the start.
    assign clear = xfer_start | half_release[half];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        round_number[half] <= 4'(half);
        round_open[half] <= 1'b0;
        round_load[half] <= 1'b0;
      end else if (xfer_start) begin
        round_number[half] <= 4'(half);
        round_open[half] <= 1'b0;
        round_load[half] <= 1'b1;
      end else if (half_release[half]) begin
        round_number[half] <= round_number[half] + 4'd2;
        round_open[half] <= 1'b0;
        round_load[half] <= 1'b1;
      end else if (round_load[half]) begin
        round_open[half] <= in_transform;
        round_load[half] <= 1'b0;
      end
    end

    clock_gate u_gate_head (
      .clk         (clk),
      .enable      (round_load[half]),
      .test_enable (test_enable),
      .gated_clk   (clk_head)
    );

    always_ff @(posedge clk_head) begin
      head <= expected_head;
    end

    assign round_head[half] = head;

    // Header check
    // A flit on this round's channel that used one of our credits but has the wrong sequence
    // or direction is dropped, and its credit is granted again so the router's count stays balanced.
    assign match[half] = round_open[half] & (in_head[3:0] == round_head[half][3:0]);
    assign credited[half] = match[half] & (outstanding[half] != 4'd0);
    assign accepted[half] = in_valid & credited[half] & (in_head[7:4] == round_head[half][7:4]);
    assign consumed[half] = in_valid & credited[half];
    assign returned[half] = consumed[half] & !accepted[half];

    // Credit need
    assign need[half] = round_open[half] & (grants_left[half] != 7'd0);

    // Words in the macros: a flit counts as two words once its word 1 write is decided. Word 1 lands at
    // the next edge and word 0 no later, and the earliest read that the count allows is sampled one edge
    // after that.
    assign written[half] = write1 & (entry_half[read_pointer] == 1'(half));

    // Round counters
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        grants_left[half] <= ROUND_FLITS;
        outstanding[half] <= '0;
        received[half] <= '0;
        words_ready[half] <= '0;
      end else begin
        grants_left[half] <= grants_left[half] - 7'(granted[half]) + 7'(returned[half]);
        outstanding[half] <= outstanding[half] + 4'(granted[half]) - 4'(consumed[half]);
        received[half] <= received[half] + 7'(accepted[half]);
        words_ready[half] <= words_ready[half] + {6'd0, written[half], 1'b0};
      end
    end
  end

  assign words_ready0 = words_ready[0];
  assign words_ready1 = words_ready[1];

  // Flit acceptance
  logic       push_half;
  logic [5:0] push_index;
  logic       flit_error;

  assign push = accepted[0] | accepted[1];
  assign push_half = accepted[1];
  assign push_index = accepted[1] ? received[1][5:0] : received[0][5:0];
  assign flit_error = in_valid & !push;

  // FIFO entries

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic load;
    logic clk_entry;

    assign load = push & (write_pointer == 3'(entry));

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (clk_entry)
    );

    logic [127:0] data;
    logic         data_half;
    logic [5:0]   index;

    always_ff @(posedge clk_entry) begin
      data <= in_data;
      data_half <= push_half;
      index <= push_index;
    end

    assign entry_data[entry] = data;
    assign entry_half[entry] = data_half;
    assign entry_index[entry] = index;
  end

  // Macro writes
  // Word 0 goes to u_exch0 and word 1 to u_exch1, each only in a cycle before one in which the
  // lanes will not read that macro. While the lanes read, they alternate between the two macros,
  // so the receiver keeps two pointers: word 0 of a later flit may be written in the same cycle as
  // word 1 of the head flit, and the receiver gains ground whenever the lanes pause.
  // word0_ahead counts the flits with word 0 written and word 1 not. It is a counter rather than a
  // pointer difference, because all eight entries can be ahead, which two 3-bit pointers can't tell
  // from none.
  logic [2:0]  word0_pointer;
  logic [3:0]  word0_ahead;
  logic [63:0] word0_data;
  logic [63:0] word1_data;
  logic [6:0]  word0_address;
  logic [6:0]  word1_address;
  logic        clk_write0;
  logic        clk_write1;

  assign word0_data = entry_data[word0_pointer][63:0];
  assign word1_data = entry_data[read_pointer][127:64];
  assign word0_address = {entry_half[word0_pointer], entry_index[word0_pointer]};
  assign word1_address = {entry_half[read_pointer], entry_index[read_pointer]};
  assign write0 = (fifo_count > word0_ahead) & !exch_read_next[0];
  assign write1 = ((word0_ahead != 4'd0) | write0) & !exch_read_next[1];
  assign pop = write1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word0_pointer <= '0;
      word0_ahead <= '0;
      wr_en0 <= 1'b0;
      wr_en1 <= 1'b0;
    end else begin
      word0_pointer <= word0_pointer + 3'(write0);
      word0_ahead <= word0_ahead + 4'(write0) - 4'(pop);
      wr_en0 <= write0;
      wr_en1 <= write1;
    end
  end

  clock_gate u_gate_write0 (
    .clk         (clk),
    .enable      (write0),
    .test_enable (test_enable),
    .gated_clk   (clk_write0)
  );

  clock_gate u_gate_write1 (
    .clk         (clk),
    .enable      (write1),
    .test_enable (test_enable),
    .gated_clk   (clk_write1)
  );

  always_ff @(posedge clk_write0) begin
    wr_addr0 <= word0_address;
    wr_data0 <= word0_data;
  end

  always_ff @(posedge clk_write1) begin
    wr_addr1 <= word1_address;
    wr_data1 <= word1_data;
  end

  // FIFO pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(pop);
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
    end
  end

  // Credit grant
  // Reserved counts credits outstanding plus flits queued. A flit that arrives on a credit moves
  // from one to the other, so only grants, pops and dropped flits change it.
  logic [3:0] reserved;
  logic       grant;
  logic       grant_half;
  logic [3:0] grant_channel;

  assign grant = !reserved[3] & (need[0] | need[1]);
  // The older open round takes every credit it still needs before the newer one gets any: the newer round's
  // partner may be far behind, and credits parked on it would keep the flits that the lanes wait for out.
  assign grant_half = need[1] & (!need[0] | (round_number[1] < round_number[0]));
  assign grant_channel = grant_half ? round_head[1][3:0] : round_head[0][3:0];
  assign granted[0] = grant & !grant_half;
  assign granted[1] = grant & grant_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      credit_reg <= '0;
    end else begin
      reserved <= reserved + 4'(grant) - 4'(pop) - 4'(returned[0] | returned[1]);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        credit_reg[channel] <= grant & (grant_channel == 4'(channel));
      end
    end
  end

  // Header error report
  logic error_event;
  logic clk_error;

  assign error_event = !rst_n | flit_error;

  clock_gate u_gate_error (
    .clk         (clk),
    .enable      (error_event),
    .test_enable (test_enable),
    .gated_clk   (clk_error)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_error <= 1'b0;
    end else begin
      header_error <= flit_error;
    end
  end

  always_ff @(posedge clk_error) begin
    if (!rst_n) begin
      bad_header <= '0;
    end else begin
      bad_header <= in_head;
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && fifo_count == 4'(DEPTH) && !pop))
      else $error("fft_exch_rx: flit pushed into a full FIFO");

      assert (!(xfer_start && (start_axis[0] == 2'd3 || start_axis[1] == 2'd3 || start_axis[2] == 2'd3)))
      else $error("fft_exch_rx: axis order %b names no axis", xfer_axis_order);

      assert (!(xfer_start && (start_axis[0] == start_axis[1] || start_axis[0] == start_axis[2] || start_axis[1] == start_axis[2])))
      else $error("fft_exch_rx: axis order %b repeats an axis", xfer_axis_order);

      assert (!(xfer_start && (start_rounds[0] > 3'd4 || start_rounds[1] > 3'd4 || start_rounds[2] > 3'd4)))
      else $error("fft_exch_rx: axis size %b out of range", xfer_axis_size);

      for (int half = 0; half < 2; half++) begin
        assert (!(half_release[half] && round_open[half] && words_ready[half] != ROUND_WORDS))
        else $error("fft_exch_rx: half %0d released with %0d words written", half, words_ready[half]);
      end
    end
  end

endmodule
