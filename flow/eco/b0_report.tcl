# one mode (LFE_MODE) of one layout, against the constraints in REPORT_SDC
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(REPORT_LAYOUT)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# slack by corner
proc slack_ps {scene min_max} {
    expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $min_max]}
}

# worst transition on clock pins and on all others, over both corners
set clock_ports [concat {*}[lmap clock [all_clocks] { get_property $clock sources }]]
set worst [dict create clock {0 none} other {0 none}]
foreach pin [concat [get_pins */*] [get_ports *]] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
        continue
    }
    if {[get_property $pin is_port]} {
        set kind [expr {$pin in $clock_ports ? "clock" : "other"}]
    } else {
        set kind [expr {[get_property $pin is_clock] ? "clock" : "other"}]
    }
    if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew [get_full_name $pin]]
    }
}

set mode $::env(LFE_MODE)
puts [format "report %s %s: setup %.1f ps at SS, hold %.1f ps at FF (%.1f at SS)" $::env(REPORT_NAME) $mode \
    [slack_ps slow max] [slack_ps fast min] [slack_ps slow min]]
dict for {kind entry} $worst {
    lassign $entry slew pin
    puts [format "report %s %s: worst %s transition %.1f ps at %s" $::env(REPORT_NAME) $mode $kind $slew $pin]
}
puts [format "report %s %s: %d pins over the transition limit" $::env(REPORT_NAME) $mode [sta::max_slew_violation_count]]
