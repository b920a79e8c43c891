# Partition clock feed and register tree latency of a top level, shared by the tree scripts
# of every revision.
#
# Left on clk_core, the partition clock pins would hang on the levels of the top's
# register tree, and the tree builder would balance the registers one partition insertion
# behind them, so that neither is held to its window (on A0's placement the pins at 160 ps
# after clk_core and the registers up to 365 ps, late with derates, against 230 to 320 ps
# for every clk_core sink). Here the pins leave clk_core before the tree is built, and
# the tree builder balances the top's own registers alone. Once that tree stands, each pin gets a chain of buffers of its own from
# the clk_core port, laid along the shortest way through the rows around the blocks. The
# register tree is padded at its root while the middle of its registers' span lies before
# the window's centre; the pins aim at that middle less the partition's mean insertion
# from its timing view, held where the partition's registers stay inside the window, and
# the chains that arrive early are padded at their heads. Registers on both sides of
# every link between the levels are then clocked together.
#
# Arrivals are read at SS with the constraints' derates on placement estimates. The
# estimates read the register tree later than the extraction after routing (284.5 ps
# against 245.5 ps in the middle of A0's registers, a ratio of 0.86) and the long chains
# a little later (0.96), so the targets are set through those ratios, which the tree
# scripts pass in. The clock check, and where a level needs it a clock ECO, judge the
# result on the extraction.

# the partitions' clock pins, taken off the clock net before the tree is built
proc stage_clock_pins_off {block clock_net} {
  set names {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "lfe_stage"} {
      continue
    }
    lappend names [$inst getName]
    $iterm disconnect
  }
  if {[llength $names] != 4} {
    error "expected 4 partition clock pins on [$clock_net getName], found [llength $names]"
  }
  return [lsort $names]
}

# early and late arrival of the clock's rising edge at a pin at SS, in ps
proc clock_arrival_pair {pin_name} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 3 [get_pins $pin_name]
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin_name:\n$text"
  }
  return [list $early $late]
}

# earliest early and latest late arrival over the clock pins of the top's own registers
# and SRAMs on the clock, partitions left out
proc register_clock_span {clock} {
  set early 1e9
  set late -1e9
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] eq "lfe_stage"} {
      continue
    }
    lassign [clock_arrival_pair [get_full_name $pin]] pin_early pin_late
    set early [expr {min($early, $pin_early)}]
    set late [expr {max($late, $pin_late)}]
    incr count
  }
  if {$count == 0} {
    error "no register clock pins on $clock"
  }
  return [list $early $late]
}

# the partition's insertion from its timing view: the min and max clock tree path of its
# clock pin at the middle of the view's slew axis, rising edge
proc stage_view_insertion {lib_file pin_name} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set at [string first "pin(\"$pin_name\")" $text]
  if {$at < 0} {
    set at [string first "pin($pin_name)" $text]
  }
  if {$at < 0} {
    error "no pin $pin_name in $lib_file"
  }
  set result {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set kind_at [string first "timing_type : $kind" $text $at]
    if {$kind_at < 0} {
      error "no $kind on $pin_name in $lib_file"
    }
    set rise_at [string first "cell_rise" $text $kind_at]
    if {![regexp -start $rise_at {values\s*\(\s*"([^"]+)"} $text -> row]} {
      error "no cell_rise values for $kind on $pin_name in $lib_file"
    }
    set values [split [string map {" " ""} $row] ,]
    lappend result [lindex $values [expr {[llength $values] / 2}]]
  }
  return $result
}

