# Setup and hold of a routed database against a grade's constraints, by path class. The
# classes are tried in order on "startpoint endpoint", and the first that matches takes
# the path.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GRADE_DB).odb $::env(GRADE_DB).sdc
# extracted parasitics of a routed database, else estimates from the placement
if {[file exists $::env(RESULTS_DIR)/$::env(GRADE_DB).spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(GRADE_DB).spef
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from the placement"
}

set ::clock_tree_built 1
set ::env(LFE_MODE) func
source $::env(GRADE_SDC)
set_propagated_clock [all_clocks]

set classes {
  lfe_stage {
    "lane multiply"              {u_lane\.product\[}
    "lane accumulate"            {u_lane\.acc\[}
    "requantizer multiply"       {u_requant\.product_(high|low)\[}
    "requantizer output"         {u_requant\.}
    "buffet read into window"    {^\S*u_line_buffet\S* \S*u_window_seq}
    "buffet control"             {u_buffet_ctrl\.}
    "weight store"               {u_weight_store}
    "partition pins"             {(^[a-z_]+(\[[0-9]+\])? )|( [a-z_]+(\[[0-9]+\])?$)}
  }
  lfe_top {
    "pixel port"                 {(^pix_)|( pix_)}
    "weight port"                {(^wgt_)|( wgt_)}
    "feature port"               {(^feat_)|( feat_)}
    "register port"              {(^reg_)|( reg_)}
    "elbow link"                 {u_stage_links\.(up_data\[(12[89]|1[3-8][0-9]|19[01])\]|link_credit\[1[0-9]\])}
    "stage links"                {u_stage[0-3]/|u_stage_links\.}
    "clock domain crossing"      {u_cfg_cdc\.|u_reg_port\.}
  }
}
set level [[ord::get_db_block] getName]
set rules [dict get $classes $level]
lappend rules "other" {.}

# A revision with clock gates (GRADE_GATES=1) times the gates' enables as classes of their
# own, ahead of the rest.
if {[info exists ::env(GRADE_GATES)] && $::env(GRADE_GATES)} {
  set rules [concat {"SRAM gate enable" {u_sram\.g_gated\.u_gate\.u_icg/ENA$} "register gate enable" {u_icg/ENA$}} $rules]
}

# worst slack, failing and near-critical endpoints of each class
proc class_of {path_end} {
  set text "[get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]"
  foreach {name pattern} $::rules {
    if {[regexp $pattern $text]} {
      return $name
    }
  }
}

set window 100.0
foreach {check corner} {max slow min fast} {
  set ends [find_timing_paths -path_delay $check -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $window]
  set worst [dict create]
  set failing [dict create]
  set near [dict create]
  set example [dict create]
  foreach path_end $ends {
    set name [class_of $path_end]
    set slack [get_property $path_end slack]
    dict incr near $name
    if {$slack < 0} {
      dict incr failing $name
    }
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
      dict set example $name "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
    }
  }
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  puts [format "grade %s %s at %s: worst %.1f ps, %d endpoints within %.0f ps" $level $kind $corner \
    [expr {[llength $ends] ? [tcl::mathfunc::min {*}[dict values $worst]] : $window}] [llength $ends] $window]
  foreach {name pattern} $rules {
    if {![dict exists $worst $name]} {
      puts [format "class %s %s %-26s none within %.0f ps" $level $kind "$name:" $window]
      continue
    }
    set count_failing [expr {[dict exists $failing $name] ? [dict get $failing $name] : 0}]
    puts [format "class %s %s %-26s worst %6.1f ps, %4d failing, %5d within %.0f ps, %s" $level $kind "$name:" \
      [dict get $worst $name] $count_failing [dict get $near $name] $window [dict get $example $name]]
  }
}
