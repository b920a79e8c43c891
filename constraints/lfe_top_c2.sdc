# lfe_top, revision C2: C0's constraints, since the metal spin changes only the register
# port's REVISION value on clk_reg and, inside the partitions, a path on clk_core, and no
# clock, port budget or margin.
source [file join [file dirname [file normalize [info script]]] lfe_top_c0.sdc]
