# Metal-only logic ECO on a routed level: the gates of ECO_PLAN (scripts/spare_plan.py) are
# taken from the spare groups of the base, wired to their sources, and each sink pin of the
# plan is moved onto the patch. No cell is added, removed, moved or resized. The nets whose
# pins changed are routed again with the router's incremental modes, and the result is
# extracted and timed at both corners.

# libraries of both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

# routed base and the plan
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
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
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# base cells by the names that synthesis gave them
# Registers carry a suffix of the synthesis and may be written with escapes.
set base_names [dict create]
foreach inst [$block getInsts] {
    dict set base_names [string map {\\ ""} [$inst getName]] $inst
}
proc base_cell {name} {
    if {![dict exists $::base_names $name]} {
        error "no cell $name in the base"
    }
    return [dict get $::base_names $name]
}

# spare groups and their kinds; both inverters of a group serve the kind inv
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
        continue
    }
    regsub {^inv[01]$} $kind inv kind
    dict lappend groups $group free_$kind $inst
    if {[string match tielo* $kind]} {
        dict set groups $group center [center_of $inst]
    }
}
if {[dict size $groups] == 0} {
    error "the base has no spare group"
}

# places of the sources and sinks
set known_places [dict create]
proc source_place {source} {
    lassign $source kind name pin
    if {$kind in {driver port} && [dict exists $::known_places $source]} {
        return [dict get $::known_places $source]
    }
    switch $kind {
        driver {
            dict set ::known_places $source [center_of [base_cell $name]]
            return [dict get $::known_places $source]
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "no port $name"
            }
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    return [center_of [$iterm getInst]]
                }
            }
            error "port $name drives no cell"
        }
        gate {
            if {[dict exists $::chosen $name]} {
                return [dict get $::groups [lindex [dict get $::chosen $name] 0] center]
            }
            return {}
        }
    }
    return {}
}
set sink_places [dict create]
foreach sink $patch_sinks {
    lassign $sink target source
    lassign $target kind name pin
    if {[lindex $source 0] eq "gate"} {
        dict lappend sink_places [lindex $source 1] [center_of [base_cell $name]]
    }
}

