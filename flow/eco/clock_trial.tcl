# Clock ECO trial on the routed C0 top, outside the flow: each action of TRIAL_ACTIONS
# works on the leaf buffer that drives a partition's clock pin. "retap STAGE" moves the
# leaf's input one level up the tree, to the net that drives its parent, and "size STAGE
# CELL" swaps the leaf's cell, and "move STAGE X Y" moves it to the legal site nearest
# X, Y (um). The touched nets are routed again and the result is
# extracted; the partition pins' arrivals at SS are printed before and after.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
proc pins {} {
  foreach s {u_stage0 u_stage1 u_stage2 u_stage3} {
    lappend out [format "%s %.1f/%.1f" $s [get_property [get_pins $s/clk_core] arrival_max_rise] [get_property [get_pins $s/clk_core] arrival_min_rise]]
  }
  return $out
}
puts "clock trial before: [pins]"
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
foreach action $::env(TRIAL_ACTIONS) {
  lassign $action kind stage
  set leaf_net [[[$block findInst $stage] findITerm clk_core] getNet]
  set leaf [[driver_of $leaf_net] getInst]
  set in [$leaf findITerm A]
  set parent_net [$in getNet]
  set parent [[driver_of $parent_net] getInst]
  set grand_net [[$parent findITerm A] getNet]
  puts "$stage: leaf [$leaf getName] parent [$parent getName] grand net [$grand_net getName]"
  if {$kind eq "retap"} {
    $leaf setDoNotTouch 0
    $parent_net setDoNotTouch 0
    $grand_net setDoNotTouch 0
    $in disconnect
    odb::dbITerm_connect $in $grand_net
    lappend touched $parent_net $grand_net
  } elseif {$kind eq "move"} {
    lassign [lrange $action 2 3] x y
    $leaf setDoNotTouch 0
    $leaf setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    lappend moved $leaf
    lappend touched $leaf_net $parent_net
  } elseif {$kind eq "size"} {
    set m [[ord::get_db] findMaster [lindex $action 2]]
    $leaf setDoNotTouch 0
    $leaf swapMaster $m
    lappend touched $leaf_net $parent_net
  }
}
# moved leaves are legalized with every other cell locked
if {[info exists moved]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  remove_fillers
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  foreach inst $moved {
    set location [$inst getLocation]
    puts [format "clock trial: %s at (%.1f, %.1f)" [$inst getName] [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach net $touched {
  $net setDoNotTouch 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0
puts "clock trial: [drt::detailed_route_num_drvs] router violations"
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TRIAL_DIR)/trial.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TRIAL_DIR)/trial.spef
}
puts "clock trial after: [pins]"
puts [format "clock trial: setup %.1f ps at SS, hold %.1f ps at FF" [expr {1e12*[sta::worst_slack_scene [sta::find_scene slow] max]}] [expr {1e12*[sta::worst_slack_scene [sta::find_scene fast] min]}]]
write_db $::env(TRIAL_DIR)/trial.odb
