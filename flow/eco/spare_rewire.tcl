# Metal-only ECO that moves spare gates which an earlier spin wired onto registers to other
# registers: each register of ECO_OLD_PLAN that ECO_REGISTERS no longer names gets its own
# D net back, and its gate, with the D net of the nearest newly named register on its first
# input, drives that register instead. No cell is added, removed, moved or resized.

# libraries of both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

# A DEF is read with the LEFs of the flow, so that the partition abstract is the one that
# the ECO is made for; a partition ECO can draw new metal that the abstract counts into
# its obstructions.
if {[file extension $::env(ECO_START)] eq ".def"} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $::env(ECO_START)
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
} else {
    read_db $::env(ECO_START)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_OLD_PLAN)
source $::env(ECO_REGISTERS)

# state at the start
proc state_of {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
proc pins_of {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set start_cells [dict create]
set base_names [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [state_of $inst]
    set plain [string map {\\ ""} [$inst getName]]
    regsub {\$.*$} $plain "" plain
    if {[[$inst getMaster] isSequential]} {
        dict set base_names $plain $inst
    }
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] [pins_of $net]
    }
}
proc register {name} {
    if {![dict exists $::base_names $name]} {
        error "no register $name in the base"
    }
    return [dict get $::base_names $name]
}
proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc connect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    odb::dbITerm_connect $iterm $net
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $kept
}

# registers that the old spin patched, and its gate on each
set old_registers [dict create]
foreach gate $patch_gates {
    lassign $gate name kind sources target
    if {$target ne ""} {
        dict set old_registers $target $name
    }
}
set cleared [lsort [lmap name [dict keys $old_registers] { expr {$name in $revision_registers ? [continue] : $name} }]]
set added [lsort [lmap name $revision_registers { expr {[dict exists $old_registers $name] ? [continue] : $name} }]]
if {[llength $cleared] != [llength $added]} {
    error "[llength $cleared] registers lose their gate and [llength $added] need one: no move pairs them"
}
if {[llength $added] == 0} {
    error "the registers of both spins are the same"
}

# moves
# Each freed gate goes to the nearest register that needs one.
foreach name $cleared {
    set gate [dict get $old_registers $name]
    set flop [register $name]
    set d [$flop findITerm D]
    set gate_net [$d getNet]
    if {[$gate_net getName] ne "c1_$gate" && [$gate_net getName] ne "${prefix}_$gate"} {
        error "$name is not driven by the gate $gate of the old plan but by [$gate_net getName]"
    }
    set driver {}
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set own_net [[$driver findITerm A1] getNet]
    set here [center_of $driver]
    set best {}
    set best_distance inf
    foreach other $added {
        lassign [center_of [register $other]] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set added [lsearch -all -inline -not -exact $added $best]
    set target [register $best]
    set target_d [$target findITerm D]
    set target_net [$target_d getNet]
    connect $d $own_net
    connect [$driver findITerm A1] $target_net
    connect $target_d $gate_net
    puts [format "eco %s move: %s (%s) from %s to %s, %.1f um away; %s has %s again" $prefix [$driver getName] \
        [$gate_net getName] $name $best [expr {$best_distance / $dbu}] $name [$own_net getName]]
}

# nets whose wires break a rule against the abstracts read, routed again with the changed
# ones; a net of the clock among them is an error, as a changed one is
set check_report $::env(REPORTS_DIR)/5_route_check.rpt
detailed_route -check_only -output_drc $check_report -verbose 0
set forced [dict create]
set channel [open $check_report]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:} $line]} {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            dict set forced $name 1
        }
    }
}
close $channel
puts "eco $prefix: [drt::detailed_route_num_drvs] violations at the start, [dict size $forced] nets in them to route again: [lsort [dict keys $forced]]"

# routing of the nets whose pins changed
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [pins_of $net]
        && ![dict exists $forced $name]} {
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        error "clock net $name was changed or breaks a rule"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend touched $name
}
puts "eco $prefix: [llength $touched] nets to route again: [lsort $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco $prefix: $violations router violations"
if {$violations != 0} {
    error "the router left $violations violations"
}

# the base is kept: no cell added, removed, resized or moved
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend changed "$name added"
    } elseif {[dict get $start_cells $name] ne [state_of $inst]} {
        lappend changed "$name [dict get $start_cells $name] -> [state_of $inst]"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    lappend changed "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed] > 0} {
    error "the ECO changed the base: [lrange $changed 0 9]"
}
puts "eco $prefix: [dict size $start_cells] cells, none added, removed, resized or moved"

# timing of the result on its own extraction
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
proc slack_ps {scene min_max} {
    expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $min_max]}
}
puts [format "eco %s result: setup %.1f ps at SS, hold %.1f ps at FF, %d pins over the slew limit" $prefix \
    [slack_ps slow max] [slack_ps fast min] [sta::max_slew_violation_count]]
foreach name [lsort $touched] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        continue
    }
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            puts [format "eco %s net %s: %s slew %.1f ps" $prefix $name [get_full_name $pin] [get_property $pin slew_max]]
        }
    }
}
foreach name $revision_registers {
    set d [get_pins [[register $name] getName]/D]
    report_checks -to $d -path_delay max -corner slow -format end
    report_checks -to $d -path_delay min -corner fast -format end
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v
