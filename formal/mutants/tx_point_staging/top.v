// Formal top: the solver's clock toggles core_clk at every step
module top (
  input          next_rst_n,
  input          next_asm_valid,
  input  [3:0]   next_asm_point_valid,
  input  [127:0] next_asm_data,
  input          next_asm_last,
  input  [7:0]   next_asm_head,
  input  [11:0]  next_exch_out_credit
);
  (* gclk *) reg formal_clock;
  reg clk = 1'b0;

  always @(posedge formal_clock) begin
    clk <= !clk;
  end

  miter u_miter (
    .clk(clk), .next_rst_n(next_rst_n), .next_asm_valid(next_asm_valid),
    .next_asm_point_valid(next_asm_point_valid), .next_asm_data(next_asm_data), .next_asm_last(next_asm_last),
    .next_asm_head(next_asm_head), .next_exch_out_credit(next_exch_out_credit)
  );
endmodule
