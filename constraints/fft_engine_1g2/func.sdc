# Scan shift and the synchronizer bypass are off in mission mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/fft_engine_1g2/block.sdc
