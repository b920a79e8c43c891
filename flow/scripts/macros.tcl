set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# buffet column on the west edge
set banks [macros_of $block fakeram7_128x64]
if {[llength $banks] != 6} {
  error "expected 6 buffet banks, found [llength $banks]"
}
set y $core_bottom
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $core_left $y] -orientation MY -exact
  set y [expr {$y + [[$bank getMaster] getHeight] / double($dbu)}]
}

# weight store at the north-east corner
set weights [macros_of $block fakeram_256x128]
if {[llength $weights] != 1} {
  error "expected 1 weight store, found [llength $weights]"
}
set weight [lindex $weights 0]
set weight_width [expr {[[$weight getMaster] getWidth] / double($dbu)}]
set weight_height [expr {[[$weight getMaster] getHeight] / double($dbu)}]
place_macro -macro_name [$weight getName] \
  -location [list [expr {$core_right - $weight_width}] [expr {$core_top - $weight_height}]] \
  -orientation R0 -exact

foreach inst [concat $banks $weights] {
  $inst setPlacementStatus LOCKED
}
