// Transform sequencer.
// A transform starts when a brick is loaded, the engine is enabled and a pair is free to write into. The
// sequencer then walks the axes in the configured order, three local stages and the exchange rounds of each,
// and issues one group (two butterflies) a cycle. Issue stops at a stage turn until the pipeline has written
// its last word, in a round until the partner's word is in the exchange macros, and while the transmit FIFO
// could not take what the butterflies in flight will send.
module fft_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        cfg_enable,
  input  logic        cfg_inverse,
  input  logic [5:0]  cfg_axis_size,
  input  logic [11:0] cfg_node,
  input  logic [5:0]  cfg_axis_order,
  input  logic [20:0] cfg_scale,
  input  logic        cfg_config_error,

  output logic        load_allow,
  output logic [1:0]  load_pair,
  input  logic        load_done,
  output logic        drain_start,
  output logic [1:0]  drain_pair,
  input  logic        drain_done,

  output logic [5:0]  brick_rd_en,
  output logic [41:0] brick_rd_addr,
  output logic [1:0]  exch_rd_en,
  output logic [6:0]  exch_rd_addr,
  output logic [1:0]  exch_read_next,

  output logic        issue_valid,
  output logic [8:0]  issue_base,
  output logic        issue_count0,
  output logic [11:0] issue_operand_sel,
  output logic [1:0]  issue_read_pair,

  output logic [8:0]  stage_pair_mask,
  output logic [1:0]  stage_lane_xor,
  output logic [1:0]  stage_write_pair,
  output logic [1:0]  stage_send_mode,
  output logic [8:0]  stage_send_mask,
  output logic        stage_send_value,
  output logic [7:0]  stage_send_head,
  output logic        stage_scale,

  output logic        twiddle_valid,
  output logic [6:0]  twiddle_exp0,
  output logic [6:0]  twiddle_exp1,
  output logic        twiddle_inverse,

  output logic        xfer_start,
  output logic [2:0]  xfer_sequence,
  output logic        xfer_inverse,
  output logic [5:0]  xfer_axis_size,
  output logic [5:0]  xfer_axis_order,
  output logic [1:0]  half_release,
  input  logic [7:0]  words_ready0,
  input  logic [7:0]  words_ready1,
  input  logic [4:0]  tx_free_slots,
  input  logic        pipe_busy,
  input  logic        write_busy,

  output logic        busy,
  output logic [31:0] done_count,
  output logic [31:0] cycles,
  output logic        transform_finish
);

  localparam logic [2:0] PAIR_FREE = 3'd0;
  localparam logic [2:0] PAIR_LOADING = 3'd1;
  localparam logic [2:0] PAIR_LOADED = 3'd2;
  localparam logic [2:0] PAIR_COMPUTE = 3'd3;
  localparam logic [2:0] PAIR_RESULT = 3'd4;
  localparam logic [2:0] PAIR_DRAINING = 3'd5;

  localparam logic [2:0] ST_IDLE = 3'd0;
  localparam logic [2:0] ST_SETUP_A = 3'd1;
  localparam logic [2:0] ST_SETUP_B = 3'd2;
  localparam logic [2:0] ST_RUN = 3'd3;
  localparam logic [2:0] ST_FINISH = 3'd4;

  // transmit FIFO entries needed before a sending group may issue: every group in flight plus the lag of free_slots
  localparam logic [4:0] TX_ROOM = 5'd12;

  function automatic logic [1:0] slot_of(input logic [2:0] bit_number, input logic [2:0] l0, input logic [2:0] l1);
    if (l0 == bit_number) begin
      return 2'd0;
    end
    if (l1 == bit_number) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  function automatic logic [1:0] forward_round_slot(input logic [2:0] round);
    case (round)
      3'd0: return 2'd2;
      3'd1: return 2'd1;
      3'd2: return 2'd0;
      default: return 2'd2;
    endcase
  endfunction

  logic [2:0]  state;
  logic        state_clock;
  logic        state_enable;

  // pair roles
  // Two equal copies of the pair states, written from the same next state. pair_state decodes the load pair for
  // the crossbar in the brick channel, and issue_pair_state every decision of the sequencer at the corner, so
  // that neither drives wire across the block. The flow marks both copies keep, or synthesis would merge them.
  logic [2:0]  pair_state [3];
  logic [2:0]  issue_pair_state [3];
  logic [2:0]  pair_state_next [3];
  logic        pair_clock;
  logic        pair_enable;
  logic        any_loading;
  logic        any_loaded;
  logic        any_draining;
  logic [1:0]  loading_pair;
  logic [1:0]  loaded_pair;
  logic [1:0]  result_pair;
  logic        any_result;
  logic [1:0]  free_pair;
  logic        any_free;
  logic [1:0]  second_free_pair;
  logic        two_free;
  logic        start;
  logic        finish;

  always_comb begin
    any_loading = 1'b0;
    any_loaded = 1'b0;
    any_draining = 1'b0;
    any_result = 1'b0;
    any_free = 1'b0;
    two_free = 1'b0;
    loading_pair = 2'd0;
    loaded_pair = 2'd0;
    result_pair = 2'd0;
    free_pair = 2'd0;
    second_free_pair = 2'd0;
    for (int p = 2; p >= 0; p--) begin
      if (issue_pair_state[p] == PAIR_LOADING) begin
        any_loading = 1'b1;
        loading_pair = 2'(p);
      end
      if (issue_pair_state[p] == PAIR_LOADED) begin
        any_loaded = 1'b1;
        loaded_pair = 2'(p);
      end
      if (issue_pair_state[p] == PAIR_DRAINING) begin
        any_draining = 1'b1;
      end
      if (issue_pair_state[p] == PAIR_RESULT) begin
        any_result = 1'b1;
        result_pair = 2'(p);
      end
    end
    for (int p = 2; p >= 0; p--) begin
      if (issue_pair_state[p] == PAIR_FREE) begin
        two_free = any_free;
        second_free_pair = free_pair;
        any_free = 1'b1;
        free_pair = 2'(p);
      end
    end
  end

  // snapshot of the configuration
  logic        xfer_clock;
  logic        run_inverse;
  logic [5:0]  run_size;
  logic [11:0] run_node;
  logic [5:0]  run_order;
  logic [20:0] run_scale;
  logic [2:0]  run_sequence;

  assign start = (state == ST_IDLE) && cfg_enable && !cfg_config_error && any_loaded && any_free;

  clock_gate u_xfer_gate (.clk(clk), .enable(start || !rst_n), .test_enable(test_enable), .gated_clk(xfer_clock));

  always_ff @(posedge xfer_clock) begin
    if (!rst_n) begin
      run_sequence <= 3'd0;
      run_inverse <= 1'b0;
      run_size <= 6'd0;
      run_node <= 12'd0;
      run_order <= 6'd0;
      run_scale <= 21'd0;
    end else begin
      run_sequence <= run_sequence + 3'd1;
      run_inverse <= cfg_inverse;
      run_size <= cfg_axis_size;
      run_node <= cfg_node;
      run_order <= cfg_axis_order;
      run_scale <= cfg_scale;
    end
  end

  // the sequence number in headers is that of the running transform
  assign xfer_sequence = run_sequence - 3'd1;
  assign xfer_inverse = run_inverse;
  assign xfer_axis_size = run_size;
  assign xfer_axis_order = run_order;
  assign twiddle_inverse = run_inverse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfer_start <= 1'b0;
    end else begin
      xfer_start <= start;
    end
  end

  // walk state: axis, stage, global round, position-bit maps of the current axis
  logic        walk_clock;
  logic        walk_enable;
  logic [1:0]  axis_index;
  logic [2:0]  stage;
  logic [3:0]  round_count;
  logic [2:0]  map_slot [3];
  logic [2:0]  map_coord [4];
  logic [3:0]  prev_bit;

  // current axis and its sizes
  logic [1:0]  axis;
  logic [1:0]  size_code;
  logic [2:0]  coord_bits;
  logic [3:0]  coord;
  logic [6:0]  axis_scale;
  logic        is_local;
  logic [2:0]  local_position;
  logic [2:0]  round_number;
  logic [2:0]  round_cbit;
  logic [1:0]  round_slot;
  logic [1:0]  slot;
  logic [3:0]  pair_bit;
  logic        keep;
  logic        last_of_axis;
  logic        next_is_round;
  logic [2:0]  next_round_number;
  logic [2:0]  next_cbit;
  logic [2:0]  after_slot [3];
  logic [1:0]  next_slot;
  logic [3:0]  next_bit;
  logic        next_keep;

  always_comb begin
    case (axis_index)
      2'd0: axis = run_order[1:0];
      2'd1: axis = run_order[3:2];
      default: axis = run_order[5:4];
    endcase
    case (axis)
      2'd0: size_code = run_size[1:0];
      2'd1: size_code = run_size[3:2];
      default: size_code = run_size[5:4];
    endcase
    case (axis)
      2'd0: coord = run_node[3:0];
      2'd1: coord = run_node[7:4];
      default: coord = run_node[11:8];
    endcase
    case (axis)
      2'd0: axis_scale = run_scale[6:0];
      2'd1: axis_scale = run_scale[13:7];
      default: axis_scale = run_scale[20:14];
    endcase
    coord_bits = {1'b0, size_code} + 3'd2;
    is_local = stage < 3'd3;
    last_of_axis = stage == coord_bits + 3'd2;

    // local stage: the slot that holds the paired position bit
    local_position = run_inverse ? stage : (coord_bits + 3'd2 - stage);

    // round: coordinate bit and slot
    round_number = stage - 3'd3;
    round_cbit = run_inverse ? round_number : (coord_bits - 3'd1 - round_number);
    round_slot = run_inverse ? slot_of(round_cbit, map_slot[0], map_slot[1]) : forward_round_slot(round_number);
    slot = is_local ? slot_of(local_position, map_slot[0], map_slot[1]) : round_slot;
    pair_bit = {axis, 1'b0} + {2'b00, axis} + {2'b00, slot};
    keep = coord[round_cbit[1:0]];

    // the round that follows, with the maps after this stage
    after_slot[0] = map_slot[0];
    after_slot[1] = map_slot[1];
    after_slot[2] = map_slot[2];
    if (!is_local) begin
      after_slot[round_slot] = map_coord[round_cbit[1:0]];
    end
    next_is_round = (stage >= 3'd2) && !last_of_axis;
    next_round_number = stage - 3'd2;
    next_cbit = run_inverse ? next_round_number : (coord_bits - 3'd1 - next_round_number);
    next_slot = run_inverse ? slot_of(next_cbit, after_slot[0], after_slot[1]) : forward_round_slot(next_round_number);
    next_bit = {axis, 1'b0} + {2'b00, axis} + {2'b00, next_slot};
    next_keep = coord[next_cbit[1:0]];
  end

  // issue-side stage constants (set A, then B)
  logic        setup_clock;
  logic        setup_a;
  logic        setup_b;
  logic [1:0]  cur_axis;
  logic [3:0]  cur_bit;
  logic [8:0]  cur_pair_mask;
  logic [1:0]  cur_lane_xor;
  logic        cur_round;
  logic        cur_keep;
  logic [1:0]  cur_slot;
  logic [1:0]  cur_cbit;
  logic        cur_half;
  logic        cur_scale;
  logic [1:0]  cur_send_mode;
  logic [3:0]  cur_send_bit;
  logic        cur_send_value;
  logic [7:0]  cur_send_head;
  logic [3:0]  cur_prev_bit;
  logic [2:0]  cur_stage;
  logic [2:0]  cur_coord_bits;
  logic [3:0]  cur_coord;
  logic [2:0]  cur_map_slot [3];
  logic [2:0]  cur_map_coord [4];

  assign setup_a = state == ST_SETUP_A;
  assign setup_b = state == ST_SETUP_B;

  clock_gate u_setup_gate (.clk(clk), .enable(setup_a || !rst_n), .test_enable(test_enable), .gated_clk(setup_clock));

  always_ff @(posedge setup_clock) begin
    if (!rst_n) begin
      cur_axis <= 2'd0;
      cur_bit <= 4'd0;
      cur_pair_mask <= 9'd1;
      cur_lane_xor <= 2'd3;
      cur_round <= 1'b0;
      cur_keep <= 1'b0;
      cur_slot <= 2'd0;
      cur_cbit <= 2'd0;
      cur_half <= 1'b0;
      cur_scale <= 1'b0;
      cur_send_mode <= 2'd0;
      cur_send_bit <= 4'd0;
      cur_send_value <= 1'b0;
      cur_send_head <= 8'd0;
      cur_prev_bit <= 4'd0;
      cur_stage <= 3'd0;
      cur_coord_bits <= 3'd2;
      cur_coord <= 4'd0;
      for (int u = 0; u < 3; u++) begin
        cur_map_slot[u] <= 3'd0;
      end
      for (int k = 0; k < 4; k++) begin
        cur_map_coord[k] <= 3'd0;
      end
    end else begin
      cur_axis <= axis;
      cur_bit <= pair_bit;
      cur_pair_mask <= 9'd1 << pair_bit;
      cur_lane_xor <= (pair_bit == 4'd0) ? 2'd2 : (pair_bit == 4'd1) ? 2'd1 : 2'd3;
      cur_round <= !is_local;
      cur_keep <= keep && !is_local;
      cur_slot <= slot;
      cur_cbit <= round_cbit[1:0];
      cur_half <= round_count[0];
      cur_scale <= axis_scale[stage];
      if (!next_is_round) begin
        cur_send_mode <= 2'd0;
      end else if (next_bit >= 4'd2) begin
        cur_send_mode <= 2'd1;
      end else if (pair_bit < 4'd2) begin
        cur_send_mode <= 2'd2;
      end else begin
        cur_send_mode <= 2'd3;
      end
      cur_send_bit <= next_bit;
      cur_send_value <= !next_keep;
      cur_send_head <= {xfer_sequence, run_inverse, axis, next_cbit[1:0]};
      cur_prev_bit <= prev_bit;
      cur_stage <= stage;
      cur_coord_bits <= coord_bits;
      cur_coord <= coord;
      for (int u = 0; u < 3; u++) begin
        cur_map_slot[u] <= map_slot[u];
      end
      for (int k = 0; k < 4; k++) begin
        cur_map_coord[k] <= map_coord[k];
      end
    end
  end

  // counter map: index bit j takes counter bit count_select[j] when index_used[j]
  logic [8:0]  free_mask;
  logic        has_specials;
  logic [3:0]  special0;
  logic [3:0]  special1;
  logic [8:0]  rest_mask;
  logic [2:0]  rank [9];
  logic [2:0]  count_select [9];
  logic [8:0]  index_used;
  logic [8:0]  index_xor;
  logic [3:0]  axis_base;
  logic [3:0]  remaining_bit;

  // twiddle exponent map: each bit of e128 is 0, 1, or a local bit of the 'a' point (codes 2, 3, 4)
  logic [2:0]  position_source [7];
  logic [2:0]  exponent_source [7];
  logic [2:0]  position_bits;
  logic signed [4:0] exponent_offset;

  always_comb begin
    axis_base = {cur_axis, 1'b0} + {2'b00, cur_axis};
    if (cur_bit < 4'd2) begin
      free_mask = 9'b111111100;
    end else begin
      free_mask = 9'b111111101 & ~(9'd1 << cur_bit);
    end
    has_specials = (cur_axis != 2'd0) && (cur_round || (cur_send_mode != 2'd0));
    special0 = cur_round ? cur_prev_bit : cur_send_bit;
    remaining_bit = axis_base;
    for (int u = 0; u < 3; u++) begin
      if ((axis_base + 4'(u) != cur_bit) && (axis_base + 4'(u) != special0)) begin
        remaining_bit = axis_base + 4'(u);
      end
    end
    special1 = remaining_bit;
    rest_mask = free_mask;
    if (has_specials) begin
      rest_mask = free_mask & ~(9'd1 << special0) & ~(9'd1 << special1);
    end
    rank[0] = has_specials ? 3'd2 : 3'd0;
    for (int j = 1; j < 9; j++) begin
      rank[j] = rank[j - 1] + {2'b00, rest_mask[j - 1]};
    end
    for (int j = 0; j < 9; j++) begin
      count_select[j] = rank[j];
      if (has_specials && (special0 == 4'(j))) begin
        count_select[j] = 3'd0;
      end
      if (has_specials && (special1 == 4'(j))) begin
        count_select[j] = 3'd1;
      end
    end
    index_used = free_mask;
    index_xor = {8'd0, (cur_axis == 2'd0) && cur_round && (cur_bit == 4'd2)};

    // position bit g of the 'a' point: a local slot, or a coordinate bit (the round's own bit reads as 0)
    position_bits = cur_coord_bits + 3'd3;
    for (int g = 0; g < 7; g++) begin
      position_source[g] = 3'd0;
      for (int u = 0; u < 3; u++) begin
        if (cur_map_slot[u] == 3'(g)) begin
          position_source[g] = 3'(u) + 3'd2;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if ((3'(k) < cur_coord_bits) && (cur_map_coord[k] == 3'(g))) begin
          if (!(cur_round && (cur_cbit == 2'(k)))) begin
            position_source[g] = {2'b00, cur_coord[k]};
          end
        end
      end
    end

    // forward: e128[6-s+i] = g[N-1-i]; inverse: e128[6-s+i] = g[i]; for i < s
    exponent_offset = 5'sd6 - $signed({2'b00, cur_stage});
    for (int e = 0; e < 7; e++) begin
      exponent_source[e] = 3'd0;
      if ((e >= 6 - int'(cur_stage)) && (e < 6)) begin
        if (run_inverse) begin
          exponent_source[e] = position_source[e - 6 + int'(cur_stage)];
        end else begin
          exponent_source[e] = position_source[int'(position_bits) - 1 - (e - 6 + int'(cur_stage))];
        end
      end
    end
  end

  logic        map_clock;
  logic [2:0]  run_count_select [9];
  logic [8:0]  run_index_used;
  logic [8:0]  run_index_xor;
  logic [2:0]  run_exponent_source [7];
  logic [20:0] run_exponent_map;

  clock_gate u_map_gate (.clk(clk), .enable(setup_b || !rst_n), .test_enable(test_enable), .gated_clk(map_clock));

  always_ff @(posedge map_clock) begin
    if (!rst_n) begin
      run_index_used <= 9'd0;
      run_index_xor <= 9'd0;
      for (int j = 0; j < 9; j++) begin
        run_count_select[j] <= 3'd0;
      end
      for (int e = 0; e < 7; e++) begin
        run_exponent_source[e] <= 3'd0;
      end
    end else begin
      run_index_used <= index_used;
      run_index_xor <= index_xor;
      for (int j = 0; j < 9; j++) begin
        run_count_select[j] <= count_select[j];
      end
      for (int e = 0; e < 7; e++) begin
        run_exponent_source[e] <= exponent_source[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 7; e++) begin
      run_exponent_map[3 * e +: 3] = run_exponent_source[e];
    end
  end

  // read and write pairs
  logic        role_clock;
  logic [1:0]  read_pair;
  logic [1:0]  write_pair;

  // group counter and candidate register
  logic        cand_clock;
  logic        cand_load;
  logic        cand_valid;
  logic [6:0]  cand_count;
  logic [8:0]  cand_base;
  logic [7:0]  next_count;
  logic [8:0]  mapped_base;
  logic        stage_first;
  logic        go;
  logic        last_group;
  logic [7:0]  words_ready;
  logic        round_wait;
  logic        tx_wait;
  logic        turn_wait;

  always_comb begin
    mapped_base = run_index_xor;
    for (int j = 0; j < 9; j++) begin
      if (run_index_used[j] && next_count[run_count_select[j]]) begin
        mapped_base[j] = !run_index_xor[j];
      end
    end
  end

  assign words_ready = cur_half ? words_ready1 : words_ready0;
  assign round_wait = cur_round && (words_ready <= {1'b0, cand_count});
  assign tx_wait = (cur_send_mode != 2'd0) && (tx_free_slots < TX_ROOM);
  assign turn_wait = stage_first && (pipe_busy || issue_valid);
  assign go = (state == ST_RUN) && cand_valid && !round_wait && !tx_wait && !turn_wait;
  assign last_group = go && (cand_count == 7'd127);
  assign cand_load = (state == ST_RUN) && !next_count[7] && (!cand_valid || go);

  clock_gate u_cand_gate (.clk(clk), .enable(cand_load || go || setup_b || !rst_n), .test_enable(test_enable), .gated_clk(cand_clock));

  always_ff @(posedge cand_clock) begin
    if (!rst_n || setup_b) begin
      cand_valid <= 1'b0;
      next_count <= 8'd0;
      cand_count <= 7'd0;
      cand_base <= 9'd0;
    end else if (cand_load) begin
      cand_valid <= 1'b1;
      cand_count <= next_count[6:0];
      cand_base <= mapped_base;
      next_count <= next_count + 8'd1;
    end else begin
      cand_valid <= 1'b0;
    end
  end

  // Only a group that issues now reads an exchange macro next cycle, so the receiver may write whenever issue stops.
  // Holding the macro for a group stopped by transmit room instead keeps the receiver from draining its FIFO and
  // granting credit, which deadlocks engines that wait on each other's next round (found by the link model).
  assign exch_read_next = (go && cur_round) ? (cand_count[0] ? 2'b10 : 2'b01) : 2'b00;

  // decode of the candidate group
  logic [8:0]  lane_xor_mask;
  logic [8:0]  point_a0;
  logic [8:0]  point_b0;
  logic [8:0]  point_a1;
  logic [8:0]  point_b1;
  logic [8:0]  read0;
  logic [8:0]  read1;
  logic        read0_macro;
  logic        read1_macro;
  logic [1:0]  read_enable;
  logic [6:0]  read_address [2];
  logic [2:0]  sel_a0;
  logic [2:0]  sel_b0;
  logic [2:0]  sel_a1;
  logic [2:0]  sel_b1;
  logic [2:0]  local_a0;
  logic [2:0]  local_a1;
  logic [6:0]  exponent0;
  logic [6:0]  exponent1;

  function automatic logic [2:0] axis_field(input logic [8:0] index, input logic [1:0] axis_number);
    case (axis_number)
      2'd0: return index[2:0];
      2'd1: return index[5:3];
      default: return index[8:6];
    endcase
  endfunction

  function automatic logic [6:0] exponent_of(input logic [2:0] local_bits, input logic [20:0] source);
    logic [6:0] value;
    for (int e = 0; e < 7; e++) begin
      case (source[3 * e +: 3])
        3'd0: value[e] = 1'b0;
        3'd1: value[e] = 1'b1;
        3'd2: value[e] = local_bits[0];
        3'd3: value[e] = local_bits[1];
        default: value[e] = local_bits[2];
      endcase
    end
    return value;
  endfunction

  always_comb begin
    lane_xor_mask = {7'd0, cur_lane_xor};
    point_a0 = cand_base;
    point_b0 = cand_base | cur_pair_mask;
    point_a1 = cand_base ^ lane_xor_mask;
    point_b1 = point_a1 | cur_pair_mask;

    // own points: in a round, the one of each butterfly whose pair bit is the kept value
    read0 = point_a0;
    read1 = point_b0;
    if (cur_round) begin
      read0 = cur_keep ? point_b0 : point_a0;
      read1 = cur_keep ? point_b1 : point_a1;
    end
    read0_macro = ^read0;
    read1_macro = ^read1;
    read_enable[0] = !read0_macro || !read1_macro;
    read_enable[1] = read0_macro || read1_macro;
    read_address[0] = !read0_macro ? read0[8:2] : read1[8:2];
    read_address[1] = read0_macro ? read0[8:2] : read1[8:2];

    // operand sources {exchange, macro, half}; the partner word holds lane 0's point low and lane 1's high
    sel_a0 = {1'b0, ^point_a0, point_a0[1]};
    sel_b0 = {1'b0, ^point_b0, point_b0[1]};
    sel_a1 = {1'b0, ^point_a1, point_a1[1]};
    sel_b1 = {1'b0, ^point_b1, point_b1[1]};
    if (cur_round && cur_keep) begin
      sel_a0 = {1'b1, cand_count[0], 1'b0};
      sel_a1 = {1'b1, cand_count[0], 1'b1};
    end
    if (cur_round && !cur_keep) begin
      sel_b0 = {1'b1, cand_count[0], 1'b0};
      sel_b1 = {1'b1, cand_count[0], 1'b1};
    end

    // in a round the kept slot holds a real position bit, so the twiddle takes the own point's index
    local_a0 = axis_field(cur_round ? read0 : point_a0, cur_axis);
    local_a1 = axis_field(cur_round ? read1 : point_a1, cur_axis);
    exponent0 = exponent_of(local_a0, run_exponent_map);
    exponent1 = exponent_of(local_a1, run_exponent_map);
  end

  // issue register: addresses at the macros, operand selects and twiddle exponents
  logic        issue_clock;
  logic        issue_data_clock;

  clock_gate u_issue_gate (.clk(clk), .enable(go || issue_valid || !rst_n), .test_enable(test_enable), .gated_clk(issue_clock));
  clock_gate u_issue_data_gate (.clk(clk), .enable(go), .test_enable(test_enable), .gated_clk(issue_data_clock));

  always_ff @(posedge issue_clock) begin
    if (!rst_n || !go) begin
      issue_valid <= 1'b0;
      brick_rd_en <= 6'd0;
      exch_rd_en <= 2'd0;
    end else begin
      issue_valid <= 1'b1;
      for (int p = 0; p < 3; p++) begin
        brick_rd_en[2 * p] <= (read_pair == 2'(p)) && read_enable[0];
        brick_rd_en[2 * p + 1] <= (read_pair == 2'(p)) && read_enable[1];
      end
      exch_rd_en <= cur_round ? (cand_count[0] ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  always_ff @(posedge issue_data_clock) begin
    for (int p = 0; p < 3; p++) begin
      brick_rd_addr[14 * p +: 7] <= read_address[0];
      brick_rd_addr[14 * p + 7 +: 7] <= read_address[1];
    end
    exch_rd_addr <= {cur_half, cand_count[6:1]};
    issue_base <= cand_base;
    issue_count0 <= cand_count[0];
    issue_operand_sel <= {sel_b1, sel_a1, sel_b0, sel_a0};
    issue_read_pair <= read_pair;
    twiddle_exp0 <= exponent0;
    twiddle_exp1 <= exponent1;
  end

  assign twiddle_valid = issue_valid;

  // write-side stage constants, taken over with the first group of a stage (the pipeline is empty by then)
  logic        write_side_clock;

  clock_gate u_write_side_gate (.clk(clk), .enable((go && stage_first) || !rst_n), .test_enable(test_enable), .gated_clk(write_side_clock));

  always_ff @(posedge write_side_clock) begin
    if (!rst_n) begin
      stage_pair_mask <= 9'd1;
      stage_lane_xor <= 2'd3;
      stage_write_pair <= 2'd1;
      stage_send_mode <= 2'd0;
      stage_send_mask <= 9'd0;
      stage_send_value <= 1'b0;
      stage_send_head <= 8'd0;
      stage_scale <= 1'b0;
    end else begin
      stage_pair_mask <= cur_pair_mask;
      stage_lane_xor <= cur_lane_xor;
      stage_write_pair <= write_pair;
      stage_send_mode <= cur_send_mode;
      stage_send_mask <= 9'd1 << cur_send_bit;
      stage_send_value <= cur_send_value;
      stage_send_head <= cur_send_head;
      stage_scale <= cur_scale;
    end
  end

  // walk: next stage, maps after a round, pair swap
  assign walk_enable = start || last_group || !rst_n;

  clock_gate u_walk_gate (.clk(clk), .enable(walk_enable), .test_enable(test_enable), .gated_clk(walk_clock));

  logic [1:0]  next_axis;
  logic [1:0]  next_axis_size;
  logic [2:0]  next_coord_bits;

  always_comb begin
    case (start ? 2'd0 : axis_index + 2'd1)
      2'd0: next_axis = start ? cfg_axis_order[1:0] : run_order[1:0];
      2'd1: next_axis = run_order[3:2];
      default: next_axis = run_order[5:4];
    endcase
    case (next_axis)
      2'd0: next_axis_size = start ? cfg_axis_size[1:0] : run_size[1:0];
      2'd1: next_axis_size = start ? cfg_axis_size[3:2] : run_size[3:2];
      default: next_axis_size = start ? cfg_axis_size[5:4] : run_size[5:4];
    endcase
    next_coord_bits = {1'b0, next_axis_size} + 3'd2;
  end

  logic        inverse_now;
  assign inverse_now = start ? cfg_inverse : run_inverse;

  always_ff @(posedge walk_clock) begin
    if (!rst_n) begin
      axis_index <= 2'd0;
      stage <= 3'd0;
      round_count <= 4'd0;
      prev_bit <= 4'd0;
      read_pair <= 2'd0;
      write_pair <= 2'd1;
      for (int u = 0; u < 3; u++) begin
        map_slot[u] <= 3'd0;
      end
      for (int k = 0; k < 4; k++) begin
        map_coord[k] <= 3'd0;
      end
    end else if (start || (last_group && last_of_axis)) begin
      // a new axis: natural maps for the forward, the forward's final maps for the inverse
      axis_index <= start ? 2'd0 : axis_index + 2'd1;
      stage <= 3'd0;
      round_count <= start ? 4'd0 : round_count + {3'd0, !is_local};
      prev_bit <= pair_bit;
      if (start) begin
        read_pair <= loaded_pair;
        write_pair <= free_pair;
      end else begin
        read_pair <= write_pair;
        write_pair <= read_pair;
      end
      for (int k = 0; k < 4; k++) begin
        map_coord[k] <= inverse_now ? 3'(k + 3) : 3'(k);
      end
      if (!inverse_now) begin
        map_slot[0] <= next_coord_bits;
        map_slot[1] <= next_coord_bits + 3'd1;
        map_slot[2] <= next_coord_bits + 3'd2;
      end else begin
        case (next_coord_bits)
          3'd2: begin
            map_slot[0] <= 3'd2;
            map_slot[1] <= 3'd0;
            map_slot[2] <= 3'd1;
          end
          3'd3: begin
            map_slot[0] <= 3'd0;
            map_slot[1] <= 3'd1;
            map_slot[2] <= 3'd2;
          end
          default: begin
            map_slot[0] <= 3'd1;
            map_slot[1] <= 3'd2;
            map_slot[2] <= 3'd0;
          end
        endcase
      end
    end else begin
      stage <= stage + 3'd1;
      prev_bit <= pair_bit;
      read_pair <= write_pair;
      write_pair <= read_pair;
      if (!is_local) begin
        round_count <= round_count + 4'd1;
        map_slot[round_slot] <= map_coord[round_cbit[1:0]];
        map_coord[round_cbit[1:0]] <= map_slot[round_slot];
      end
    end
  end

  // stage_first: no group of the current stage has issued yet
  always_ff @(posedge state_clock) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
    end else if (setup_b) begin
      stage_first <= 1'b1;
    end else if (go) begin
      stage_first <= 1'b0;
    end
  end

  // exchange-buffer half of a finished round is free again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_release <= 2'b00;
    end else begin
      half_release <= (last_group && cur_round) ? (cur_half ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  // transform state
  logic        transform_last;
  assign transform_last = last_group && last_of_axis && (axis_index == 2'd2);
  assign finish = (state == ST_FINISH) && !pipe_busy && !issue_valid && !write_busy;
  // DONE_COUNT counts a transform at the edge where finish is high; STATUS.transform_done sets at the same edge
  assign transform_finish = finish;

  assign state_enable = start || setup_a || setup_b || last_group || finish || (state != ST_IDLE) || !rst_n;

  clock_gate u_state_gate (.clk(clk), .enable(state_enable), .test_enable(test_enable), .gated_clk(state_clock));

  always_ff @(posedge state_clock) begin
    if (!rst_n) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE: begin
          if (start) begin
            state <= ST_SETUP_A;
          end
        end
        ST_SETUP_A: begin
          state <= ST_SETUP_B;
        end
        ST_SETUP_B: begin
          state <= ST_RUN;
        end
        ST_RUN: begin
          if (transform_last) begin
            state <= ST_FINISH;
          end else if (last_group) begin
            state <= ST_SETUP_A;
          end
        end
        ST_FINISH: begin
          if (finish) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  assign busy = state != ST_IDLE;

  // pair roles
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      pair_state_next[p] = issue_pair_state[p];
    end
    if (load_done && any_loading) begin
      pair_state_next[loading_pair] = PAIR_LOADED;
    end
    if (start) begin
      pair_state_next[loaded_pair] = PAIR_COMPUTE;
      pair_state_next[free_pair] = PAIR_COMPUTE;
    end else if (!any_loading && !any_loaded && any_free) begin
      pair_state_next[free_pair] = PAIR_LOADING;
    end
    if (finish) begin
      pair_state_next[read_pair] = PAIR_RESULT;
      pair_state_next[write_pair] = PAIR_FREE;
    end
    if (drain_done && any_draining) begin
      pair_state_next[drain_pair] = PAIR_FREE;
    end else if (!any_draining && any_result) begin
      pair_state_next[result_pair] = PAIR_DRAINING;
    end
  end

  assign pair_enable = load_done || start || finish || drain_done || drain_start || (!any_loading && !any_loaded && any_free) || (!any_draining && any_result) || !rst_n;

  clock_gate u_pair_gate (.clk(clk), .enable(pair_enable), .test_enable(test_enable), .gated_clk(pair_clock));

  always_ff @(posedge pair_clock) begin
    if (!rst_n) begin
      for (int p = 0; p < 3; p++) begin
        pair_state[p] <= PAIR_FREE;
        issue_pair_state[p] <= PAIR_FREE;
      end
      drain_pair <= 2'd0;
      drain_start <= 1'b0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        pair_state[p] <= pair_state_next[p];
        issue_pair_state[p] <= pair_state_next[p];
      end
      drain_start <= !any_draining && any_result && !drain_done;
      if (!any_draining && any_result) begin
        drain_pair <= result_pair;
      end
    end
  end

  // load side, from the crossbar's copy
  logic        load_any;

  always_comb begin
    load_any = 1'b0;
    load_pair = 2'd0;
    for (int p = 2; p >= 0; p--) begin
      if (pair_state[p] == PAIR_LOADING) begin
        load_any = 1'b1;
        load_pair = 2'(p);
      end
    end
  end

  assign load_allow = load_any && cfg_enable;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (pair_state == issue_pair_state)
      else $error("fft_sequencer: the two copies of the pair states differ");
    end
  end

  // counts for the status registers
  logic        count_clock;
  logic        counting;
  logic [31:0] cycle_count;

  clock_gate u_count_gate (.clk(clk), .enable(busy || start || !rst_n), .test_enable(test_enable), .gated_clk(count_clock));

  always_ff @(posedge count_clock) begin
    if (!rst_n) begin
      done_count <= 32'd0;
      cycles <= 32'd0;
      cycle_count <= 32'd0;
      counting <= 1'b0;
    end else begin
      if (start) begin
        counting <= 1'b0;
        cycle_count <= 32'd0;
      end else if (go && !counting) begin
        counting <= 1'b1;
        cycle_count <= 32'd1;
      end else if (counting) begin
        cycle_count <= cycle_count + 32'd1;
      end
      if (finish) begin
        done_count <= done_count + 32'd1;
        cycles <= cycle_count;
      end
    end
  end

endmodule
