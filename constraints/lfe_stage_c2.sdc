# lfe_stage, revision C2: C0's constraints. The metal spin changes the requantizer's release
# of its result set, a path on clk_core inside the partition, and no clock, port budget or
# margin, so the new path is held to C0's 1.0 GHz with its uncertainty.
source [file join [file dirname [file normalize [info script]]] lfe_stage_c0.sdc]
