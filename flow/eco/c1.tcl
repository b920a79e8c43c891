# libraries of both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

# routed base and the patch
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_PLAN)

# state at the start
proc state_of {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
proc pins_of {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [state_of $inst]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] [pins_of $net]
    }
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc microns {point} {
    format "(%.1f, %.1f)" [expr {[lindex $point 0] / $::dbu}] [expr {[lindex $point 1] / $::dbu}]
}

# spare groups and their unused kinds
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
        continue
    }
    dict set groups $group kinds $kind $inst
    if {$kind eq "tielo"} {
        dict set groups $group center [center_of $inst]
    }
}
if {[dict size $groups] == 0} {
    error "the base has no spare group"
}

# registers of the patch, by the name that synthesis gave them
proc register_of {key} {
    foreach inst [$::block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        regsub {\$.*$} $name "" name
        if {$name eq $key && [[$inst getMaster] isSequential]} {
            return $inst
        }
    }
    error "no register $key in the base"
}
set registers {}
foreach gate $patch_gates {
    lassign $gate name kind sources register
    if {$register ne ""} {
        dict set registers $name [register_of $register]
    }
}
set x 0.0
set y 0.0
dict for {name inst} $registers {
    lassign [center_of $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
}
set middle [list [expr {$x / [dict size $registers]}] [expr {$y / [dict size $registers]}]]

# place of a source: the cell that drives it, a port's input buffer, or the group
# already chosen for a gate
proc source_place {source} {
    lassign $source kind name pin
    switch $kind {
        port {
            foreach iterm [[[$::block findBTerm $name] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    return [center_of [$iterm getInst]]
                }
            }
        }
        driver { return [center_of [$::block findInst $name]] }
        gate { return [dict get $::groups [lindex [dict get $::chosen $name] 0] center] }
    }
    return {}
}

# spare for each gate
# Gates that patch a register take the group nearest to it. The others, in the order of
# the patch, take the group nearest the middle of their sources, so that a gate that reads
# a net of the base stands beside that net's driver and drives the long wire itself.
set order [concat [lsearch -all -inline -not -index 3 $patch_gates {}] [lsearch -all -inline -index 3 $patch_gates {}]]
set chosen [dict create]
foreach gate $order {
    lassign $gate name kind sources register
    if {$register ne ""} {
        set anchor [center_of [dict get $registers $name]]
        set what $register
    } else {
        set places {}
        foreach entry $sources {
            set place [source_place [lindex $entry 1]]
            if {$place ne {}} {
                lappend places $place
            }
        }
        if {[llength $places] == 0} {
            set anchor $middle
            set what "the registers' middle"
        } else {
            set anchor [list [tcl::mathop::/ [tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] [llength $places]] \
                             [tcl::mathop::/ [tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] [llength $places]]]
            set what "its sources' middle [microns $anchor]"
        }
    }
    set best {}
    set best_distance inf
    dict for {group data} $groups {
        if {![dict exists $data kinds $kind] || [dict exists $data used $kind]} {
            continue
        }
        lassign [dict get $data center] gx gy
        set distance [expr {hypot($gx - [lindex $anchor 0], $gy - [lindex $anchor 1])}]
        if {$distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "no spare $kind is left for $name"
    }
    dict set groups $best used $kind 1
    dict set chosen $name [list $best [dict get $groups $best kinds $kind]]
    puts [format "eco c1 spare: %s (%s) is %s at %s, %.1f um from %s" $name $kind \
        [[dict get $groups $best kinds $kind] getName] [microns [dict get $groups $best center]] \
        [expr {$best_distance / $dbu}] $what]
}

# second choice of the gates that patch no register: the free group of the gate's kind
# whose longest connection, to its sources and to the gates that read it, is shortest. A net of the base counts twice, because its driver was sized for its own loads.
proc connections_of {name} {
    set places {}
    foreach gate $::patch_gates {
        lassign $gate other kind sources register
        foreach entry $sources {
            lassign [lindex $entry 1] source_kind source_name
            if {$other eq $name} {
                set place [source_place [lindex $entry 1]]
                if {$place ne {}} {
                    lappend places [list $place [expr {$source_kind eq "driver" ? 2.0 : 1.0}]]
                }
            } elseif {$source_kind eq "gate" && $source_name eq $name} {
                lappend places [list [dict get $::groups [lindex [dict get $::chosen $other] 0] center] 1.0]
            }
        }
    }
    return $places
}
for {set pass 1} {$pass <= 2} {incr pass} {
    foreach gate $patch_gates {
        lassign $gate name kind sources register
        if {$register ne ""} {
            continue
        }
        # a buffer that reads a net of the base stays in the group nearest that net's
        # driver, which loads the base net least
        if {$kind eq "buf" && [lindex $sources 0 1 0] eq "driver"} {
            if {$pass == 2} {
                puts [format "eco c1 spare: %s (%s) stays %s at %s, beside its driver" $name $kind \
                    [[lindex [dict get $chosen $name] 1] getName] [microns [dict get $groups [lindex [dict get $chosen $name] 0] center]]]
            }
            continue
        }
        set current [lindex [dict get $chosen $name] 0]
        dict unset groups $current used $kind
        set places [connections_of $name]
        set best {}
        set best_cost inf
        dict for {group data} $groups {
            if {![dict exists $data kinds $kind] || [dict exists $data used $kind]} {
                continue
            }
            lassign [dict get $data center] gx gy
            set cost 0.0
            foreach entry $places {
                lassign $entry place weight
                set cost [expr {max($cost, $weight * hypot($gx - [lindex $place 0], $gy - [lindex $place 1]))}]
            }
            if {$cost < $best_cost} {
                set best $group
                set best_cost $cost
            }
        }
        dict set groups $best used $kind 1
        dict set chosen $name [list $best [dict get $groups $best kinds $kind]]
        if {$pass == 2} {
            puts [format "eco c1 spare: %s (%s) is %s at %s, longest weighted connection %.1f um" $name $kind \
                [[dict get $groups $best kinds $kind] getName] [microns [dict get $groups $best center]] \
                [expr {$best_cost / $dbu}]]
        }
    }
}

# nets of the sources
# A port is read behind its input buffer, so that the port keeps a single load.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    error "port $name does not end on one input buffer"
}
proc tie_high_net {group} {
    set name ${group}_hi
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        set tie [dict get $::groups $group kinds tiehi]
        $tie setDoNotTouch 0
        odb::dbITerm_connect [$tie findITerm H] $net
        $tie setDoNotTouch 1
    }
    return $net
}
proc source_net {source group} {
    lassign $source kind name pin
    switch $kind {
        port { return [port_net $name] }
        driver {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                error "no cell $name in the base"
            }
            return [[$inst findITerm $pin] getNet]
        }
        gate { return [$::block findNet c1_$name] }
        tie {
            if {$name eq "hi"} {
                return [tie_high_net $group]
            }
            return [[[dict get $::groups $group kinds tielo] findITerm L] getNet]
        }
        d { return [[[dict get $::registers $::current_gate] findITerm D] getNet] }
    }
    error "unknown source $source"
}

