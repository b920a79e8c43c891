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

proc place_along {names edge_y x_start step} {
  set x $x_start
  set placed {}
  foreach name $names {
    set track_x [on_m5_track $x]
    place_pin -pin_name $name -layer M5 -location [list $track_x $edge_y] -force_to_die_boundary
    lappend placed $track_x
    set x [expr {$x + $step}]
  }
  return $placed
}

# up link
set up_names [concat [bus_bits up_data*] [bus_bits up_valid] [bus_bits up_last] [bus_bits up_credit*]]
set up_x [place_along $up_names $die_height 0.6 0.192]

# down link, south edge, mirrored about the vertical centre line so that a copy placed MY
# lines its down link up with the up link of the copy below it
set down_names [concat [bus_bits dn_data*] [bus_bits dn_valid] [bus_bits dn_last] [bus_bits dn_credit*]]
foreach name $down_names x $up_x {
  place_pin -pin_name $name -layer M5 -location [list [on_m5_track [expr {$die_width - $x}]] 0] -force_to_die_boundary
}

# weights, configuration and test, east of the buffet pin channel
set bank_width [[[ord::get_db] findMaster fakeram7_128x64] getWidth]
set south_start [expr {([$core xMin] + $bank_width) / double($dbu) + 10.0 + 0.25}]
set south_names [concat [bus_bits wt_we] [bus_bits wt_addr*] [bus_bits wt_wdata*] \
  [bus_bits ctl_start] [bus_bits cfg_*] [bus_bits sts_*] [bus_bits rst_core_n] \
  [bus_bits scan_en] [bus_bits scan_mode] [bus_bits scan_in*] [bus_bits scan_out*] [bus_bits clk_core]]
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
