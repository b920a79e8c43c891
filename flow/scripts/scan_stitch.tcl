set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 4

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_x {a b} {
  return [expr {[centre_x $a] - [centre_x $b]}]
}

proc by_y {a b} {
  return [expr {[centre_y $a] - [centre_y $b]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# tie constant through buffers
proc tied {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return 1
  }
  if {[string match BUF* $master]} {
    return [tied [[$inst findITerm A] getNet]]
  }
  return 0
}

# drivers left without loads
proc drop_unloaded {net} {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$upstream ne "NULL"} {
      drop_unloaded $upstream
    }
  }
  odb::dbNet_destroy $net
}

# scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "[$inst getName] is stitched already"
    }
    lappend flops $inst
  }
}
if {[llength $flops] < $chain_count} {
  error "only [llength $flops] scan flops"
}
set flops [lsort -command by_x $flops]
set strip_size [expr {int(ceil([llength $flops] / double($chain_count)))}]

# Each chain runs up the west half of its strip and down the east half, so that it starts
# and ends near the scan ports on the south edge. SDFH has only QN, so the chains invert
# at every flop.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $strip_size}] [expr {($chain + 1) * $strip_size - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -decreasing -command by_y [lrange $strip $half end]]]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $block $flop]
  }

  # The scan output was tied low in the RTL, and the tie may serve several ports. The port
  # gets a net and a buffer of its own, and what drove only the tie is removed.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  if {$tie_net eq "NULL" || ![tied $tie_net]} {
    error "scan_out\[$chain\] is driven by logic, not by a tie"
  }
  $out_port disconnect
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out_port connect $out_net
  drop_unloaded $tie_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set last [lindex $order end]
  $buffer setLocation [centre_x $last] [centre_y $last]
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $order] flops"
}

global_connect
