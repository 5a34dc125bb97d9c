// Receiver against its mutated copy, outputs compared every cycle
module miter (
  input logic clk,
  input logic next_rst_n,
  input logic next_exch_in_valid,
  input logic [7:0] next_exch_in_head,
  input logic [127:0] next_exch_in_data,
  input logic next_xfer_start,
  input logic [2:0] next_xfer_sequence,
  input logic next_xfer_inverse,
  input logic [5:0] next_xfer_axis_size,
  input logic [5:0] next_xfer_axis_order,
  input logic [1:0] next_half_release,
  input logic [1:0] next_exch_read_next
);

  // Inputs registered
  logic rst_n;
  logic test_enable;
  logic exch_in_valid;
  logic [7:0] exch_in_head;
  logic [127:0] exch_in_data;
  logic xfer_start;
  logic [2:0] xfer_sequence;
  logic xfer_inverse;
  logic [5:0] xfer_axis_size;
  logic [5:0] xfer_axis_order;
  logic [1:0] half_release;
  logic [1:0] exch_read_next;

  assign test_enable = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= next_rst_n;
    exch_in_valid <= next_exch_in_valid;
    exch_in_head <= next_exch_in_head;
    exch_in_data <= next_exch_in_data;
    xfer_start <= next_xfer_start;
    xfer_sequence <= next_xfer_sequence;
    xfer_inverse <= next_xfer_inverse;
    xfer_axis_size <= next_xfer_axis_size;
    xfer_axis_order <= next_xfer_axis_order;
    half_release <= next_half_release;
    exch_read_next <= next_exch_read_next;
  end

  // Both copies
  logic [11:0] gold_exch_in_credit;
  logic gold_exch_ready;
  logic [7:0] gold_words_ready0;
  logic [7:0] gold_words_ready1;
  logic gold_wr_en0;
  logic [6:0] gold_wr_addr0;
  logic [63:0] gold_wr_data0;
  logic gold_wr_en1;
  logic [6:0] gold_wr_addr1;
  logic [63:0] gold_wr_data1;
  logic gold_header_error;
  logic [7:0] gold_bad_header;
  logic [11:0] gate_exch_in_credit;
  logic gate_exch_ready;
  logic [7:0] gate_words_ready0;
  logic [7:0] gate_words_ready1;
  logic gate_wr_en0;
  logic [6:0] gate_wr_addr0;
  logic [63:0] gate_wr_data0;
  logic gate_wr_en1;
  logic [6:0] gate_wr_addr1;
  logic [63:0] gate_wr_data1;
  logic gate_header_error;
  logic [7:0] gate_bad_header;

  fft_exch_rx gold (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .exch_in_valid(exch_in_valid),
    .exch_in_head(exch_in_head),
    .exch_in_data(exch_in_data),
    .xfer_start(xfer_start),
    .xfer_sequence(xfer_sequence),
    .xfer_inverse(xfer_inverse),
    .xfer_axis_size(xfer_axis_size),
    .xfer_axis_order(xfer_axis_order),
    .half_release(half_release),
    .exch_read_next(exch_read_next),
    .exch_in_credit(gold_exch_in_credit),
    .exch_ready(gold_exch_ready),
    .words_ready0(gold_words_ready0),
    .words_ready1(gold_words_ready1),
    .wr_en0(gold_wr_en0),
    .wr_addr0(gold_wr_addr0),
    .wr_data0(gold_wr_data0),
    .wr_en1(gold_wr_en1),
    .wr_addr1(gold_wr_addr1),
    .wr_data1(gold_wr_data1),
    .header_error(gold_header_error),
    .bad_header(gold_bad_header)
  );

  fft_exch_rx_gate gate (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .exch_in_valid(exch_in_valid),
    .exch_in_head(exch_in_head),
    .exch_in_data(exch_in_data),
    .xfer_start(xfer_start),
    .xfer_sequence(xfer_sequence),
    .xfer_inverse(xfer_inverse),
    .xfer_axis_size(xfer_axis_size),
    .xfer_axis_order(xfer_axis_order),
    .half_release(half_release),
    .exch_read_next(exch_read_next),
    .exch_in_credit(gate_exch_in_credit),
    .exch_ready(gate_exch_ready),
    .words_ready0(gate_words_ready0),
    .words_ready1(gate_words_ready1),
    .wr_en0(gate_wr_en0),
    .wr_addr0(gate_wr_addr0),
    .wr_data0(gate_wr_data0),
    .wr_en1(gate_wr_en1),
    .wr_addr1(gate_wr_addr1),
    .wr_data1(gate_wr_data1),
    .header_error(gate_header_error),
    .bad_header(gate_bad_header)
  );

  // Outputs
  always_comb begin
    exch_in_credit_equal: assert (gold_exch_in_credit == gate_exch_in_credit);
    exch_ready_equal: assert (gold_exch_ready == gate_exch_ready);
    words_ready0_equal: assert (gold_words_ready0 == gate_words_ready0);
    words_ready1_equal: assert (gold_words_ready1 == gate_words_ready1);
    wr_en0_equal: assert (gold_wr_en0 == gate_wr_en0);
    wr_addr0_equal: assert (gold_wr_addr0 == gate_wr_addr0);
    wr_data0_equal: assert (gold_wr_data0 == gate_wr_data0);
    wr_en1_equal: assert (gold_wr_en1 == gate_wr_en1);
    wr_addr1_equal: assert (gold_wr_addr1 == gate_wr_addr1);
    wr_data1_equal: assert (gold_wr_data1 == gate_wr_data1);
    header_error_equal: assert (gold_header_error == gate_header_error);
    bad_header_equal: assert (gold_bad_header == gate_bad_header);
  end

