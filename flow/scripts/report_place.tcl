source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 8 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout}

# SRAM paths
set srams [get_cells -filter "ref_name =~ fakeram*"]
report_checks -path_delay max -from $srams -group_path_count 3 -format end -digits 1
report_checks -path_delay max -to $srams -group_path_count 3 -format end -digits 1
report_checks -path_delay min -to $srams -group_path_count 3 -format end -digits 1

# area and threshold mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts [format "core %.1f x %.1f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "cells %d, cell area %.1f um2, taps %.1f um2, macros %.1f um2" $cells $cell_area $tap_area $macro_area]
puts [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "slvt %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]

# trial global route
global_route -allow_congestion -congestion_iterations 30 -verbose
