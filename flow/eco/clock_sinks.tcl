# Clock ECO on a routed level of C0, partition or top, judged on extracted timing at SS as the clock check
# judges the tree (report_clock_latency, early derates for the earliest sink and late ones
# for the latest, SRAM clock pins included). The tree builder balances the registers, SRAM
# gates and gated groups on its own estimate, and leaves the sinks a few ps wider than the
# window: an SRAM gate hung from an early branch at one end, the deepest gated lanes at the
# other. While a sink lies outside ECO_CLOCK_WINDOW less ECO_CLOCK_GUARD at either end, the
# tree buffer whose next smaller size of ECO_CLOCK_SIZES narrows the miss most is taken
# down one or two sizes. A smaller buffer delays its own branch and unloads its parent's
# net, which brings that parent's other branches earlier, so both ends can move. A move
# stands only while hold at FF stays within ECO_CLOCK_HOLD_LOSS ps of the start, setup at
# SS above ECO_CLOCK_SETUP_FLOOR ps and no transition limit is broken. A smaller cell stays
# on its site, so no other cell moves; the nets at each changed buffer are routed again and
# the result is extracted before the next round.
#
# At the top (ECO_CLOCK_PIN_WINDOW set), the partitions' registers count through their
# timing view's internal latency, as the clock check counts them, and the partition clock
# pins are held to their own window as well; a miss of either window counts. Where
# ECO_CLOCK_CANDIDATES is paths, only the buffers that drive a net on the clock path of the
# earliest or latest sink or pin are tried, and the buffers hung from those nets, since
# a top holds too many tree buffers to try each one on every move.
#
# ECO_CLOCK_NAMES lists the patterns of the buffer names that may be sized (default
# clkbuf_*, the tree builder's). With ECO_CLOCK_UPSIZE set to 1, the next one or two larger sizes of ECO_CLOCK_SIZES are
# tried as well, for a late end that only a faster branch can mend. A larger cell is
# placed again with every other cell locked, fillers out, so that no other cell moves,
# and its nets are routed again as for a smaller one.

# libraries of both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

lassign $::env(ECO_CLOCK_WINDOW) window_low window_high
set guard $::env(ECO_CLOCK_GUARD)
set sizes $::env(ECO_CLOCK_SIZES)
set hold_loss $::env(ECO_CLOCK_HOLD_LOSS)
set setup_floor $::env(ECO_CLOCK_SETUP_FLOOR)
set pin_window {}
if {[info exists ::env(ECO_CLOCK_PIN_WINDOW)]} {
    set pin_window $::env(ECO_CLOCK_PIN_WINDOW)
}
set candidates all
if {[info exists ::env(ECO_CLOCK_CANDIDATES)]} {
    set candidates $::env(ECO_CLOCK_CANDIDATES)
}
if {$candidates ni {all paths}} {
    error "clock eco: ECO_CLOCK_CANDIDATES is $candidates, expected all or paths"
}
set names {clkbuf_*}
if {[info exists ::env(ECO_CLOCK_NAMES)]} {
    set names $::env(ECO_CLOCK_NAMES)
}
set upsize 0
if {[info exists ::env(ECO_CLOCK_UPSIZE)]} {
    set upsize $::env(ECO_CLOCK_UPSIZE)
}
if {$upsize ni {0 1}} {
    error "clock eco: ECO_CLOCK_UPSIZE is $upsize, expected 0 or 1"
}
set max_rounds 3
set max_moves 8

proc slack_ps {scene min_max} {
    expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $min_max]}
}