`ifdef LEMMAS
  // Induction lemmas
  // Every register but half 1's header is equal in both copies, and while a round is open its
  // header equals the one that its round number and the start configuration give.
  always_comb begin
    assert (gold.bad_header == gate.bad_header);
    assert (gold.credit_reg == gate.credit_reg);
    assert (gold.fifo_count == gate.fifo_count);
    assert (gold.header_error == gate.header_error);
    assert (gold.in_data == gate.in_data);
    assert (gold.in_head == gate.in_head);
    assert (gold.in_valid == gate.in_valid);
    assert (gold.inverse == gate.inverse);
    assert (gold.read_pointer == gate.read_pointer);
    assert (gold.ready_reg == gate.ready_reg);
    assert (gold.reserved == gate.reserved);
    assert (gold.round_total == gate.round_total);
    assert (gold.second_first == gate.second_first);
    assert (gold.sequence_number == gate.sequence_number);
    assert (gold.third_first == gate.third_first);
    assert (gold.word0_ahead == gate.word0_ahead);
    assert (gold.word0_pointer == gate.word0_pointer);
    assert (gold.wr_addr0 == gate.wr_addr0);
    assert (gold.wr_addr1 == gate.wr_addr1);
    assert (gold.wr_data0 == gate.wr_data0);
    assert (gold.wr_data1 == gate.wr_data1);
    assert (gold.wr_en0 == gate.wr_en0);
    assert (gold.wr_en1 == gate.wr_en1);
    assert (gold.write_pointer == gate.write_pointer);
    assert (gold.g_half[0].head == gate.g_half[0].head);
    assert (gold.g_entry[0].data == gate.g_entry[0].data);
    assert (gold.g_entry[0].data_half == gate.g_entry[0].data_half);
    assert (gold.g_entry[0].index == gate.g_entry[0].index);
    assert (gold.g_entry[1].data == gate.g_entry[1].data);
    assert (gold.g_entry[1].data_half == gate.g_entry[1].data_half);
    assert (gold.g_entry[1].index == gate.g_entry[1].index);
    assert (gold.g_entry[2].data == gate.g_entry[2].data);
    assert (gold.g_entry[2].data_half == gate.g_entry[2].data_half);
    assert (gold.g_entry[2].index == gate.g_entry[2].index);
    assert (gold.g_entry[3].data == gate.g_entry[3].data);
    assert (gold.g_entry[3].data_half == gate.g_entry[3].data_half);
    assert (gold.g_entry[3].index == gate.g_entry[3].index);
    assert (gold.g_entry[4].data == gate.g_entry[4].data);
    assert (gold.g_entry[4].data_half == gate.g_entry[4].data_half);
    assert (gold.g_entry[4].index == gate.g_entry[4].index);
    assert (gold.g_entry[5].data == gate.g_entry[5].data);
    assert (gold.g_entry[5].data_half == gate.g_entry[5].data_half);
    assert (gold.g_entry[5].index == gate.g_entry[5].index);
    assert (gold.g_entry[6].data == gate.g_entry[6].data);
    assert (gold.g_entry[6].data_half == gate.g_entry[6].data_half);
    assert (gold.g_entry[6].index == gate.g_entry[6].index);
    assert (gold.g_entry[7].data == gate.g_entry[7].data);
    assert (gold.g_entry[7].data_half == gate.g_entry[7].data_half);
    assert (gold.g_entry[7].index == gate.g_entry[7].index);
    assert (gold.order_axis[0] == gate.order_axis[0]);
    assert (gold.order_axis[1] == gate.order_axis[1]);
    assert (gold.order_axis[2] == gate.order_axis[2]);
    assert (gold.order_rounds[0] == gate.order_rounds[0]);
    assert (gold.order_rounds[1] == gate.order_rounds[1]);
    assert (gold.order_rounds[2] == gate.order_rounds[2]);
    assert (gold.round_number[0] == gate.round_number[0]);
    assert (gold.round_number[1] == gate.round_number[1]);
    assert (gold.round_open[0] == gate.round_open[0]);
    assert (gold.round_open[1] == gate.round_open[1]);
    assert (gold.round_load[0] == gate.round_load[0]);
    assert (gold.round_load[1] == gate.round_load[1]);
    assert (gold.grants_left[0] == gate.grants_left[0]);
    assert (gold.grants_left[1] == gate.grants_left[1]);
    assert (gold.outstanding[0] == gate.outstanding[0]);
    assert (gold.outstanding[1] == gate.outstanding[1]);
    assert (gold.received[0] == gate.received[0]);
    assert (gold.received[1] == gate.received[1]);
    assert (gold.words_ready[0] == gate.words_ready[0]);
    assert (gold.words_ready[1] == gate.words_ready[1]);
    if (gold.round_open[1]) begin
      gold_open_head: assert (gold.g_half[1].head == gold.g_half[1].expected_head);
      gate_open_head: assert (gate.g_half[1].head == gate.g_half[1].expected_head);
    end
  end
`endif

endmodule
