# setup repair after legalization
# Legalization moved some cells by up to 46 um, and a weak gate left on a long wire then
# cost 180 ps, so setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
