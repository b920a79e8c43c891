name,figure,value
lfe_stage,bench_cycles_per_pixel,144
lfe_stage,cell_area_um2,2650.29
lfe_stage,core_area_um2,12101.8
lfe_stage,die_area_um2,12254.9
lfe_stage,excepted_endpoints,0
lfe_stage,exceptions,2
lfe_stage,hold_slack_ns,0.009738
lfe_stage,period_ns,1
lfe_stage,power_mw,41.0011
lfe_stage,setup_slack_ns,0.085043
lfe_stage,synth_cells,14719
lfe_stage,timed_endpoints,13010
lfe_stage,wire_length_um,120070
lfe_stage_b0,bench_cycles_per_pixel,144
lfe_stage_b0,cell_area_um2,2681.68
lfe_stage_b0,core_area_um2,12101.8
lfe_stage_b0,die_area_um2,12254.9
lfe_stage_b0,excepted_endpoints,0
lfe_stage_b0,exceptions,2
lfe_stage_b0,hold_slack_ns,0.009618
lfe_stage_b0,period_ns,1
lfe_stage_b0,power_mw,41.0423
lfe_stage_b0,setup_slack_ns,0.08497
lfe_stage_b0,synth_cells,14719
lfe_stage_b0,timed_endpoints,13010
lfe_stage_b0,wire_length_um,120350
lfe_stage_c0,bench_cycles_per_pixel,144
lfe_stage_c0,cell_area_um2,2890.51
lfe_stage_c0,core_area_um2,12101.8
lfe_stage_c0,die_area_um2,12254.9
lfe_stage_c0,excepted_endpoints,0
lfe_stage_c0,exceptions,2
lfe_stage_c0,hold_slack_ns,0.008987
lfe_stage_c0,period_ns,1
lfe_stage_c0,power_mw,22.2931
lfe_stage_c0,setup_slack_ns,0.04777
lfe_stage_c0,synth_cells,15264
lfe_stage_c0,timed_endpoints,13056
lfe_stage_c0,wire_length_um,124040
lfe_stage_c2,bench_cycles_per_pixel,144
lfe_stage_c2,bench_cycles_per_pixel_1x1,16
lfe_stage_c2,cell_area_um2,2890.51
lfe_stage_c2,core_area_um2,12101.8
lfe_stage_c2,die_area_um2,12254.9
lfe_stage_c2,excepted_endpoints,0
lfe_stage_c2,exceptions,2
lfe_stage_c2,hold_slack_ns,0.009045
lfe_stage_c2,period_ns,1
lfe_stage_c2,power_mw,22.2941
lfe_stage_c2,setup_slack_ns,0.047322
lfe_stage_c2,synth_cells,15235
lfe_stage_c2,timed_endpoints,13056
lfe_stage_c2,wire_length_um,124379
lfe_stage_hs,bench_cycles_per_pixel,144
lfe_stage_hs,cell_area_um2,2927.52
lfe_stage_hs,core_area_um2,12101.8
lfe_stage_hs,die_area_um2,12254.9
lfe_stage_hs,excepted_endpoints,0
lfe_stage_hs,exceptions,2
lfe_stage_hs,hold_slack_ns,0.012137
lfe_stage_hs,period_ns,0.909
lfe_stage_hs,power_mw,45.5141
lfe_stage_hs,setup_slack_ns,0.032086
lfe_stage_hs,synth_cells,15518
lfe_stage_hs,timed_endpoints,13010
lfe_stage_hs,wire_length_um,123643
lfe_top,bench_cycles_per_pixel,144
lfe_top,cell_area_um2,2568
lfe_top,core_area_um2,171258
lfe_top,die_area_um2,173093
lfe_top,excepted_endpoints,908
lfe_top,exceptions,10
lfe_top,hold_slack_ns,0.009239
lfe_top,max_delays_ns,1
lfe_top,period_ns,1
lfe_top,power_mw,190.771
lfe_top,setup_slack_ns,0.065032
lfe_top,synth_cells,10338
lfe_top,timed_endpoints,16036
lfe_top,wire_length_um,259628
lfe_top_b0,bench_cycles_per_pixel,144
lfe_top_b0,cell_area_um2,2636.94
lfe_top_b0,core_area_um2,171258
lfe_top_b0,die_area_um2,173093
lfe_top_b0,excepted_endpoints,908
lfe_top_b0,exceptions,10
lfe_top_b0,hold_slack_ns,0.007018
lfe_top_b0,max_delays_ns,1
lfe_top_b0,period_ns,1
lfe_top_b0,power_mw,190.941
lfe_top_b0,setup_slack_ns,0.064031
lfe_top_b0,synth_cells,10338
lfe_top_b0,timed_endpoints,16036
lfe_top_b0,wire_length_um,276683
lfe_top_c0,bench_cycles_per_pixel,144
lfe_top_c0,cell_area_um2,3003.32
lfe_top_c0,core_area_um2,171258
lfe_top_c0,die_area_um2,173093
lfe_top_c0,excepted_endpoints,908
lfe_top_c0,exceptions,10
lfe_top_c0,hold_slack_ns,0.008826
lfe_top_c0,max_delays_ns,1
lfe_top_c0,period_ns,1
lfe_top_c0,power_mw,102.711
lfe_top_c0,setup_slack_ns,0.061552
lfe_top_c0,synth_cells,10437
lfe_top_c0,timed_endpoints,16060
lfe_top_c0,wire_length_um,276346
lfe_top_c1,bench_cycles_per_pixel,144
lfe_top_c1,cell_area_um2,3003.32
lfe_top_c1,core_area_um2,171258
lfe_top_c1,die_area_um2,173093
lfe_top_c1,excepted_endpoints,908
lfe_top_c1,exceptions,10
lfe_top_c1,hold_slack_ns,0.008826
lfe_top_c1,max_delays_ns,1
lfe_top_c1,period_ns,1
lfe_top_c1,power_mw,102.711
lfe_top_c1,setup_slack_ns,0.061552
lfe_top_c1,synth_cells,10406
lfe_top_c1,timed_endpoints,16060
lfe_top_c1,wire_length_um,276669
lfe_top_c2,bench_cycles_per_pixel,144
lfe_top_c2,bench_cycles_per_pixel_1x1,16
lfe_top_c2,cell_area_um2,3003.32
lfe_top_c2,core_area_um2,171258
lfe_top_c2,die_area_um2,173093
lfe_top_c2,excepted_endpoints,908
lfe_top_c2,exceptions,10
lfe_top_c2,hold_slack_ns,0.008826
lfe_top_c2,max_delays_ns,1
lfe_top_c2,period_ns,1
lfe_top_c2,power_mw,102.714
lfe_top_c2,setup_slack_ns,0.061552
lfe_top_c2,synth_cells,10416
lfe_top_c2,timed_endpoints,16060
lfe_top_c2,wire_length_um,276679
lfe_top_hs,bench_cycles_per_pixel,144
lfe_top_hs,cell_area_um2,2907.6
lfe_top_hs,core_area_um2,171258
lfe_top_hs,die_area_um2,173093
lfe_top_hs,excepted_endpoints,908
lfe_top_hs,exceptions,10
lfe_top_hs,hold_slack_ns,0.005464
lfe_top_hs,max_delays_ns,0.909
lfe_top_hs,period_ns,0.909
lfe_top_hs,power_mw,211.643
lfe_top_hs,setup_slack_ns,0.072683
lfe_top_hs,synth_cells,10338
lfe_top_hs,timed_endpoints,16036
lfe_top_hs,wire_length_um,275811