# earliest and latest sink of clk_core at SS, as the clock check reads them, with their pins
proc sink_span {} {
    sta::redirect_string_begin
    report_clock_latency -clocks clk_core -scenes slow -include_internal_latency -digits 3
    set text [sta::redirect_string_end]
    set rise [string range $text [string first "rise -> rise" $text] end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+network latency (\S+)\s*$} $rise -> earliest early_pin]
        || ![regexp -line {^\s+(-?[0-9.]+)\s+network latency (\S+)\s*$} [string range $rise [string first "network latency" $rise] end] -> latest_again late_pin]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $rise -> earliest latest]} {
        error "clock eco: no latency in the report:\n$text"
    }
    set span [list $earliest $latest $early_pin $late_pin]
    # partition clock pins at the top, early and late arrival at SS, as the clock check reads them
    global pin_window
    if {$pin_window ne {}} {
        set pin_early 1e9
        set pin_late -1e9
        foreach inst [get_cells -filter "ref_name == lfe_stage" *] {
            set pin [get_pins [get_full_name $inst]/clk_core]
            sta::redirect_string_begin
            report_arrival -scene slow -digits 3 $pin
            set text [sta::redirect_string_end]
            set head "(clk_core ^) r "
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                error "clock eco: no arrival at [get_full_name $pin]:\n$text"
            }
            if {$early < $pin_early} {
                set pin_early $early
                set early_stage [get_full_name $pin]
            }
            if {$late > $pin_late} {
                set pin_late $late
                set late_stage [get_full_name $pin]
            }
        }
        lappend span $pin_early $pin_late $early_stage $late_stage
    }
    return $span
}

proc miss {span} {
    global window_low window_high guard pin_window
    lassign $span earliest latest - - pin_early pin_late
    set value [expr {max(0.0, $window_low + $guard - $earliest) + max(0.0, $latest - ($window_high - $guard))}]
    if {$pin_window ne {}} {
        lassign $pin_window pin_low pin_high
        set value [expr {$value + max(0.0, $pin_low + $guard - $pin_early) + max(0.0, $pin_late - ($pin_high - $guard))}]
    }
    return $value
}

proc span_text {span} {
    global pin_window
    lassign $span earliest latest - - pin_early pin_late
    set text [format "%.1f to %.1f ps" $earliest $latest]
    if {$pin_window ne {}} {
        append text [format ", partition pins %.1f to %.1f ps" $pin_early $pin_late]
    }
    return $text
}

# tree buffers that the tree builder placed, in database order; with ECO_CLOCK_CANDIDATES
# paths, only those that drive a net on the clock path of the span's pins, or hang from one
proc tree_buffers {span} {
    global sizes candidates names
    set nets {}
    if {$candidates eq "paths"} {
        foreach name [concat [lrange $span 2 3] [lrange $span 6 7]] {
            if {$name eq ""} {
                continue
            }
            set pin [get_pins $name]
            for {set depth 0} {$depth < 32} {incr depth} {
                set net [get_nets -of_objects $pin]
                if {$net eq ""} {
                    break
                }
                lappend nets [get_full_name $net]
                set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
                if {$driver eq ""} {
                    break
                }
                set inst [get_cells -of_objects $driver]
                set pin [get_pins -quiet -of_objects $inst -filter "direction == input"]
                set pin [lindex $pin 0]
                foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
                    if {[regexp {/(A|CLK)$} [get_full_name $input]]} {
                        set pin $input
                    }
                }
                if {$pin eq ""} {
                    break
                }
            }
        }
    }
    set out {}
    foreach inst [[ord::get_db_block] getInsts] {
        set named 0
        foreach pattern $names {
            if {[string match $pattern [$inst getName]]} {
                set named 1
            }
        }
        if {!$named || [lsearch -exact $sizes [[$inst getMaster] getName]] < 0} {
            continue
        }
        if {$candidates eq "paths"} {
            set near 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [lsearch -exact $nets [$net getName]] >= 0} {
                    set near 1
                }
            }
            if {!$near} {
                continue
            }
        }
        lappend out $inst
    }
    return $out
}

proc width_of {name} {
    [[ord::get_db] findMaster $name] getWidth
}

set hold_start [slack_ps fast min]
set setup_start [slack_ps slow max]
set slew_start [sta::max_slew_violation_count]
set span [sink_span]
puts [format "clock eco start: sinks %s (window %s to %s ps%s, guard %s); setup %.1f ps at SS, hold %.1f ps at FF" \
    [span_text $span] $window_low $window_high [expr {$pin_window eq {} ? "" : ", pins [join $pin_window { to }] ps"}] \
    $guard $setup_start $hold_start]

