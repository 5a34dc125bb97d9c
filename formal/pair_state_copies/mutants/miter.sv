// fft_sequencer against a mutant of it, outputs compared in every step after the power-up reset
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
  logic        gold_load_allow;
  logic [1:0]  gold_load_pair;
  logic        gold_drain_start;
  logic [1:0]  gold_drain_pair;
  logic [5:0]  gold_brick_rd_en;
  logic [41:0] gold_brick_rd_addr;
  logic [1:0]  gold_exch_rd_en;
  logic [6:0]  gold_exch_rd_addr;
  logic [1:0]  gold_exch_read_next;
  logic        gold_issue_valid;
  logic [8:0]  gold_issue_base;
  logic        gold_issue_count0;
  logic [11:0] gold_issue_operand_sel;
  logic [1:0]  gold_issue_read_pair;
  logic [8:0]  gold_stage_pair_mask;
  logic [1:0]  gold_stage_lane_xor;
  logic [1:0]  gold_stage_write_pair;
  logic [1:0]  gold_stage_send_mode;
  logic [8:0]  gold_stage_send_mask;
  logic        gold_stage_send_value;
  logic [7:0]  gold_stage_send_head;
  logic        gold_stage_scale;
  logic        gold_twiddle_valid;
  logic [6:0]  gold_twiddle_exp0;
  logic [6:0]  gold_twiddle_exp1;
  logic        gold_twiddle_inverse;
  logic        gold_xfer_start;
  logic [2:0]  gold_xfer_sequence;
  logic        gold_xfer_inverse;
  logic [5:0]  gold_xfer_axis_size;
  logic [5:0]  gold_xfer_axis_order;
  logic [1:0]  gold_half_release;
  logic        gold_busy;
  logic [31:0] gold_done_count;
  logic [31:0] gold_cycles;
  logic        gold_transform_finish;
  logic        gate_load_allow;
  logic [1:0]  gate_load_pair;
  logic        gate_drain_start;
  logic [1:0]  gate_drain_pair;
  logic [5:0]  gate_brick_rd_en;
  logic [41:0] gate_brick_rd_addr;
  logic [1:0]  gate_exch_rd_en;
  logic [6:0]  gate_exch_rd_addr;
  logic [1:0]  gate_exch_read_next;
  logic        gate_issue_valid;
  logic [8:0]  gate_issue_base;
  logic        gate_issue_count0;
  logic [11:0] gate_issue_operand_sel;
  logic [1:0]  gate_issue_read_pair;
  logic [8:0]  gate_stage_pair_mask;
  logic [1:0]  gate_stage_lane_xor;
  logic [1:0]  gate_stage_write_pair;
  logic [1:0]  gate_stage_send_mode;
  logic [8:0]  gate_stage_send_mask;
  logic        gate_stage_send_value;
  logic [7:0]  gate_stage_send_head;
  logic        gate_stage_scale;
  logic        gate_twiddle_valid;
  logic [6:0]  gate_twiddle_exp0;
  logic [6:0]  gate_twiddle_exp1;
  logic        gate_twiddle_inverse;
  logic        gate_xfer_start;
  logic [2:0]  gate_xfer_sequence;
  logic        gate_xfer_inverse;
  logic [5:0]  gate_xfer_axis_size;
  logic [5:0]  gate_xfer_axis_order;
  logic [1:0]  gate_half_release;
  logic        gate_busy;
  logic [31:0] gate_done_count;
  logic [31:0] gate_cycles;
  logic        gate_transform_finish;

  fft_sequencer gold (
    .clk(clk), .rst_n(rst_n), .test_enable(test_enable),
    .cfg_enable(cfg_enable), .cfg_inverse(cfg_inverse), .cfg_axis_size(cfg_axis_size), .cfg_node(cfg_node),
    .cfg_axis_order(cfg_axis_order), .cfg_scale(cfg_scale), .cfg_config_error(cfg_config_error),
    .load_done(load_done), .drain_done(drain_done), .words_ready0(words_ready0), .words_ready1(words_ready1),
    .tx_free_slots(tx_free_slots), .pipe_busy(pipe_busy), .write_busy(write_busy),
    .load_allow(gold_load_allow), .load_pair(gold_load_pair), .drain_start(gold_drain_start),
    .drain_pair(gold_drain_pair), .brick_rd_en(gold_brick_rd_en), .brick_rd_addr(gold_brick_rd_addr),
    .exch_rd_en(gold_exch_rd_en), .exch_rd_addr(gold_exch_rd_addr), .exch_read_next(gold_exch_read_next),
    .issue_valid(gold_issue_valid), .issue_base(gold_issue_base), .issue_count0(gold_issue_count0),
    .issue_operand_sel(gold_issue_operand_sel), .issue_read_pair(gold_issue_read_pair),
    .stage_pair_mask(gold_stage_pair_mask), .stage_lane_xor(gold_stage_lane_xor),
    .stage_write_pair(gold_stage_write_pair), .stage_send_mode(gold_stage_send_mode),
    .stage_send_mask(gold_stage_send_mask), .stage_send_value(gold_stage_send_value),
    .stage_send_head(gold_stage_send_head), .stage_scale(gold_stage_scale), .twiddle_valid(gold_twiddle_valid),
    .twiddle_exp0(gold_twiddle_exp0), .twiddle_exp1(gold_twiddle_exp1), .twiddle_inverse(gold_twiddle_inverse),
    .xfer_start(gold_xfer_start), .xfer_sequence(gold_xfer_sequence), .xfer_inverse(gold_xfer_inverse),
    .xfer_axis_size(gold_xfer_axis_size), .xfer_axis_order(gold_xfer_axis_order),
    .half_release(gold_half_release), .busy(gold_busy), .done_count(gold_done_count), .cycles(gold_cycles),
    .transform_finish(gold_transform_finish)
  );

  fft_sequencer_gate gate (
    .clk(clk), .rst_n(rst_n), .test_enable(test_enable),
    .cfg_enable(cfg_enable), .cfg_inverse(cfg_inverse), .cfg_axis_size(cfg_axis_size), .cfg_node(cfg_node),
    .cfg_axis_order(cfg_axis_order), .cfg_scale(cfg_scale), .cfg_config_error(cfg_config_error),
    .load_done(load_done), .drain_done(drain_done), .words_ready0(words_ready0), .words_ready1(words_ready1),
    .tx_free_slots(tx_free_slots), .pipe_busy(pipe_busy), .write_busy(write_busy),
    .load_allow(gate_load_allow), .load_pair(gate_load_pair), .drain_start(gate_drain_start),
    .drain_pair(gate_drain_pair), .brick_rd_en(gate_brick_rd_en), .brick_rd_addr(gate_brick_rd_addr),
    .exch_rd_en(gate_exch_rd_en), .exch_rd_addr(gate_exch_rd_addr), .exch_read_next(gate_exch_read_next),
    .issue_valid(gate_issue_valid), .issue_base(gate_issue_base), .issue_count0(gate_issue_count0),
    .issue_operand_sel(gate_issue_operand_sel), .issue_read_pair(gate_issue_read_pair),
    .stage_pair_mask(gate_stage_pair_mask), .stage_lane_xor(gate_stage_lane_xor),
    .stage_write_pair(gate_stage_write_pair), .stage_send_mode(gate_stage_send_mode),
    .stage_send_mask(gate_stage_send_mask), .stage_send_value(gate_stage_send_value),
    .stage_send_head(gate_stage_send_head), .stage_scale(gate_stage_scale), .twiddle_valid(gate_twiddle_valid),
    .twiddle_exp0(gate_twiddle_exp0), .twiddle_exp1(gate_twiddle_exp1), .twiddle_inverse(gate_twiddle_inverse),
    .xfer_start(gate_xfer_start), .xfer_sequence(gate_xfer_sequence), .xfer_inverse(gate_xfer_inverse),
    .xfer_axis_size(gate_xfer_axis_size), .xfer_axis_order(gate_xfer_axis_order),
    .half_release(gate_half_release), .busy(gate_busy), .done_count(gate_done_count), .cycles(gate_cycles),
    .transform_finish(gate_transform_finish)
  );

  // Every register of both sequencers
