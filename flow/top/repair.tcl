# setup repair before legalization
# The flow repairs setup only from the clock tree on. The top's port, link and reset
# wires are long, so they are buffered for timing here already, and the placed slack
# then shows what the floorplan allows rather than the first buffering of those wires.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