set changed_total {}
for {set round 1} {$round <= $max_rounds} {incr round} {
    set span [sink_span]
    if {[miss $span] == 0} {
        break
    }
    # moves on the current extraction, one buffer at a time, the best first
    set changed {}
    for {set move 0} {$move < $max_moves} {incr move} {
        set best [miss [sink_span]]
        if {$best == 0} {
            break
        }
        set chosen {}
        foreach inst [tree_buffers [sink_span]] {
            set old [[$inst getMaster] getName]
            set index [lsearch -exact $sizes $old]
            set steps {1 2}
            if {$upsize} {
                lappend steps -1 -2
            }
            foreach step $steps {
                set new [lindex $sizes [expr {$index - $step}]]
                if {$index - $step < 0 || $index - $step >= [llength $sizes]} {
                    continue
                }
                if {$step > 0 && [width_of $new] > [width_of $old]} {
                    continue
                }
                set held [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $inst swapMaster [[ord::get_db] findMaster $new]
                set trial [sink_span]
                set value [miss $trial]
                if {$value < $best - 0.05
                    && [slack_ps fast min] >= $hold_start - $hold_loss
                    && [slack_ps slow max] >= $setup_floor
                    && [sta::max_slew_violation_count] <= $slew_start} {
                    set best $value
                    set chosen [list $inst $old $new $trial]
                }
                $inst swapMaster [[ord::get_db] findMaster $old]
                $inst setDoNotTouch $held
            }
        }
        if {$chosen eq {}} {
            puts "clock eco: round $round, no smaller size narrows the miss further"
            break
        }
        lassign $chosen inst old new trial
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $new]
        lappend changed $inst
        lappend changed_total [list [$inst getName] $old $new]
        puts [format "clock eco: round %d, %s %s -> %s, sinks %s (estimate on the round's extraction)" \
            $round [$inst getName] $old $new [span_text $trial]]
    }
    if {$changed eq {}} {
        break
    }

    # larger cells placed again, every other cell locked
    set grown {}
    foreach entry [lrange $changed_total end-[expr {[llength $changed] - 1}] end] {
        lassign $entry name old new
        if {[width_of $new] > [width_of $old]} {
            lappend grown [$block findInst $name]
        }
    }
    if {$grown ne {}} {
        remove_fillers
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $grown $inst] < 0} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        foreach inst $grown {
            $inst setPlacementStatus PLACED
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach inst $grown {
            set location [$inst getLocation]
            puts [format "clock eco: round %d, %s placed at (%.3f, %.3f)" $round [$inst getName] \
                [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}] \
                [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]]
        }
    }

    # the nets at each changed buffer again, then fill, extraction and the timer
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    set held_nets {}
    foreach net $nets {
        if {[$net isDoNotTouch]} {
            lappend held_nets $net
        }
        $net setDoNotTouch 0
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 0
    set violations [drt::detailed_route_num_drvs]
    puts "clock eco: round $round, [llength $nets] nets routed again, $violations router violations"
    if {$violations != 0} {
        error "the router left $violations violations"
    }
    foreach inst $changed {
        $inst setDoNotTouch 1
    }
    foreach net $held_nets {
        $net setDoNotTouch 1
    }
    filler_placement $::env(FILL_CELLS)
    check_placement
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_final.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
    puts [format "clock eco: round %d extracted, sinks %s; setup %.1f ps at SS, hold %.1f ps at FF" \
        $round [span_text [sink_span]] [slack_ps slow max] [slack_ps fast min]]
}

set span [sink_span]
puts [format "clock eco result: %d buffer sizes changed (%s); sinks %s; setup %.1f ps at SS, hold %.1f ps at FF" \
    [llength $changed_total] [join $changed_total ", "] [span_text $span] [slack_ps slow max] [slack_ps fast min]]

if {[llength $changed_total] > 0} {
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
}
