# The platform prices clock wires at about 51 ohm/um, far above M5's 19, which would make
# the tree deeper than the insertion target needs.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] partition_clock.tcl]

# staging SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the
# registers around them. Their pins leave clk_core here, and cts_finish.tcl hangs them on
# the register tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
}
puts "staging SRAM clock pins taken off clk_core: [llength $::sram_clock_pins]"
if {[llength $::sram_clock_pins] != 4} {
    error "expected 4 staging SRAM clock pins on clk_core"
}

# partition clock pins
# They leave clk_core too, and cts_finish.tcl feeds each from the port by a chain of its
# own (partition_clock.tcl).
set ::stage_pin_names [stage_clock_pins_off $block $clock_net]
puts "partition clock pins taken off clk_core: [join $::stage_pin_names {, }]"
