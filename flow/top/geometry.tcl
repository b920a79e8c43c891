# abstracts
set stage_master [[ord::get_db] findMaster lfe_stage]
if {$stage_master eq "NULL"} {
    error "the lfe_stage abstract was not read, so the outline cannot be sized"
}
set sram_master [[ord::get_db] findMaster fakeram_256x64]
if {$sram_master eq "NULL"} {
    error "the fakeram_256x64 abstract was not read"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# site grid
set site_width 0.054
set row_height 0.270

proc snap_up {value step} {
    return [format %.3f [expr {ceil($value / $step - 1e-6) * $step}]]
}

set stage_width [expr {double([$stage_master getWidth]) / $dbu}]
set stage_height [expr {double([$stage_master getHeight]) / $dbu}]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# margins
set edge 5.0
set channel 10.0
set core_margin [expr {4 * $row_height}]

# bands
# The input band holds a 42 um SRAM under the core edge and leaves room below it for
# the pixel_in rows. The output band holds a column of two SRAMs and their pin channel.
set input_band 52.0
set output_band 35.0

# arms
set arm_width [snap_up [expr {$edge + $stage_width + $edge}] $site_width]
set arm_height [snap_up [expr {$edge + $stage_height + $edge}] $row_height]
set die_width [snap_up [expr {$arm_width + 2 * ($channel + $stage_width) + $channel + $output_band}] $site_width]
set die_height [snap_up [expr {$arm_height + 2 * ($channel + $stage_height) + $channel + $input_band}] $row_height]

# stage origins, lower left corner after orientation
set stage_origin(0) [list $edge [expr {$arm_height + 2 * $channel + $stage_height}]]
set stage_origin(1) [list $edge [expr {$arm_height + $channel}]]
set stage_origin(2) [list [expr {$arm_width + $channel}] $edge]
set stage_origin(3) [list [expr {$arm_width + 2 * $channel + $stage_width}] $edge]
set stage_orient(0) MY
set stage_orient(1) R0
set stage_orient(2) R0
set stage_orient(3) MX

# input band
# Both SRAMs are mirrored so that their pins face east, towards pixel_in. The gap
# between them is wide enough that its short rows still get taps.
set sram_gap 20.0
set input_sram_y [expr {$die_height - $core_margin - $sram_height}]
set input_sram_x(0) $core_margin
set input_sram_x(1) [expr {$core_margin + $sram_width + $sram_gap}]
set input_band_bottom [expr {$die_height - $input_band}]

# output band
# The two SRAMs stand one above the other against the east and bottom core edges, pins
# facing west, so that the read side of feature_out sits between them, stage 3 and the
# feature pins. Four rows between them keep the lower one's top pins routable.
set output_sram_x [expr {$die_width - $core_margin - $sram_width}]
set output_sram_y(0) [expr {$core_margin + $sram_height + 4 * $row_height}]
set output_sram_y(1) $core_margin
set output_band_left [expr {$die_width - $output_band}]
