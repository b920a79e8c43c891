set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# tree nets by height
# A net's height counts the tree levels between it and the registers, 1 at the leaves.
# The ungated tree is walked from the root, so the SRAMs are never put behind a gate.
set ::clock_heights [dict create]
proc height_of {net} {
  if {[dict exists $::clock_heights $net]} {
    return [dict get $::clock_heights $net]
  }
  set height 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential]} {
      set height [expr {max($height, 1)}]
    } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set below [height_of [$output getNet]]
          if {$below > 0} {
            set height [expr {max($height, $below + 1)}]
          }
        }
      }
    }
  }
  dict set ::clock_heights $net $height
  return $height
}
height_of $clock_net

# SRAM clocks
# Each SRAM gets a buffer of its own, halfway to the driver of the nearest tree net of
# height 2, so that it is clocked at the level of the leaf buffers and within the
# registers' insertion window. The buffer keeps its clock pin (25 fF) and the wire to it
# off the tree net, whose other loads it would slow.
set sram_height 2
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set count 0
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set best NULL
  set best_distance 0
  dict for {net height} $::clock_heights {
    if {$height != $sram_height || $net eq $clock_net} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - [$pin_box xMin]) + abs([$driver_box yMin] - [$pin_box yMin])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no clock net of height $sram_height for $inst_name"
  }

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$count"]
  set sram_net [odb::dbNet_create $block "sram_clock_$count"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  set driver_box [[[driver_of $best] getInst] getBBox]
  $buffer setLocation [expr {([$driver_box xMin] + [$pin_box xMin]) / 2}] [expr {([$driver_box yMin] + [$pin_box yMin]) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s through %s, %.1f um from the tree" $inst_name $pin_name [$best getName] \
    [$buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr count
}
global_connect

# constraints after the tree
# Port budgets count from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
source $::env(LFE_STAGE_SDC)
set_propagated_clock [all_clocks]

# The scan enable is left free here, so that repair sees the shift paths into SI as well as
# the functional ones. Sign-off times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]

detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
