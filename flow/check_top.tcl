set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(STAGE_LEF)
set layout placed.def
if {[info exists ::env(CHECK_DEF)]} {
    set layout $::env(CHECK_DEF)
}
read_def $layout
if {[info exists ::env(DAMAGE)]} {
    source $::env(DAMAGE)
}
source [file join [file dirname [info script]] top geometry.tcl]

set block [ord::get_db_block]
set faults {}

proc fault {text} {
    lappend ::faults $text
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# flow settings
set settings [dict create]
set stream [open $::env(CONFIG)]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $stream
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
        fault "setting $name is not $expected"
    }
}

# outline
set die [$block getDieArea]
if {abs([microns [$die dx]] - $die_width) > 0.01 || abs([microns [$die dy]] - $die_height) > 0.01} {
    fault [format "die is %.2f x %.2f um, the outline gives %.2f x %.2f" \
        [microns [$die dx]] [microns [$die dy]] $die_width $die_height]
}

# supply layers
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                fault "supply net [$net getName] has a wire on [$layer getName]"
            }
        }
    }
}

# stages
set stage_box {}
foreach index {0 1 2 3} {
    set inst [$block findInst u_stage$index]
    if {$inst eq "NULL"} {
        fault "no instance u_stage$index"
        continue
    }
    if {[$inst getOrient] ne $stage_orient($index)} {
        fault "u_stage$index is [$inst getOrient], not $stage_orient($index)"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "u_stage$index is not fixed"
    }
    set box [$inst getBBox]
    dict set stage_box $index $box
    if {[microns [$box xMin]] < $edge - 0.05 || [microns [$box yMin]] < $edge - 0.05} {
        fault "u_stage$index is less than $edge um from the die edge"
    }
    if {$index < 2 && [microns [$box xMax]] > $arm_width - $edge + 0.05} {
        fault "u_stage$index is less than $edge um from the notch"
    }
    if {$index >= 2 && [microns [$box yMax]] > $arm_height - $edge + 0.05} {
        fault "u_stage$index is less than $edge um from the notch"
    }
}

# channels between partitions
proc channel {lower upper axis} {
    if {![dict exists $::stage_box $lower] || ![dict exists $::stage_box $upper]} {
        return
    }
    set a [dict get $::stage_box $lower]
    set b [dict get $::stage_box $upper]
    if {$axis eq "y"} {
        set gap [microns [expr {[$b yMin] - [$a yMax]}]]
        set facing [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]}]
    } else {
        set gap [microns [expr {[$b xMin] - [$a xMax]}]]
        set facing [expr {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
    }
    puts [format "channel u_stage%s to u_stage%s: %.2f um" $lower $upper $gap]
    if {!$facing} {
        fault "u_stage$lower and u_stage$upper do not face each other"
    }
    if {$gap <= 0.0 || $gap > 12.0} {
        fault [format "channel between u_stage%s and u_stage%s is %.2f um, not above 0 and at most 12" $lower $upper $gap]
    }
}
channel 1 0 y
channel 2 3 x

# staging SRAMs
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set name [$inst getName]
    if {[string match *pixel_in* $name]} {
        set expected MY
    } elseif {[string match *feature_out* $name]} {
        set expected R0
    } else {
        fault "staging SRAM $name belongs to neither pixel_in nor feature_out"
        continue
    }
    if {[$inst getOrient] ne $expected} {
        fault "staging SRAM $name is [$inst getOrient], not $expected"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "staging SRAM $name is not fixed"
    }
    lappend srams $inst
}
if {[llength $srams] != 4} {
    fault "found [llength $srams] staging SRAMs, expected 4"
}
set macros [concat $srams [lmap index {0 1 2 3} {$block findInst u_stage$index}]]
foreach first $macros {
    if {$first eq "NULL"} {
        continue
    }
    set a [$first getBBox]
    if {[$a xMin] < [$die xMin] || [$a yMin] < [$die yMin] || [$a xMax] > [$die xMax] || [$a yMax] > [$die yMax]} {
        fault "[$first getName] leaves the die"
    }
    if {[microns [$a xMax]] > $arm_width + 0.01 && [microns [$a yMax]] > $arm_height + 0.01} {
        fault "[$first getName] reaches into the notch"
    }
    foreach second $macros {
        if {$second eq "NULL" || $second eq $first} {
            continue
        }
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "[$first getName] overlaps [$second getName]"
        }
    }
}

# pin sides
set near 0.5
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        fault "port $name is not placed"
        continue
    }
    set layers {}
    foreach bpin $bpins {
        foreach shape [$bpin getBoxes] {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {[lsort -unique $layers] ne "M7"} {
            fault "supply port $name is on [lsort -unique $layers], not M7"
        }
        continue
    }
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch -regexp -- $name {
        {^pix_} {
            set side "the notch's inner edge beside the input band"
            set ok [expr {abs($x - $arm_width) < $near && $y >= $input_band_bottom}]
        }
        {^feat_} {
            set side "the bottom edge under the output band"
            set ok [expr {$y < $near && $x >= $output_band_left}]
        }
        {^wgt_} {
            set side "the bottom edge under the elbow"
            set ok [expr {$y < $near && $x <= $arm_width}]
        }
        {^(reg_|clk_|rst_|scan_)} {
            set side "the left edge of the elbow"
            set ok [expr {$x < $near && $y <= $arm_height}]
        }
        default {
            set side "a known interface"
            set ok 0
        }
    }
    if {!$ok} {
        fault [format "port %s at (%.1f, %.1f) is not on %s" $name $x $y $side]
    }
}