# free placement grid: cells of the given pitch whose centre lies in a row and clear of
# every block instance
proc free_grid {block pitch} {
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($pitch * $dbu)}]
  set die [$block getDieArea]
  set columns [expr {[$die xMax] / $step + 1}]
  set lines [expr {[$die yMax] / $step + 1}]
  set free [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [expr {int(ceil(([$box yMin] - $step / 2.0) / $step))}]
    set y1 [expr {int(floor(([$box yMax] - $step / 2.0) / $step))}]
    set x0 [expr {int(ceil(([$box xMin] - $step / 2.0) / $step))}]
    set x1 [expr {int(floor(([$box xMax] - $step / 2.0) / $step))}]
    for {set j $y0} {$j <= $y1} {incr j} {
      for {set i $x0} {$i <= $x1} {incr i} {
        dict set free $i,$j 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {int(floor(([$box xMin] - $dbu) / double($step)))}]
    set x1 [expr {int(ceil(([$box xMax] + $dbu) / double($step)))}]
    set y0 [expr {int(floor(([$box yMin] - $dbu) / double($step)))}]
    set y1 [expr {int(ceil(([$box yMax] + $dbu) / double($step)))}]
    for {set j $y0} {$j <= $y1} {incr j} {
      for {set i $x0} {$i <= $x1} {incr i} {
        set cx [expr {$i * $step + $step / 2}]
        set cy [expr {$j * $step + $step / 2}]
        if {$cx > [$box xMin] - $dbu && $cx < [$box xMax] + $dbu && $cy > [$box yMin] - $dbu && $cy < [$box yMax] + $dbu} {
          dict unset free $i,$j
        }
      }
    }
  }
  return [list $step $free]
}

# the free grid cell nearest to a point, in database units
proc nearest_free {grid x y} {
  lassign $grid step free
  set best ""
  set best_distance 0
  dict for {cell -} $free {
    lassign [split $cell ,] i j
    set distance [expr {abs($i * $step + $step / 2 - $x) + abs($j * $step + $step / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free placement grid cell"
  }
  return $best
}

# shortest way over free grid cells from one point to another, as a list of cells
proc free_path {grid from_x from_y to_x to_y} {
  lassign $grid step free
  set start [nearest_free $grid $from_x $from_y]
  set goal [nearest_free $grid $to_x $to_y]
  set previous [dict create $start ""]
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    if {$cell eq $goal} {
      break
    }
    lassign [split $cell ,] i j
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set next "[expr {$i + $di}],[expr {$j + $dj}]"
      if {[dict exists $free $next] && ![dict exists $previous $next]} {
        dict set previous $next $cell
        lappend queue $next
      }
    }
  }
  if {![dict exists $previous $goal]} {
    error "no free way from ($from_x, $from_y) to ($to_x, $to_y)"
  }
  set path {}
  for {set cell $goal} {$cell ne ""} {set cell [dict get $previous $cell]} {
    set path [linsert $path 0 $cell]
  }
  return $path
}

proc new_clock_buffer {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::partition_clock_cells $inst
  return $inst
}

# the cells of the feed and the pads, held against repair once they are all connected
set ::partition_clock_cells {}
proc hold_partition_clock_cells {} {
  foreach inst $::partition_clock_cells {
    if {![catch {$inst getName}]} {
      $inst setDoNotTouch 1
    }
  }
}

# A net never takes its driver's name, since a netlist with a cell and a wire of one name
# is refused by the sign-off's netlist reader.
proc new_clock_net {block name} {
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  return $net
}

# Each partition pin gets a chain of its own from the clk_core port: a head buffer of the
# chain master at the port, then buffers evenly spaced at most step microns apart along
# the free way, the last beside the pin. A buffer costs about 17 ps at SS and 60 um of
# wire behind a BUFx12f about 7 ps more, so long steps make the fastest chain. Returns a
# dict of pin instance to its chain's head buffer.
proc feed_stage_pins {block clock_net names master step} {
  set grid [free_grid $block 2.0]
  set heads [dict create]
  foreach name $names {
    dict set heads $name [feed_chain $block $clock_net [[$block findInst $name] findITerm clk_core] $grid $master $step]
  }
  return $heads
}

# one chain from the port to an instance pin over the free grid; returns its head buffer
proc feed_chain {block clock_net iterm grid master step} {
  set dbu [$block getDbUnitsPerMicron]
  lassign $grid pitch free
  set port_box [[$block findBTerm [$clock_net getName]] getBBox]
  set pin_box [$iterm getBBox]
  set path [free_path $grid [$port_box xMin] [$port_box yMin] [$pin_box xMin] [$pin_box yMin]]
  set last [expr {[llength $path] - 1}]
  set segments [expr {max(1, int(ceil($last * $pitch / ($step * double($dbu)))))}]
  set stops {}
  for {set k 0} {$k <= $segments} {incr k} {
    lappend stops [lindex $path [expr {int(round($k * $last / double($segments)))}]]
  }
  set name [[$iterm getInst] getName]
  set tag [string map {. _ / _ \\ {} [ _ ] _} $name]
  set net $clock_net
  set index 0
  set head NULL
  foreach cell $stops {
    lassign [split $cell ,] i j
    set buffer [new_clock_buffer $block $master "${tag}_clock_feed_$index" [expr {$i * $pitch}] [expr {$j * $pitch}]]
    set out [new_clock_net $block "${tag}_clock_feed_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    if {$index == 0} {
      set head $buffer
    }
    set net $out
    incr index
  }
  set held [[$iterm getInst] isDoNotTouch]
  [$iterm getInst] setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  [$iterm getInst] setDoNotTouch $held
  puts [format "%s/%s: %d feed buffers over %.1f um" $name [[$iterm getMTerm] getName] $index [expr {$last * $pitch / double($dbu)}]]
  return $head
}

# Gates further than reach microns from their hang point get a chain from the port like
# the partition pins; returns a dict of gate name to the chain's head.
proc feed_far_gates {block clock_net gates master step} {
  set grid [free_grid $block 2.0]
  set heads [dict create]
  foreach gate $gates {
    dict set heads [$gate getName] [feed_chain $block $clock_net [$gate findITerm CLK] $grid $master $step]
  }
  return $heads
}

# Chains to SRAM gates are padded at their heads until the SRAM's clock pin behind the gate
# reaches the registers' middle.
proc balance_gate_feeds {block gate_heads register_mid feed_ratio pad_master} {
  set pads 0
  dict for {name head} $gate_heads {
    set gate [$block findInst $name]
    set sram_pin ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set sram_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$sram_pin eq ""} {
      error "no SRAM behind clock gate $name"
    }
    set target [expr {$register_mid / $feed_ratio}]
    set tag [string map {. _ / _ \\ {} [ _ ] _} $name]
    for {set k 0} {$k < 24} {incr k} {
      lassign [clock_arrival_pair $sram_pin] early late
      set before [expr {($early + $late) / 2.0}]
      if {$before >= $target - 1.0} {
        break
      }
      set pad [pad_ahead $block [[$head findITerm A] getNet] [list [$head findITerm A]] $pad_master "${tag}_clock_pad_$k"]
      set head $pad
      incr pads
      estimate_parasitics -placement
      lassign [clock_arrival_pair $sram_pin] early late
      set after [expr {($early + $late) / 2.0}]
      if {$after - $target > $target - $before} {
        remove_pad $pad
        incr pads -1
        estimate_parasitics -placement
        break
      }
    }
    lassign [clock_arrival_pair $sram_pin] early late
    puts [format "%s: %.1f to %.1f ps at SS estimated (target %.1f ps mid)" $sram_pin $early $late $target]
  }
  hold_partition_clock_cells
  return $pads
}

