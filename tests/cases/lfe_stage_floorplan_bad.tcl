# the weight store turned to MX, one up-link pin on the east edge, and chain 2 cut after scan_in
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}
set east [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
place_pin -pin_name up_valid -layer M4 -location [list $east 30.0] -force_to_die_boundary
foreach iterm [[[$block findBTerm {scan_in[2]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}
