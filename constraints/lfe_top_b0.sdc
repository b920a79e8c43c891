source [file join [file dirname [file normalize [info script]]] lfe_top.sdc]

# clk_core and clk_reg
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_reg}]

# transition limits
set_max_transition -clock_path 90 [get_clocks {clk_core clk_reg}]
set_max_transition 90 [current_design]
