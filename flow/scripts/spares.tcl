global block db dbu spare_kinds spare_masters group_width pitch reach clearance rows groups buckets bucket_size \
  free_rows open_rows outlines fixed_cells plan grid_groups fill_groups
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group contents
# ASAP7 has no 2:1 multiplexer, so AO22 stands in for one, with an inverter of the group
# on its select.
set spare_kinds {
  tielo  TIELOx1_ASAP7_75t_R
  inv0   INVx1_ASAP7_75t_R
  nand2  NAND2x1_ASAP7_75t_R
  nor2   NOR2x1_ASAP7_75t_R
  aoi21  AOI21x1_ASAP7_75t_R
  oai21  OAI21x1_ASAP7_75t_R
  ao22   AO22x1_ASAP7_75t_R
  buf    BUFx2_ASAP7_75t_R
  inv1   INVx1_ASAP7_75t_R
  tiehi  TIEHIx1_ASAP7_75t_R
}
set group_width 0
foreach {kind master_name} $spare_kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  dict set spare_masters $kind $master
  incr group_width [$master getWidth]
}

set pitch [expr {round($::env(LFE_SPARE_PITCH) * $dbu)}]
set reach [expr {$::env(LFE_SPARE_REACH) * $dbu}]
set clearance [expr {round($::env(LFE_SPARE_CLEARANCE) * $dbu)}]

# keep-outs: macros with their clearance, every placement blockage, and the cells that are
# already fixed (taps and endcaps)
set outlines {}
set fixed_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend outlines [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                           [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend fixed_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# stretches of each row outside the keep-outs
proc stretches {keepouts} {
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set taken {}
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2
      if {$y1 < [$box yMax] && $y2 > [$box yMin] && $x1 < [$box xMax] && $x2 > [$box xMin]} {
        lappend taken [list $x1 $x2]
      }
    }
    set free {}
    set start [$box xMin]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span x1 x2
      if {$x1 > $start} {
        lappend free [list $start $x1]
      }
      set start [expr {max($start, $x2)}]
    }
    if {$start < [$box xMax]} {
      lappend free [list $start [$box xMax]]
    }
    lappend rows [list $row [$box xMin] [$box yMin] [$box yMax] [[$row getSite] getWidth] $free]
  }
  return $rows
}

# Slots avoid the taps and endcaps as well. The rule covers the stretches outside macros,
# their clearance and the placement blockages that are long enough to hold a group: the
# shorter ones, such as the 2 um beside a stage at the top's die edge, hold taps only.
set rows [stretches [concat $outlines $fixed_cells]]
set open_rows [stretches $outlines]

# nearest free slot of a group to a point
proc nearest_slot {x y} {
  set best {}
  set best_distance inf
  foreach entry $::rows {
    lassign $entry row origin y_low y_high site_width free
    set y_center [expr {($y_low + $y_high) / 2.0}]
    if {abs($y_center - $y) >= $best_distance} {
      continue
    }
    foreach span $free {
      lassign $span x1 x2
      set low [expr {$origin + int(ceil(($x1 - $origin) / double($site_width))) * $site_width}]
      set high [expr {$origin + int(floor(($x2 - $::group_width - $origin) / double($site_width))) * $site_width}]
      if {$high < $low} {
        continue
      }
      set wanted [expr {$x - $::group_width / 2.0}]
      set left [expr {$origin + int(round(($wanted - $origin) / double($site_width))) * $site_width}]
      set left [expr {min(max($left, $low), $high)}]
      set distance [expr {hypot($left + $::group_width / 2.0 - $x, $y_center - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row $left $y_low $y_high]
      }
    }
  }
  return [list $best $best_distance]
}

# mark a slot as used
proc take_slot {row left} {
  set index 0
  foreach entry $::rows {
    if {[lindex $entry 0] eq $row} {
      set free {}
      foreach span [lindex $entry 5] {
        lassign $span x1 x2
        set right [expr {$left + $::group_width}]
        if {$right <= $x1 || $left >= $x2} {
          lappend free $span
          continue
        }
        if {$left > $x1} {
          lappend free [list $x1 $left]
        }
        if {$right < $x2} {
          lappend free [list $right $x2]
        }
      }
      lset ::rows $index 5 $free
      return
    }
    incr index
  }
}

# a slot taken for a group
set bucket_size [expr {max(1, int($reach))}]
proc reserve_group {slot} {
  lassign $slot row left y_low y_high
  take_slot $row $left
  lappend ::plan $slot
  set center [list [expr {$left + $::group_width / 2.0}] [expr {($y_low + $y_high) / 2.0}]]
  lappend ::groups $center
  set key [join [lmap value $center {expr {int(floor($value / $::bucket_size))}}] ,]
  dict lappend ::buckets $key $center
}

# whether a group lies within reach of a point
proc reached {x y} {
  set column [expr {int(floor($x / $::bucket_size))}]
  set line [expr {int(floor($y / $::bucket_size))}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}],[expr {$line + $dy}]"
      if {![dict exists $::buckets $key]} {
        continue
      }
      foreach group [dict get $::buckets $key] {
        if {hypot([lindex $group 0] - $x, [lindex $group 1] - $y) <= $::reach} {
          return 1
        }
      }
    }
  }
  return 0
}

