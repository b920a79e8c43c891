set corner $::env(CORNER)
set mode $::env(LFE_MODE)
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set label "flat timing $mode $corner $check"
set stages {u_stage0 u_stage1 u_stage2 u_stage3}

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

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# the top's constraints derate only its own SRAMs, and the stages' SRAMs have typical views too
set_timing_derate -early -cell_delay 0.85 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.15 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]

read_spef $::env(TOP_SPEF)
foreach stage $stages {
  if {[get_cells -quiet $stage] eq ""} {
    puts "FAIL $label: the top has no instance $stage"
    exit 1
  }
  read_spef -path $stage $::env(STAGE_SPEF)
}
set_propagated_clock [all_clocks]

# recorded bad input of the negative test
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

report_parasitic_annotation

set path [expr {$check eq "setup" ? "max" : "min"}]
report_checks -path_delay $path -group_path_count 5 -format end -digits 1
report_checks -path_delay $path -digits 1
set worst [sta::worst_slack_cmd $path]
set total [sta::total_negative_slack_cmd $path]
set worst_ps [sta::time_sta_ui $worst]
set total_ps [sta::time_sta_ui $total]
if {![string is double -strict $worst_ps] || abs($worst_ps) > 1e6} {
  puts "FAIL $label: no constrained path was timed"
  exit 1
}
set verdict [expr {$worst_ps >= 0 ? "PASS" : "FAIL"}]
puts [format "%s %s: WNS %.1f ps, TNS %.1f ps" $verdict $label $worst_ps $total_ps]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
