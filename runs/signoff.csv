name,figure,value
fft_engine,bench_cycles,2762
fft_engine,bench_full_begin_ns,2754.57
fft_engine,bench_full_end_ns,10134.2
fft_engine,bench_idle_begin_ns,146.341
fft_engine,bench_idle_end_ns,1035.34
fft_engine,bench_latency_cycles,3032
fft_engine,bench_partial_begin_ns,1038.9
fft_engine,bench_partial_end_ns,10746.8
fft_engine,bench_stretched_begin_ns,3544
fft_engine,bench_stretched_cycles,3655
fft_engine,bench_stretched_end_ns,13291.9
fft_engine,bench_transform_cycles,2767
fft_engine,cell_area_um2,7248
fft_engine,cfg_clk_offset_ns,0.00239892
fft_engine,core_area_um2,24270.5
fft_engine,die_area_um2,24964
fft_engine,excepted_endpoints,16
fft_engine,exceptions,8
fft_engine,hold_slack_ns,0.007581
fft_engine,max_delays_ns,10.889
fft_engine,period_ns,0.889
fft_engine,power_mw,60.7269
fft_engine,setup_slack_ns,0.02899
fft_engine,synth_cells,45311
fft_engine,timed_endpoints,36704
fft_engine,wire_length_um,287204
fft_engine_1g2,bench_cycles,2762
fft_engine_1g2,bench_full_begin_ns,2581.05
fft_engine_1g2,bench_full_end_ns,9495.78
fft_engine_1g2,bench_idle_begin_ns,137.129
fft_engine_1g2,bench_idle_end_ns,970.129
fft_engine_1g2,bench_latency_cycles,3032
fft_engine_1g2,bench_partial_begin_ns,973.461
fft_engine_1g2,bench_partial_end_ns,10069.8
fft_engine_1g2,bench_stretched_begin_ns,3320.76
fft_engine_1g2,bench_stretched_cycles,3655
fft_engine_1g2,bench_stretched_end_ns,12454.6
fft_engine_1g2,bench_transform_cycles,2767
fft_engine_1g2,cell_area_um2,7297.58
fft_engine_1g2,cfg_clk_offset_ns,0.0051758
fft_engine_1g2,core_area_um2,24270.5
fft_engine_1g2,die_area_um2,24964
fft_engine_1g2,excepted_endpoints,16
fft_engine_1g2,exceptions,8
fft_engine_1g2,hold_slack_ns,0.008111
fft_engine_1g2,max_delays_ns,10.833
fft_engine_1g2,period_ns,0.833
fft_engine_1g2,power_mw,63.6494
fft_engine_1g2,setup_slack_ns,0.024641
fft_engine_1g2,synth_cells,45383
fft_engine_1g2,timed_endpoints,36748
fft_engine_1g2,wire_length_um,290085
fft_engine_credit_overflow,bench_cycles,2762
fft_engine_credit_overflow,bench_full_begin_ns,2754.57
fft_engine_credit_overflow,bench_full_end_ns,10134.2
fft_engine_credit_overflow,bench_idle_begin_ns,146.341
fft_engine_credit_overflow,bench_idle_end_ns,1035.34
fft_engine_credit_overflow,bench_latency_cycles,3032
fft_engine_credit_overflow,bench_partial_begin_ns,1038.9
fft_engine_credit_overflow,bench_partial_end_ns,10746.8
fft_engine_credit_overflow,bench_stretched_begin_ns,3544
fft_engine_credit_overflow,bench_stretched_cycles,3655
fft_engine_credit_overflow,bench_stretched_end_ns,13291.9
fft_engine_credit_overflow,bench_transform_cycles,2767
fft_engine_credit_overflow,cell_area_um2,7354.92
fft_engine_credit_overflow,core_area_um2,24270.5
fft_engine_credit_overflow,die_area_um2,24964
fft_engine_credit_overflow,excepted_endpoints,16
fft_engine_credit_overflow,exceptions,8
fft_engine_credit_overflow,hold_slack_ns,0.003326
fft_engine_credit_overflow,max_delays_ns,10.889
fft_engine_credit_overflow,period_ns,0.889
fft_engine_credit_overflow,power_mw,60.596
fft_engine_credit_overflow,setup_slack_ns,0.022965
fft_engine_credit_overflow,synth_cells,45461
fft_engine_credit_overflow,timed_endpoints,36656
fft_engine_credit_overflow,wire_length_um,282974
fft_engine_transform_done,bench_cycles,2762
fft_engine_transform_done,bench_full_begin_ns,2754.57
fft_engine_transform_done,bench_full_end_ns,10134.2
fft_engine_transform_done,bench_idle_begin_ns,146.341
fft_engine_transform_done,bench_idle_end_ns,1035.34
fft_engine_transform_done,bench_latency_cycles,3032
fft_engine_transform_done,bench_partial_begin_ns,1038.9
fft_engine_transform_done,bench_partial_end_ns,10746.8
fft_engine_transform_done,bench_stretched_begin_ns,3544
fft_engine_transform_done,bench_stretched_cycles,3655
fft_engine_transform_done,bench_stretched_end_ns,13291.9
fft_engine_transform_done,bench_transform_cycles,2767
fft_engine_transform_done,cell_area_um2,7248
fft_engine_transform_done,cfg_clk_offset_ns,0.00295912
fft_engine_transform_done,core_area_um2,24270.5
fft_engine_transform_done,die_area_um2,24964
fft_engine_transform_done,excepted_endpoints,16
fft_engine_transform_done,exceptions,8
fft_engine_transform_done,hold_slack_ns,0.00681
fft_engine_transform_done,max_delays_ns,10.889
fft_engine_transform_done,period_ns,0.889
fft_engine_transform_done,power_mw,60.7269
fft_engine_transform_done,setup_slack_ns,0.029014
fft_engine_transform_done,synth_cells,45432
fft_engine_transform_done,timed_endpoints,36708
fft_engine_transform_done,wire_length_um,287337
