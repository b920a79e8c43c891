set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# Every gate hangs off the root clock, so that the tree builder sees one level of gating.
# Register gates open in shift mode, so that an idle group still shifts. An SRAM gate
# stays on its access enable in shift, and its test enable is tied low. Gates are kept
# from resizing and removal because the RTL placed them by hand.
set register_gates 0
set sram_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[[$inst findITerm CLK] getNet] ne $clock_net} {
    error "clock gate $name is not on the clk_core root"
  }
  set enable_net [[$inst findITerm ENA] getNet]
  if {$enable_net eq "NULL" || [llength [$enable_net getITerms]] < 2} {
    error "clock gate $name has no enable logic"
  }
  set macros 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        incr macros
      }
    }
  }
  if {$macros > 0} {
    if {$sinks != 1} {
      error "clock gate $name drives an SRAM and [expr {$sinks - 1}] other clock pins"
    }
    set test_net [[$inst findITerm SE] getNet]
    if {$test_net eq $scan_enable_net} {
      error "clock gate $name of an SRAM has its test enable on scan_en"
    }
    incr sram_gates
  } else {
    if {[[$inst findITerm SE] getNet] ne $scan_enable_net} {
      error "clock gate $name has its test enable off scan_en"
    }
    incr register_gates
  }
  puts "clock gate $name drives $sinks clock pins"
  $inst setDoNotTouch 1
}
puts "clock gates: $register_gates of registers, $sram_gates of SRAMs"
