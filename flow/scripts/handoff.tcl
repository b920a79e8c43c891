# One corner is loaded per session, because with several the timing model takes the slow
# corner's clock to output at every corner. The netlist, abstract and constraints are
# written in the slow corner's session, each mode after a fresh read.
set corner $::env(HANDOFF_CORNER)
set name $::env(HANDOFF_NAME)
set out $::env(HANDOFF_DIR)
set libraries [dict get {slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
if {$corner eq "typical"} {
  foreach lib [concat $::env(ADDITIONAL_LIBS) $::env(HANDOFF_TYPICAL_LIBS)] {
    read_liberty $lib
  }
}
read_db $::env(HANDOFF_DB)

# parasitics
# The kit has one set of extraction rules, so every corner gets the same extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${name}_$corner.spef

set ::clock_tree_built 1
if {$corner eq "slow"} {
  write_verilog $out/$name.v
  write_abstract_lef -bloat_factor 0 $out/$name.lef
  set ::env(LFE_MODE) $::env(HANDOFF_MODE)
  source $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $out/${name}_$::env(HANDOFF_MODE).sdc
  if {$::env(HANDOFF_MODE) ne "func"} {
    exit
  }
}

# timing model, without the driving cells and with scan_en free as in the partition's views
set ::env(LFE_MODE) func
set ::env(LFE_VIEWS) 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib
