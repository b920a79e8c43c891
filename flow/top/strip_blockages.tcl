source [file join [file dirname [info script]] geometry.tcl]

# strip above the horizontal arm
# The 5 um strip between stages 2 and 3 and the notch carries stage 2's link pins and
# stage 3's weight and configuration pins. Filled with the logic behind them, it left
# global routing 12 tracks short on M2, M4 and M6. A soft placement blockage keeps the
# logic out of the strip in global placement, so that it stands in the elbow and the
# channel. The strip's taps stay. Legalization of the placement's repair is barred from it
# as well (repair.tcl), while the clock tree and its repair may use it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_bottom [expr {$edge + $stage_height}]
set strip [odb::dbBlockage_create $block [expr {round($arm_width * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
    [expr {round($output_band_left * $dbu)}] [expr {round($arm_height * $dbu)}]]
$strip setSoft

# band below the horizontal arm
# The 5 um band between the die's bottom edge and stages 2 and 3 carries stage 2's down
# link to stage 3 and the weight and configuration pins of both, which face south. Repair
# buffers placed in it left global routing 9 tracks short on M2, M4 and M6 under stage 2.
# The same soft blockage as over the notch strip keeps global placement out of it.
set band [odb::dbBlockage_create $block [expr {round($arm_width * $dbu)}] 0 \
    [expr {round($output_band_left * $dbu)}] [expr {round($edge * $dbu)}]]
$band setSoft
