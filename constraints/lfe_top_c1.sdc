# lfe_top, revision C1: C0's constraints, since the metal spin changes only the register
# port's read path on clk_reg and no clock, port budget or margin.
source [file join [file dirname [file normalize [info script]]] lfe_top_c0.sdc]
