set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(STAGE_LEF)
read_def $::env(IMAGE_DEF)

# The top's cells are far smaller than a pixel at this scale, so the picture is drawn
# as a map of cell area per square micron rather than by the layout viewer, which would
# show only the stage abstracts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {int(ceil([$die dx] / double($dbu)))}]
set height [expr {int(ceil([$die dy] / double($dbu)))}]

# pixel kinds: 0 outside the outline, 1 free core, 2 stage, 3 SRAM
set kind [lrepeat [expr {$width * $height}] 0]
set fill [lrepeat [expr {$width * $height}] 0.0]

proc paint {box value} {
    global kind width height dbu
    set x0 [expr {max(0, int([$box xMin] / $dbu))}]
    set x1 [expr {min($width - 1, int(([$box xMax] - 1) / $dbu))}]
    set y0 [expr {max(0, int([$box yMin] / $dbu))}]
    set y1 [expr {min($height - 1, int(([$box yMax] - 1) / $dbu))}]
    for {set y $y0} {$y <= $y1} {incr y} {
        for {set x $x0} {$x <= $x1} {incr x} {
            lset kind [expr {$y * $width + $x}] $value
        }
    }
}

# rows mark the outline
foreach row [$block getRows] {
    paint [$row getBBox] 1
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        paint [$inst getBBox] [expr {[$master getName] eq "lfe_stage" ? 2 : 3}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {min($width - 1, int(([$box xMin] + [$box xMax]) / 2 / $dbu))}]
    set y [expr {min($height - 1, int(([$box yMin] + [$box yMax]) / 2 / $dbu))}]
    set index [expr {$y * $width + $x}]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    lset fill $index [expr {[lindex $fill $index] + $area}]
}

# spare groups, marked by their tie-low cell: open in cyan, with a used cell in magenta
set marks [dict create]
set used_groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_[a-z0-9]+$} [$inst getName] -> group]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1
            && ![string match *_lo [$net getName]]} {
            lappend used_groups $group
        }
    }
}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_tielo$} [$inst getName] -> group]} {
        continue
    }
    set used [expr {$group in $used_groups}]
    set box [$inst getBBox]
    set cx [expr {int([$box xMin] / $dbu)}]
    set cy [expr {int([$box yMin] / $dbu)}]
    set reach [expr {$used ? 3 : 1}]
    for {set y [expr {$cy - $reach}]} {$y <= $cy + $reach} {incr y} {
        for {set x [expr {$cx - $reach}]} {$x <= $cx + $reach} {incr x} {
            if {$x >= 0 && $y >= 0 && $x < $width && $y < $height} {
                dict set marks [expr {$y * $width + $x}] $used
            }
        }
    }
}
puts "spare groups: [llength [lsort -unique $used_groups]] used"

# buffers of the partition and SRAM gate clock feeds and the register tree's root pads
# (flow/top/partition_clock.tcl), in green
set feeds 0
foreach inst [$block getInsts] {
    if {![regexp {_clock_feed_[0-9]+$|_clock_pad_[0-9]+$|^clock_root_pad_[0-9]+$} [$inst getName]]} {
        continue
    }
    incr feeds
    set box [$inst getBBox]
    set cx [expr {int([$box xMin] / $dbu)}]
    set cy [expr {int([$box yMin] / $dbu)}]
    for {set y [expr {$cy - 2}]} {$y <= $cy + 2} {incr y} {
        for {set x [expr {$cx - 2}]} {$x <= $cx + 2} {incr x} {
            if {$x >= 0 && $y >= 0 && $x < $width && $y < $height} {
                dict set marks [expr {$y * $width + $x}] 2
            }
        }
    }
}
puts "clock feed buffers and pads: $feeds"

# colours
set background [binary format c3 {0 0 0}]
set core [binary format c3 {40 40 48}]
set stage [binary format c3 {30 60 120}]
set sram [binary format c3 {110 110 110}]
set rows {}
for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
    set line [binary format c 0]
    for {set x 0} {$x < $width} {incr x} {
        set index [expr {$y * $width + $x}]
        set area [lindex $fill $index]
        if {[dict exists $marks $index]} {
            append line [binary format c3 [lindex {{0 220 220} {255 0 255} {0 255 0}} [dict get $marks $index]]]
        } elseif {$area > 0.0} {
            set level [expr {min(1.0, 0.35 + $area / 0.6)}]
            append line [binary format c3 [list [expr {int(255 * $level)}] [expr {int(200 * $level)}] 0]]
        } else {
            append line [lindex [list $background $core $stage $sram] [lindex $kind $index]]
        }
    }
    append rows $line
}

# PNG file
proc chunk {type data} {
    return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set stream [open $::env(IMAGE) wb]
puts -nonewline $stream [binary format c8 {-119 80 78 71 13 10 26 10}]
puts -nonewline $stream [chunk IHDR [binary format IIc5 $width $height {8 2 0 0 0}]]
puts -nonewline $stream [chunk IDAT [zlib compress $rows 9]]
puts -nonewline $stream [chunk IEND ""]
close $stream
puts "picture $::env(IMAGE): $width x $height pixels, one per micron"
