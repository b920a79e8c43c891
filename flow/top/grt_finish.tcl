# design rules after timing repair
# Setup repair after global routing adds buffers without the slew margin that repair_design
# keeps, and in the first HS run two of them read 92 ps at sign-off against the 90 ps
# limit. The design rules are repaired once more, with the margin, after timing repair.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
