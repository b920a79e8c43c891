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
# Banks stand 0.096 um apart, because the M4 obstruction of one bank ends 0.048 um below the
# first pin of the next, which the router cannot meet. The gap is less than a row, so no
# cell fits into it.
set banks [macros_of $block fakeram7_128x64]
if {[llength $banks] != 6} {
  error "expected 6 buffet banks, found [llength $banks]"
}
set y $core_bottom
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $core_left $y] -orientation MY -exact
  set y [expr {$y + [[$bank getMaster] getHeight] / double($dbu) + 0.096}]
}

# weight store at the north-east corner
set weights [macros_of $block fakeram_256x128]
if {[llength $weights] != 1} {
  error "expected 1 weight store, found [llength $weights]"
}
set weight [lindex $weights 0]
set weight_width [expr {[[$weight getMaster] getWidth] / double($dbu)}]
set weight_height [expr {[[$weight getMaster] getHeight] / double($dbu)}]
# The SRAM pins lie 0.060 + 0.048 k above the macro origin and M4 tracks at 0.012 + 0.048 k, so
# the origin is pulled down onto a multiple of 0.048 to put every pin on a track. The core top
# (141.75) is not one, and the store ends 6 nm below it.
set weight_y [expr {floor(($core_top - $weight_height) / 0.048 + 1e-6) * 0.048}]
place_macro -macro_name [$weight getName] \
  -location [list [expr {$core_right - $weight_width}] $weight_y] \
  -orientation R0 -exact

foreach inst [concat $banks $weights] {
  $inst setPlacementStatus LOCKED
}