# a buffer of the given master inserted ahead of the loads of a net, beside its driver
proc pad_ahead {block net loads master name} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL"} {
    set box [[$driver getInst] getBBox]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
  }
  set buffer [new_clock_buffer $block $master $name [$box xMin] [$box yMin]]
  set out [new_clock_net $block $name]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $out
    $inst setDoNotTouch $held
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  return $buffer
}

proc mean_pin_arrival {names} {
  set sum 0.0
  foreach name $names {
    lassign [clock_arrival_pair $name/clk_core] early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $names]}]
}

# a pad taken out again, its loads back on its input net
proc remove_pad {pad} {
  set out_net [[$pad findITerm Y] getNet]
  set in_net [[$pad findITerm A] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $in_net
      $inst setDoNotTouch $held
    }
  }
  set ::partition_clock_cells [lsearch -all -inline -not -exact $::partition_clock_cells $pad]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out_net
}

# Registers and pins to their targets. window: low and high of all clk_core sinks in ps;
# insertion: the partition's min and max insertion from its view; pad_master: the cell
# that pads the register root or a chain head. The register tree is padded at its root
# while the middle of its registers' span lies before the window's centre. The pins then
# aim at that middle less the partition's mean insertion, within what the window leaves
# them, and chains that arrive early get pads at their heads.
proc balance_top_clock {block clock_net names heads window insertion pad_master ratios {pin_window {}}} {
  lassign $ratios tree_ratio feed_ratio
  lassign $window low high
  lassign $insertion insertion_min insertion_max
  set centre [expr {($low + $high) / 2.0}]
  set insertion_mid [expr {($insertion_min + $insertion_max) / 2.0}]
  estimate_parasitics -placement

  # registers: pads at the root of the register tree, ahead of every load of the port's
  # net except the partition feed
  set root_pads 0
  for {set k 0} {$k < 32} {incr k} {
    lassign [register_clock_span [$clock_net getName]] early late
    set before [expr {$tree_ratio * ($early + $late) / 2.0}]
    if {$before >= $centre - 2.0} {
      break
    }
    set loads {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal] && ![string match *_clock_feed_0 [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    set pad [pad_ahead $block $clock_net $loads $pad_master "clock_root_pad_$k"]
    incr root_pads
    estimate_parasitics -placement
    lassign [register_clock_span [$clock_net getName]] early late
    set after [expr {$tree_ratio * ($early + $late) / 2.0}]
    # a pad that overshoots by more than the miss it mends comes out again
    if {$after - $centre > $centre - $before} {
      remove_pad $pad
      incr root_pads -1
      estimate_parasitics -placement
      break
    }
  }
  lassign [register_clock_span [$clock_net getName]] register_early register_late
  set register_mid [expr {$tree_ratio * ($register_early + $register_late) / 2.0}]

  # pins: the registers' middle less the mean insertion, held so that the partition's
  # registers stay 5 ps inside the window; the slowest chain sets the arrival if it
  # cannot make that
  set pin_target [expr {$register_mid - $insertion_mid}]
  set pin_target [expr {max($pin_target, $low + 5.0 - $insertion_min)}]
  set pin_target [expr {min($pin_target, $high - 5.0 - $insertion_max)}]
  if {$pin_window ne {}} {
    lassign $pin_window pin_low pin_high
    set pin_target [expr {min(max($pin_target, $pin_low + 5.0), $pin_high - 5.0)}]
  }
  set pin_target [expr {$pin_target / $feed_ratio}]
  set slowest 0.0
  foreach name $names {
    lassign [clock_arrival_pair $name/clk_core] early late
    set slowest [expr {max($slowest, ($early + $late) / 2.0)}]
  }
  if {$slowest > $pin_target} {
    puts [format "partition clock pins: the slowest chain arrives at %.1f ps, after the target of %.1f ps" $slowest $pin_target]
    set pin_target $slowest
  }
  set pads 0
  foreach name $names {
    set head [dict get $heads $name]
    set tag [string map {. _ / _} $name]
    for {set k 0} {$k < 24} {incr k} {
      lassign [clock_arrival_pair $name/clk_core] early late
      set before [expr {($early + $late) / 2.0}]
      if {$before >= $pin_target - 1.0} {
        break
      }
      set pad [pad_ahead $block [[$head findITerm A] getNet] [list [$head findITerm A]] $pad_master "${tag}_clock_pad_$k"]
      set head $pad
      incr pads
      estimate_parasitics -placement
      lassign [clock_arrival_pair $name/clk_core] early late
      set after [expr {($early + $late) / 2.0}]
      if {$after - $pin_target > $pin_target - $before} {
        remove_pad $pad
        incr pads -1
        estimate_parasitics -placement
        break
      }
    }
  }
  hold_partition_clock_cells

  set pin_early 1e9
  set pin_late -1e9
  foreach name $names {
    lassign [clock_arrival_pair $name/clk_core] early late
    set pin_early [expr {min($pin_early, $early)}]
    set pin_late [expr {max($pin_late, $late)}]
    puts [format "%s clock pin: %.1f to %.1f ps at SS estimated (target %.1f ps mid)" $name $early $late $pin_target]
  }
  puts [format "top registers: %.1f to %.1f ps at SS estimated, middle %.1f ps once extracted (window centre %.1f ps); %d root pads, %d chain pads" \
    $register_early $register_late $register_mid $centre $root_pads $pads]
  puts [format "partition registers by the view: %.1f to %.1f ps at SS once extracted (insertion %.1f to %.1f ps); window %s to %s ps" \
    [expr {$feed_ratio * $pin_early + $insertion_min}] [expr {$feed_ratio * $pin_late + $insertion_max}] $insertion_min $insertion_max $low $high]
  return $register_mid
}
