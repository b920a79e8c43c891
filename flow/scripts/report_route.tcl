source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# The flow's constraints leave scan_en free for hold repair, and the functional mode holds it low.
set_case_analysis 0 [get_ports scan_en]

# extracted parasitics at both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# timing, worst over both corners, then by corner
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -digits 1
  report_checks -path_delay min -corner $corner -format end -digits 1
}
report_checks -path_delay max -corner slow -group_path_count 8 -format end -digits 1
report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -group_path_count 8 -format end -digits 1
report_checks -path_delay min -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SRAM paths
set srams [get_cells -filter "ref_name =~ fakeram*"]
report_checks -path_delay max -corner slow -from $srams -group_path_count 3 -format end -digits 1
report_checks -path_delay max -corner slow -to $srams -group_path_count 3 -format end -digits 1
report_checks -path_delay min -corner fast -to $srams -group_path_count 3 -format end -digits 1

# clock tree, by at_mean_arrival, which the constraints count port budgets with
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1
  puts [format "clock insertion %s %.1f ps" $corner [mean_clock_arrival clk_core $corner]]
}

# area, threshold mix and hold cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
set hold_cells 0
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match clkbuf* [$inst getName]]} {
      incr clock_cells
    }
  }
}
puts [format "core %.1f x %.1f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "cells %d, cell area %.1f um2, taps %.1f um2, macros %.1f um2" $cells $cell_area $tap_area $macro_area]
puts [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "slvt %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "hold cells %d, %.1f um2, %.1f%% of cell area" $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts "clock buffers $clock_cells"
