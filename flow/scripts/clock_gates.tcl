set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# Every gate must open in shift mode and hang off the root clock, so that an idle stage
# still shifts and the tree builder sees one level of gating. Gates are kept from resizing
# and removal because synthesis placed them by hand.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[[$inst findITerm CLK] getNet] ne $clock_net} {
    error "clock gate $name is not on the clk_core root"
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable_net} {
    error "clock gate $name has its test enable off scan_en"
  }
  set enable_net [[$inst findITerm ENA] getNet]
  if {$enable_net eq "NULL" || [llength [$enable_net getITerms]] < 2} {
    error "clock gate $name has no enable logic"
  }
  set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  puts "clock gate $name drives $sinks clock pins"
  $inst setDoNotTouch 1
  incr gates
}
puts "clock gates: $gates"
