name,figure,value
lfe_stage,bench_cycles_per_pixel,144
lfe_stage,cell_area_um2,2640.79
lfe_stage,core_area_um2,12101.8
lfe_stage,die_area_um2,12254.9
lfe_stage,excepted_endpoints,0
lfe_stage,exceptions,2
lfe_stage,hold_slack_ns,0.011585
lfe_stage,period_ns,1
lfe_stage,power_mw,40.9912
lfe_stage,setup_slack_ns,0.039121
lfe_stage,synth_cells,14494
lfe_stage,timed_endpoints,13010
lfe_stage,wire_length_um,117645
lfe_stage_b0,bench_cycles_per_pixel,144
lfe_stage_b0,cell_area_um2,2657.53
lfe_stage_b0,core_area_um2,12101.8
lfe_stage_b0,die_area_um2,12254.9
lfe_stage_b0,excepted_endpoints,0
lfe_stage_b0,exceptions,2
lfe_stage_b0,hold_slack_ns,0.011185
lfe_stage_b0,period_ns,1
lfe_stage_b0,power_mw,41.0066
lfe_stage_b0,setup_slack_ns,0.039121
lfe_stage_b0,synth_cells,14494
lfe_stage_b0,timed_endpoints,13010
lfe_stage_b0,wire_length_um,117773
lfe_stage_c0,bench_cycles_per_pixel,144
lfe_stage_c0,cell_area_um2,2897.88
lfe_stage_c0,core_area_um2,12101.8
lfe_stage_c0,die_area_um2,12254.9
lfe_stage_c0,excepted_endpoints,0
lfe_stage_c0,exceptions,2
lfe_stage_c0,hold_slack_ns,0.007431
lfe_stage_c0,period_ns,1
lfe_stage_c0,power_mw,22.42
lfe_stage_c0,setup_slack_ns,0.04123
lfe_stage_c0,synth_cells,15176
lfe_stage_c0,timed_endpoints,13056
lfe_stage_c0,wire_length_um,121775
lfe_stage_c2,bench_cycles_per_pixel,144
lfe_stage_c2,bench_cycles_per_pixel_1x1,16
lfe_stage_c2,cell_area_um2,2897.88
lfe_stage_c2,core_area_um2,12101.8
lfe_stage_c2,die_area_um2,12254.9
lfe_stage_c2,excepted_endpoints,0
lfe_stage_c2,exceptions,2
lfe_stage_c2,hold_slack_ns,0.007428
lfe_stage_c2,period_ns,1
lfe_stage_c2,power_mw,22.4208
lfe_stage_c2,setup_slack_ns,0.041494
lfe_stage_c2,synth_cells,15022
lfe_stage_c2,timed_endpoints,13056
lfe_stage_c2,wire_length_um,122085
lfe_stage_hs,bench_cycles_per_pixel,144
lfe_stage_hs,cell_area_um2,2904.74
lfe_stage_hs,core_area_um2,12101.8
lfe_stage_hs,die_area_um2,12254.9
lfe_stage_hs,excepted_endpoints,0
lfe_stage_hs,exceptions,2
lfe_stage_hs,hold_slack_ns,0.011533
lfe_stage_hs,period_ns,0.909
lfe_stage_hs,power_mw,45.4256
lfe_stage_hs,setup_slack_ns,0.015979
lfe_stage_hs,synth_cells,15638
lfe_stage_hs,timed_endpoints,13010
lfe_stage_hs,wire_length_um,123148
lfe_top,bench_cycles_per_pixel,144
lfe_top,cell_area_um2,2492.12
lfe_top,core_area_um2,171258
lfe_top,die_area_um2,173093
lfe_top,excepted_endpoints,908
lfe_top,exceptions,10
lfe_top,hold_slack_ns,0.002586
lfe_top,max_delays_ns,1
lfe_top,period_ns,1
lfe_top,power_mw,190.684
lfe_top,setup_slack_ns,0.118958
lfe_top,synth_cells,10361
lfe_top,timed_endpoints,16036
lfe_top,wire_length_um,259372
lfe_top_b0,bench_cycles_per_pixel,144
lfe_top_b0,cell_area_um2,2563.76
lfe_top_b0,core_area_um2,171258
lfe_top_b0,die_area_um2,173093
lfe_top_b0,excepted_endpoints,908
lfe_top_b0,exceptions,10
lfe_top_b0,hold_slack_ns,0.006602
lfe_top_b0,max_delays_ns,1
lfe_top_b0,period_ns,1
lfe_top_b0,power_mw,190.752
lfe_top_b0,setup_slack_ns,0.119788
lfe_top_b0,synth_cells,10361
lfe_top_b0,timed_endpoints,16036
lfe_top_b0,wire_length_um,272945
lfe_top_c0,bench_cycles_per_pixel,144
lfe_top_c0,cell_area_um2,2876.02
lfe_top_c0,core_area_um2,171258
lfe_top_c0,die_area_um2,173093
lfe_top_c0,excepted_endpoints,908
lfe_top_c0,exceptions,10
lfe_top_c0,hold_slack_ns,0.008201
lfe_top_c0,max_delays_ns,1
lfe_top_c0,period_ns,1
lfe_top_c0,power_mw,103.035
lfe_top_c0,setup_slack_ns,0.05287
lfe_top_c0,synth_cells,10371
lfe_top_c0,timed_endpoints,16060
lfe_top_c0,wire_length_um,272350
lfe_top_c1,bench_cycles_per_pixel,144
lfe_top_c1,cell_area_um2,2876.02
lfe_top_c1,core_area_um2,171258
lfe_top_c1,die_area_um2,173093
lfe_top_c1,excepted_endpoints,908
lfe_top_c1,exceptions,10
lfe_top_c1,hold_slack_ns,0.008201
lfe_top_c1,max_delays_ns,1
lfe_top_c1,period_ns,1
lfe_top_c1,power_mw,103.035
lfe_top_c1,setup_slack_ns,0.05287
lfe_top_c1,synth_cells,10349
lfe_top_c1,timed_endpoints,16060
lfe_top_c1,wire_length_um,272556
lfe_top_c2,bench_cycles_per_pixel,144
lfe_top_c2,bench_cycles_per_pixel_1x1,16
lfe_top_c2,cell_area_um2,2876.02
lfe_top_c2,core_area_um2,171258
lfe_top_c2,die_area_um2,173093
lfe_top_c2,excepted_endpoints,908
lfe_top_c2,exceptions,10
lfe_top_c2,hold_slack_ns,0.008201
lfe_top_c2,max_delays_ns,1
lfe_top_c2,period_ns,1
lfe_top_c2,power_mw,103.038
lfe_top_c2,setup_slack_ns,0.05287
lfe_top_c2,synth_cells,10401
lfe_top_c2,timed_endpoints,16060
lfe_top_c2,wire_length_um,272565
lfe_top_hs,bench_cycles_per_pixel,144
lfe_top_hs,cell_area_um2,2843.1
lfe_top_hs,core_area_um2,171258
lfe_top_hs,die_area_um2,173093
lfe_top_hs,excepted_endpoints,908
lfe_top_hs,exceptions,10
lfe_top_hs,hold_slack_ns,0.008114
lfe_top_hs,max_delays_ns,0.909
lfe_top_hs,period_ns,0.909
lfe_top_hs,power_mw,211.159
lfe_top_hs,setup_slack_ns,0.040888
lfe_top_hs,synth_cells,10361
lfe_top_hs,timed_endpoints,16036
lfe_top_hs,wire_length_um,273369
