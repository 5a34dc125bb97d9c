// Transmitter against its mutated copy, outputs compared every cycle
module miter (
  input logic         clk,
  input logic         next_rst_n,
  input logic         next_asm_valid,
  input logic [3:0]   next_asm_point_valid,
  input logic [127:0] next_asm_data,
  input logic         next_asm_last,
  input logic [7:0]   next_asm_head,
  input logic [11:0]  next_exch_out_credit
);

  // Inputs registered, as from the crossbar
  logic         rst_n;
  logic         test_enable;
  logic         asm_valid;
  logic [3:0]   asm_point_valid;
  logic [127:0] asm_data;
  logic         asm_last;
  logic [7:0]   asm_head;
  logic [11:0]  exch_out_credit;

  assign test_enable = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= next_rst_n;
    asm_valid <= next_asm_valid;
    asm_point_valid <= next_asm_point_valid;
    asm_data <= next_asm_data;
    asm_last <= next_asm_last;
    asm_head <= next_asm_head;
    exch_out_credit <= next_exch_out_credit;
  end

  // Whole flits
  // This is the transmitter's own assertion "flit pushed with positions missing", taken as an
  // assumption and also at the edge where a reset asserts, where the RTL does not check it.
  always_comb begin
    if (gold.asm_valid_q && gold.asm_last_q) begin
      assume ((gold.staged_points | gold.asm_points_q) == 4'b1111);
    end
  end

  // Both copies
  logic [4:0]   gold_free_slots;
  logic         gold_valid;
  logic [7:0]   gold_head;
  logic [127:0] gold_data;
  logic [4:0]   gate_free_slots;
  logic         gate_valid;
  logic [7:0]   gate_head;
  logic [127:0] gate_data;

  fft_exch_tx gold (
    .clk(clk), .rst_n(rst_n), .test_enable(test_enable),
    .asm_valid(asm_valid), .asm_point_valid(asm_point_valid), .asm_data(asm_data), .asm_last(asm_last),
    .asm_head(asm_head), .free_slots(gold_free_slots), .exch_out_valid(gold_valid), .exch_out_head(gold_head),
    .exch_out_data(gold_data), .exch_out_credit(exch_out_credit)
  );

  fft_exch_tx_gate gate (
    .clk(clk), .rst_n(rst_n), .test_enable(test_enable),
    .asm_valid(asm_valid), .asm_point_valid(asm_point_valid), .asm_data(asm_data), .asm_last(asm_last),
    .asm_head(asm_head), .free_slots(gate_free_slots), .exch_out_valid(gate_valid), .exch_out_head(gate_head),
    .exch_out_data(gate_data), .exch_out_credit(exch_out_credit)
  );

  // Outputs
  always_comb begin
    free_slots_equal: assert (gold_free_slots == gate_free_slots);
    exch_out_valid_equal: assert (gold_valid == gate_valid);
    exch_out_head_equal: assert (gold_head == gate_head);
    exch_out_data_equal: assert (gold_data == gate_data);
  end

`ifdef COVERS
  // Point 3 staging differs
  always_comb begin
    point3_differs: cover (gold.staging[127:96] != gate.staging[127:96]);
    point3_differs_sending: cover (gold_valid && gold.staging[127:96] != gate.staging[127:96]);
  end
`endif

`ifdef LEMMAS
  // Induction lemmas
  // Every register but point 3's staging is equal in both copies. Point 3's staging differs only
  // while no point 3 is staged for the flit in assembly, and a held beat that carried point 3 into
  // staging still matches it.
  always_comb begin
    assert (gold.asm_valid_q == gate.asm_valid_q);
    assert (gold.asm_points_q == gate.asm_points_q);
    assert (gold.asm_data_q == gate.asm_data_q);
    assert (gold.asm_last_q == gate.asm_last_q);
    assert (gold.asm_head_q == gate.asm_head_q);
    assert (gold.credit_q == gate.credit_q);
    assert (gold.staging[95:0] == gate.staging[95:0]);
    assert (gold.staged_points == gate.staged_points);
    assert (gold.write_pointer == gate.write_pointer);
    assert (gold.read_pointer == gate.read_pointer);
    assert (gold.header_pointer == gate.header_pointer);
    assert (gold.sent_q == gate.sent_q);
    assert (gold.valid_reg == gate.valid_reg);
    point3_staging: assert (gold.staging[127:96] == gate.staging[127:96] || !gold.staged_points[3]);
    if (!gold.asm_valid_q && gold.asm_points_q[3] && !gold.asm_last_q && gold.staged_points[3]) begin
      gold_held_beat: assert (gold.staging[127:96] == gold.asm_data_q[127:96]);
      gate_held_beat: assert (gate.staging[127:96] == gate.asm_data_q[127:96]);
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry_lemma
    always_comb begin
      entry_data_equal: assert (gold.g_entry[entry].data == gate.g_entry[entry].data);
      entry_head_equal: assert (gold.g_entry[entry].head == gate.g_entry[entry].head);
    end
  end

  for (genvar channel = 0; channel < 12; channel++) begin : g_credit_lemma
    always_comb begin
      assert (gold.credit_count[channel] == gate.credit_count[channel]);
    end
  end
`endif

endmodule
