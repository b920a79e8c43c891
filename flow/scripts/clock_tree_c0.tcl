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

# Each SRAM gate is fed from the nearest tree net of the given height, so that its SRAM
# is clocked at the level of the leaf buffers. The gate keeps its place beside the SRAM.
proc hang_sram_gates {block clock_net gates height} {
  set ::clock_heights [dict create]
  clock_net_height $clock_net
  set dbu [$block getDbUnitsPerMicron]
  foreach gate $gates {
    set gate_box [$gate getBBox]
    set best NULL
    set best_distance 0
    dict for {net net_height} $::clock_heights {
      if {$net_height != $height || $net eq $clock_net} {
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
    [$gate findITerm CLK] connect $best
    puts [format "%s on %s, %.1f um from its driver" [$gate getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}
