# Distributed 3D FFT engine, ASAP7, flat, 1.2 GHz grade: the specification's limits

kind = "block"
kit = "asap7"
cells = 96000                          # twice the estimate of 48,000 placed instances

[limits]
ir_drop_pct = 3                        # static drop on each rail

[routing]
top_layer = "M7"                       # M8 and M9 carry power only

[power]
macro_mw.fakeram7_128x64 = 2.0         # each SRAM counted as accessed every cycle

# clocks: functional mode first, since the first entry that matches binds

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# ports in functional mode: the 889 ps grade's delays, since the neighbours' own delays do not shrink

[[timing.port]]
name = ["exch_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["brick_in_*", "result_out_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# ports in scan shift at 100 MHz, a quarter of the period outside

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# clocks, resets and test ports in any mode

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[goal]]
figure = "bench_transform_cycles"      # forward transform, 8 nodes an axis, partner data within 150 cycles
max = 2800

[[goal]]
figure = "die_area_um2"                # outline fixed at RTL freeze: a 158 um bounding square around the L, never to grow
max = 24964
