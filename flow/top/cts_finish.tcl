set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk_core] getNet]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# tree nets by height, 1 at the nets that reach registers
set ::clock_heights [dict create]
proc height_of {net} {
    if {[dict exists $::clock_heights $net]} {
        return [dict get $::clock_heights $net]
    }
    set height 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential]} {
            set height [expr {max($height, 1)}]
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set below [height_of [$output getNet]]
                if {$below > 0} {
                    set height [expr {max($height, $below + 1)}]
                }
            }
        }
    }
    dict set ::clock_heights $net $height
    return $height
}
height_of $clock_net

# staging SRAM clocks
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the nearest net
# three levels above the registers, so that it is clocked with the registers around it.
# Hung on a tree net directly, the SRAM's pin and its wire of up to 85 um slowed that
# net to a 360 ps slew and made its registers the latest of the tree. Fed two levels
# above the registers, the SRAMs came 25 ps after them. Where that net's driver is more
# than 120 um away, a BUFx12f halfway along takes the wire's second half off the tree net,
# as C0's SRAM gates do: at 162 and 199 um from HS's pixel SRAMs, a buffer at the SRAM read
# 97 and 101 ps at its input at sign-off, against the 90 ps limit.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set far_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set index 0
foreach pin $::sram_clock_pins {
    lassign $pin inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set pin_box [$iterm getBBox]
    set best NULL
    set best_distance 0
    dict for {net height} $::clock_heights {
        if {$height != 3 || $net eq $clock_net} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_box [[$driver getInst] getBBox]
        set distance [expr {abs([$driver_box xMin] - [$pin_box xMin]) + abs([$driver_box yMin] - [$pin_box yMin])}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no clock net three levels above the registers for $inst_name"
    }
    set far [expr {$best_distance > 120 * $dbu}]
    set buffer [odb::dbInst_create $block [expr {$far ? $far_master : $buffer_master}] "sram_clock_buffer_$index"]
    set leaf [odb::dbNet_create $block "sram_clock_$index"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    if {$far} {
        set driver_box [[[driver_of $best] getInst] getBBox]
        $buffer setLocation [expr {([$driver_box xMin] + [$pin_box xMin]) / 2}] \
            [expr {([$driver_box yMin] + [$pin_box yMin]) / 2}]
    } else {
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    }
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts [format "%s/%s on its own buffer from %s, %.1f um from that net's driver%s" $inst_name $pin_name \
        [$best getName] [expr {$best_distance / double($dbu)}] [expr {$far ? ", halfway" : ""}]]
    incr index
}

# partition clock pins
# Each pin gets a chain of SLVT BUFx12f buffers, one every 60 um of the free way from the
# port. The constraints are read once the chains stand, and the chains and the register
# tree's root are padded to the clock insertion window of all clk_core sinks, 230 to
# 320 ps at SS (specification, Clock insertion), with the partition's insertion from its
# slow view.
source [file join [file dirname [info script]] partition_clock.tcl]
set stage_heads [feed_stage_pins $block $clock_net $::stage_pin_names BUFx12f_ASAP7_75t_SL 90]
global_connect

# constraints after the tree
# The port budgets count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
source $::env(LFE_TOP_SDC)
set_propagated_clock [all_clocks]
balance_top_clock $block $clock_net $::stage_pin_names $stage_heads {230 320} \
    [stage_view_insertion $::env(STAGE_LIB) clk_core] BUFx4_ASAP7_75t_SL {0.86 0.96}

# The scan enable is left free here, so that repair sees the shift paths into SI as well
# as the functional ones. Sign-off times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
