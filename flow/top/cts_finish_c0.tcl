source [file join [file dirname [file dirname [info script]]] scripts clock_tree_c0.tcl]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]

# staging SRAM gates
# Each gate sits beside its SRAM and is fed through a buffer of its own halfway from the
# nearest free net three levels above the registers, so that the SRAM is clocked with the
# registers around it. Hung on tree nets directly, the gates' wires of up to 160 um slowed
# those nets and the registers on them by 50 ps.
set gates {}
foreach name $::sram_gate_names {
    lappend gates [$block findInst $name]
}
hang_gates $block $clock_net $gates 3 BUFx12f_ASAP7_75t_SL
global_connect

# constraints after the tree
# The port budgets count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
source $::env(LFE_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# partition clock pins
# The pins must arrive within 110 to 140 ps at SS, the window that the partition's planned
# insertion of 120 to 180 ps leaves inside the 230 to 320 ps of all clk_core sinks
# (specification, Revision C0). The tree gives each pin a branch of its own and put them at
# 141 to 148 ps once extracted, while the estimate here read 155 to 164 ps, about a tenth
# more. A stronger last buffer gained under 1 ps. A pin estimated past 153 ps therefore
# loses its last buffer where the net above it still reaches the pin after 134 ps, which
# keeps the pin's early arrival near the window's low end.
set pin_late 153.0
set pin_early 134.0
foreach stage [get_cells -filter "ref_name == lfe_stage" *] {
    set name [get_full_name $stage]
    set iterm [[$block findInst $name] findITerm clk_core]
    set arrival [late_arrival_ps $name clk_core]
    if {$arrival eq ""} {
        error "no clock arrival at $name"
    }
    set driver [[clock_driver_of [$iterm getNet]] getInst]
    set above [[$driver findITerm A] getNet]
    set above_arrival [late_arrival_ps [[[clock_driver_of $above] getInst] getName] Y]
    if {$arrival > $pin_late && [llength [[$iterm getNet] getITerms]] == 2 && $above_arrival ne ""
        && $above_arrival >= $pin_early} {
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $above
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        estimate_parasitics -placement
        puts [format "%s clock pin: %.1f ps, %.1f ps without its last buffer" $name $arrival [late_arrival_ps $name clk_core]]
    } else {
        puts [format "%s clock pin: %.1f ps" $name $arrival]
    }
}

# The scan enable is left free here, so that repair sees the shift paths into SI as well
# as the functional ones. Sign-off times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]

repair_timing_helper
detailed_placement
check_placement -verbose