# scan
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# loads of a net through buffers and inverters, each with its number of inversions
proc loads_of {net} {
    set pins {}
    set ports {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[repeater $inst] && [output_net $inst] ne "NULL"} {
                set inverting [string match INV* [[$inst getMaster] getName]]
                lappend pending [list [output_net $inst] [expr {$inversions + $inverting}]]
            } else {
                lappend pins [list $inst [[$iterm getMTerm] getName] $inversions]
            }
        }
    }
    return [list $pins $ports]
}

# clock port behind a clock pin
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![repeater $driver]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc synchronizer {name} {
    return [regexp {(^|\.)u_\w+_(sync|reset)\.(meta|q|stages)} $name]
}

# flops of the top
set scan_flops [dict create]
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDFH* $master]} {
        if {[synchronizer $name]} {
            fault "synchronizer flop $name is a scan flop"
        }
        dict set scan_flops $inst 0
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        if {![synchronizer $name]} {
            fault "register $name is a $master, not a scan flop"
        }
        incr plain
    }
}
puts "scan flops [dict size $scan_flops], synchronizer flops left plain $plain"

# scan enable tree
set enabled [dict create]
set stage_enables 0
lassign [loads_of [[$block findBTerm scan_en] getNet]] pins ports
foreach load $pins {
    lassign $load inst pin inversions
    if {$inversions % 2} {
        fault "scan_en reaches [$inst getName]/$pin inverted"
    }
    if {$pin eq "SE"} {
        dict set enabled $inst 1
    } elseif {[[$inst getMaster] getName] eq "lfe_stage" && $pin eq "scan_en"} {
        incr stage_enables
    }
}
dict for {inst chain} $scan_flops {
    if {![dict exists $enabled $inst]} {
        fault "scan enable of [$inst getName] is not on scan_en"
    }
}
if {$stage_enables != 4} {
    fault "scan_en reaches $stage_enables of the four stages"
}
set widest 0
set widest_net ""
foreach net [$block getNets] {
    set ses 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE"} {
            incr ses
        }
    }
    if {$ses > $widest} {
        set widest $ses
        set widest_net [$net getName]
    }
}
puts "scan_en tree: largest fanout to SE pins $widest ($widest_net)"
if {$widest > 64} {
    fault "scan_en net $widest_net drives $widest SE pins without a buffer tree"
}

# chains 0 to 3 through the stages
for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set index 0} {$index < 4} {incr index} {
        lassign [loads_of $net] pins ports
        set next [lsearch -all -inline -exact -index 1 $pins "scan_in\[$chain\]"]
        if {[llength $next] != 1 || [[lindex $next 0 0] getName] ne "u_stage$index"} {
            fault "chain $chain does not reach u_stage$index next"
            break
        }
        set net [[[lindex $next 0 0] findITerm "scan_out\[$chain\]"] getNet]
    }
    if {$index == 4 && "scan_out\[$chain\]" ni [lindex [loads_of $net] 1]} {
        fault "chain $chain does not reach scan_out\[$chain\] from u_stage3"
    }
}

# chains 4 and 5 through the top
foreach chain {4 5} clock {clk_core clk_reg} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last NULL
    while {$net ne "NULL"} {
        lassign [loads_of $net] pins ports
        set next [lsearch -all -inline -exact -index 1 $pins SI]
        if {[llength $next] == 0} {
            if {"scan_out\[$chain\]" ni $ports} {
                fault "chain $chain stops after $length flops without reaching scan_out\[$chain\]"
            }
            break
        }
        if {[llength $next] > 1} {
            fault "chain $chain forks after $length flops"
            break
        }
        set flop [lindex $next 0 0]
        if {![dict exists $scan_flops $flop] || [dict get $scan_flops $flop] != 0} {
            fault "chain $chain meets [$flop getName] twice or off the scan flops"
            break
        }
        if {[clock_of $flop] ne $clock} {
            fault "chain $chain holds [$flop getName], which is clocked from '[clock_of $flop]'"
        }
        dict set scan_flops $flop $chain
        incr length
        set last $flop
        set net [output_net $flop]
    }
    if {$last ne "NULL" && [synchronizer [$last getName]]} {
        fault "chain $chain ends on the synchronizer [$last getName]"
    }
    puts "scan chain $chain ($clock): $length flops"
}
set unchained {}
dict for {inst chain} $scan_flops {
    if {$chain == 0} {
        lappend unchained [$inst getName]
    }
}
if {[llength $unchained] > 0} {
    fault "[llength $unchained] scan flops are in no chain, such as [lindex $unchained 0]"
}

if {[llength $faults] > 0} {
    foreach text $faults {
        puts "floorplan check: $text"
    }
    puts "floorplan check: [llength $faults] faults"
    exit 1
}
puts "floorplan check passed"
