foreach lef $::env(LEFS) {
  read_lef $lef
}
if {![file exists $::env(DEF)]} {
  puts "FAIL channels: no layout $::env(DEF)"
  exit 1
}
read_def $::env(DEF)

# recorded bad input of the negative test
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 12.0
set stages {u_stage0 u_stage1 u_stage2 u_stage3}

foreach name $stages {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "FAIL channels: no instance $name"
    exit 1
  }
  set box [$inst getBBox]
  dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Two copies face each other where their spans overlap along one axis and no third copy
# lies between them. Copies that only meet at a corner share no channel.
set channels {}
set faults 0
foreach first $stages {
  foreach second [lrange $stages [expr {[lsearch $stages $first] + 1}] end] {
    lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
    lassign [dict get $boxes $second] bx0 by0 bx1 by1
    set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$x_overlap > 0 && $y_overlap > 0} {
      puts "$first and $second overlap"
      incr faults
      continue
    }
    if {$x_overlap > 0} {
      set gap [expr {max($ay0, $by0) - min($ay1, $by1)}]
      set low [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      set high [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
    } elseif {$y_overlap > 0} {
      set gap [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
      set low [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      set high [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
    } else {
      continue
    }
    set between 0
    foreach other $stages {
      if {$other in [list $first $second]} {
        continue
      }
      lassign [dict get $boxes $other] ox0 oy0 ox1 oy1
      if {$ox0 < [lindex $high 0] && $ox1 > [lindex $low 0] && $oy0 < [lindex $high 1] && $oy1 > [lindex $low 1]} {
        set between 1
      }
    }
    if {$between} {
      continue
    }
    set microns [expr {$gap / double($dbu)}]
    lappend channels $microns
    set verdict [expr {$microns <= $limit ? "within" : "over"}]
    puts [format "channel %s to %s: %.2f um, %s the limit" $first $second $microns $verdict]
    if {$microns > $limit} {
      incr faults
    }
  }
}

if {[llength $channels] == 0} {
  puts "FAIL channels: no two stage copies face each other"
  exit 1
}
set widest [tcl::mathfunc::max {*}$channels]
set verdict [expr {$faults == 0 ? "PASS" : "FAIL"}]
puts [format "%s channels of [$block getName]: %d channels, widest %.2f um (limit %.0f um)" $verdict [llength $channels] $widest $limit]
exit [expr {$faults == 0 ? 0 : 1}]
