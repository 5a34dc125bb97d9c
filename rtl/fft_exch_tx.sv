// Exchange transmitter. Points from the write crossbar are gathered in a staging register until
// their flit is complete, and the flit is then pushed into a 16-flit FIFO. The head flit leaves
// when its channel holds a router credit, so a flit that waits for credit also holds back the
// flits behind it. We keep one credit count per channel, raised by the router's credit pulses and
// lowered by every flit sent. A credit pulse on a channel whose count is already 31 breaks the
// router's contract: the count stays at 31 and credit_overflow is raised for one cycle.
module fft_exch_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         asm_valid,
  input  logic [3:0]   asm_point_valid,
  input  logic [127:0] asm_data,
  input  logic         asm_last,
  input  logic [7:0]   asm_head,
  output logic [4:0]   free_slots,
  output logic         exch_out_valid,
  output logic [7:0]   exch_out_head,
  output logic [127:0] exch_out_data,
  input  logic [11:0]  exch_out_credit,
  output logic         credit_overflow
);

  localparam int DEPTH = 16;
  localparam int CHANNELS = 12;

  // Input registers
  logic         asm_valid_q;
  logic [3:0]   asm_points_q;
  logic [127:0] asm_data_q;
  logic         asm_last_q;
  logic [7:0]   asm_head_q;
  logic [11:0]  credit_q;
  logic         clk_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asm_valid_q <= 1'b0;
      credit_q <= '0;
    end else begin
      asm_valid_q <= asm_valid;
      credit_q <= exch_out_credit;
    end
  end

  clock_gate u_gate_input (
    .clk         (clk),
    .enable      (asm_valid),
    .test_enable (test_enable),
    .gated_clk   (clk_input)
  );

  always_ff @(posedge clk_input) begin
    asm_points_q <= asm_point_valid;
    asm_data_q <= asm_data;
    asm_last_q <= asm_last;
    asm_head_q <= asm_head;
  end

  // Flit assembly
  // The first part of a flit waits in the staging register, and the cycle with asm_last pushes
  // the merged flit straight into the FIFO.
  logic         push;
  logic [127:0] staging;
  logic [127:0] flit_data;

  assign push = asm_valid_q & asm_last_q;

  for (genvar point = 0; point < 4; point++) begin : g_point
    logic stage_point;
    logic clk_point;

    assign stage_point = asm_valid_q & asm_points_q[point] & !asm_last_q;

    clock_gate u_gate_point (
      .clk         (clk),
      .enable      (stage_point),
      .test_enable (test_enable),
      .gated_clk   (clk_point)
    );

    always_ff @(posedge clk_point) begin
      staging[32 * point +: 32] <= asm_data_q[32 * point +: 32];
    end

    assign flit_data[32 * point +: 32] = asm_points_q[point] ? asm_data_q[32 * point +: 32] : staging[32 * point +: 32];
  end

  // FIFO state
  // header_pointer is a copy of read_pointer for the header mux alone, so that the credit check
  // doesn't wait for the buffer tree of the 136-bit data mux.
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] header_pointer;
  logic       full;
  logic       empty;
  logic       write;
  logic       pop;

  assign full = free_slots == 5'd0;
  assign empty = free_slots[4];

  // A flit pushed into a full FIFO is lost, and the check below reports it.
  assign write = push & !full;

  // The pop decision comes late in the cycle, so both outcomes are prepared and it only selects.
  logic [4:0] free_after_pop;
  logic [4:0] free_after_hold;

  assign free_after_pop = free_slots + 5'd1 - 5'(write);
  assign free_after_hold = free_slots - 5'(write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      header_pointer <= '0;
      free_slots <= 5'(DEPTH);
    end else begin
      write_pointer <= write_pointer + 4'(write);
      read_pointer <= pop ? read_pointer + 4'd1 : read_pointer;
      header_pointer <= pop ? header_pointer + 4'd1 : header_pointer;
      free_slots <= pop ? free_after_pop : free_after_hold;
    end
  end

  // FIFO entries
  logic [127:0] entry_data [DEPTH];
  logic [7:0]   entry_head [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic load;
    logic clk_entry;

    assign load = write & (write_pointer == 4'(entry));

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (clk_entry)
    );

    logic [127:0] data;
    logic [7:0]   head;

    always_ff @(posedge clk_entry) begin
      data <= flit_data;
      head <= asm_head_q;
    end

    assign entry_data[entry] = data;
    assign entry_head[entry] = head;
  end

  // Head flit and its channel
  // A credit count takes a sent flit off one cycle late, which keeps the pop decision out of the
  // count's adder. The channel is ready while its count is above the flit sent in the cycle before.
  logic [7:0]          head_header;
  logic [3:0]          head_channel;
  logic [4:0]          credit_count [CHANNELS];
  logic [CHANNELS-1:0] sent;
  logic [CHANNELS-1:0] sent_q;

  assign head_header = entry_head[header_pointer];
  assign head_channel = head_header[3:0];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_ready
    logic ready;

    assign ready = credit_count[channel] > 5'(sent_q[channel]);
    assign sent[channel] = !empty & ready & (head_channel == 4'(channel));
  end

  assign pop = |sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= '0;
    end else begin
      sent_q <= sent;
    end
  end

  // Credit counts
  logic count_event;
  logic clk_credit;

  assign count_event = !rst_n | (|credit_q) | (|sent_q);

  clock_gate u_gate_credit (
    .clk         (clk),
    .enable      (count_event),
    .test_enable (test_enable),
    .gated_clk   (clk_credit)
  );

  // A pulse at count 31 means that the router holds 32 unused credits, whether or not a flit
  // leaves in the same cycle. It is not added, so the count never wraps.
  logic [CHANNELS-1:0] at_limit;
  logic [CHANNELS-1:0] overflow;
  logic [4:0]          credit_next [CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_credit
    assign at_limit[channel] = credit_count[channel] == 5'd31;
    assign overflow[channel] = credit_q[channel] & at_limit[channel];
    assign credit_next[channel] = credit_count[channel] + 5'(credit_q[channel] & !at_limit[channel]) - 5'(sent_q[channel]);

    always_ff @(posedge clk_credit) begin
      if (!rst_n) begin
        credit_count[channel] <= '0;
      end else begin
        credit_count[channel] <= credit_next[channel];
      end
    end
  end

  // Overflow event, registered once so that it reaches STATUS as far from the port as header_error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_overflow <= 1'b0;
    end else begin
      credit_overflow <= |overflow;
    end
  end

  // Output registers
  logic output_event;
  logic clk_output;

  assign output_event = !rst_n | pop;

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_event),
    .test_enable (test_enable),
    .gated_clk   (clk_output)
  );

  // valid to the router is forced low as soon as the reset asserts
  logic valid_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_reg <= 1'b0;
    end else begin
      valid_reg <= pop;
    end
  end

  assign exch_out_valid = valid_reg & rst_n;

  always_ff @(posedge clk_output) begin
    if (!rst_n) begin
      exch_out_head <= '0;
    end else begin
      exch_out_head <= head_header;
    end
  end

  always_ff @(posedge clk_output) begin
    exch_out_data <= entry_data[read_pointer];
  end

  // Protocol checks
  // Points collected for the flit in assembly, kept only for the check that every flit is whole
  logic [3:0] staged_points;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_points <= '0;
    end else if (push) begin
      staged_points <= '0;
    end else if (asm_valid_q) begin
      staged_points <= staged_points | asm_points_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full))
      else $error("fft_exch_tx: flit pushed into a full FIFO");

      assert (!(push && asm_head_q[3:0] >= 4'(CHANNELS)))
      else $error("fft_exch_tx: flit header names channel %0d", asm_head_q[3:0]);

      assert (!(asm_valid_q && (staged_points & asm_points_q) != 4'b0000))
      else $error("fft_exch_tx: flit position given twice");

      assert (!(push && (staged_points | asm_points_q) != 4'b1111))
      else $error("fft_exch_tx: flit pushed with positions missing");
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_overflow
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(credit_count[channel] == 5'd31 && credit_next[channel] == 5'd0))
        else $error("fft_exch_tx: credit count of channel %0d wraps from 31 to 0", channel);

        assert (!(credit_count[channel] == 5'd0 && credit_next[channel] == 5'd31))
        else $error("fft_exch_tx: credit count of channel %0d wraps from 0 to 31", channel);
      end
    end
  end

endmodule
