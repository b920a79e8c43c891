set block [ord::get_db_block]
set core [$block getCoreArea]

# edge rows
# The rails of the north and south rows lie on the die edge, where pdngen can place no via
# (PDN-0195), so those rows are fed only along their 18 nm rails. They are filled with decap
# and filler before placement, so that no cell that draws current sits on those rails.
set decaps [lmap name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  [ord::get_db] findMaster ${name}_ASAP7_75t_R
}]
set count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSpacing]
  if {[$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} {
    continue
  }

  set taken [list [list [$box xMax] [$box xMax]]]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] && [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]} {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }

  set x [$box xMin]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span left right
    foreach master $decaps {
      while {$x + [$master getWidth] <= $left} {
        set inst [odb::dbInst_create $block $master edge_decap_[incr count]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        set x [expr {$x + [$master getWidth]}]
      }
    }
    set x [expr {max($x, [$box xMin] + ($right - [$box xMin] + $site - 1) / $site * $site)}]
  }
}

# grid
# The grid itself is A0's.
source [file join [file dirname [info script]] pdn.tcl]
