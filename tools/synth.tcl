lassign $argv top out
set sources [lrange $argv 2 end]
if {$top ni {lfe_stage lfe_top} || $out eq "" || ![llength $sources]} {
    error "usage: gatesyn tools/synth.tcl lfe_stage|lfe_top OUT_DIR SOURCES.."
}
# a speed grade synthesizes the same RTL against its own constraints (SYNTH_SDC)
set sdc constraints/$top.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    set sdc $::env(SYNTH_SDC)
}
file mkdir $out

set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# slow corner libraries
# The first threshold named gives the flops, latches and tie cells. The standard cells
# are read before the SRAMs because the first library sets the units (ps, fF).
set platform $::env(FLOW_HOME)/platforms/asap7
set vts {RVT LVT}
if {[info exists ::env(SYNTH_VT)]} {
    set vts $::env(SYNTH_VT)
}
set tags {LVT L RVT R SLVT SL}
foreach vt $vts {
    if {![dict exists $tags $vt]} {
        error "SYNTH_VT names $vt, expected LVT, RVT or SLVT"
    }
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef -library $platform/lef/asap7sc7p5t_28_[dict get $tags $vt]_1x_220121a.lef
}
read_lef -library [glob $platform/lef/fakeram7_128x64.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# cells
# DFFHQx4 has no scan twin. Clock gates come only from the RTL's instances, and scan flops
# are swapped in after the floorplan. Sequential cells of the other thresholds are barred
# so that every flop has the first threshold's clock pin timing.
set primary [dict get $tags [lindex $vts 0]]
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
foreach vt [lrange $vts 1 end] {
    set tag [dict get $tags $vt]
    lappend barred DFF*_ASAP7_75t_$tag DHL*_ASAP7_75t_$tag DLL*_ASAP7_75t_$tag
}
set_dont_use $barred
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$primary H] -low [list TIELOx1_ASAP7_75t_$primary L] -per_port
set_port_buffer BUFx2_ASAP7_75t_$primary

# registers
# Registers keep their names and polarity so that the netlist pairs with the RTL register by
# register, also where two are equal or constant from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# design
# A revision's structure is chosen by the defines of its design description (SYNTH_DEFINES).
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach name $::env(SYNTH_DEFINES) {
        lappend defines -define $name=1
    }
}
if {$top eq "lfe_top"} {
    read_rtl -top lfe_top -blackbox lfe_stage {*}$defines {*}$sources
} else {
    read_rtl -top lfe_stage {*}$defines {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

# reset synchronizers
# The test-mode gate at each synchronizer output keeps its own cells. Merged into the reset
# logic of the flops behind it, it would let the raw reset pin reach them past the case
# analysis that holds scan_mode low in functional mode.
if {$top eq "lfe_top"} {
    set_dont_touch [get_cells {u_core_reset u_reg_reset}]
}

# The port budgets count from the mean clock arrival at the registers, so the estimate
# must not add the depth of the clock tree to them. A zero latency makes every clock
# arrive at the registers as given.
set_clock_latency 0 [all_clocks]

# Paths are built against a late derate 5% above the layout's own, which leaves room for
# what placement and the clock tree lose.
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $out/stages

# results
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/checks.txt

# counts
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 macros 0 blocks 0 rvt 0 lvt 0 slvt 0]
set cell_area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {$ref eq "lfe_stage"} {
        dict incr counts blocks
        continue
    }
    if {[get_property $cell is_macro] || [string match fakeram* $ref]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    switch -glob $ref {
        DFF* - SDF* { dict incr counts flops }
        ICG* { dict incr counts clock_gates }
        BUF* { dict incr counts buffers }
        INV* { dict incr counts inverters }
        TIE* { dict incr counts ties }
    }
    switch -glob $ref {
        *_ASAP7_75t_R { dict incr counts rvt }
        *_ASAP7_75t_L { dict incr counts lvt }
        *_ASAP7_75t_SL { dict incr counts slvt }
    }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set share [expr {[dict get $counts cells] ? 100.0 * [dict get $counts slvt] / [dict get $counts cells] : 0.0}]
set report [open $out/counts.txt w]
puts $report "top $top"
puts $report "thresholds $vts"
dict for {name value} $counts {
    puts $report "$name $value"
}
puts $report "logic_cells $logic"
puts $report [format "slvt_share_pct %.1f" $share]
puts $report [format "cell_area_um2 %.1f" $cell_area]
close $report
