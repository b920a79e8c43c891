lassign $argv module source out
if {$module eq "" || $source eq "" || $out eq ""} {
    error "usage: gatesyn tools/patch_map.tcl MODULE PATCH.v OUT.v"
}

# spare kinds of the base
# Only the logic kinds that every spare group holds may be used, at the slow corner.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach group {AO OA INVBUF SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_*]
}
set kinds {INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
           AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set barred {}
foreach cell [get_lib_cells *] {
    if {[get_property $cell name] ni $kinds} {
        lappend barred $cell
    }
}
set_dont_use $barred
set_port_buffer BUFx2_ASAP7_75t_R

read_rtl -top $module $source
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
synthesize -effort high
write_netlist $out
report_cell_usage
report_checks
