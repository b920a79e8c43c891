source [file join [file dirname [info script]] clock_tree_c0.tcl]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]

# SRAM gates
# Each SRAM gate takes the place of A0's SRAM clock buffer and is fed from the nearest free
# net three buffers above the registers' nets, so that its macro is clocked within the
# registers' insertion window. Fed one level lower, the gate's own delay put the macros
# 20 to 30 ps after the latest registers.
set gates {}
foreach name $::sram_gate_names {
  lappend gates [$block findInst $name]
}
hang_gates $block $clock_net $gates 4 "" 60 BUFx6f_ASAP7_75t_SL
global_connect

# constraints after the tree
# Port budgets count from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
source $::env(LFE_STAGE_SDC)
set_propagated_clock [all_clocks]

# The scan enable is left free here, so that repair sees the shift paths into SI as well as
# the functional ones. Sign-off times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]

detailed_placement
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose
