# stage 1 moves 5 um down, which widens its channel to stage 0 to 15 um
set stage [[ord::get_db_block] findInst u_stage1]
lassign [$stage getLocation] x y
$stage setPlacementStatus PLACED
$stage setLocation $x [expr {$y - 5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
