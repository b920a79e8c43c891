# Procedures that the C0 clock tree scripts of both levels share.

proc clock_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the gates whose gated clock reaches an SRAM
proc sram_clock_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        lappend gates $inst
        break
      }
    }
  }
  return $gates
}

# A net's height counts the tree levels between it and the registers, 1 at the nets that
# reach registers. Buffers, inverters and register gates pass the height on.
proc clock_net_height {net} {
  if {[dict exists $::clock_heights $net]} {
    return [dict get $::clock_heights $net]
  }
  set height 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match ICG* $name] && [$iterm getMTerm] ne [$master findMTerm CLK]} {
      continue
    }
    if {[string match ICG* $name] || [regexp {^(BUF|INV|CKINV)} $name]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set below [clock_net_height [$output getNet]]
          if {$below > 0} {
            set height [expr {max($height, $below + 1)}]
          }
        }
      }
    } elseif {[$master isSequential]} {
      set height [expr {max($height, 1)}]
    }
  }
  dict set ::clock_heights $net $height
  return $height
}

# the nets that the root reaches through buffers and inverters alone
proc ungated_clock_nets {clock_net} {
  set found [dict create $clock_net 1]
  set queue [list $clock_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        set below [$output getNet]
        if {[$output isOutputSignal] && $below ne "NULL" && ![dict exists $found $below]} {
          dict set found $below 1
          lappend queue $below
        }
      }
    }
  }
  return $found
}

# Each gate is fed from the nearest ungated tree net of the given height, so that its sinks
# are clocked level with the free registers and never behind another gate. The gate keeps
# its place beside its sinks. With a buffer master given, a buffer of its own halfway
# between the net's driver and the gate drives the wire to the gate, so that a long wire
# does not slow the tree net and the other registers on it.
proc nearest_clock_net {x y height ungated clock_net} {
  set best NULL
  set best_distance 0
  dict for {net net_height} $::clock_heights {
    if {$net_height != $height || $net eq $clock_net || ![dict exists $ungated $net]} {
      continue
    }
    set driver [clock_driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# A gate further than reach (um) from the nearest net of its height joins the other far
# gates behind one buffer at their middle, fed from the nearest net a level higher. A tree
# with a single net at the gates' height otherwise hangs every SRAM gate on it, and the
# far gates' clock pins miss the transition limit on its long wires.
proc hang_gates {block clock_net gates height {buffer_master ""} {reach 0} {far_master ""}} {
  set ::clock_heights [dict create]
  clock_net_height $clock_net
  set ungated [ungated_clock_nets $clock_net]
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  if {$reach > 0} {
    set near {}
    foreach gate $gates {
      set box [$gate getBBox]
      lassign [nearest_clock_net [$box xMin] [$box yMin] $height $ungated $clock_net] best best_distance
      if {$best ne "NULL" && $best_distance > $reach * $dbu} {
        lappend far $gate
      } else {
        lappend near $gate
      }
    }
    set gates $near
  }
  if {[llength $far] > 0} {
    set x 0
    set y 0
    foreach gate $far {
      set box [$gate getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    set x [expr {$x / [llength $far]}]
    set y [expr {$y / [llength $far]}]
    lassign [nearest_clock_net $x $y [expr {$height + 1}] $ungated $clock_net] above distance
    if {$above eq "NULL"} {
      error "no clock net of height [expr {$height + 1}] for the far SRAM gates"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $far_master] far_gates_clock_buffer]
    set feed [odb::dbNet_create $block far_gates_clock]
    $feed setSigType CLOCK
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $feed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    foreach gate $far {
      $gate setDoNotTouch 0
      [$gate findITerm CLK] connect $feed
      $gate setDoNotTouch 1
    }
    puts [format "%d far gates behind a buffer at (%.1f, %.1f) on %s, %.1f um from its driver" [llength $far] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$above getName] [expr {$distance / double($dbu)}]]
  }
  foreach gate $gates {
    set gate_box [$gate getBBox]
    set best NULL
    set best_distance 0
    dict for {net net_height} $::clock_heights {
      if {$net_height != $height || $net eq $clock_net || ![dict exists $ungated $net]} {
        continue
      }
      set driver [clock_driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set driver_box [[$driver getInst] getBBox]
      set distance [expr {abs([$driver_box xMin] - [$gate_box xMin]) + abs([$driver_box yMin] - [$gate_box yMin])}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "no clock net of height $height for [$gate getName]"
    }
    set feed $best
    if {$buffer_master ne ""} {
      set name [$gate getName]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "${name}_clock_buffer"]
      set feed [odb::dbNet_create $block "${name}_clock"]
      $feed setSigType CLOCK
      [$buffer findITerm A] connect $best
      [$buffer findITerm Y] connect $feed
      set driver_box [[[clock_driver_of $best] getInst] getBBox]
      $buffer setLocation [expr {([$driver_box xMin] + [$gate_box xMin]) / 2}] [expr {([$driver_box yMin] + [$gate_box yMin]) / 2}]
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
    }
    $gate setDoNotTouch 0
    [$gate findITerm CLK] connect $feed
    $gate setDoNotTouch 1
    puts [format "%s on %s, %.1f um from its driver%s" [$gate getName] [$best getName] \
      [expr {$best_distance / double($dbu)}] [expr {$buffer_master ne "" ? " through a buffer" : ""}]]
  }
}

# A register gate with many sinks is split into copies of the same function, each beside
# its own share of the sinks, so that the tree below each copy stays shallow. The sinks are
# halved along the longer side of their box until each share holds at most the given count.
proc split_register_gate {block gate most} {
  set clock_out [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$clock_out getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set shares [list $sinks]
  while {[tcl::mathfunc::max {*}[lmap share $shares {llength $share}]] > $most} {
    set next {}
    foreach share $shares {
      if {[llength $share] <= $most} {
        lappend next $share
        continue
      }
      set xs [lmap iterm $share {[[$iterm getInst] getBBox] xMin}]
      set ys [lmap iterm $share {[[$iterm getInst] getBBox] yMin}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? "xMin" : "yMin"}]
      set keyed [lsort -integer -index 0 [lmap iterm $share {list [[[$iterm getInst] getBBox] $axis] $iterm}]]
      set half [expr {[llength $keyed] / 2}]
      lappend next [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}] \
                   [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
    }
    set shares $next
  }

  set name [$gate getName]
  set index 0
  foreach share $shares {
    set xs [lmap iterm $share {[[$iterm getInst] getBBox] xMin}]
    set ys [lmap iterm $share {[[$iterm getInst] getBBox] yMin}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "${name}_copy$index"]
      set copy_out [odb::dbNet_create $block "[$clock_out getName]_copy$index"]
      $copy_out setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_out
      foreach iterm $share {
        $iterm disconnect
        $iterm connect $copy_out
      }
    }
    $copy setDoNotTouch 0
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    $copy setDoNotTouch 1
    puts "clock gate [$copy getName]: [llength $share] clock pins"
    incr index
  }
}

# the net of a port behind the buffers and hold buffers that the flow put on it, else the
# net itself
proc buffered_from {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [clock_driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# late arrival at an instance pin, in ps, after the last update of the parasitics
proc late_arrival_ps {inst_name pin_name} {
  set pin [get_pins -quiet "$inst_name/$pin_name"]
  if {$pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e6} {
    return ""
  }
  return $arrival
}
