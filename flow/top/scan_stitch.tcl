source [file join [file dirname [info script]] geometry.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Each chain starts and ends at the scan pins on the left edge of the elbow. It runs up
# the west half of the left arm and down its east half, then east along the north half
# of the bottom arm and back along its south half. Inside each part the flops are taken
# in 10 um bins, in alternate directions, so that no hop crosses a whole arm.
proc chain_order {insts arm_width arm_height dbu} {
    set bin 10.0
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$y > $arm_height} {
            if {$x < $arm_width / 2} {
                set part 0
                set along $y
            } else {
                set part 1
                set along [expr {-$y}]
            }
            set across $x
        } else {
            if {$y >= $arm_height / 2} {
                set part 2
                set along $x
            } else {
                set part 3
                set along [expr {-$x}]
            }
            set across $y
        }
        set step [expr {int(floor($along / $bin))}]
        if {$step % 2} {
            set across [expr {-$across}]
        }
        lappend keyed [list $part $step $across $inst]
    }
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 3}]
}

# scan flops by clock
set flops [dict create clk_core {} clk_reg {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "[$inst getName] is stitched already"
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $port]} {
        error "scan flop [$inst getName] is clocked from '$port', not from clk_core or clk_reg"
    }
    dict lappend flops $port $inst
}

# chains 4 and 5
# SDFH has only QN, so the chains invert at every flop. Chains 0 to 3 run through the
# stages in the netlist already.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach chain {4 5} clock {clk_core clk_reg} {
    set order [chain_order [dict get $flops $clock] $arm_width $arm_height $dbu]
    if {[llength $order] == 0} {
        error "no $clock scan flops for chain $chain"
    }

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $net
    }
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            $output connect $net
        }
    }

    # The RTL ties the scan output low. The tie goes, and a buffer beside the last flop
    # drives the port.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_port getNet]
    set tie [driver_of $tie_net]
    if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a tie cell"
    }
    $out_port disconnect
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tie_net
    }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $out_port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set last_box [[lindex $order end] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED

    puts "scan chain $chain ($clock): [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

global_connect
