source [file join [file dirname [file dirname [info script]]] scripts clock_tree_c0.tcl]
source [file join [file dirname [info script]] partition_clock.tcl]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# The platform prices clock wires at about 51 ohm/um, far above M5's 19, which would make
# the tree deeper than the insertion target needs.
set_wire_rc -clock -layer M5

# clock gates
# Every gate hangs off the clk_core root. Register gates open in shift mode and take the
# strongest gate for a large group, while an SRAM gate stays on its access enable and
# drives its macro pin beside it. The RTL placed the gates, so they keep their function.
set sram_gates [sram_clock_gates $block]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
        error "clock gate $name is not on the clk_core root"
    }
    set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    if {$inst in $sram_gates} {
        if {[buffered_from [[$inst findITerm SE] getNet]] eq $scan_enable_net} {
            error "clock gate $name of an SRAM has its test enable on scan_en"
        }
        set master ICGx4_ASAP7_75t_SL
    } else {
        if {[buffered_from [[$inst findITerm SE] getNet]] ne $scan_enable_net} {
            error "clock gate $name has its test enable off scan_en"
        }
        set master [expr {$sinks > 32 ? "ICGx8DC_ASAP7_75t_SL" : "ICGx4_ASAP7_75t_SL"}]
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch 1
    puts "clock gate $name: $master for $sinks clock pins"
}

# staging SRAM gates
# The tree builder would balance each SRAM gate as a leaf, so that its SRAM came a gate
# delay after the registers around it. These gates leave clk_core here, and
# cts_finish_c0.tcl hangs them on the register tree. The register gates stay on the root,
# where the tree builder balances their branches against the free registers.
set ::sram_gate_names {}
foreach gate $sram_gates {
    $gate setDoNotTouch 0
    [$gate findITerm CLK] disconnect
    $gate setDoNotTouch 1
    lappend ::sram_gate_names [$gate getName]
}
puts "staging SRAM clock gates taken off clk_core: [llength $::sram_gate_names]"
if {[llength $::sram_gate_names] != 4} {
    error "expected 4 staging SRAM clock gates"
}

# partition clock pins
# They leave clk_core too, and cts_finish_c0.tcl feeds each from the port by a chain of its
# own (partition_clock.tcl).
set ::stage_pin_names [stage_clock_pins_off $block $clock_net]
puts "partition clock pins taken off clk_core: [join $::stage_pin_names {, }]"
