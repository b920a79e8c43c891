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

# strip and band
source [file join [file dirname [info script]] strip_blockages.tcl]
