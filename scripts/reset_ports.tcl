set corner $::env(CORNER)
set label "reset assertion to ports $corner"
set bound 1000.0

set inputs [list $::env(TOP_NETLIST) $::env(STAGE_NETLIST) $::env(TOP_SPEF) $::env(STAGE_SPEF)]
foreach input $inputs {
  if {![file exists $input]} {
    puts "FAIL $label: no $input (both levels need a whole sign-off run first)"
    exit 1
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(STAGE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design lfe_top

# The clears of the reset synchronizers force their outputs at once, and the timer passes
# a clear-to-output arc only when told to.
set sta_preset_clear_arcs_enabled 1

set ::clock_tree_built 1
set ::env(LFE_MODE) func
read_sdc $::env(TOP_SDC)
read_spef $::env(TOP_SPEF)
foreach stage {u_stage0 u_stage1 u_stage2 u_stage3} {
  read_spef -path $stage $::env(STAGE_SPEF)
}
set_propagated_clock [all_clocks]

# recorded bad input of the negative test
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

# reset pin, synchronizer and the port that its output forces low
set forced {
  rst_core_n u_pixel_reset   pix_tready
  rst_core_n u_weight_reset  wgt_tready
  rst_core_n u_feature_reset feat_tvalid
  rst_reg_n  u_reg_reset     reg_ack
}

set status 0
foreach {reset sync port} $forced {
  set ends [find_timing_paths -from [get_ports $reset] -fall_to [get_ports $port] -path_delay max -unconstrained]
  if {[llength $ends] != 1} {
    puts "FAIL $label: $reset to $port gives [llength $ends] paths"
    set status 1
    continue
  }

  # the last pin of the synchronizer on the path is its output, the one before it its clear
  set points [get_property [lindex $ends 0] points]
  set clear_ps ""
  set output_ps ""
  set port_ps ""
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    if {[string match "${sync}*" $name]} {
      if {[get_property $pin direction] eq "output"} {
        set output_ps $arrival
      } else {
        set clear_ps $arrival
      }
    }
    if {$name eq $port} {
      set port_ps $arrival
    }
  }
  if {$clear_ps eq "" || $output_ps eq "" || $port_ps eq ""} {
    puts "FAIL $label: the path from $reset to $port does not pass through $sync"
    set status 1
    continue
  }

  set to_clear [expr {$clear_ps}]
  set to_port [expr {$port_ps - $output_ps}]
  set verdict [expr {$to_clear <= $bound && $to_port <= $bound ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  puts [format "%s %s: %s to %s clear %.1f ps, %s output to %s %.1f ps, pin to port %.1f ps (bound %.0f ps)" \
          $verdict $label $reset $sync $to_clear $sync $port $to_port $port_ps $bound]
}
exit $status
