# scan_en and test_mode are left free here, so that the flow times and repairs
# the shift paths along with the functional ones. Sign-off's functional mode
# times scan_in to SI and every flop-to-SI hop at core_clk as well, since the
# scan flops' SI checks do not depend on SE, so those paths are no extra here.
# What the flow times beyond sign-off's two modes is scan_en and test_mode
# themselves (held constant in both modes), as multicycle paths below, which
# keeps their repair to the SE pins and the synchronizers' bypass small.
source constraints/block.sdc

# test controls, core_clk
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 445 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

# scan_en and test_mode hold still for at least a shift cycle of 10 ns, and
# the tester changes them only between clock edges. Timed as core-speed
# signals they would send repair after paths that never switch at speed.
set_multicycle_path -setup 11 -from $test_inputs
set_false_path -hold -from $test_inputs

# Fanout bound for the flow's repair only (sign-off reads no fanout limit).
# The flow's slew repair judges a placement estimate, and on nets of many
# loads the routed slew came out about twice that estimate: on run 25 one
# placement buffer of 108 loads (BUFx10, net4944) read 0.158 ns estimated and
# 0.328 ns routed at FF, over the 0.32 ns limit, and the five highest routed
# slews were all on nets of 95 to 108 loads. No net of 64 loads or fewer came
# above 0.208 ns routed. Repair therefore splits nets above 64 loads.
set_max_fanout 64 [current_design]