# nets of the patch, as lists of places: each base net that the patch reads, from its
# driver to the gates that read it, and each gate's output, to its readers and sinks
proc patch_nets {} {
    set nets [dict create]
    foreach gate $::patch_gates {
        lassign $gate name kind sources
        set here [dict get $::groups [lindex [dict get $::chosen $name] 0] center]
        dict lappend nets gate:$name $here
        foreach entry $sources {
            set source [lindex $entry 1]
            switch [lindex $source 0] {
                gate { dict lappend nets gate:[lindex $source 1] $here }
                driver - port {
                    set key base:[join $source /]
                    if {![dict exists $nets $key]} {
                        dict set nets $key [list [source_place $source]]
                    }
                    dict lappend nets $key $here
                }
            }
        }
    }
    dict for {name places} $::sink_places {
        foreach place $places {
            dict lappend nets gate:$name $place
        }
    }
    return $nets
}
proc span {places} {
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Wire beyond ECO_NET_SPAN on a net of the patch is counted ten times over, because an
# x1 spare that drives more breaks the transition limit. A net of the base already has its
# own loads, so the wire that it may take on follows its transition on the base's own
# extraction: what is left below ECO_SLEW_LIMIT, at ECO_SLEW_PER_UM for an x1 driver and
# less for a larger one. Beyond that the wire counts fifty times over.
set net_span [expr {$::env(ECO_NET_SPAN) * $dbu}]
proc strength_of {source} {
    if {[lindex $source 0] ne "driver"} {
        return 1
    }
    set master [[[base_cell [lindex $source 1]] getMaster] getName]
    if {[regexp {xp(\d+)_} $master -> fraction]} {
        return [expr {double("0.$fraction")}]
    }
    if {[regexp {x(\d+)} $master -> strength]} {
        return $strength
    }
    return 1
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
set base_limits [dict create]
foreach gate $patch_gates {
    foreach entry [lindex $gate 2] {
        set source [lindex $entry 1]
        if {[lindex $source 0] ne "driver"} {
            continue
        }
        set pin [get_pins [[base_cell [lindex $source 1]] getName]/[lindex $source 2]]
        set slew [expr {[get_property $pin slew_max]}]
        set room [expr {max(0.0, $::env(ECO_SLEW_LIMIT) - $slew)}]
        set limit [expr {$room / $::env(ECO_SLEW_PER_UM) * [strength_of $source] * $dbu}]
        dict set base_limits base:[join $source /] $limit
        puts [format "eco %s base net: %s at %.1f ps, %.1f um of wire allowed" $prefix [join $source /] $slew \
            [expr {$limit / $dbu}]]
    }
}
proc cost {} {
    set total 0.0
    dict for {key places} [patch_nets] {
        set length [span $places]
        if {[string match base:* $key]} {
            set total [expr {$total + $length + 50.0 * max(0.0, $length - [dict get $::base_limits $key])}]
        } else {
            set total [expr {$total + $length + 10.0 * max(0.0, $length - $::net_span)}]
        }
    }
    return $total
}

# choice of spares
# Each gate first takes the free spare of its kind nearest to the middle of its sources.
# Then each gate in turn moves to the free spare, or swaps with the gate of its kind, that
# lowers the cost most, until no move lowers it.
proc take {name kind group} {
    set free [dict get $::groups $group free_$kind]
    dict set ::groups $group free_$kind [lrange $free 1 end]
    dict set ::chosen $name [list $group [lindex $free 0] $kind]
}
proc release {name} {
    lassign [dict get $::chosen $name] group inst kind
    dict set ::groups $group free_$kind [linsert [dict get $::groups $group free_$kind] 0 $inst]
    dict unset ::chosen $name
}
proc free_groups {kind} {
    set found {}
    dict for {group data} $::groups {
        if {[dict exists $data free_$kind] && [llength [dict get $data free_$kind]] > 0} {
            lappend found $group
        }
    }
    return $found
}
set chosen [dict create]
foreach gate $patch_gates {
    lassign $gate name kind sources
    set places {}
    foreach entry $sources {
        set place [source_place [lindex $entry 1]]
        if {$place ne {}} {
            lappend places $place
        }
    }
    if {[dict exists $sink_places $name]} {
        lappend places {*}[dict get $sink_places $name]
    }
    set best {}
    set best_distance inf
    foreach group [free_groups $kind] {
        set center [dict get $groups $group center]
        set distance 0.0
        foreach place $places {
            set distance [expr {$distance + [distance $center $place]}]
        }
        if {$distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "no spare $kind is left for $name"
    }
    take $name $kind $best
}
set current [cost]
puts [format "eco %s placement: cost %.1f um at the start" $prefix [expr {$current / $dbu}]]

# Annealing: a random gate moves to a free spare of its kind, or swaps with a gate of its
# kind, and a worse cost is taken with a chance that falls as the run cools. The seed is
# fixed, so the choice repeats.
expr {srand(7)}
set names [lmap gate $patch_gates {lindex $gate 0}]
set kinds [dict create]
foreach gate $patch_gates {
    dict set kinds [lindex $gate 0] [lindex $gate 1]
}
set best_chosen $chosen
set best_groups $groups
set best_cost $current
set steps 6000
for {set step 0} {$step < $steps} {incr step} {
    set temperature [expr {20.0 * $dbu * pow(0.0005, double($step) / $steps)}]
    set name [lindex $names [expr {int(rand() * [llength $names])}]]
    set kind [dict get $kinds $name]
    set saved_chosen $chosen
    set saved_groups $groups
    set others [lmap other $names { expr {$other ne $name && [dict get $kinds $other] eq $kind ? $other : [continue]} }]
    set targets [free_groups $kind]
    if {[llength $others] > 0 && rand() < 0.3} {
        set other [lindex $others [expr {int(rand() * [llength $others])}]]
        set mine [dict get $chosen $name]
        set theirs [dict get $chosen $other]
        dict set chosen $name [lreplace $mine 0 1 [lindex $theirs 0] [lindex $theirs 1]]
        dict set chosen $other [lreplace $theirs 0 1 [lindex $mine 0] [lindex $mine 1]]
    } elseif {[llength $targets] > 0} {
        release $name
        take $name $kind [lindex $targets [expr {int(rand() * [llength $targets])}]]
    } else {
        continue
    }
    set trial [cost]
    if {$trial <= $current || rand() < exp(($current - $trial) / $temperature)} {
        set current $trial
        if {$current < $best_cost} {
            set best_cost $current
            set best_chosen $chosen
            set best_groups $groups
        }
    } else {
        set chosen $saved_chosen
        set groups $saved_groups
    }
}
set chosen $best_chosen
set groups $best_groups
set current $best_cost
puts [format "eco %s placement: cost %.1f um after %d annealing steps" $prefix [expr {$current / $dbu}] $steps]

# A gate output that still spans more than ECO_NET_SPAN drives its far readers through the
# spare buffer of its own group, where that buffer is free.
set added {}
dict for {key places} [patch_nets] {
    if {![string match gate:* $key] || [span $places] <= $net_span} {
        continue
    }
    set driver [string range $key 5 end]
    set group [lindex [dict get $chosen $driver] 0]
    if {[llength [dict get $groups $group free_buf]] == 0} {
        puts "eco $prefix buffer: none free beside $driver"
        continue
    }
    set buffer b$driver
    take $buffer buf $group
    lappend added [list $buffer buf [list [list A [list gate $driver]]]]
    set here [dict get $groups $group center]
    foreach gate $patch_gates {
        lassign $gate name kind sources
        set readers_group [lindex [dict get $chosen $name] 0]
        if {$readers_group eq $group} {
            continue
        }
        set changed {}
        foreach entry $sources {
            lassign $entry pin source
            if {$source eq [list gate $driver]} {
                set source [list gate $buffer]
            }
            lappend changed [list $pin $source]
        }
        set index [lsearch -exact -index 0 $patch_gates $name]
        lset patch_gates $index [list $name $kind $changed]
    }
    set moved {}
    foreach sink $patch_sinks {
        lassign $sink target source
        if {$source eq [list gate $driver] && [distance [center_of [base_cell [lindex $target 1]]] $here] > 0.5 * $net_span} {
            set source [list gate $buffer]
        }
        lappend moved [list $target $source]
    }
    set patch_gates [concat [lrange $patch_gates 0 [lsearch -exact -index 0 $patch_gates $driver]] $added \
                        [lrange $patch_gates [expr {[lsearch -exact -index 0 $patch_gates $driver] + 1}] end]]
    set added {}
    set patch_sinks $moved
    puts [format "eco %s buffer: %s drives the far readers of %s, %.1f um" $prefix $buffer $driver [expr {[span $places] / $dbu}]]
}

# A net of the base that still takes on more wire than its transition allows reaches the
# patch through the free spare buffer nearest its driver.
set base_buffers 0
dict for {key places} [patch_nets] {
    if {![string match base:* $key] || [span $places] <= [dict get $base_limits $key]} {
        continue
    }
    set source {}
    foreach gate $patch_gates {
        foreach entry [lindex $gate 2] {
            if {"base:[join [lindex $entry 1] /]" eq $key} {
                set source [lindex $entry 1]
            }
        }
    }
    set driver_place [center_of [base_cell [lindex $source 1]]]
    set best ""
    set best_distance 0
    dict for {group data} $groups {
        if {![dict exists $data free_buf] || [llength [dict get $data free_buf]] == 0} {
            continue
        }
        set length [distance [dict get $data center] $driver_place]
        if {$best eq "" || $length < $best_distance} {
            set best $group
            set best_distance $length
        }
    }
    if {$best eq ""} {
        puts "eco $prefix buffer: none free for $key"
        continue
    }
    set buffer r[incr base_buffers]
    take $buffer buf $best
    set patch_gates [lmap gate $patch_gates {
        lassign $gate name kind sources
        list $name $kind [lmap entry $sources {
            expr {[lindex $entry 1] eq $source ? [list [lindex $entry 0] [list gate $buffer]] : $entry}
        }]
    }]
    set patch_sinks [lmap sink $patch_sinks {
        expr {[lindex $sink 1] eq $source ? [list [lindex $sink 0] [list gate $buffer]] : $sink}
    }]
    lappend patch_gates [list $buffer buf [list [list A $source]]]
    puts [format "eco %s buffer: %s reads %s, %.1f um from its driver, in place of %.1f um of wire (%.1f allowed)" \
        $prefix $buffer [join $source /] [expr {$best_distance / $dbu}] [expr {[span $places] / $dbu}] \
        [expr {[dict get $base_limits $key] / $dbu}]]
}
set sink_places [dict create]
foreach sink $patch_sinks {
    lassign $sink target source
    if {[lindex $source 0] eq "gate"} {
        dict lappend sink_places [lindex $source 1] [center_of [base_cell [lindex $target 1]]]
    }
}
foreach gate $patch_gates {
    lassign $gate name kind sources
    lassign [dict get $chosen $name] group inst
    puts [format "eco %s spare: %s (%s) is %s at %s" $prefix $name $kind [$inst getName] [microns [dict get $groups $group center]]]
}
dict for {key places} [patch_nets] {
    puts [format "eco %s span: %s %.1f um" $prefix $key [expr {[span $places] / $dbu}]]
}

# nets of the sources
proc source_net {source group} {
    lassign $source kind name pin
    switch $kind {
        driver {
            set iterm [[base_cell $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "$name has no pin $pin"
            }
            return [$iterm getNet]
        }
        port { return [[$::block findBTerm $name] getNet] }
        gate { return [$::block findNet ${::prefix}_$name] }
        tie {
            set tie [lindex [dict get $::groups $group free_tie[string map {lo lo hi hi} $name]] 0]
            return [[lindex [$tie getITerms] 0] getNet]
        }
    }
    error "unknown source $source"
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

# connections
# Every gate's output net is made first, so that a gate can read one that comes later.
dict for {name pick} $chosen {
    lassign $pick group inst
    set output [odb::dbNet_create $block ${prefix}_$name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            connect $iterm $output
        }
    }
}
foreach gate $patch_gates {
    lassign $gate name kind sources
    lassign [dict get $chosen $name] group inst
    foreach entry $sources {
        lassign $entry pin source
        set net [source_net $source $group]
        if {$net eq "NULL"} {
            error "$name/$pin: source $source has no net"
        }
        connect [$inst findITerm $pin] $net
    }
}
foreach sink $patch_sinks {
    lassign $sink target source
    lassign $target kind name pin
    set inst [base_cell $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set net [source_net $source {}]
    puts "eco $prefix sink: [$inst getName]/$pin from [$old getName] to [$net getName]"
    connect $iterm $net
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
foreach name [lsort -dictionary [dict keys $chosen]] {
    foreach pin [get_pins -of_objects [get_nets ${prefix}_$name]] {
        if {[get_property $pin direction] eq "input"} {
            puts [format "eco %s net %s_%s: %s slew %.1f ps" $prefix $prefix $name [get_full_name $pin] \
                [get_property $pin slew_max]]
        }
    }
}
foreach sink $patch_sinks {
    lassign $sink target source
    lassign $target kind name pin
    set inst [base_cell $name]
    set sink_pin [get_pins [$inst getName]/$pin]
    report_checks -through $sink_pin -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}
    report_checks -through $sink_pin -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout}
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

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
