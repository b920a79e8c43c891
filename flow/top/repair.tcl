# port buffers
# Sign-off wants a buffer at every port that switches. The port buffering of the flow left
# wgt_tvalid driving logic directly, so an input that does not drive one buffer gets one
# here, and the input buffers are then held as they are through setup repair.
set clock_ports [get_ports {clk_core clk_reg}]
foreach port [get_ports -filter "direction == input"] {
  if {[lsearch -exact $clock_ports $port] >= 0} {
    continue
  }
  set net [get_nets -of_objects $port]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1 && [string match "BUF*" [get_property [get_lib_cells -of_objects [get_cells -of_objects $loads]] name]]} {
    continue
  }
  insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
}

foreach port [get_ports -filter "direction == input"] {
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match "BUF*" [get_property [get_lib_cells -of_objects $cell] name]]} {
      set_dont_touch $cell
    }
  }
}

# setup repair before legalization
# The flow repairs setup only from the clock tree on. The top's port, link and reset
# wires are long, so they are buffered for timing here already, and the placed slack
# then shows what the floorplan allows rather than the first buffering of those wires.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
