set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def placed.def
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set faults {}

proc fault {text} {
  lappend ::faults $text
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# flow settings
set settings [dict create]
set stream [open $::env(CONFIG)]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M5 IO_PLACER_H M4 IO_PLACER_V M5} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
    fault "setting $name is not $expected"
  }
}

# routing layers
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
        fault "supply net [$net getName] has a wire on [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M5"} {
          fault "supply pin [$bterm getName] on $layer"
        }
      } elseif {$layer ne "M5"} {
        fault "port [$bterm getName] on $layer, not M5"
      }
    }
  }
}

# utilization
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < 50.0 || $utilization > 54.0} {
  fault [format "utilization %.1f%% is outside 50 to 54%%" $utilization]
}

# macro placement and orientation
set banks {}
set weights {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fault "$name is $orient, only R0 and MY are allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is not fixed"
  }
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 {
      lappend banks $inst
      if {$orient ne "MY" || [$box xMin] != [$core xMin]} {
        fault "buffet bank $name is not MY on the west core edge"
      }
    }
    fakeram_256x128 {
      lappend weights $inst
      if {$orient ne "R0" || [$box xMax] != [$core xMax] || [$core yMax] - [$box yMax] >= 0.048 * $dbu} {
        fault "weight store $name is not R0 at the north-east corner"
      }
    }
    default {
      fault "unexpected macro $name"
    }
  }
}
if {[llength $banks] != 6 || [llength $weights] != 1} {
  fault "found [llength $banks] buffet banks and [llength $weights] weight stores"
}
set column_bottom [$core yMax]
foreach bank $banks {
  set column_bottom [expr {min($column_bottom, [[$bank getBBox] yMin])}]
}
if {$column_bottom != [$core yMin]} {
  fault "the buffet column does not start at the south core edge"
}

# pin channels
set channels {}
foreach inst [concat $banks $weights] {
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] eq "MY"}]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] || [$area yMin] > [$box yMin] || [$area yMax] < [$box yMax]} {
      continue
    }
    if {$pins_east && [$area xMin] == [$box xMax] && [microns [$area getDX]] >= 9.5} {
      set found 1
      lappend channels [list [$inst getName] $area]
    }
    if {!$pins_east && [$area xMax] == [$box xMin] && [microns [$area getDX]] >= 9.5} {
      set found 1
      lappend channels [list [$inst getName] $area]
    }
  }
  if {!$found} {
    fault "[$inst getName] has no pin channel of 10 um"
  }
}
foreach first $channels {
  lassign $first first_name first_area
  foreach second $channels {
    lassign $second second_name second_area
    if {$first_name ne $second_name && [$first_area xMin] < [$second_area xMax] && [$second_area xMin] < [$first_area xMax] \
        && [$first_area yMin] < [$second_area yMax] && [$second_area yMin] < [$first_area yMax]} {
      fault "$first_name and $second_name face one channel"
    }
  }
  set filled 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set x1 [expr {max([$box xMin], [$first_area xMin])}]
    set x2 [expr {min([$box xMax], [$first_area xMax])}]
    set y1 [expr {max([$box yMin], [$first_area yMin])}]
    set y2 [expr {min([$box yMax], [$first_area yMax])}]
    if {$x2 > $x1 && $y2 > $y1} {
      set filled [expr {$filled + ($x2 - $x1) * double($y2 - $y1)}]
    }
  }
  set share [expr {100.0 * $filled / ([$first_area getDX] * double([$first_area getDY]))}]
  if {$share > 15.0} {
    fault [format "the pin channel of %s is %.0f%% filled" $first_name $share]
  }
}

# pin sides
proc pin_centre {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    fault "port $name is missing or not placed"
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set place [pin_centre $name]
  if {$place eq {}} {
    continue
  }
  lassign $place x y
  if {[regexp {^up_} $name]} {
    set ok [expr {$y > $height - 0.5 && $x < 0.3 * $width}]
  } elseif {[regexp {^dn_} $name]} {
    set ok [expr {$y < 0.5 && $x > 0.7 * $width}]
    set partner [pin_centre [regsub {^dn_} $name up_]]
    if {$ok && $partner ne {} && abs($x + [lindex $partner 0] - $width) > 0.05} {
      fault "port $name is not mirrored to its up-link partner"
    }
  } else {
    set ok [expr {$y < 0.5 && $x < 0.6 * $width}]
  }
  if {!$ok} {
    fault [format "port %s at (%.1f, %.1f) is on the wrong side" $name $x $y]
  }
}

# scan chains
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# loads through buffers, delay cells and inverters
proc loads_of {net} {
  set pins {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      } else {
        lappend pins [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return [list $pins $ports]
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    fault "register [$inst getName] is a $master, not a scan flop"
  }
  if {[string match SDFH* $master]} {
    dict set scan_flops $inst 0
  }
}
set enabled [dict create]
foreach load [lindex [loads_of [[$block findBTerm scan_en] getNet]] 0] {
  lassign $load inst pin
  if {$pin eq "SE"} {
    dict set enabled $inst 1
  }
}
dict for {inst chain} $scan_flops {
  if {![dict exists $enabled $inst]} {
    fault "scan enable of [$inst getName] is not on scan_en"
  }
}

set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last NULL
  while {1} {
    lassign [loads_of $net] pins ports
    set next {}
    foreach load $pins {
      if {[lindex $load 1] eq "SI"} {
        lappend next [lindex $load 0]
      }
    }
    if {[llength $next] == 0} {
      if {"scan_out\[$chain\]" ni $ports} {
        fault "chain $chain stops after $length flops without reaching scan_out\[$chain\]"
      }
      break
    }
    if {[llength $next] > 1} {
      fault "chain $chain forks after $length flops"
      break
    }
    set flop [lindex $next 0]
    if {![dict exists $scan_flops $flop] || [dict get $scan_flops $flop] != 0} {
      fault "chain $chain meets [$flop getName] twice or off the scan flops"
      break
    }
    dict set scan_flops $flop [expr {$chain + 1}]
    incr length
    set last $flop
    set net [output_net $flop]
  }
  if {$last ne "NULL" && [string match -nocase *sync* [$last getName]]} {
    fault "chain $chain ends on the synchronizer [$last getName]"
  }
  lappend lengths $length
}
puts "scan chains: $lengths"
set unchained {}
dict for {inst chain} $scan_flops {
  if {$chain == 0} {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained] > 0} {
  fault "[llength $unchained] scan flops are in no chain, such as [lindex $unchained 0]"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fault "chains are unbalanced: $lengths"
}

if {[llength $faults] > 0} {
  foreach text $faults {
    puts "floorplan check: $text"
  }
  puts "floorplan check: [llength $faults] faults"
  exit 1
}
puts "floorplan check passed"
