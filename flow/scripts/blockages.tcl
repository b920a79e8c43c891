set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each SRAM's pin edge gets a 10 um channel that global placement keeps clear: 138 pins
# over 21.6 um need about 6.6 um of M5 tracks besides the straps. The blockage is soft,
# so that repair and hold buffers can still be legalized into it.
set channel [expr {round(10.0 * $dbu)}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set pin_left [$box xMax]
  set pin_right [$box xMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_left [expr {min($pin_left, [$pin_box xMin])}]
    set pin_right [expr {max($pin_right, [$pin_box xMax])}]
  }
  if {$pin_right - [$box xMin] < [$box xMax] - $pin_left} {
    set x1 [expr {[$box xMin] - $channel}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $channel}]
  }
  set keepout [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $keepout setSoft
}
