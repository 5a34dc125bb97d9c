# Scan shift: the tester drives both clock ports at 100 MHz, chains are
# enabled and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
# Both ports carry the same shift clock, and chains may pass between the
# two domains.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 1 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# crossings
# The two clock ports may arrive up to 40 ps apart at the boundary. A source
# latency on a generated clock would replace the one that STA measures, so the
# skew is added to the uncertainty of the paths between the domains instead.
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  set_clock_uncertainty -setup 65 -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold 48 -from [get_clocks $launch] -to [get_clocks $capture]
}

source constraints/derate.sdc

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk ports
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {scan_in* brick_in_* result_out_* exch_*}]
set core_outputs [get_ports -filter "direction == output" {scan_out* brick_in_* result_out_* exch_*}]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI4-Lite, cfg_clk
set cfg_outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports -filter "direction == input" axil_*]
set register_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$cfg_outside -max 2500 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 2500 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# resets
# As in mission mode, only the assertion path is bounded: the reset ports reach the synchronizers' first
# stages asynchronously, and test_mode holds the synchronizer outputs released while the chains shift.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
