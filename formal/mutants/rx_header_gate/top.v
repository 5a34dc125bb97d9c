// Formal top: the solver's clock toggles core_clk at every step
module top (
  input         next_rst_n,
  input         next_exch_in_valid,
  input [7:0]   next_exch_in_head,
  input [127:0] next_exch_in_data,
  input         next_xfer_start,
  input [2:0]   next_xfer_sequence,
  input         next_xfer_inverse,
  input [5:0]   next_xfer_axis_size,
  input [5:0]   next_xfer_axis_order,
  input [1:0]   next_half_release,
  input [1:0]   next_exch_read_next
);
  (* gclk *) reg formal_clock;
  reg clk = 1'b0;

  always @(posedge formal_clock) begin
    clk <= !clk;
  end

  miter u_miter (
    .clk(clk), .next_rst_n(next_rst_n),
    .next_exch_in_valid(next_exch_in_valid), .next_exch_in_head(next_exch_in_head),
    .next_exch_in_data(next_exch_in_data), .next_xfer_start(next_xfer_start),
    .next_xfer_sequence(next_xfer_sequence), .next_xfer_inverse(next_xfer_inverse),
    .next_xfer_axis_size(next_xfer_axis_size), .next_xfer_axis_order(next_xfer_axis_order),
    .next_half_release(next_half_release), .next_exch_read_next(next_exch_read_next)
  );
endmodule
