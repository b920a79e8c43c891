# every cell of the stages is twice as slow as its library says
set_timing_derate -late -cell_delay 2.0 [get_cells {u_stage0/* u_stage1/* u_stage2/* u_stage3/*}]
