source [file join [file dirname [file normalize [info script]]] lfe_stage.sdc]

# clk_core
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# transition limits
set_max_transition -clock_path 90 [get_clocks clk_core]
set_max_transition 90 [current_design]
