foreach lef $::env(LEFS) {
  read_lef $lef
}
if {![file exists $::env(DEF)]} {
  puts "FAIL utilization: no layout $::env(DEF)"
  exit 1
}
read_def $::env(DEF)

# recorded bad input of the negative test
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "FAIL utilization: the layout has no core rows"
  exit 1
}

# area by kind, fill and decap cells apart
set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict set areas fill [expr {[dict get $areas fill] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
  }
}
if {[dict get $areas cells] == 0.0} {
  puts "FAIL utilization: the layout has no standard cells"
  exit 1
}

set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "core %.1f um2: cells %.1f, taps %.1f, macros %.1f um2 (fill and decap %.1f um2 not counted)" \
  $core_area [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] [dict get $areas fill]]

# A grade in A0's outline reports its figure without a target (UTILIZATION_TARGET=none).
# The top's core is an L around the partitions, so its figure counts cells and taps
# over the area of its rows.
if {[info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) eq "none"} {
  set partitions [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] lfe_stage]
  if {[llength $partitions]} {
    set row_area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
    }
    set utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps]) / $row_area}]
    puts [format "REPORT utilization %s: %.1f%% of %.1f um2 of rows (no target)" [$block getName] $utilization $row_area]
  } else {
    puts [format "REPORT utilization %s: %.1f%% (no target)" [$block getName] $utilization]
  }
  exit 0
}
set low 50.0
set high 54.0
set verdict [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}]
puts [format "%s utilization %s: %.1f%% (target 52%%, accepted %.0f to %.0f%%)" $verdict [$block getName] $utilization $low $high]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
