set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
if {![file exists $::env(DEF)]} {
  puts "FAIL spares $::env(LEVEL): no layout $::env(DEF)"
  exit 1
}
read_def $::env(DEF)
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set clearance [expr {$::env(SPARE_CLEARANCE) * $dbu}]
set faults {}

proc fault {text} {
  lappend ::faults $text
}

# kinds of a group, in the order that they stand in the row
set kinds {
  tielo TIELOx1_ASAP7_75t_R
  inv0  INVx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  inv1  INVx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
}

# groups by name
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^(spare_g[0-9]+)_([a-z0-9]+)$} $name -> group kind]} {
    fault "$name is not named spare_gNNN_KIND"
    continue
  }
  dict set groups $group $kind $inst
}

# contents, placement and ties of each group
set centers {}
set area 0.0
dict for {group members} $groups {
  if {[lsort [dict keys $members]] ne [lsort [dict keys $kinds]]} {
    fault "$group holds [lsort [dict keys $members]]"
    continue
  }
  set tie [[[dict get $members tielo] findITerm L] getNet]
  if {$tie eq "NULL"} {
    fault "$group: the tie-low cell drives no net"
  }
  set x_low inf
  set x_high -inf
  set y_low inf
  set y_high -inf
  dict for {kind inst} $members {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getName] ne [dict get $kinds $kind]} {
      fault "$name is [$master getName], not [dict get $kinds $kind]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fault "$name is [$inst getPlacementStatus], not fixed"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          fault "$name/$pin floats"
        } elseif {$net ne $tie} {
          fault "$name/$pin is on [$net getName], not on the group's tie-low net"
        }
      } elseif {$kind eq "tielo"} {
        continue
      } elseif {$kind eq "tiehi"} {
        if {$net eq "NULL" || [$net getName] ne "${group}_hi"} {
          fault "$name/$pin is not on the group's tie-high net ${group}_hi"
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fault "$name/$pin drives [$net getName]"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fault "$name/$pin drives [$net getName]"
      }
    }
    set box [$inst getBBox]
    set x_low [expr {min($x_low, [$box xMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set y_high [expr {max($y_high, [$box yMax])}]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  if {$tie ne "NULL"} {
    foreach iterm [$tie getITerms] {
      if {![string match "${group}_*" [[$iterm getInst] getName]]} {
        fault "[[$iterm getInst] getName] is on $group's tie net"
      }
    }
  }
  lappend centers [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]]
}
puts [format "spares %s: %d groups of %d cells, %.1f um2" $::env(LEVEL) [dict size $groups] \
        [expr {[llength $kinds] / 2}] $area]
if {[dict size $groups] == 0} {
  fault "no spare group"
}

# keep-outs of the rule: macros with their clearance, and placement blockages
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                           [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the nearest group to a point
proc nearest {x y} {
  set best inf
  foreach center $::centers {
    set best [expr {min($best, hypot([lindex $center 0] - $x, [lindex $center 1] - $y))}]
  }
  return $best
}

# every point of the rows outside the keep-outs, on a 0.5 um step, in stretches that can
# hold a group
set group_width 0
foreach {kind master_name} $kinds {
  incr group_width [[[ord::get_db] findMaster $master_name] getWidth]
}
set step [expr {round(0.5 * $dbu)}]
set points 0
set worst 0.0
set worst_point {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set taken {}
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {$y1 < [$box yMax] && $y2 > [$box yMin] && $x1 < [$box xMax] && $x2 > [$box xMin]} {
      lappend taken [list $x1 $x2]
    }
  }
  set start [$box xMin]
  set spans {}
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span x1 x2
    if {$x1 > $start} {
      lappend spans [list $start $x1]
    }
    set start [expr {max($start, $x2)}]
  }
  if {$start < [$box xMax]} {
    lappend spans [list $start [$box xMax]]
  }
  foreach span $spans {
    lassign $span x1 x2
    if {$x2 - $x1 < $group_width} {
      continue
    }
    for {set x $x1} {$x <= $x2} {incr x $step} {
      incr points
      set distance [nearest $x $y]
      if {$distance > $worst} {
        set worst $distance
        set worst_point [list $x $y]
      }
    }
  }
}
puts [format "spares %s: %d points of the rows, farthest %.2f um from a group (rule %.1f um)" \
        $::env(LEVEL) $points [expr {$worst / $dbu}] $::env(SPARE_REACH)]
if {$points == 0} {
  fault "no point of the rows was measured"
} elseif {$worst > $reach} {
  fault [format "(%.2f, %.2f) is %.2f um from the nearest group" [expr {[lindex $worst_point 0] / double($dbu)}] \
           [expr {[lindex $worst_point 1] / double($dbu)}] [expr {$worst / $dbu}]]
}

# groups near the named registers
if {[info exists ::env(SPARE_NEAR)] && $::env(SPARE_NEAR) ne ""} {
  set registers 0
  set fewest inf
  foreach inst [$block getInsts] {
    if {![string match $::env(SPARE_NEAR) [$inst getName]]} {
      continue
    }
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set count 0
    foreach center $centers {
      if {hypot([lindex $center 0] - $x, [lindex $center 1] - $y) <= $reach} {
        incr count
      }
    }
    set fewest [expr {min($fewest, $count)}]
    if {$count < $::env(SPARE_NEAR_GROUPS)} {
      fault "[$inst getName] has $count groups within reach"
    }
  }
  if {$registers == 0} {
    fault "no register matches $::env(SPARE_NEAR)"
  } else {
    puts "spares $::env(LEVEL): $registers registers of $::env(SPARE_NEAR), each with at least $fewest groups within reach"
  }
}

if {[llength $faults] > 0} {
  foreach text $faults {
    puts "fault: $text"
  }
  puts "FAIL spares $::env(LEVEL): [llength $faults] faults"
  exit 1
}
puts "PASS spares $::env(LEVEL)"
