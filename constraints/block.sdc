# Clock periods from the grade's design description
source constraints/periods.tcl

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
# The chip's clock controller divides core_clk by two with rising edges
# aligned, so crossings are timed as single-cycle paths.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]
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
set_load 4 [get_ports -filter "direction == output" exch_*]
set_load 10 [get_ports {brick_in_tready result_out_*}]
set_load 6 [get_ports -filter "direction == output" axil_*]
set_load 6 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# exchange, core_clk
set core_outside [at_mean_arrival core_clk]
set exchange_inputs [get_ports -filter "direction == input" exch_*]
set exchange_outputs [get_ports -filter "direction == output" exch_*]
set_input_delay {*}$core_outside -max 310 $exchange_inputs
set_input_delay {*}$core_outside -min 0 $exchange_inputs
set_output_delay {*}$core_outside -max 310 $exchange_outputs
set_output_delay {*}$core_outside -min 0 $exchange_outputs

# streams, core_clk
set stream_inputs [get_ports {brick_in_tvalid brick_in_tdata* brick_in_tlast result_out_tready}]
set stream_outputs [get_ports {brick_in_tready result_out_tvalid result_out_tdata* result_out_tlast}]
set_input_delay {*}$core_outside -max 445 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 445 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# AXI4-Lite, cfg_clk
set cfg_outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports -filter "direction == input" axil_*]
set register_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$cfg_outside -max 800 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 800 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# scan ports, core_clk
# The chains end at the south edge, as far from their flops as the streams'
# registers are from theirs, so they get the stream budget.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core_outside -max 445 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 445 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# resets
# Both resets assert asynchronously and are released through a two-flop
# synchronizer in their own domain, so only the assertion path is bounded.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
