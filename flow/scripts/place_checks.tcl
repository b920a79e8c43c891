set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Constraints reach every endpoint. The report lists what it finds, while bracketed lines
# are library notes that the first timing update can print into it.
set report [file join $::env(REPORTS_DIR) unconstrained.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set stream [open $report]
foreach line [split [read $stream] \n] {
  if {[string trim $line] ne "" && ![string match {\[*} $line]} {
    lappend faults "timing checks are incomplete, see $report"
    break
  }
}
close $stream

# legal placement
if {[catch {check_placement -verbose} placement_faults]} {
  lappend faults "illegal placement: $placement_faults"
} elseif {$placement_faults > 0} {
  lappend faults "$placement_faults placement faults"
}

# SRAM placement
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name is [$inst getOrient], only R0 and MY are allowed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supply connections
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend faults "$floating supply pins are unconnected"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    lappend faults "$supply grid: $message"
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "placement check: $fault"
  }
  error "placement checks failed"
}
puts "placement checks passed"