# groups of one grid phase: the grid points moved to their nearest free slots, then
# groups where the grid left a point of the rows out of reach
proc plan_groups {phase_x phase_y} {
  global block dbu pitch reach
  set ::rows $::free_rows
  set ::groups {}
  set ::buckets [dict create]
  set ::plan {}
  set core [$block getCoreArea]
  for {set y [expr {[$core yMin] + $phase_y}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $phase_x}]} {$x < [$core xMax]} {incr x $pitch} {
      lassign [nearest_slot $x $y] slot distance
      if {$slot ne {} && $distance <= $pitch / 2.0} {
        reserve_group $slot
      }
    }
  }
  set ::grid_groups [llength $::groups]

  set step [expr {round(0.5 * $dbu)}]
  foreach entry $::open_rows {
    lassign $entry row origin y_low y_high site_width free
    set y [expr {($y_low + $y_high) / 2.0}]
    foreach span $free {
      lassign $span x1 x2
      if {$x2 - $x1 < $::group_width} {
        continue
      }
      for {set x $x1} {$x <= $x2} {incr x $step} {
        if {[reached $x $y]} {
          continue
        }
        # the lowest, leftmost point out of reach: a group above and right of it covers
        # more of what is still open
        set ahead [expr {$reach / 2.0}]
        lassign [nearest_slot [expr {$x + $ahead}] [expr {$y + $ahead}]] slot distance
        if {$slot ne {}} {
          lassign $slot row left slot_low slot_high
          set distance [expr {hypot($left + $::group_width / 2.0 - $x, ($slot_low + $slot_high) / 2.0 - $y)}]
        }
        if {$slot eq {} || $distance > $reach} {
          lassign [nearest_slot $x $y] slot distance
        }
        if {$slot eq {} || $distance > $reach} {
          error [format "spares: no free slot within reach of (%.2f, %.2f)" \
                   [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        reserve_group $slot
      }
    }
  }
  set ::fill_groups [expr {[llength $::groups] - $::grid_groups}]
}

# the grid phase that needs the fewest groups
set free_rows $rows
set best_phase {}
foreach phase_x {0.125 0.375 0.625 0.875} {
  foreach phase_y {0.125 0.375 0.625 0.875} {
    plan_groups [expr {round($phase_x * $pitch)}] [expr {round($phase_y * $pitch)}]
    if {$best_phase eq {} || [llength $groups] < [lindex $best_phase 0]} {
      set best_phase [list [llength $groups] $phase_x $phase_y]
    }
  }
}
lassign $best_phase count phase_x phase_y
plan_groups [expr {round($phase_x * $pitch)}] [expr {round($phase_y * $pitch)}]

# three groups within reach of each named register
set near_groups 0
if {[info exists ::env(LFE_SPARE_NEAR)] && $::env(LFE_SPARE_NEAR) ne ""} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $::env(LFE_SPARE_NEAR) [$inst getName]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "spares: no register matches $::env(LFE_SPARE_NEAR)"
  }

  # Repair and legalization still move the registers, so each gets its three groups within
  # half the reach of where it stands now.
  foreach register $registers {
    set box [$register getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set count 0
    foreach group $groups {
      if {hypot([lindex $group 0] - $x, [lindex $group 1] - $y) <= $reach / 2.0} {
        incr count
      }
    }
    while {$count < 3} {
      lassign [nearest_slot $x $y] slot distance
      if {$slot eq {} || $distance > $reach / 2.0} {
        error "spares: no free slot near [$register getName]"
      }
      reserve_group $slot
      incr count
      incr near_groups
    }
  }
}

# the groups: cells abutted in the row, every input on the group's tie-low net, and the
# tie-high cell on a net of its own, so that a metal fix that takes it changes no cell
set index 0
foreach slot $plan {
  lassign $slot row left y_low y_high
  set prefix [format "spare_g%03d" $index]
  set tie [odb::dbNet_create $block "${prefix}_lo"]
  set tie_high [odb::dbNet_create $block "${prefix}_hi"]
  set x $left
  foreach {kind master_name} $spare_kinds {
    set master [dict get $spare_masters $kind]
    set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y_low
    $inst setPlacementStatus FIRM
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set io [$mterm getIoType]
      if {$io eq "INPUT" || ($kind eq "tielo" && $io eq "OUTPUT")} {
        odb::dbITerm_connect [$inst findITerm [$mterm getName]] $tie
      } elseif {$kind eq "tiehi" && $io eq "OUTPUT"} {
        odb::dbITerm_connect [$inst findITerm [$mterm getName]] $tie_high
      }
    }
    $inst setDoNotTouch 1
    incr x [$master getWidth]
  }
  $tie setDoNotTouch 1
  $tie_high setDoNotTouch 1
  incr index
}
global_connect
set area [expr {[llength $groups] * $group_width * 0.27 / double($dbu)}]
puts [format "spares: %d groups (%d on the grid at phase %.3f %.3f, %d to reach every row, %d near the registers), %.1f um2" \
        [llength $groups] $grid_groups $phase_x $phase_y $fill_groups $near_groups $area]
