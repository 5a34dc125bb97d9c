// Today's fft_sequencer against release 1.3's, outputs compared in every step after the power-up reset
module miter (
  input logic        clk,
  input logic        first_step,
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

  // Both sequencers
  logic        previous_load_allow;
  logic [1:0]  previous_load_pair;
  logic        previous_drain_start;
  logic [1:0]  previous_drain_pair;
  logic [5:0]  previous_brick_rd_en;
  logic [41:0] previous_brick_rd_addr;
  logic [1:0]  previous_exch_rd_en;
  logic [6:0]  previous_exch_rd_addr;
  logic [1:0]  previous_exch_read_next;
  logic        previous_issue_valid;
  logic [8:0]  previous_issue_base;
  logic        previous_issue_count0;
  logic [11:0] previous_issue_operand_sel;
  logic [1:0]  previous_issue_read_pair;
  logic [8:0]  previous_stage_pair_mask;
  logic [1:0]  previous_stage_lane_xor;
  logic [1:0]  previous_stage_write_pair;
  logic [1:0]  previous_stage_send_mode;
  logic [8:0]  previous_stage_send_mask;
  logic        previous_stage_send_value;
  logic [7:0]  previous_stage_send_head;
  logic        previous_stage_scale;
  logic        previous_twiddle_valid;
  logic [6:0]  previous_twiddle_exp0;
  logic [6:0]  previous_twiddle_exp1;
  logic        previous_twiddle_inverse;
  logic        previous_xfer_start;
  logic [2:0]  previous_xfer_sequence;
  logic        previous_xfer_inverse;
  logic [5:0]  previous_xfer_axis_size;
  logic [5:0]  previous_xfer_axis_order;
  logic [1:0]  previous_half_release;
  logic        previous_busy;
  logic [31:0] previous_done_count;
  logic [31:0] previous_cycles;
  logic        previous_transform_finish;

  logic        current_load_allow;
  logic [1:0]  current_load_pair;
  logic        current_drain_start;
  logic [1:0]  current_drain_pair;
  logic [5:0]  current_brick_rd_en;
  logic [41:0] current_brick_rd_addr;
  logic [1:0]  current_exch_rd_en;
  logic [6:0]  current_exch_rd_addr;
  logic [1:0]  current_exch_read_next;
  logic        current_issue_valid;
  logic [8:0]  current_issue_base;
  logic        current_issue_count0;
  logic [11:0] current_issue_operand_sel;
  logic [1:0]  current_issue_read_pair;
  logic [8:0]  current_stage_pair_mask;
  logic [1:0]  current_stage_lane_xor;
  logic [1:0]  current_stage_write_pair;
  logic [1:0]  current_stage_send_mode;
  logic [8:0]  current_stage_send_mask;
  logic        current_stage_send_value;
  logic [7:0]  current_stage_send_head;
  logic        current_stage_scale;
  logic        current_twiddle_valid;
  logic [6:0]  current_twiddle_exp0;
  logic [6:0]  current_twiddle_exp1;
  logic        current_twiddle_inverse;
  logic        current_xfer_start;
  logic [2:0]  current_xfer_sequence;
  logic        current_xfer_inverse;
  logic [5:0]  current_xfer_axis_size;
  logic [5:0]  current_xfer_axis_order;
  logic [1:0]  current_half_release;
  logic        current_busy;
  logic [31:0] current_done_count;
  logic [31:0] current_cycles;
  logic        current_transform_finish;

  fft_sequencer_release_1_3 previous (
    .clk(clk), .rst_n(rst_n), .test_enable(test_enable),
    .cfg_enable(cfg_enable), .cfg_inverse(cfg_inverse), .cfg_axis_size(cfg_axis_size), .cfg_node(cfg_node),
    .cfg_axis_order(cfg_axis_order), .cfg_scale(cfg_scale), .cfg_config_error(cfg_config_error),
    .load_done(load_done), .drain_done(drain_done), .words_ready0(words_ready0), .words_ready1(words_ready1),
    .tx_free_slots(tx_free_slots), .pipe_busy(pipe_busy), .write_busy(write_busy),
    .load_allow(previous_load_allow), .load_pair(previous_load_pair), .drain_start(previous_drain_start),
    .drain_pair(previous_drain_pair), .brick_rd_en(previous_brick_rd_en), .brick_rd_addr(previous_brick_rd_addr),
    .exch_rd_en(previous_exch_rd_en), .exch_rd_addr(previous_exch_rd_addr),
    .exch_read_next(previous_exch_read_next), .issue_valid(previous_issue_valid), .issue_base(previous_issue_base),
    .issue_count0(previous_issue_count0), .issue_operand_sel(previous_issue_operand_sel),
    .issue_read_pair(previous_issue_read_pair), .stage_pair_mask(previous_stage_pair_mask),
    .stage_lane_xor(previous_stage_lane_xor), .stage_write_pair(previous_stage_write_pair),
    .stage_send_mode(previous_stage_send_mode), .stage_send_mask(previous_stage_send_mask),
    .stage_send_value(previous_stage_send_value), .stage_send_head(previous_stage_send_head),
    .stage_scale(previous_stage_scale), .twiddle_valid(previous_twiddle_valid),
    .twiddle_exp0(previous_twiddle_exp0), .twiddle_exp1(previous_twiddle_exp1),
    .twiddle_inverse(previous_twiddle_inverse), .xfer_start(previous_xfer_start),
    .xfer_sequence(previous_xfer_sequence), .xfer_inverse(previous_xfer_inverse),
    .xfer_axis_size(previous_xfer_axis_size), .xfer_axis_order(previous_xfer_axis_order),
    .half_release(previous_half_release), .busy(previous_busy), .done_count(previous_done_count),
    .cycles(previous_cycles), .transform_finish(previous_transform_finish)
  );

  fft_sequencer current (
    .clk(clk), .rst_n(rst_n), .test_enable(test_enable),
    .cfg_enable(cfg_enable), .cfg_inverse(cfg_inverse), .cfg_axis_size(cfg_axis_size), .cfg_node(cfg_node),
    .cfg_axis_order(cfg_axis_order), .cfg_scale(cfg_scale), .cfg_config_error(cfg_config_error),
    .load_done(load_done), .drain_done(drain_done), .words_ready0(words_ready0), .words_ready1(words_ready1),
    .tx_free_slots(tx_free_slots), .pipe_busy(pipe_busy), .write_busy(write_busy),
    .load_allow(current_load_allow), .load_pair(current_load_pair), .drain_start(current_drain_start),
    .drain_pair(current_drain_pair), .brick_rd_en(current_brick_rd_en), .brick_rd_addr(current_brick_rd_addr),
    .exch_rd_en(current_exch_rd_en), .exch_rd_addr(current_exch_rd_addr), .exch_read_next(current_exch_read_next),
    .issue_valid(current_issue_valid), .issue_base(current_issue_base), .issue_count0(current_issue_count0),
    .issue_operand_sel(current_issue_operand_sel), .issue_read_pair(current_issue_read_pair),
    .stage_pair_mask(current_stage_pair_mask), .stage_lane_xor(current_stage_lane_xor),
    .stage_write_pair(current_stage_write_pair), .stage_send_mode(current_stage_send_mode),
    .stage_send_mask(current_stage_send_mask), .stage_send_value(current_stage_send_value),
    .stage_send_head(current_stage_send_head), .stage_scale(current_stage_scale),
    .twiddle_valid(current_twiddle_valid), .twiddle_exp0(current_twiddle_exp0), .twiddle_exp1(current_twiddle_exp1),
    .twiddle_inverse(current_twiddle_inverse), .xfer_start(current_xfer_start),
    .xfer_sequence(current_xfer_sequence), .xfer_inverse(current_xfer_inverse),
    .xfer_axis_size(current_xfer_axis_size), .xfer_axis_order(current_xfer_axis_order),
    .half_release(current_half_release), .busy(current_busy), .done_count(current_done_count),
    .cycles(current_cycles), .transform_finish(current_transform_finish)
  );

  // Registers of release 1.3, each with its namesake in today's sequencer
`define SAME(name) (previous.name == current.name)
  logic registers_equal;

  assign registers_equal =
    `SAME(axis_index) &&
    `SAME(brick_rd_addr) &&
    `SAME(brick_rd_en) &&
    `SAME(cand_base) &&
    `SAME(cand_count) &&
    `SAME(cand_valid) &&
    `SAME(counting) &&
    `SAME(cur_axis) &&
    `SAME(cur_bit) &&
    `SAME(cur_cbit) &&
    `SAME(cur_coord) &&
    `SAME(cur_coord_bits) &&
    `SAME(cur_half) &&
    `SAME(cur_keep) &&
    `SAME(cur_lane_xor) &&
    `SAME(cur_map_coord[0]) &&
    `SAME(cur_map_coord[1]) &&
    `SAME(cur_map_coord[2]) &&
    `SAME(cur_map_coord[3]) &&
    `SAME(cur_map_slot[0]) &&
    `SAME(cur_map_slot[1]) &&
    `SAME(cur_map_slot[2]) &&
    `SAME(cur_pair_mask) &&
    `SAME(cur_prev_bit) &&
    `SAME(cur_round) &&
    `SAME(cur_scale) &&
    `SAME(cur_send_bit) &&
    `SAME(cur_send_head) &&
    `SAME(cur_send_mode) &&
    `SAME(cur_send_value) &&
    `SAME(cur_slot) &&
    `SAME(cur_stage) &&
    `SAME(cycle_count) &&
    `SAME(cycles) &&
    `SAME(done_count) &&
    `SAME(drain_pair) &&
    `SAME(drain_start) &&
    `SAME(exch_rd_addr) &&
    `SAME(exch_rd_en) &&
    `SAME(half_release) &&
    `SAME(issue_base) &&
    `SAME(issue_count0) &&
    `SAME(issue_operand_sel) &&
    `SAME(issue_read_pair) &&
    `SAME(issue_valid) &&
    `SAME(map_coord[0]) &&
    `SAME(map_coord[1]) &&
    `SAME(map_coord[2]) &&
    `SAME(map_coord[3]) &&
    `SAME(map_slot[0]) &&
    `SAME(map_slot[1]) &&
    `SAME(map_slot[2]) &&
    `SAME(next_count) &&
    `SAME(prev_bit) &&
    `SAME(read_pair) &&
    `SAME(round_count) &&
    `SAME(run_count_select[0]) &&
    `SAME(run_count_select[1]) &&
    `SAME(run_count_select[2]) &&
    `SAME(run_count_select[3]) &&
    `SAME(run_count_select[4]) &&
    `SAME(run_count_select[5]) &&
    `SAME(run_count_select[6]) &&
    `SAME(run_count_select[7]) &&
    `SAME(run_count_select[8]) &&
    `SAME(run_exponent_source[0]) &&
    `SAME(run_exponent_source[1]) &&
    `SAME(run_exponent_source[2]) &&
    `SAME(run_exponent_source[3]) &&
    `SAME(run_exponent_source[4]) &&
    `SAME(run_exponent_source[5]) &&
    `SAME(run_exponent_source[6]) &&
    `SAME(run_index_used) &&
    `SAME(run_index_xor) &&
    `SAME(run_inverse) &&
    `SAME(run_node) &&
    `SAME(run_order) &&
    `SAME(run_scale) &&
    `SAME(run_sequence) &&
    `SAME(run_size) &&
    `SAME(stage) &&
    `SAME(stage_first) &&
    `SAME(stage_lane_xor) &&
    `SAME(stage_pair_mask) &&
    `SAME(stage_scale) &&
    `SAME(stage_send_head) &&
    `SAME(stage_send_mask) &&
    `SAME(stage_send_mode) &&
    `SAME(stage_send_value) &&
    `SAME(stage_write_pair) &&
    `SAME(state) &&
    `SAME(twiddle_exp0) &&
    `SAME(twiddle_exp1) &&
    `SAME(write_pair) &&
    `SAME(xfer_start);

  // Today's two copies of the pair states, each against release 1.3's single copy
  logic pair_states_equal;

  assign pair_states_equal =
    (current.pair_state[0] == previous.pair_state[0]) &&
    (current.pair_state[1] == previous.pair_state[1]) &&
    (current.pair_state[2] == previous.pair_state[2]) &&
    (current.issue_pair_state[0] == previous.pair_state[0]) &&
    (current.issue_pair_state[1] == previous.pair_state[1]) &&
    (current.issue_pair_state[2] == previous.pair_state[2]);

  // Power-up
  // The reset is low from the first edge. Registers start from free values, the same in both sequencers for the
  // registers compared above. The issue data have no reset, and while the reset is low their gate can still load
  // values decoded from the other registers' power-up values. The pair states start free in each.
  always_comb begin
    if (first_step) begin
      assume (!rst_n);
      assume (registers_equal);
    end
  end

  // Outputs
  always_comb begin
    if (!power_up) begin
      load_allow_equal: assert (previous_load_allow == current_load_allow);
      load_pair_equal: assert (previous_load_pair == current_load_pair);
      drain_start_equal: assert (previous_drain_start == current_drain_start);
      drain_pair_equal: assert (previous_drain_pair == current_drain_pair);
      brick_rd_en_equal: assert (previous_brick_rd_en == current_brick_rd_en);
      brick_rd_addr_equal: assert (previous_brick_rd_addr == current_brick_rd_addr);
      exch_rd_en_equal: assert (previous_exch_rd_en == current_exch_rd_en);
      exch_rd_addr_equal: assert (previous_exch_rd_addr == current_exch_rd_addr);
      exch_read_next_equal: assert (previous_exch_read_next == current_exch_read_next);
      issue_valid_equal: assert (previous_issue_valid == current_issue_valid);
      issue_base_equal: assert (previous_issue_base == current_issue_base);
      issue_count0_equal: assert (previous_issue_count0 == current_issue_count0);
      issue_operand_sel_equal: assert (previous_issue_operand_sel == current_issue_operand_sel);
      issue_read_pair_equal: assert (previous_issue_read_pair == current_issue_read_pair);
      stage_pair_mask_equal: assert (previous_stage_pair_mask == current_stage_pair_mask);
      stage_lane_xor_equal: assert (previous_stage_lane_xor == current_stage_lane_xor);
      stage_write_pair_equal: assert (previous_stage_write_pair == current_stage_write_pair);
      stage_send_mode_equal: assert (previous_stage_send_mode == current_stage_send_mode);
      stage_send_mask_equal: assert (previous_stage_send_mask == current_stage_send_mask);
      stage_send_value_equal: assert (previous_stage_send_value == current_stage_send_value);
      stage_send_head_equal: assert (previous_stage_send_head == current_stage_send_head);
      stage_scale_equal: assert (previous_stage_scale == current_stage_scale);
      twiddle_valid_equal: assert (previous_twiddle_valid == current_twiddle_valid);
      twiddle_exp0_equal: assert (previous_twiddle_exp0 == current_twiddle_exp0);
      twiddle_exp1_equal: assert (previous_twiddle_exp1 == current_twiddle_exp1);
      twiddle_inverse_equal: assert (previous_twiddle_inverse == current_twiddle_inverse);
      xfer_start_equal: assert (previous_xfer_start == current_xfer_start);
      xfer_sequence_equal: assert (previous_xfer_sequence == current_xfer_sequence);
      xfer_inverse_equal: assert (previous_xfer_inverse == current_xfer_inverse);
      xfer_axis_size_equal: assert (previous_xfer_axis_size == current_xfer_axis_size);
      xfer_axis_order_equal: assert (previous_xfer_axis_order == current_xfer_axis_order);
      half_release_equal: assert (previous_half_release == current_half_release);
      busy_equal: assert (previous_busy == current_busy);
      done_count_equal: assert (previous_done_count == current_done_count);
      cycles_equal: assert (previous_cycles == current_cycles);
      transform_finish_equal: assert (previous_transform_finish == current_transform_finish);
    end
  end

`ifdef LEMMAS
  // Induction lemmas
  // Both sequencers compute every next state from the same inputs and the same registers, the pair states
  // included, so equal registers stay equal. Today's pair_state_next reads issue_pair_state where release 1.3's
  // reads pair_state, which is why both copies are held to the old single copy. The induction fails without
  // either lemma.
  always_comb begin
    if (!power_up) begin
      registers_same: assert (registers_equal);
      pair_states_same: assert (pair_states_equal);
    end
  end
`endif

`ifdef COVERS
  // A group issues after the reset, so the power-up assumptions leave the sequencer's work reachable
  always_comb begin
    if (!power_up) begin
      issue_reached: cover (previous_issue_valid && current_issue_valid);
    end
  end
`endif

endmodule
