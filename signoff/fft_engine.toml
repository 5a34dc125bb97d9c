# Sign-off configuration of the engine, flat, in ASAP7
include = "signoff/fft_engine.limits.toml"
design = "design.json"

# cfg_clk is core_clk divided by two, rising edges aligned, timed as one family
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/fft_engine/synth.v"
odb = "build/fft_engine/final.odb"
gds = "build/fft_engine/final.gds"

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
