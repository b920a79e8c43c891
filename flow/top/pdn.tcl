# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# M6 and M7 run over the whole L, partitions included. The M7 straps are the top's
# supply pins. VDD and VSS straps are spread evenly, half a pitch apart. At pitches of
# 5.4 um on M6 and 10.8 um on M7 the drop at the far stages was 2.2% and 2.4%, against
# the top's share of 2.0%, so both pitches are halved.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 1.2
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default V6 arrays put cuts closer than the deck allows, so their pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions
# A stage's supply pins are its M5 straps, which the top's M6 straps cross.
define_pdn_grid -macro -cells lfe_stage -name stage -voltage_domains CORE
add_pdn_connect -grid stage -layers {M5 M6}

# staging SRAMs
# Their supply pins are M4 bars across the macro, picked up by M5 straps of their own.
define_pdn_grid -macro -cells fakeram_256x64 -name sram -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The stage abstracts show their shapes as they are, so the top's M5 straps would fill
# the gaps between them. Routing blockages keep M5 off the stages while the grid is
# built, and pdn_finish.tcl removes them so that the router can reach the stage pins.
set block [ord::get_db_block]
set m5 [[$block getTech] findLayer M5]
set margin [expr {int(0.1 * [$block getDbUnitsPerMicron])}]
set ::stage_fences {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lfe_stage"} {
        continue
    }
    set box [$inst getBBox]
    lappend ::stage_fences [odb::dbObstruction_create $block $m5 \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
