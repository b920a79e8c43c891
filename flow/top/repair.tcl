# strip and band blockages
# The soft blockages of macros.tcl keep global placement out of the notch strip and the
# bottom band, but the buffers of port and setup repair were still legalized into them
# (run R11: 1 track of overflow on M2 at the strip's west end, among 16 repair buffers).
# From here on each soft blockage is replaced by hard ones over the gaps between the
# fixed taps and end caps of each row in it, so that legalization and every later repair
# place their cells in the elbow and the channels and leave the strip and band to wires.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  odb::dbBlockage_destroy $blockage
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y0 [$row_box yMin]
    set row_y1 [$row_box yMax]
    if {$row_y0 < $y0 || $row_y1 > $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
      continue
    }
    set fixed {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
      }
      set inst_box [$inst getBBox]
      if {[$inst_box yMin] < $row_y1 && [$inst_box yMax] > $row_y0 && [$inst_box xMax] > $x0 && [$inst_box xMin] < $x1} {
        lappend fixed [list [$inst_box xMin] [$inst_box xMax]]
      }
    }
    set x $x0
    foreach span [lsort -integer -index 0 $fixed] {
      lassign $span left right
      if {$left > $x} {
        odb::dbBlockage_create $block $x $row_y0 $left $row_y1
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < $x1} {
      odb::dbBlockage_create $block $x $row_y0 $x1 $row_y1
    }
  }
}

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
