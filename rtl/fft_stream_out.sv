// Result output port on core_clk. After drain_start it reads both macros of the drain pair at
// addresses 0 to 127, rebuilds each beat of four points from the two words and queues it in
// front of the output register at the pins. A read is issued only when the four-entry queue can
// take every read still in flight, so result_out_tready can stall the port in any cycle without
// losing data, and a ready sink gets one beat a cycle.

module fft_stream_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         drain_start,
  output logic         drain_busy,
  output logic         drain_done,

  output logic         rd_valid,
  output logic [6:0]   rd_addr,
  input  logic [63:0]  rd_data_ram0,
  input  logic [63:0]  rd_data_ram1,

  output logic         result_out_tvalid,
  input  logic         result_out_tready,
  output logic [127:0] result_out_tdata,
  output logic         result_out_tlast
);

  localparam int DEPTH = 4;

  logic         issuing;
  logic [6:0]   next_address;
  logic         issue;
  logic         start;

  logic         data_valid;
  logic         data_parity;
  logic         data_last;
  logic [63:0]  word_outer;
  logic [63:0]  word_inner;
  logic [127:0] read_beat;

  logic [127:0] queue_data [DEPTH];
  logic         queue_last [DEPTH];
  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic [2:0]   queue_count;
  logic [2:0]   pending;

  logic         output_valid;
  logic         output_load;
  logic         output_handshake;

  logic         control_enable;
  logic         read_address_enable;
  logic         clk_control;
  logic         clk_read_address;
  logic         clk_output;

  // read issue
  assign start = drain_start & ~drain_busy;
  assign pending = queue_count + {2'd0, rd_valid} + {2'd0, data_valid};
  assign issue = issuing & (pending != 3'(DEPTH));

  // control
  assign control_enable = ~rst_n | drain_start | drain_busy | drain_done;

  clock_gate u_gate_control (
    .clk(clk),
    .enable(control_enable),
    .test_enable(test_enable),
    .gated_clk(clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      drain_done <= 1'b0;
      issuing <= 1'b0;
      next_address <= 7'd0;
      rd_valid <= 1'b0;
      data_valid <= 1'b0;
      data_parity <= 1'b0;
      data_last <= 1'b0;
      write_index <= 2'd0;
      read_index <= 2'd0;
      queue_count <= 3'd0;
      output_valid <= 1'b0;
      result_out_tlast <= 1'b0;
    end else begin
      if (start)
        drain_busy <= 1'b1;
      else if (output_handshake & result_out_tlast)
        drain_busy <= 1'b0;

      drain_done <= output_handshake & result_out_tlast;

      if (start)
        issuing <= 1'b1;
      else if (issue & (next_address == 7'd127))
        issuing <= 1'b0;

      if (issue)
        next_address <= next_address + 7'd1;

      rd_valid <= issue;
      data_valid <= rd_valid;
      data_parity <= ^rd_addr;
      data_last <= (rd_addr == 7'd127);

      if (data_valid)
        write_index <= write_index + 2'd1;
      if (output_load)
        read_index <= read_index + 2'd1;
      queue_count <= queue_count + {2'd0, data_valid} - {2'd0, output_load};

      if (output_load)
        output_valid <= 1'b1;
      else if (result_out_tready)
        output_valid <= 1'b0;

      if (output_load)
        result_out_tlast <= queue_last[read_index];
    end
  end

  // read address
  assign read_address_enable = ~rst_n | issue;

  clock_gate u_gate_read_address (
    .clk(clk),
    .enable(read_address_enable),
    .test_enable(test_enable),
    .gated_clk(clk_read_address)
  );

  always_ff @(posedge clk_read_address) begin
    if (!rst_n)
      rd_addr <= 7'd0;
    else
      rd_addr <= next_address;
  end

  // beat from the two words
  // The word from macro parity(address) holds points 0 and 3.
  assign word_outer = data_parity ? rd_data_ram1 : rd_data_ram0;
  assign word_inner = data_parity ? rd_data_ram0 : rd_data_ram1;
  assign read_beat = {word_outer[63:32], word_inner[63:32], word_inner[31:0], word_outer[31:0]};

  // queue
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic         slot_enable;
    logic         clk_slot;
    logic [127:0] data;
    logic         last;

    assign slot_enable = data_valid & (write_index == 2'(slot));

    clock_gate u_gate_slot (
      .clk(clk),
      .enable(slot_enable),
      .test_enable(test_enable),
      .gated_clk(clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      data <= read_beat;
      last <= data_last;
    end

    assign queue_data[slot] = data;
    assign queue_last[slot] = last;
  end

  // output register
  assign output_load = (queue_count != 3'd0) & (~output_valid | result_out_tready);
  assign output_handshake = result_out_tvalid & result_out_tready;
  assign result_out_tvalid = output_valid & rst_n;

  clock_gate u_gate_output (
    .clk(clk),
    .enable(output_load),
    .test_enable(test_enable),
    .gated_clk(clk_output)
  );

  always_ff @(posedge clk_output) begin
    result_out_tdata <= queue_data[read_index];
  end

endmodule
