# One corner is loaded, because with several the view takes the slow corner's clock to
# output at every corner.
foreach lib $::env(STAGE_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)

# abstract
# The partition's shapes are written as they are, unbloated. A closed abstract covered
# its M5 pins (DRT-0073 on 534 pins), and shapes bloated by the default factor left 44
# router violations at the stage pins.
if {$::env(STAGE_CORNER) eq "slow"} {
    write_abstract_lef -bloat_factor 0 $::env(STAGE_VIEW_DIR)/lfe_stage.lef
}

# timing view
# The constraints come without set_driving_cell, which would add the clock port's
# driver to every arc of the view.
read_sdc $::env(STAGE_SDC)
if {$::env(STAGE_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name lfe_stage_$::env(STAGE_CORNER) -cell_name lfe_stage \
    $::env(STAGE_VIEW_DIR)/lfe_stage_$::env(STAGE_CORNER).lib
