// Formal top: the solver's clock toggles clk at every step
module top (
  input         next_rst_n,
  input         next_test_enable,
  input         next_cfg_enable,
  input         next_cfg_inverse,
  input  [5:0]  next_cfg_axis_size,
  input  [11:0] next_cfg_node,
  input  [5:0]  next_cfg_axis_order,
  input  [20:0] next_cfg_scale,
  input         next_cfg_config_error,
  input         next_load_done,
  input         next_drain_done,
  input  [7:0]  next_words_ready0,
  input  [7:0]  next_words_ready1,
  input  [4:0]  next_tx_free_slots,
  input         next_pipe_busy,
  input         next_write_busy
);
  (* gclk *) reg formal_clock;
  reg clk = 1'b0;

  always @(posedge formal_clock) begin
    clk <= !clk;
  end

  // Power-up
  // Both sequencers see the reset low for the first two clk cycles, and after that it is an input like any other.
  reg [2:0] step = 3'd0;
  wire      first_step;
  wire      power_up;

  always @(posedge formal_clock) begin
    if (step != 3'd7)
      step <= step + 3'd1;
  end

  assign first_step = (step == 3'd0);
  assign power_up = (step < 3'd4);

  always @* begin
    if (power_up)
      assume (!next_rst_n);
  end

  miter u_miter (
    .clk(clk), .first_step(first_step), .power_up(power_up), .next_rst_n(next_rst_n),
    .next_test_enable(next_test_enable),
    .next_cfg_enable(next_cfg_enable), .next_cfg_inverse(next_cfg_inverse),
    .next_cfg_axis_size(next_cfg_axis_size), .next_cfg_node(next_cfg_node),
    .next_cfg_axis_order(next_cfg_axis_order), .next_cfg_scale(next_cfg_scale),
    .next_cfg_config_error(next_cfg_config_error), .next_load_done(next_load_done),
    .next_drain_done(next_drain_done), .next_words_ready0(next_words_ready0),
    .next_words_ready1(next_words_ready1), .next_tx_free_slots(next_tx_free_slots),
    .next_pipe_busy(next_pipe_busy), .next_write_busy(next_write_busy)
  );
endmodule
