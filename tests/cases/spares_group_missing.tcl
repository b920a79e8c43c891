# the spare group nearest the middle of the partition's logic column is taken away
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set best {}
set best_distance inf
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_tielo$} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {hypot([$box xMin] - 43.0 * $dbu, [$box yMin] - 70.0 * $dbu)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best $group
  }
}
foreach inst [$block getInsts] {
  if {[string match "${best}_*" [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
puts "damage: $best removed"