`define SAME(name) (gold.name == gate.name)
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
    `SAME(issue_pair_state[0]) &&
    `SAME(issue_pair_state[1]) &&
    `SAME(issue_pair_state[2]) &&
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
    `SAME(pair_state[0]) &&
    `SAME(pair_state[1]) &&
    `SAME(pair_state[2]) &&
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

  // Same state at power-up
  always_comb begin
    if (first_step) begin
      assume (registers_equal);
    end
  end

  // Outputs
  always_comb begin
    if (!power_up) begin
      load_allow_equal: assert (gold_load_allow == gate_load_allow);
      load_pair_equal: assert (gold_load_pair == gate_load_pair);
      drain_start_equal: assert (gold_drain_start == gate_drain_start);
      drain_pair_equal: assert (gold_drain_pair == gate_drain_pair);
      brick_rd_en_equal: assert (gold_brick_rd_en == gate_brick_rd_en);
      brick_rd_addr_equal: assert (gold_brick_rd_addr == gate_brick_rd_addr);
      exch_rd_en_equal: assert (gold_exch_rd_en == gate_exch_rd_en);
      exch_rd_addr_equal: assert (gold_exch_rd_addr == gate_exch_rd_addr);
      exch_read_next_equal: assert (gold_exch_read_next == gate_exch_read_next);
      issue_valid_equal: assert (gold_issue_valid == gate_issue_valid);
      issue_base_equal: assert (gold_issue_base == gate_issue_base);
      issue_count0_equal: assert (gold_issue_count0 == gate_issue_count0);
      issue_operand_sel_equal: assert (gold_issue_operand_sel == gate_issue_operand_sel);
      issue_read_pair_equal: assert (gold_issue_read_pair == gate_issue_read_pair);
      stage_pair_mask_equal: assert (gold_stage_pair_mask == gate_stage_pair_mask);
      stage_lane_xor_equal: assert (gold_stage_lane_xor == gate_stage_lane_xor);
      stage_write_pair_equal: assert (gold_stage_write_pair == gate_stage_write_pair);
      stage_send_mode_equal: assert (gold_stage_send_mode == gate_stage_send_mode);
      stage_send_mask_equal: assert (gold_stage_send_mask == gate_stage_send_mask);
      stage_send_value_equal: assert (gold_stage_send_value == gate_stage_send_value);
      stage_send_head_equal: assert (gold_stage_send_head == gate_stage_send_head);
      stage_scale_equal: assert (gold_stage_scale == gate_stage_scale);
      twiddle_valid_equal: assert (gold_twiddle_valid == gate_twiddle_valid);
      twiddle_exp0_equal: assert (gold_twiddle_exp0 == gate_twiddle_exp0);
      twiddle_exp1_equal: assert (gold_twiddle_exp1 == gate_twiddle_exp1);
      twiddle_inverse_equal: assert (gold_twiddle_inverse == gate_twiddle_inverse);
      xfer_start_equal: assert (gold_xfer_start == gate_xfer_start);
      xfer_sequence_equal: assert (gold_xfer_sequence == gate_xfer_sequence);
      xfer_inverse_equal: assert (gold_xfer_inverse == gate_xfer_inverse);
      xfer_axis_size_equal: assert (gold_xfer_axis_size == gate_xfer_axis_size);
      xfer_axis_order_equal: assert (gold_xfer_axis_order == gate_xfer_axis_order);
      half_release_equal: assert (gold_half_release == gate_half_release);
      busy_equal: assert (gold_busy == gate_busy);
      done_count_equal: assert (gold_done_count == gate_done_count);
      cycles_equal: assert (gold_cycles == gate_cycles);
      transform_finish_equal: assert (gold_transform_finish == gate_transform_finish);
    end
  end

`ifdef LEMMAS
  // Induction lemmas
  // Every register of the two sequencers is equal once the reset has acted, and the unmutated sequencer keeps
  // its two pair-state copies equal, as the proof in the folder above shows on its own. A mutant that writes one
  // copy on another clock or enable then writes only the value that the copy already holds.
  always_comb begin
    if (!power_up) begin
      registers_same: assert (registers_equal);
      gold_copies_equal: assert (gold.pair_state[0] == gold.issue_pair_state[0] &&
                                 gold.pair_state[1] == gold.issue_pair_state[1] &&
                                 gold.pair_state[2] == gold.issue_pair_state[2]);
    end
  end
`endif

endmodule
