// Brick input port on core_clk. Beats are registered at the pins and queued in a two-entry skid
// buffer, so brick_in_tready can be a register that follows load_allow one cycle late. While
// load_allow is high, the head beat is written as one word to each macro of the load pair, at the
// address of its beat number, and beat 127 ends the brick whatever tlast says.

module fft_stream_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         brick_in_tvalid,
  output logic         brick_in_tready,
  input  logic [127:0] brick_in_tdata,
  input  logic         brick_in_tlast,

  input  logic         load_allow,
  output logic         wr_valid,
  output logic [6:0]   wr_addr,
  output logic [63:0]  wr_data_ram0,
  output logic [63:0]  wr_data_ram1,
  output logic         load_done,
  output logic         length_error
);

  logic         ready;
  logic         ready_next;
  logic         handshake;

  logic         entry_valid;
  logic         entry_valid_next;
  logic [127:0] entry_data;
  logic         entry_last;
  logic         entry_move;

  logic [127:0] slot_data [2];
  logic         slot_last [2];
  logic         write_index;
  logic         read_index;
  logic [1:0]   queue_count;
  logic [1:0]   queue_count_next;

  logic         pop;
  logic [6:0]   beat;
  logic         beat_parity;
  logic         last_beat;
  logic [1:0]   settle;
  logic [1:0]   settle_next;
  logic [127:0] head_data;
  logic         head_last;
  logic [63:0]  word_outer;
  logic [63:0]  word_inner;

  logic         control_enable;
  logic         beat_enable;
  logic         clk_entry;
  logic         clk_control;
  logic         clk_beat;
  logic         clk_write_data;

  // port handshake
  assign brick_in_tready = ready & rst_n;
  assign handshake = brick_in_tvalid & brick_in_tready;

  // pin register
  clock_gate u_gate_entry (
    .clk(clk),
    .enable(handshake),
    .test_enable(test_enable),
    .gated_clk(clk_entry)
  );

  always_ff @(posedge clk_entry) begin
    entry_data <= brick_in_tdata;
    entry_last <= brick_in_tlast;
  end

  // skid buffer
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_enable;
    logic         clk_slot;
    logic [127:0] data;
    logic         last;

    assign slot_enable = entry_move & (write_index == 1'(slot));

    clock_gate u_gate_slot (
      .clk(clk),
      .enable(slot_enable),
      .test_enable(test_enable),
      .gated_clk(clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      data <= entry_data;
      last <= entry_last;
    end

    assign slot_data[slot] = data;
    assign slot_last[slot] = last;
  end

  assign head_data = slot_data[read_index];
  assign head_last = slot_last[read_index];

  // write permission
  // After beat 127 the port ignores load_allow for three cycles, so the core has until the
  // second cycle after load_done to present load_allow for the next pair.
  assign pop = (queue_count != 2'd0) & load_allow & (settle == 2'd0);
  assign last_beat = pop & (beat == 7'd127);
  assign entry_move = entry_valid & (queue_count != 2'd2);

  assign entry_valid_next = handshake | (entry_valid & ~entry_move);
  assign queue_count_next = queue_count + {1'b0, entry_move} - {1'b0, pop};

  always_comb begin
    if (last_beat)
      settle_next = 2'd3;
    else if (settle != 2'd0)
      settle_next = settle - 2'd1;
    else
      settle_next = 2'd0;
  end

  // Ready has no check of the space left. It follows the write permission one cycle late, so the
  // most that can be held is the two beats of full-rate traffic plus the one accepted in the cycle
  // after load_allow falls, and the pin register and the two slots take all three.
  assign ready_next = load_allow & (settle == 2'd0);

  // control
  assign control_enable = ~rst_n | handshake | entry_valid | (queue_count != 2'd0) | (settle != 2'd0) | wr_valid | load_done | length_error | (ready != ready_next);

  clock_gate u_gate_control (
    .clk(clk),
    .enable(control_enable),
    .test_enable(test_enable),
    .gated_clk(clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      ready <= 1'b0;
      entry_valid <= 1'b0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      queue_count <= 2'd0;
      settle <= 2'd0;
      wr_valid <= 1'b0;
      load_done <= 1'b0;
      length_error <= 1'b0;
    end else begin
      ready <= ready_next;
      entry_valid <= entry_valid_next;
      queue_count <= queue_count_next;
      settle <= settle_next;
      wr_valid <= pop;
      load_done <= wr_valid & (wr_addr == 7'd127);
      length_error <= pop & (head_last != (beat == 7'd127));

      if (entry_move)
        write_index <= ~write_index;
      if (pop)
        read_index <= ~read_index;
    end
  end

  // beat number and write address
  assign beat_enable = ~rst_n | pop;

  clock_gate u_gate_beat (
    .clk(clk),
    .enable(beat_enable),
    .test_enable(test_enable),
    .gated_clk(clk_beat)
  );

  always_ff @(posedge clk_beat) begin
    if (!rst_n) begin
      beat <= 7'd0;
      wr_addr <= 7'd0;
    end else begin
      beat <= beat + 7'd1;
      wr_addr <= beat;
    end
  end

  // macro write
  // Points 0 and 3 of a beat share the word that goes to macro parity(beat).
  assign beat_parity = ^beat;
  assign word_outer = {head_data[127:96], head_data[31:0]};
  assign word_inner = {head_data[95:64], head_data[63:32]};

  clock_gate u_gate_write_data (
    .clk(clk),
    .enable(pop),
    .test_enable(test_enable),
    .gated_clk(clk_write_data)
  );

  always_ff @(posedge clk_write_data) begin
    if (beat_parity) begin
      wr_data_ram0 <= word_inner;
      wr_data_ram1 <= word_outer;
    end else begin
      wr_data_ram0 <= word_outer;
      wr_data_ram1 <= word_inner;
    end
  end

endmodule
