// Operand and result crossbar.
// In cycle 1 it selects each lane operand from the read pair's two words or the partner word (sixteen halves in
// all) and registers it. It carries each group's base index alongside the lanes, and in cycle 8 it steers the
// four results into one full word for each macro of the write pair, and the points that the next round sends into
// the transmitter's flit positions.
module fft_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         issue_valid,
  input  logic [8:0]   issue_base,
  input  logic         issue_count0,
  input  logic [11:0]  issue_operand_sel,
  input  logic [1:0]   issue_read_pair,

  input  logic [383:0] brick_rd_data,
  input  logic [127:0] exch_rd_data,

  output logic         lane0_valid,
  output logic [31:0]  lane0_a,
  output logic [31:0]  lane0_b,
  output logic         lane1_valid,
  output logic [31:0]  lane1_a,
  output logic [31:0]  lane1_b,

  input  logic         result_valid,
  input  logic [31:0]  result0_a,
  input  logic [31:0]  result0_b,
  input  logic [31:0]  result1_a,
  input  logic [31:0]  result1_b,

  input  logic [8:0]   stage_pair_mask,
  input  logic [1:0]   stage_lane_xor,
  input  logic [1:0]   stage_write_pair,
  input  logic [1:0]   stage_send_mode,
  input  logic [8:0]   stage_send_mask,
  input  logic         stage_send_value,
  input  logic [7:0]   stage_send_head,

  output logic [5:0]   brick_wr_en,
  output logic [6:0]   wr_addr0,
  output logic [63:0]  wr_data0,
  output logic [6:0]   wr_addr1,
  output logic [63:0]  wr_data1,

  output logic         asm_valid,
  output logic [3:0]   asm_point_valid,
  output logic [127:0] asm_data,
  output logic         asm_last,
  output logic [7:0]   asm_head,

  output logic         pipe_busy,
  output logic         write_busy
);

  localparam int DEPTH = 8;

  // selects for the read data, one cycle after issue
  logic        select_clock;
  logic        select_valid;
  logic [11:0] select_operand;
  logic [1:0]  select_pair;

  clock_gate u_select_gate (.clk(clk), .enable(issue_valid || select_valid || !rst_n), .test_enable(test_enable), .gated_clk(select_clock));

  always_ff @(posedge select_clock) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_operand <= 12'd0;
      select_pair <= 2'd0;
    end else begin
      select_valid <= issue_valid;
      select_operand <= issue_operand_sel;
      select_pair <= issue_read_pair;
    end
  end

  // cycle 1: the read pair's words and the partner word
  logic [63:0] pair_word [2];
  logic [63:0] partner_word;
  logic [31:0] operand [4];

  always_comb begin
    case (select_pair)
      2'd0: begin
        pair_word[0] = brick_rd_data[63:0];
        pair_word[1] = brick_rd_data[127:64];
      end
      2'd1: begin
        pair_word[0] = brick_rd_data[191:128];
        pair_word[1] = brick_rd_data[255:192];
      end
      default: begin
        pair_word[0] = brick_rd_data[319:256];
        pair_word[1] = brick_rd_data[383:320];
      end
    endcase
    for (int x = 0; x < 4; x++) begin
      partner_word = select_operand[3 * x + 1] ? exch_rd_data[127:64] : exch_rd_data[63:0];
      if (select_operand[3 * x + 2]) begin
        operand[x] = select_operand[3 * x] ? partner_word[63:32] : partner_word[31:0];
      end else if (select_operand[3 * x + 1]) begin
        operand[x] = select_operand[3 * x] ? pair_word[1][63:32] : pair_word[1][31:0];
      end else begin
        operand[x] = select_operand[3 * x] ? pair_word[0][63:32] : pair_word[0][31:0];
      end
    end
  end

  // operand registers, one set a lane
  logic operand0_clock;
  logic operand1_clock;

  clock_gate u_operand0_gate (.clk(clk), .enable(select_valid), .test_enable(test_enable), .gated_clk(operand0_clock));
  clock_gate u_operand1_gate (.clk(clk), .enable(select_valid), .test_enable(test_enable), .gated_clk(operand1_clock));

  always_ff @(posedge operand0_clock) begin
    lane0_a <= operand[0];
    lane0_b <= operand[1];
  end

  always_ff @(posedge operand1_clock) begin
    lane1_a <= operand[2];
    lane1_b <= operand[3];
  end

  // base index and counter bit alongside the lanes (issue to cycle 8)
  logic [DEPTH-1:0] pipe_valid;
  logic [8:0]       pipe_base [DEPTH];
  logic             pipe_count0 [DEPTH];
  logic             valid_clock;

  clock_gate u_valid_gate (.clk(clk), .enable(issue_valid || (|pipe_valid) || !rst_n), .test_enable(test_enable), .gated_clk(valid_clock));

  always_ff @(posedge valid_clock) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      lane0_valid <= 1'b0;
      lane1_valid <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[DEPTH-2:0], issue_valid};
      lane0_valid <= select_valid;
      lane1_valid <= select_valid;
    end
  end

  // one gate for the whole carry pipeline: it only moves while a group is in flight
  always_ff @(posedge valid_clock) begin
    pipe_base[0] <= issue_base;
    pipe_count0[0] <= issue_count0;
    for (int s = 1; s < DEPTH; s++) begin
      pipe_base[s] <= pipe_base[s - 1];
      pipe_count0[s] <= pipe_count0[s - 1];
    end
  end

  assign pipe_busy = |pipe_valid;

  // cycle 8: the four results and their indices
  logic [8:0]  base;
  logic        count0;
  logic [8:0]  index [4];
  logic [31:0] value [4];
  logic [63:0] word [2];
  logic [6:0]  address [2];
  logic        low_parity;

  assign base = pipe_base[DEPTH - 1];
  assign count0 = pipe_count0[DEPTH - 1];

  always_comb begin
    index[0] = base;
    index[1] = base | stage_pair_mask;
    index[2] = base ^ {7'd0, stage_lane_xor};
    index[3] = index[2] | stage_pair_mask;
    value[0] = result0_a;
    value[1] = result0_b;
    value[2] = result1_a;
    value[3] = result1_b;
    word[0] = 64'd0;
    word[1] = 64'd0;
    for (int x = 0; x < 4; x++) begin
      if (^index[x]) begin
        if (index[x][1]) begin
          word[1][63:32] = value[x];
        end else begin
          word[1][31:0] = value[x];
        end
      end else begin
        if (index[x][1]) begin
          word[0][63:32] = value[x];
        end else begin
          word[0][31:0] = value[x];
        end
      end
    end
    low_parity = ^index[0];
    address[0] = low_parity ? index[1][8:2] : index[0][8:2];
    address[1] = low_parity ? index[0][8:2] : index[1][8:2];
  end

  // points sent to the next round, placed at their flit positions
  logic        send_group;
  logic [3:0]  send_points;
  logic [31:0] send_value [4];
  logic        send_last;
  logic        send_pick_high;
  logic        send_half;
  logic [8:0]  send_index;
  logic        pair_is_x0;
  logic        pair_is_x1;

  always_comb begin
    pair_is_x0 = stage_pair_mask[0];
    pair_is_x1 = stage_pair_mask[1];
    send_group = 1'b0;
    send_points = 4'd0;
    send_last = 1'b0;
    send_pick_high = 1'b0;
    send_half = 1'b0;
    send_index = index[0];
    for (int p = 0; p < 4; p++) begin
      send_value[p] = 32'd0;
    end
    case (stage_send_mode)
      2'd1: begin
        // the whole group goes when its send bit has the partner's kept value
        send_group = ((base & stage_send_mask) != 9'd0) == stage_send_value;
        send_points = {4{send_group}};
        send_last = 1'b1;
        if (pair_is_x0) begin
          send_value[0] = value[1];
          send_value[1] = value[2];
          send_value[2] = value[0];
          send_value[3] = value[3];
        end else if (pair_is_x1) begin
          send_value[0] = value[2];
          send_value[1] = value[1];
          send_value[2] = value[0];
          send_value[3] = value[3];
        end else begin
          send_value[0] = value[0];
          send_value[1] = value[2];
          send_value[2] = value[1];
          send_value[3] = value[3];
        end
      end
      2'd2: begin
        // one word a group, from the lane whose points have the sent value
        send_group = 1'b1;
        send_points = count0 ? 4'b1100 : 4'b0011;
        send_last = count0;
        send_value[0] = stage_send_value ? value[2] : value[0];
        send_value[1] = stage_send_value ? value[3] : value[1];
        send_value[2] = send_value[0];
        send_value[3] = send_value[1];
      end
      2'd3: begin
        // half of two words a group; the second group of a pair completes the flit
        send_group = 1'b1;
        send_last = count0;
        if (stage_send_mask[1]) begin
          send_pick_high = stage_send_value;
        end else begin
          send_pick_high = base[0] != stage_send_value;
        end
        send_index = send_pick_high ? index[2] : index[0];
        send_half = stage_send_mask[1] ? send_index[0] : send_index[1];
        send_points = send_half ? 4'b1010 : 4'b0101;
        send_value[0] = send_pick_high ? value[2] : value[0];
        send_value[1] = send_value[0];
        send_value[2] = send_pick_high ? value[3] : value[1];
        send_value[3] = send_value[2];
      end
      default: begin
        send_group = 1'b0;
      end
    endcase
  end

  // cycle 8 registers: macro writes and transmitter input
  logic write_clock;
  logic write_data_clock;
  logic result_go;

  assign result_go = pipe_valid[DEPTH - 1];

  clock_gate u_write_gate (.clk(clk), .enable(result_go || write_busy || !rst_n), .test_enable(test_enable), .gated_clk(write_clock));
  clock_gate u_write_data_gate (.clk(clk), .enable(result_go), .test_enable(test_enable), .gated_clk(write_data_clock));

  always_ff @(posedge write_clock) begin
    if (!rst_n || !result_go) begin
      write_busy <= 1'b0;
      brick_wr_en <= 6'd0;
      asm_valid <= 1'b0;
    end else begin
      write_busy <= 1'b1;
      for (int p = 0; p < 3; p++) begin
        brick_wr_en[2 * p] <= stage_write_pair == 2'(p);
        brick_wr_en[2 * p + 1] <= stage_write_pair == 2'(p);
      end
      asm_valid <= send_group;
    end
  end

  always_ff @(posedge write_data_clock) begin
    wr_addr0 <= address[0];
    wr_addr1 <= address[1];
    wr_data0 <= word[0];
    wr_data1 <= word[1];
    asm_point_valid <= send_points;
    asm_data <= {send_value[3], send_value[2], send_value[1], send_value[0]};
    asm_last <= send_last;
    asm_head <= stage_send_head;
  end

endmodule
