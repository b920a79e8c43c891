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
