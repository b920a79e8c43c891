source [file join [file dirname [info script]] clock_tree_c0.tcl]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]

# Clock wires are routed on M4 and M5, so they are estimated as M5 (19 ohm/um) and not at
# the platform's 51 ohm/um for clock wires.
set_wire_rc -clock -layer M5

# clock gates
# Synthesis gives ICGx1, whose weak output sets the depth of the tree below it. A gate of
# a large group gets the strongest gate, and an SRAM gate one that drives its macro pin
# and a short wire at leaf slew.
set sram_gates [sram_clock_gates $block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  if {$inst in $sram_gates} {
    set master ICGx4_ASAP7_75t_SL
  } elseif {$sinks > 32} {
    set master ICGx8DC_ASAP7_75t_SL
  } else {
    set master ICGx4_ASAP7_75t_SL
  }
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch 1
  puts "clock gate [$inst getName]: $master for $sinks clock pins"
}

# The lane array's gate and the result set's gate each clock hundreds of registers spread
# over the array. One gate for all of them needed three buffer levels below it, which set
# the depth of the whole tree, so each is split into copies of the same function, halved
# until each clocks at most 256 registers (eight of 129 for the lanes, two of 256 for the
# result set), each placed amid its registers.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gates
      && [llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1 > 256} {
    split_register_gate $block $inst 256
  }
}

# SRAM gates
# The tree builder would balance each SRAM gate as a sink at the leaves, so that its
# macro came a gate delay after the registers. The gates leave clk_core here and
# cts_finish_c0.tcl hangs them on the register tree.
set ::sram_gate_names {}
foreach gate $sram_gates {
  $gate setDoNotTouch 0
  [$gate findITerm CLK] disconnect
  $gate setDoNotTouch 1
  lappend ::sram_gate_names [$gate getName]
}
puts "SRAM clock gates taken off clk_core: [llength $::sram_gate_names]"
if {[llength $::sram_gate_names] != 7} {
  error "expected 7 SRAM clock gates"
}

detailed_placement