# connections
# Every gate's output net is made first, so that a gate can read one that comes later.
dict for {name pick} $chosen {
    lassign $pick group inst
    set output [odb::dbNet_create $block c1_$name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $inst setDoNotTouch 0
            odb::dbITerm_connect $iterm $output
            $inst setDoNotTouch 1
        }
    }
}
foreach gate $patch_gates {
    lassign $gate name kind sources register
    set ::current_gate $name
    lassign [dict get $chosen $name] group inst
    set resolved {}
    foreach entry $sources {
        lassign $entry pin source
        set net [source_net $source $group]
        if {$net eq "NULL"} {
            error "$name/$pin: source $source has no net"
        }
        lappend resolved $pin $net
    }
    $inst setDoNotTouch 0
    foreach {pin net} $resolved {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old eq $net} {
            continue
        }
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        odb::dbITerm_connect $iterm $net
        $net setDoNotTouch $kept
    }
    $inst setDoNotTouch 1
    # The base's closing ECO left its registers dont_touch, which also bars a new
    # connection, so the mark is lifted for it alone.
    if {$register ne ""} {
        set flop [dict get $registers $name]
        set kept [$flop isDoNotTouch]
        $flop setDoNotTouch 0
        set d [$flop findITerm D]
        $d disconnect
        odb::dbITerm_connect $d [$block findNet c1_$name]
        $flop setDoNotTouch $kept
    }
}

# routing of the nets whose pins changed
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [pins_of $net]} {
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        error "clock net $name was changed"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend touched $name
}
puts "eco c1: [llength $touched] nets to route again: [lsort $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco c1: $violations router violations"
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
puts "eco c1: [dict size $start_cells] cells, none added, removed, resized or moved"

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
puts [format "eco c1 result: setup %.1f ps at SS, hold %.1f ps at FF, %d pins over the slew limit" \
    [slack_ps slow max] [slack_ps fast min] [sta::max_slew_violation_count]]
foreach name [lsort [dict keys $chosen]] {
    set net [get_nets c1_$name]
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            puts [format "eco c1 net c1_%s: %s slew %.1f ps" $name [get_full_name $pin] [get_property $pin slew_max]]
        }
    }
}
foreach name [lsort [dict keys $registers]] {
    set d [get_pins -of_objects [get_nets c1_$name] -filter "direction == input"]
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
