set layout $::env(LAYOUT)
set corner $::env(CORNER)
if {![file exists $layout]} {
  puts "FAIL clock tree at $corner: no layout $layout"
  exit 1
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $layout
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

set level [[ord::get_db_block] getName]
set ::env(LFE_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# extracted parasitics where the flow wrote them, else estimates from the placement
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "parasitics from $::env(SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from the placement"
}

# recorded bad input of the negative test
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

# windows of the tree targets at SS, in ps, measured from the level's own clock port
set windows {
  lfe_stage {clk_core {120 180}}
  lfe_top {clk_core {230 320}}
}

# Partition registers count at the top through the Liberty view's internal latency, so
# that both levels' sinks are held to one window.
set faults 0
set judged 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -include_internal_latency -digits 1
  report_clock_skew -setup -clocks $clock -digits 1
  report_clock_skew -hold -clocks $clock -digits 1
  set text [sta::redirect_string_end]
  puts $text

  set rise [string range $text [string first "rise -> rise" $text] end]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $rise -> minimum maximum]
      || ![regexp -line {^\s*(-?[0-9.]+)\s+setup skew$} $text -> setup_skew]
      || ![regexp -line {^\s*(-?[0-9.]+)\s+hold skew$} $text -> hold_skew]} {
    puts "FAIL clock tree $level $name at $corner: the latency or skew report cannot be read"
    incr faults
    continue
  }
  set figures [format "insertion %.1f to %.1f ps, spread %.1f ps, setup skew %.1f ps, hold skew %.1f ps" \
    $minimum $maximum [expr {$maximum - $minimum}] $setup_skew $hold_skew]

  if {$corner ne "SS" || ![dict exists $windows $level $name]} {
    puts "REPORT clock tree $level $name at $corner: $figures (no target)"
    continue
  }
  lassign [dict get $windows $level $name] low high
  incr judged
  if {$minimum >= $low && $maximum <= $high} {
    puts "PASS clock tree $level $name at $corner: $figures (window $low to $high ps)"
  } else {
    puts "FAIL clock tree $level $name at $corner: $figures (window $low to $high ps)"
    incr faults
  }
}

# SRAM clock pins, held to their level's window where asked (SRAM_CLOCK_PINS=1), because
# a clock gate in front of each SRAM puts the pins on nets of their own
if {$corner eq "SS" && [info exists ::env(SRAM_CLOCK_PINS)] && $::env(SRAM_CLOCK_PINS)} {
  lassign [dict get $windows $level clk_core] low high
  set arrivals {}
  set pins 0
  foreach inst [get_cells -filter "ref_name =~ fakeram*" *] {
    set pin [get_pins [get_full_name $inst]/clk]
    incr pins
    sta::redirect_string_begin
    report_arrival -digits 2 $pin
    set text [sta::redirect_string_end]
    set head "(clk_core ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      puts "FAIL clock tree $level SRAM clock pins at $corner: no arrival at [get_full_name $pin]"
      incr faults
      continue
    }
    lappend arrivals $early $late
  }
  incr judged
  if {$pins == 0 || [llength $arrivals] != 2 * $pins} {
    puts "FAIL clock tree $level SRAM clock pins at $corner: [expr {[llength $arrivals] / 2}] of $pins pins timed"
    incr faults
  } else {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set verdict [expr {$earliest >= $low && $latest <= $high ? "PASS" : "FAIL"}]
    puts [format "%s clock tree %s SRAM clock pins at %s: %d pins, %.1f to %.1f ps (window %s to %s ps)" \
      $verdict $level $corner $pins $earliest $latest $low $high]
    if {$verdict eq "FAIL"} {
      incr faults
    }
  }
}

# partition clock pins at the top, where a grade gives them a window (STAGE_PIN_WINDOW)
if {$level eq "lfe_top" && $corner eq "SS" && [info exists ::env(STAGE_PIN_WINDOW)]} {
  lassign $::env(STAGE_PIN_WINDOW) low high
  set arrivals {}
  foreach inst [get_cells -filter "ref_name == lfe_stage" *] {
    set pin [get_pins [get_full_name $inst]/clk_core]
    sta::redirect_string_begin
    report_arrival -digits 2 $pin
    set text [sta::redirect_string_end]
    set head "(clk_core ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      puts "FAIL clock tree $level partition pins at $corner: no arrival at [get_full_name $pin]"
      incr faults
      continue
    }
    lappend arrivals $early $late
  }
  incr judged
  if {[llength $arrivals] != 8} {
    puts "FAIL clock tree $level partition pins at $corner: [expr {[llength $arrivals] / 2}] of 4 pins timed"
    incr faults
  } else {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set verdict [expr {$earliest >= $low && $latest <= $high ? "PASS" : "FAIL"}]
    puts [format "%s clock tree %s partition pins at %s: %.1f to %.1f ps (window %s to %s ps)" \
      $verdict $level $corner $earliest $latest $low $high]
    if {$verdict eq "FAIL"} {
      incr faults
    }
  }
}

if {$corner eq "SS" && $judged == 0} {
  puts "FAIL clock tree $level at $corner: no clock with a target was found"
  incr faults
}
exit [expr {$faults == 0 ? 0 : 1}]
