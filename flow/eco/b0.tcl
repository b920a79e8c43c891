# libraries of both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

# routed layout at the start
# A DEF is read with the LEFs of the flow, whose partition abstract is then the one that
# the ECO is made for.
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
source $::env(PLATFORM_DIR)/setRC.tcl

# hard placement blockages
# The top's notch strip and bottom band bar placement in the flow, so that repair buffers stay
# out of them. The ECO's buffers at the stage pins there would then be legalized up to
# 40 um away, beyond the wires they split, so the bars are lifted for the ECO.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

# parasitics of the start's extraction, read before the constraints because the port budgets
# count from the registers' clock arrival
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# the ECO's constraints after the tree
# scan_en is left free, as in the flow, so that one repair covers the shift paths into
# SI as well as the functional ones.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
# Sign-off reads the transition of nets that case analysis holds constant, which repair
# passes by: ECO_FREE_PORTS lifts the constant of further ports for the ECO.
if {[info exists ::env(ECO_FREE_PORTS)]} {
    foreach port $::env(ECO_FREE_PORTS) {
        unset_case_analysis [get_ports $port]
    }
}
# The HB delay cells serve hold repair alone. Left free, repair_design took one as a slew
# buffer behind a register, 60 ps slower than a BUFx2, and that path lost 30 ps of setup.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {HB*_ASAP7*}

proc slack_ps {scene min_max} {
    expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $min_max]}
}

proc report_state {label} {
    puts [format "eco %s: setup %.1f ps at SS, hold %.1f ps at FF, %d pins over the slew limit" $label \
        [slack_ps slow max] [slack_ps fast min] [sta::max_slew_violation_count]]
}

# clock tree
# Every cell that drives a clock net belongs to the tree. Its cells and nets, the
# registers and the macros are marked dont_touch, so that no repair resizes or buffers them.
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend tree_cells [$iterm getInst]
        }
    }
}
set tree_cells [lsort -unique $tree_cells]
set tree_start {}
foreach inst $tree_cells {
    lappend tree_start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] eq "BLOCK"} {
        $inst setDoNotTouch 1
    }
}
# The tree's cells are also locked in place for the whole ECO: with dont_touch alone, a
# leaf buffer of a gated branch was moved one site in the C0 top's first round.
set tree_placed {}
foreach inst $tree_cells {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend tree_placed $inst
    }
}
puts "eco clock tree: [llength $tree_cells] cells kept"

# state at the start
# Each instance's master and place, and each net's pins, tell later which cells were
# added, resized or moved and which wires must be routed again.
proc state_of {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc pins_of {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
proc cells_now {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [state_of $inst]
    }
    return $cells
}
proc nets_now {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [pins_of $net]
        }
    }
    return $nets
}
set start_cells [cells_now $block]
set rerouted [dict create]

# nets at the pins of blocks with a new abstract
# A partition's new routing can move some of its M5 wire, which the abstract counts into its
# pins and obstructions, so the first round routes the top's nets at its pins again. The
# clock nets keep their wires: the partition's clock pin has no wire of its own in the abstract.
set forced_nets [dict create]
if {[info exists ::env(ECO_NEW_ABSTRACTS)]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(ECO_NEW_ABSTRACTS)} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
                dict set forced_nets [$net getName] 1
            }
        }
    }
    puts "eco: [dict size $forced_nets] nets at the pins of $::env(ECO_NEW_ABSTRACTS) to route again"
}
set hold_margin $::env(ECO_HOLD_MARGIN)
report_state start

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc over_block {from to} {
    global block_boxes
    lassign $from x1 y1
    lassign $to x2 y2
    foreach share {0.25 0.5 0.75} {
        set x [expr {$x1 + ($x2 - $x1) * $share}]
        set y [expr {$y1 + ($y2 - $y1) * $share}]
        foreach box $block_boxes {
            lassign $box left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                return 1
            }
        }
    }
    return 0
}
set block_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# A buffer in front of one load pin. The register or macro behind the pin is dont_touch,
# which bars insertion there, so the mark is lifted for this one edit, which neither
# resizes nor moves that instance.
proc buffer_load {pin cell name args} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net {*}$args
    $inst setDoNotTouch $kept
}

