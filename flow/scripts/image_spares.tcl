set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# A map of cell area at IMAGE_SCALE pixels a micron, with the SRAMs in grey and the spare
# groups marked by their tie-low cell: open groups in cyan, used ones in magenta, and each
# used spare cell in white.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scale $::env(IMAGE_SCALE)
set die [$block getDieArea]
set width [expr {int(ceil([$die dx] * $scale / double($dbu)))}]
set height [expr {int(ceil([$die dy] * $scale / double($dbu)))}]
set kind [lrepeat [expr {$width * $height}] 0]
set fill [lrepeat [expr {$width * $height}] 0.0]
set marks [dict create]

proc pixel_box {box} {
    global width height dbu scale
    list [expr {max(0, int([$box xMin] * $scale / $dbu))}] [expr {min($width - 1, int(([$box xMax] - 1) * $scale / $dbu))}] \
         [expr {max(0, int([$box yMin] * $scale / $dbu))}] [expr {min($height - 1, int(([$box yMax] - 1) * $scale / $dbu))}]
}
proc paint {box value} {
    global kind width
    lassign [pixel_box $box] x0 x1 y0 y1
    for {set y $y0} {$y <= $y1} {incr y} {
        for {set x $x0} {$x <= $x1} {incr x} {
            lset kind [expr {$y * $width + $x}] $value
        }
    }
}
proc mark {box value} {
    global marks width
    lassign [pixel_box $box] x0 x1 y0 y1
    for {set y $y0} {$y <= $y1} {incr y} {
        for {set x $x0} {$x <= $x1} {incr x} {
            dict set marks [expr {$y * $width + $x}] $value
        }
    }
}

# rows, SRAMs and cell area
foreach row [$block getRows] {
    paint [$row getBBox] 1
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        paint [$inst getBBox] 2
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    lassign [pixel_box [$inst getBBox]] x0 x1 y0 y1
    set index [expr {$y0 * $width + $x0}]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    lset fill $index [expr {[lindex $fill $index] + $area * $scale * $scale}]
}

# spare groups and used spares
set used_cells {}
set used_groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_[a-z0-9]+$} [$inst getName] -> group]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1
            && ![string match *_lo [$net getName]] && ![string match *_hi [$net getName]]} {
            lappend used_groups $group
            lappend used_cells $inst
        }
    }
}
set reach [expr {int(ceil(1.5 * $scale))}]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_tielo$} [$inst getName] -> group]} {
        continue
    }
    set box [$inst getBBox]
    set cx [expr {int([$box xMin] * $scale / $dbu)}]
    set cy [expr {int([$box yMin] * $scale / $dbu)}]
    set used [expr {$group in $used_groups}]
    set size [expr {$used ? 2 * $reach : $reach}]
    for {set y [expr {$cy - $size}]} {$y <= $cy + $size} {incr y} {
        for {set x [expr {$cx - $size}]} {$x <= $cx + $size} {incr x} {
            if {$x >= 0 && $y >= 0 && $x < $width && $y < $height} {
                dict set marks [expr {$y * $width + $x}] $used
            }
        }
    }
}
foreach inst $used_cells {
    mark [$inst getBBox] 2
}
puts "spare groups: [llength [lsort -unique $used_groups]] used, [llength $used_cells] cells"

# colours
set colours [list [binary format c3 {0 0 0}] [binary format c3 {40 40 48}] [binary format c3 {110 110 110}]]
set mark_colours [list [binary format c3 {0 220 220}] [binary format c3 {255 0 255}] [binary format c3 {255 255 255}]]
set rows {}
for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
    set line [binary format c 0]
    for {set x 0} {$x < $width} {incr x} {
        set index [expr {$y * $width + $x}]
        set area [lindex $fill $index]
        if {[dict exists $marks $index]} {
            append line [lindex $mark_colours [dict get $marks $index]]
        } elseif {$area > 0.0} {
            set level [expr {min(1.0, 0.35 + $area / 0.6)}]
            append line [binary format c3 [list [expr {int(255 * $level)}] [expr {int(200 * $level)}] 0]]
        } else {
            append line [lindex $colours [lindex $kind $index]]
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
puts "picture $::env(IMAGE): $width x $height pixels"
