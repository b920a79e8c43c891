name,figure,value
lfe_stage,bench_cycles_per_pixel,144
lfe_stage,cell_area_um2,2656.29
lfe_stage,core_area_um2,12101.8
lfe_stage,die_area_um2,12254.9
lfe_stage,excepted_endpoints,0
lfe_stage,exceptions,2
lfe_stage,hold_slack_ns,0.0093
lfe_stage,period_ns,1
lfe_stage,power_mw,40.4572
lfe_stage,setup_slack_ns,0.060581
lfe_stage,synth_cells,14665
lfe_stage,timed_endpoints,13064
lfe_stage,wire_length_um,120342
lfe_top,bench_cycles_per_pixel,144
lfe_top,cell_area_um2,2506.13
lfe_top,core_area_um2,171258
lfe_top,die_area_um2,173093
lfe_top,excepted_endpoints,908
lfe_top,exceptions,10
lfe_top,hold_slack_ns,0.013452
lfe_top,max_delays_ns,1
lfe_top,period_ns,1
lfe_top,power_mw,178.552
lfe_top,setup_slack_ns,0.076436
lfe_top,synth_cells,10426
lfe_top,timed_endpoints,16048
lfe_top,wire_length_um,254505