proc eco_round {round} {
    global block rerouted hold_margin forced_nets
    set start_cells [cells_now $block]
    set start_nets [nets_now $block]

    # edits
    remove_fillers
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental

    # power recovery ahead of the repairs, in a trial only (ECO_RECOVER_MARGIN, setup slack
    # in ps that the recovery keeps): cells on paths with slack are sized down, and no
    # threshold voltage is changed
    if {$round == 1 && [info exists ::env(ECO_RECOVER_MARGIN)]} {
        repair_timing -recover_power 100 -setup_margin $::env(ECO_RECOVER_MARGIN) -skip_vt_swap
        report_state "round 1 recovered"
    }

    # transition first, then hold
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)

    # long wires over the blocks
    # A wire across a hardened block can have no buffer on its way, and sign-off reads the
    # transition at its load up to 43% above the router's own extraction (70 ps here read
    # 96 ps, and 62 ps read 88 ps). Every load over ECO_LONG_WIRE_SLEW (ps) at the end of
    # such a wire gets a buffer of its own halfway, which the legalizer moves to the
    # nearest free row beside the block.
    set splits 0
    if {[info exists ::env(ECO_LONG_WIRE_SLEW)]} {
        set loads {}
        foreach pin [get_pins */*] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew eq "INF" || $slew <= $::env(ECO_LONG_WIRE_SLEW)} {
                continue
            }
            set net [get_nets -of_objects $pin]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1 || [[$block findNet [get_full_name $net]] isDoNotTouch]} {
                continue
            }
            set from [center_of [$block findInst [get_full_name [get_property $driver instance]]]]
            set to [center_of [$block findInst [get_full_name [get_property $pin instance]]]]
            if {[over_block $from $to]} {
                lappend loads [list $pin [expr {([lindex $from 0] + [lindex $to 0]) / 2}] \
                    [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
            }
        }
        set dbu [$block getDbUnitsPerMicron]
        foreach load $loads {
            lassign $load pin x y
            buffer_load $pin $::env(ECO_LONG_WIRE_CELL) long_wire \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        set splits [llength $loads]
        puts "eco round $round: $splits long wires split"
    }

    # hold, with the HB cells
    unset_dont_use $::env(ECO_HOLD_CELLS)
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
    report_state "round $round repaired"

    # leftover hold endpoints
    # Hold repair can leave a few ends (RSZ-0064). Each gets a hold cell of its own in
    # front of its pin, up to three, until it meets hold.
    for {set pass 1} {$pass <= 3 && [slack_ps fast min] < 0} {incr pass} {
        set mended 0
        foreach pin [sta::endpoints] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set slack [get_property $pin slack_min]
            if {$slack eq "" || $slack eq "INF" || $slack >= 0} {
                continue
            }
            buffer_load $pin $::env(ECO_MEND_CELL) hold_mend
            incr mended
        }
        puts "eco round $round: $mended hold ends mended by hand in pass $pass"
    }

    set_dont_use $::env(ECO_HOLD_CELLS)

    # setup only where the repairs took it
    if {[slack_ps slow max] < 0} {
        repair_timing -setup -skip_cell_moves
        report_state "round $round setup repaired"
    }

    # placement
    # Only new and resized cells move, because every other placed cell is locked.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} {
            continue
        }
        if {[lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # wires of nets whose pins changed or moved
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set touched [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [pins_of $net]
            || [dict exists $forced_nets $name]}]
        foreach iterm [$net getITerms] {
            if {$touched} {
                break
            }
            set inst [$iterm getInst]
            set touched [expr {![dict exists $start_cells [$inst getName]]
                || [dict get $start_cells [$inst getName]] ne [state_of $inst]}]
        }
        if {!$touched} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            set before [expr {[dict exists $start_nets $name] ? [dict get $start_nets $name] : {}}]
            set moved {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[dict exists $start_cells [$inst getName]] && [dict get $start_cells [$inst getName]] ne [state_of $inst]} {
                    lappend moved "[$inst getName]: [dict get $start_cells [$inst getName]] -> [state_of $inst]"
                }
            }
            error "clock net $name was changed: pins before {$before}, now {[pins_of $net]}, cells changed {$moved}"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set rerouted $name 1
        incr count
    }
    set forced_nets [dict create]
    puts "eco round $round: $count nets to route again"

    # routing
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "eco round $round: $violations router violations"
    if {$violations != 0} {
        error "the router left $violations violations"
    }

    # fill
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    # parasitics of the new wires
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_final.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
    report_state "round $round extracted"
    return $splits
}

# rounds
# A round repairs on the last extraction. Another follows while the extracted result
# still misses hold or transition, or long wires were split, because new wires are only
# estimated during repair.
set round 1
set splits [eco_round $round]
while {$round < $::env(ECO_ROUNDS) && ($splits > 0 || [slack_ps fast min] < 0 || [sta::max_slew_violation_count] > 0)} {
    incr round
    set splits [eco_round $round]
}

# clock tree unchanged
foreach {name before} $tree_start {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [state_of $inst] ne $before} {
        error "clock tree cell $name was changed"
    }
}

# figures
set added 0
set resized 0
set moved 0
set hold_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} {
        continue
    }
    if {![dict exists $start_cells $name]} {
        incr added
        if {[string match hold* $name]} {
            incr hold_cells
        }
        continue
    }
    lassign [dict get $start_cells $name] before_master before_location
    if {$before_master ne $master} {
        incr resized
    } elseif {$before_location ne [$inst getLocation]} {
        incr moved
    }
}
puts "eco cells: $added added ($hold_cells for hold), $resized resized, $moved moved; [dict size $rerouted] nets routed again, in $round rounds"
report_check_types -max_slew -max_count 3 -digits 1
report_checks -path_delay min -corner fast -format end -group_path_count 5 -digits 1
report_checks -path_delay max -corner slow -format end -group_path_count 5 -digits 1
report_state result

# database, DEF and netlist of the result
foreach inst $tree_placed {
    $inst setPlacementStatus PLACED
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
