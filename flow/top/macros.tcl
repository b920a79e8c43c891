source [file join [file dirname [info script]] geometry.tcl]

# stages
# One abstract serves all four copies. They are only mirrored, never turned, because
# the partition's SRAM pins lie on vertical M4 edges.
set stages [lsort [get_cells -filter "ref_name == lfe_stage" *]]
if {[llength $stages] != 4} {
    error "expected four lfe_stage instances, found [llength $stages]"
}
foreach index {0 1 2 3} {
    set name u_stage$index
    if {[get_cells $name] eq ""} {
        error "no stage instance $name"
    }
    place_macro -macro_name $name -location $stage_origin($index) -orientation $stage_orient($index)
}

# staging SRAMs
set input_srams {}
set output_srams {}
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] {
    set name [get_full_name $sram]
    if {[string match *pixel_in* $name]} {
        lappend input_srams $name
    } elseif {[string match *feature_out* $name]} {
        lappend output_srams $name
    } else {
        error "staging SRAM $name belongs to neither pixel_in nor feature_out"
    }
}
if {[llength $input_srams] != 2 || [llength $output_srams] != 2} {
    error "expected two input and two output staging SRAMs, found $input_srams and $output_srams"
}

foreach index {0 1} name [lsort $input_srams] {
    place_macro -macro_name $name -location [list $input_sram_x($index) $input_sram_y] -orientation MY
}
foreach index {0 1} name [lsort $output_srams] {
    place_macro -macro_name $name -location [list $output_sram_x $output_sram_y($index)] -orientation R0
}

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# strip above the horizontal arm
# The 5 um strip between stages 2 and 3 and the notch carries stage 2's link pins and
# stage 3's weight and configuration pins. Filled with the logic behind them, it left
# global routing 12 tracks short on M2, M4 and M6. A soft placement blockage keeps the
# logic out of the strip in global placement, so that it stands in the elbow and the
# channel. The strip's taps stay, and legalization and repair may still use it.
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
