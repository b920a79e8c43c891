set block [ord::get_db_block]

# Clock wires are routed on M4 and M5, so they are estimated as M5 (19 ohm/um) and not at
# the platform's 51 ohm/um for clock wires.
set_wire_rc -clock -layer M5

# clock gates
# The gates came from synthesis as ICGx1, which needs a buffer stage behind it and set the
# depth of the whole tree. The strongest gate of the same function took 19 ps off the mean
# insertion at SS.
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    $inst swapMaster $strong_gate
    $inst setDoNotTouch 1
  }
}

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well away from
# the registers. Their pins are taken off clk_core here and hung on the register tree
# afterwards by cts_finish.tcl.
set clock_net [[$block findBTerm clk_core] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
puts "sram clock pins taken off clk_core: [llength $::sram_clock_pins]"
if {[llength $::sram_clock_pins] != 7} {
  error "expected 7 SRAM clock pins on clk_core"
}
