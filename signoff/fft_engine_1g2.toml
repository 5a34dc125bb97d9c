# Sign-off configuration of release 2.0, the 1.2 GHz grade of the engine, flat, in ASAP7.
include = "signoff/fft_engine_1g2.limits.toml"
design = "designs/fft_engine_1g2.json"

# The flat layout is large for the default time-outs of the layout and timing tools.
patience = 3

# cfg_clk is core_clk divided by two, rising edges aligned, timed as one family
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/fft_engine_1g2/synth.v"
odb = "build/fft_engine_1g2/final.odb"
gds = "build/fft_engine_1g2/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the reset_sync of its own domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the scan ports stand in the RTL with the outputs tied low"

[power]
workload = "test=workload"

# The specification gives the scan ports a budget in shift mode only. In functional mode they keep the
# stream ports' budget, since the chains end at the south edge as far from their flops as the streams' registers.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# The registers are word-aligned, the protection bits are accepted and ignored (one privilege level), and no
# register field sits in write-data bit 15 or in bits 31:23, so byte lane 3's strobe has nothing to enable.
[[allow]]
what = "unread_input"
names = ["axil_awprot", "axil_arprot", "axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wdata[15]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[3]"]
reason = "AXI4-Lite address bits 1:0 and the protection bits carry nothing for word-aligned registers of one privilege level; write-data bit 15 and bits 31:23 hold no register field"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one where a chain passes between core_clk and cfg_clk; they sit on the shift path only and open while the launching flop's clock is low"

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite response is OKAY; unmapped addresses read 0 and ignore writes (fft_engine interface, Registers)"

# Release 1.2's own targets, which the grade keeps beside the specification's limits (doc/plan.rst, Release 2.0)

[[goal]]
figure = "setup_slack_ns"              # at SS in both modes
min = 0.015

[[goal]]
figure = "hold_slack_ns"               # at FF in both modes
min = 0.0035

[[goal]]
figure = "clock_skew_ns"               # range of sink arrivals; 158 ps in release 1.0
max = 0.120

[[goal]]
figure = "cfg_clk_offset_ns"           # cfg_clk's mean arrival against core_clk's at SS; 16 ps in release 1.0
value = "clock_arrival_cfg_clk_func_SS_ns - clock_arrival_core_clk_func_SS_ns"
min = -0.010
max = 0.010
