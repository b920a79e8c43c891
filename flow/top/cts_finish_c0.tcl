source [file join [file dirname [file dirname [info script]]] scripts clock_tree_c0.tcl]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]

# staging SRAM gates
# Each gate sits beside its SRAM and is fed through a buffer of its own halfway from the
# nearest free net three levels above the registers, so that the SRAM is clocked with the
# registers around it. Hung on tree nets directly, the gates' wires of up to 160 um slowed
# those nets and the registers on them by 50 ps.
# A gate more than 200 um from the nearest such net gets a chain from the port instead,
# like the partition pins below, padded until its SRAM is clocked with the registers: with
# the partition pins off the tree the nets three levels up lie around the free registers
# alone, and the pixel SRAMs at the end of the upper arm came 390 to 420 um from them.
source [file join [file dirname [info script]] partition_clock.tcl]
set dbu [$block getDbUnitsPerMicron]
set ::clock_heights [dict create]
clock_net_height $clock_net
set ungated [ungated_clock_nets $clock_net]
set near_gates {}
set far_gates {}
foreach name $::sram_gate_names {
    set gate [$block findInst $name]
    set box [$gate getBBox]
    lassign [nearest_clock_net [$box xMin] [$box yMin] 3 $ungated $clock_net] best distance
    if {$best eq "NULL" || $distance > 200 * $dbu} {
        lappend far_gates $gate
    } else {
        lappend near_gates $gate
    }
}
hang_gates $block $clock_net $near_gates 3 BUFx12f_ASAP7_75t_SL
set gate_heads [feed_far_gates $block $clock_net $far_gates BUFx12f_ASAP7_75t_SL 90]

# partition clock pins
# Each pin gets a chain of SLVT BUFx12f buffers from the port, as at A0's top. The pins
# aim at the register tree's middle less the partition's mean insertion, within 110 to
# 140 ps at SS (specification, Revision C0), and the tree's root is padded towards the
# centre of the 230 to 320 ps of all clk_core sinks.
set stage_heads [feed_stage_pins $block $clock_net $::stage_pin_names BUFx12f_ASAP7_75t_SL 90]
global_connect

# constraints after the tree
# The port budgets count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
source $::env(LFE_TOP_SDC)
set_propagated_clock [all_clocks]
set register_mid [balance_top_clock $block $clock_net $::stage_pin_names $stage_heads {230 320} \
    [stage_view_insertion $::env(STAGE_LIB) clk_core] BUFx4_ASAP7_75t_SL {0.86 0.96} {110 140}]
balance_gate_feeds $block $gate_heads $register_mid 0.96 BUFx4_ASAP7_75t_SL
estimate_parasitics -placement

# The scan enable is left free here, so that repair sees the shift paths into SI as well
# as the functional ones. Sign-off times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]

repair_timing_helper
detailed_placement
check_placement -verbose
