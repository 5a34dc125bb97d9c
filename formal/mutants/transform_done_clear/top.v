// Formal top: each solver step is half a core_clk period
module top (
  input         cfg_rst_n,
  input         core_rst_sync_n,
  input         axil_awvalid,
  input  [11:0] axil_awaddr,
  input  [2:0]  axil_awprot,
  input         axil_wvalid,
  input  [31:0] axil_wdata,
  input  [3:0]  axil_wstrb,
  input         axil_bready,
  input         axil_arvalid,
  input  [11:0] axil_araddr,
  input  [2:0]  axil_arprot,
  input         axil_rready,
  input         status_busy,
  input         status_header_error,
  input         status_brick_length_error,
  input         status_core_reset_seen,
  input         status_credit_overflow,
  input  [31:0] done_count,
  input  [31:0] cycles,
  input  [8:0]  bad_header,
  input         transform_finish
);
  (* gclk *) reg formal_clock;

  // Clocks
  // core_clk toggles at every step and cfg_clk at every second step, so cfg_clk rises with every other
  // core_clk edge. The phase has no initial value, so power-up may fall anywhere in the cfg_clk period.
  reg  [1:0] phase;
  wire       core_clk;
  wire       cfg_clk;

  always @(posedge formal_clock) begin
    phase <= phase + 2'd1;
  end

  assign core_clk = phase[0];
  assign cfg_clk = phase[0] ^ phase[1];

  // Power-up
  // Both resets are asserted together at power-up. We hold them for the first four steps only, two core_clk
  // cycles, which is less than the four cycles of its own clock that each reset must last. After that every
  // input is free at every step, so a cfg reset can fall in either half of any core_clk cycle and the core
  // reset and status can change at any time.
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
    if (power_up) begin
      assume (!cfg_rst_n);
      assume (!core_rst_sync_n);
    end
  end

  miter u_miter (
    .core_clk(core_clk), .cfg_clk(cfg_clk), .first_step(first_step), .power_up(power_up),
    .cfg_rst_n(cfg_rst_n), .core_rst_sync_n(core_rst_sync_n),
    .axil_awvalid(axil_awvalid), .axil_awaddr(axil_awaddr), .axil_awprot(axil_awprot),
    .axil_wvalid(axil_wvalid), .axil_wdata(axil_wdata), .axil_wstrb(axil_wstrb), .axil_bready(axil_bready),
    .axil_arvalid(axil_arvalid), .axil_araddr(axil_araddr), .axil_arprot(axil_arprot), .axil_rready(axil_rready),
    .status_busy(status_busy), .status_header_error(status_header_error),
    .status_brick_length_error(status_brick_length_error), .status_core_reset_seen(status_core_reset_seen),
    .status_credit_overflow(status_credit_overflow), .done_count(done_count), .cycles(cycles),
    .bad_header(bad_header), .transform_finish(transform_finish)
  );
endmodule
