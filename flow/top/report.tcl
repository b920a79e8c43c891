read_db 3_place.odb
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value dbu} {
    return [format %.2f [expr {double($value) / $dbu}]]
}

# outline
set die [$block getDieArea]
set notch_area [expr {($die_width - $arm_width) * ($die_height - $arm_height)}]
set l_area [expr {$die_width * $die_height - $notch_area}]
puts "die bounding box: [microns [$die xMin] $dbu] [microns [$die yMin] $dbu] [microns [$die xMax] $dbu] [microns [$die yMax] $dbu]"
puts [format "L outline: %.2f x %.2f um, arms %.2f um wide and %.2f um tall, area %.0f um2" \
    $die_width $die_height $arm_width $arm_height $l_area]

# rows and cells
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {$row_area + $macro_area}]
puts [format "cells %d, cell area %.0f um2 (taps included), macro and stage area %.0f um2" $cells $cell_area $macro_area]
puts [format "rows %.0f um2, core %.0f um2 (rows and macros)" $row_area $core_area]
puts [format "utilization %.1f%% of the core (cells, taps, macros), %.1f%% of the rows" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / $row_area}]]

# macros
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts [format "%-40s %-4s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin] $dbu] [microns [$box yMin] $dbu] [microns [$box xMax] $dbu] [microns [$box yMax] $dbu]]
}

# channels
foreach {lower upper axis} {u_stage1 u_stage0 y u_stage2 u_stage3 x} {
    set a [[$block findInst $lower] getBBox]
    set b [[$block findInst $upper] getBBox]
    if {$axis eq "y"} {
        set gap [expr {[$b yMin] - [$a yMax]}]
    } else {
        set gap [expr {[$b xMin] - [$a xMax]}]
    }
    puts "channel $lower to $upper: [microns $gap $dbu] um"
}

# links
# Distance between the centres of the two pin groups that a link joins.
proc pin_centre {block inst pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[$block findInst $inst] getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
proc port_centre {block pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [$bterm getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set ends [list \
    "pixel pins" [port_centre $block pix_tdata*] "u_stage0 up" [pin_centre $block u_stage0 up_data*] \
    "u_stage0 down" [pin_centre $block u_stage0 dn_data*] "u_stage1 up" [pin_centre $block u_stage1 up_data*] \
    "u_stage1 down" [pin_centre $block u_stage1 dn_data*] "u_stage2 up" [pin_centre $block u_stage2 up_data*] \
    "u_stage2 down" [pin_centre $block u_stage2 dn_data*] "u_stage3 up" [pin_centre $block u_stage3 up_data*] \
    "u_stage3 down" [pin_centre $block u_stage3 dn_data*] "feature pins" [port_centre $block feat_tdata*]]
foreach {from from_xy to to_xy} $ends {
    lassign $from_xy x0 y0
    lassign $to_xy x1 y1
    puts [format "link %-14s to %-14s %7.1f um" $from $to [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]]
}

# pin groups
foreach {group patterns} {
    pixel {pix_*} feature {feat_*} weight {wgt_*} register {reg_*}
    clocks,resets,scan {clk_* rst_* scan_*}
} {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    set layers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
            }
        }
        if {!$hit} {
            continue
        }
        set box [$bterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {$layer ni $layers} {
                    lappend layers $layer
                }
            }
        }
    }
    puts [format "pins %-20s x %7.2f .. %7.2f  y %7.2f .. %7.2f  on %s" $group \
        [microns $x0 $dbu] [microns $x1 $dbu] [microns $y0 $dbu] [microns $y1 $dbu] [join $layers {, }]]
}

# port registers
# Distance from each port to the nearest register behind it, through at most three cells.
proc register_of {net direction depth} {
    if {$net eq "NULL" || $depth > 3} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$direction eq "in" && ![$iterm isInputSignal]} {
            continue
        }
        if {$direction eq "out" && ![$iterm isOutputSignal]} {
            continue
        }
        if {[$master isSequential]} {
            return $inst
        }
        if {[$master isBlock]} {
            continue
        }
        foreach other [$inst getITerms] {
            set next [expr {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$next} {
                set found [register_of [$other getNet] $direction [expr {$depth + 1}]]
                if {$found ne "NULL"} {
                    return $found
                }
            }
        }
    }
    return NULL
}
foreach {group pattern} {pixel pix_* feature feat_* weight wgt_* register reg_*} {
    set distances {}
    set unregistered {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
        set register [register_of [$bterm getNet] $direction 0]
        if {$register eq "NULL"} {
            lappend unregistered [$bterm getName]
            continue
        }
        set pin [$bterm getBBox]
        set box [$register getBBox]
        lappend distances [expr {(abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])) / double($dbu)}]
    }
    set distances [lsort -real $distances]
    set count [llength $distances]
    if {$count > 0} {
        puts [format "port registers %-10s %3d ports, median %6.1f um, largest %6.1f um" $group \
            $count [lindex $distances [expr {$count / 2}]] [lindex $distances end]]
    }
    if {[llength $unregistered] > 0} {
        puts "port registers $group: none within three cells of [join $unregistered {, }]"
    }
}
