// Single-port 128x64 macro with separate read and write requests
module sram_128x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic       chip_enable;
  logic [6:0] address;

  assign chip_enable = rd_en | wr_en;
  assign address = wr_en ? wr_addr : rd_addr;

  fakeram7_128x64 u_macro (
    .rd_out  (rd_data),
    .addr_in (address),
    .we_in   (wr_en),
    .wd_in   (wr_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  // The port takes one access a cycle, so a read that meets a write would be lost.
  always_ff @(posedge clk) begin
    assert (!(rd_en && wr_en))
    else $error("sram_128x64: read and write of the single port in one cycle");
  end

endmodule
