set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# M5 tracks start at 0.012 with a pitch of 0.048
proc on_m5_track {x} {
  return [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
}

proc bus_bits {pattern} {
  set ports [get_ports $pattern]
  if {[llength $ports] == 0} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary [lmap port $ports {get_name $port}]]
}

# The M5 straps of pdn.tcl come in pairs 0.312 um wide, every 5.4 um from 0.24 um inside the
# core edge, and run out to the die edge. A pin under a pair would be cut off from its track,
# so pins keep one free M5 track (0.048 um) to every pair.
proc under_strap {x} {
  set block [ord::get_db_block]
  set strap_start [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron]) + 0.24}]
  set offset [expr {fmod($x - $strap_start + 5.4, 5.4)}]
  return [expr {$offset < 0.312 + 0.06 || $offset > 5.4 - 0.06}]
}

# With a mirror width, the pin's mirror image must be clear of the straps too.
proc place_along {names edge_y x_start step {mirror_width 0}} {
  set x $x_start
  set placed {}
  foreach name $names {
    set track_x [on_m5_track $x]
    while {[under_strap $track_x] || ($mirror_width > 0 && [under_strap [on_m5_track [expr {$mirror_width - $track_x}]]])} {
      set track_x [expr {$track_x + 0.048}]
    }
    place_pin -pin_name $name -layer M5 -location [list $track_x $edge_y] -force_to_die_boundary
    lappend placed $track_x
    set x [expr {$track_x + $step}]
  }
  return $placed
}

# up link
set up_names [concat [bus_bits up_data*] [bus_bits up_valid] [bus_bits up_credit*]]
set up_x [place_along $up_names $die_height 0.6 0.192 $die_width]

# down link, south edge, mirrored about the vertical centre line so that a copy placed MY
# lines its down link up with the up link of the copy below it
set down_names [concat [bus_bits dn_data*] [bus_bits dn_valid] [bus_bits dn_credit*]]
foreach name $down_names x $up_x {
  place_pin -pin_name $name -layer M5 -location [list [on_m5_track [expr {$die_width - $x}]] 0] -force_to_die_boundary
}

# weights, configuration and test, east of the buffet pin channel
set bank_width [[[ord::get_db] findMaster fakeram7_128x64] getWidth]
set south_start [expr {([$core xMin] + $bank_width) / double($dbu) + 10.0 + 0.25}]
# The clock pin sits near the middle of the south edge, below the centre of the registers.
set south_names [concat [bus_bits wt_we] [bus_bits wt_addr*] [bus_bits wt_wdata*] [bus_bits clk_core] \
  [bus_bits ctl_start] [bus_bits cfg_*] [bus_bits sts_*] [bus_bits rst_core_n] \
  [bus_bits scan_en] [bus_bits scan_mode] [bus_bits scan_in*] [bus_bits scan_out*]]
place_along $south_names 0 $south_start 0.096

# unplaced ports
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "port [$bterm getName] has no place"
  }
}
