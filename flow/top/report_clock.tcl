source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF)]} {
    foreach scene {slow fast} {
        read_spef -corner $scene $::env(REPORT_SPEF)
    }
} elseif {[info exists ::env(REPORT_GLOBAL_ROUTE)]} {
    global_route -allow_congestion -congestion_iterations 30
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 6 -format end -digits 1
report_checks -path_delay min -group_path_count 6 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# clock arrival of a pin at one corner, midway between early and late
proc arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc spread {label values} {
    if {[llength $values] == 0} {
        puts [format "  %-34s none" $label]
        return
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "  %-34s %5d  min %6.1f  mean %6.1f  max %6.1f ps" $label [llength $values] \
        [lindex $sorted 0] $mean [lindex $sorted end]]
}

# clock arrival by group
set block [ord::get_db_block]
foreach scene {slow fast} {
    puts "clock arrival at $scene"
    set groups [dict create]
    foreach clock {clk_core clk_reg} {
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set inst [get_name [get_property $pin instance]]
            set time [arrival [get_full_name $pin] $clock $scene]
            if {$time eq ""} {
                continue
            }
            set cell [get_property [get_property $pin instance] ref_name]
            if {$cell eq "lfe_stage"} {
                set group "$clock stage pins"
            } elseif {[string match fakeram* $cell]} {
                set group "$clock staging SRAMs"
            } else {
                set group "$clock [lindex [split $inst .] 0]"
            }
            dict lappend groups $group $time
        }
    }
    foreach group [lsort [dict keys $groups]] {
        spread $group [dict get $groups $group]
    }

    # registers at the stream ports
    foreach {label pattern} {pixel {pix_*} weight {wgt_*} feature {feat_*}} {
        set pins {}
        foreach pin [get_fanout -from [get_ports -filter "direction == input" $pattern] -endpoints_only -flat] {
            lappend pins $pin
        }
        foreach pin [get_fanin -to [get_ports -filter "direction == output" $pattern] -startpoints_only -flat] {
            lappend pins $pin
        }
        set times {}
        foreach pin $pins {
            set inst [get_property $pin instance]
            if {$inst eq "" || [get_property $inst ref_name] eq "lfe_stage"} {
                continue
            }
            set clock_pin ""
            foreach other [get_pins -of_objects $inst] {
                if {[get_property $other is_register_clock]} {
                    set clock_pin $other
                }
            }
            if {$clock_pin eq ""} {
                continue
            }
            set time [arrival [get_full_name $clock_pin] clk_core $scene]
            if {$time ne ""} {
                lappend times $time
            }
        }
        spread "$label port registers" $times
    }
}

# cells, without taps, fill and decaps
set cells 0
set area 0.0
set slvt 0
set hold 0
set hold_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold
        set hold_area [expr {$hold_area + $cell_area}]
    }
}
puts [format "cells %d, cell area %.1f um2, slvt %d (%.1f%%), hold buffers %d (%.1f um2, %.1f%% of cell area)" \
    $cells $area $slvt [expr {100.0 * $slvt / $cells}] $hold $hold_area [expr {100.0 * $hold_area / $area}]]
