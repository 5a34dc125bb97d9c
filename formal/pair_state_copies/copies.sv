// Both copies of the brick pairs' states in fft_sequencer, compared in every step after the power-up reset
module copies (
  input logic        clk,
  input logic        power_up,
  input logic        next_rst_n,
  input logic        next_test_enable,
  input logic        next_cfg_enable,
  input logic        next_cfg_inverse,
  input logic [5:0]  next_cfg_axis_size,
  input logic [11:0] next_cfg_node,
  input logic [5:0]  next_cfg_axis_order,
  input logic [20:0] next_cfg_scale,
  input logic        next_cfg_config_error,
  input logic        next_load_done,
  input logic        next_drain_done,
  input logic [7:0]  next_words_ready0,
  input logic [7:0]  next_words_ready1,
  input logic [4:0]  next_tx_free_slots,
  input logic        next_pipe_busy,
  input logic        next_write_busy
);

  // Inputs registered, as from the units around the sequencer
  // Scan's test enable is left free too, so the gate may open in any cycle.
  logic        rst_n;
  logic        test_enable;
  logic        cfg_enable;
  logic        cfg_inverse;
  logic [5:0]  cfg_axis_size;
  logic [11:0] cfg_node;
  logic [5:0]  cfg_axis_order;
  logic [20:0] cfg_scale;
  logic        cfg_config_error;
  logic        load_done;
  logic        drain_done;
  logic [7:0]  words_ready0;
  logic [7:0]  words_ready1;
  logic [4:0]  tx_free_slots;
  logic        pipe_busy;
  logic        write_busy;

  always_ff @(posedge clk) begin
    rst_n <= next_rst_n;
    test_enable <= next_test_enable;
    cfg_enable <= next_cfg_enable;
    cfg_inverse <= next_cfg_inverse;
    cfg_axis_size <= next_cfg_axis_size;
    cfg_node <= next_cfg_node;
    cfg_axis_order <= next_cfg_axis_order;
    cfg_scale <= next_cfg_scale;
    cfg_config_error <= next_cfg_config_error;
    load_done <= next_load_done;
    drain_done <= next_drain_done;
    words_ready0 <= next_words_ready0;
    words_ready1 <= next_words_ready1;
    tx_free_slots <= next_tx_free_slots;
    pipe_busy <= next_pipe_busy;
    write_busy <= next_write_busy;
  end

  fft_sequencer sequencer (
    .clk(clk), .rst_n(rst_n), .test_enable(test_enable),
    .cfg_enable(cfg_enable), .cfg_inverse(cfg_inverse), .cfg_axis_size(cfg_axis_size), .cfg_node(cfg_node),
    .cfg_axis_order(cfg_axis_order), .cfg_scale(cfg_scale), .cfg_config_error(cfg_config_error),
    .load_allow(), .load_pair(), .load_done(load_done), .drain_start(), .drain_pair(), .drain_done(drain_done),
    .brick_rd_en(), .brick_rd_addr(), .exch_rd_en(), .exch_rd_addr(), .exch_read_next(),
    .issue_valid(), .issue_base(), .issue_count0(), .issue_operand_sel(), .issue_read_pair(),
    .stage_pair_mask(), .stage_lane_xor(), .stage_write_pair(), .stage_send_mode(), .stage_send_mask(),
    .stage_send_value(), .stage_send_head(), .stage_scale(),
    .twiddle_valid(), .twiddle_exp0(), .twiddle_exp1(), .twiddle_inverse(),
    .xfer_start(), .xfer_sequence(), .xfer_inverse(), .xfer_axis_size(), .xfer_axis_order(), .half_release(),
    .words_ready0(words_ready0), .words_ready1(words_ready1), .tx_free_slots(tx_free_slots),
    .pipe_busy(pipe_busy), .write_busy(write_busy),
    .busy(), .done_count(), .cycles(), .transform_finish()
  );

  // Copies equal
  always_comb begin
    if (!power_up) begin
      pair0_copies_equal: assert (sequencer.pair_state[0] == sequencer.issue_pair_state[0]);
      pair1_copies_equal: assert (sequencer.pair_state[1] == sequencer.issue_pair_state[1]);
      pair2_copies_equal: assert (sequencer.pair_state[2] == sequencer.issue_pair_state[2]);
    end
  end

endmodule
