# One corner is loaded per session, because with several the view takes the slow corner's
# clock to output at every corner.
set corner $::env(LFE_VIEW_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
if {$corner eq "typical"} {
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 $::env(LFE_VIEW_DIR)/lfe_stage.lef
}

# parasitics before constraints, since the port budgets count from the clock arrival
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# The constraints are read with LFE_VIEWS set, so without set_driving_cell, which would add
# the clock port's driver to every arc. scan_en is left free, so that the view carries the
# shift paths into SI as well as the functional ones.
set ::clock_tree_built 1
source $::env(LFE_STAGE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

report_clock_latency -digits 1
write_timing_model -library_name lfe_stage_$corner -cell_name lfe_stage $::env(LFE_VIEW_DIR)/lfe_stage_$corner.lib
