# scan_en and test_mode are left free here, so that the flow times and repairs
# the shift paths along with the functional ones.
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
