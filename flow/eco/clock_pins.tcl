# Clock ECO on C0's routed top, after its closing ECO, judged on extracted timing at SS as
# the clock check judges the tree (report_clock_latency with the partitions' internal
# latency from their timing view). The tree builder balances the four partition pins on
# its estimate, and the earliest pin can leave the block's earliest clk_core sinks, which
# are that partition's, under the window's early edge. While the block's earliest sink is a
# partition's and lies under ECO_CLOCK_EARLIEST, the leaf buffer that drives that
# partition's clock pin alone takes the next smaller size of ECO_CLOCK_LEAF_SIZES, its two
# nets are routed again and the result is extracted. A smaller cell stays on its site, so
# no other cell moves. The window's late edge is not touched: a smaller leaf only delays
# its own pin, and the pins' late end is reported for the clock check to judge.

# libraries of both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set earliest_allowed $::env(ECO_CLOCK_EARLIEST)
set sizes $::env(ECO_CLOCK_LEAF_SIZES)

proc slack_ps {scene min_max} {
    expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $min_max]}
}

proc clock_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# earliest early arrival of the block's clk_core sinks at SS and its pin, as the clock
# check reads it
proc earliest_sink {} {
    sta::redirect_string_begin
    report_clock_latency -clocks clk_core -scenes slow -include_internal_latency -digits 1
    set text [sta::redirect_string_end]
    set rise [string range $text [string first "rise -> rise" $text] end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+network latency (\S+)\s*$} $rise -> value pin]} {
        error "clock eco: no earliest sink in the latency report:\n$text"
    }
    return [list $value $pin]
}

proc pins {} {
    set out {}
    foreach stage {u_stage0 u_stage1 u_stage2 u_stage3} {
        set pin [get_pins $stage/clk_core]
        lappend out [format "%s %.1f" $stage [get_property $pin arrival_max_rise]]
    }
    return [join $out ", "]
}

puts "clock eco start: partition pins late [pins] ps; setup [format %.1f [slack_ps slow max]] ps at SS, hold [format %.1f [slack_ps fast min]] ps at FF"
set steps 0
while 1 {
    lassign [earliest_sink] value pin
    puts "clock eco: earliest clk_core sink $pin at $value ps (at least $earliest_allowed)"
    if {$value >= $earliest_allowed} {
        break
    }
    if {![regexp {^(u_stage[0-3])/clk_core$} $pin -> stage]} {
        puts "clock eco: the earliest sink is no partition's, left as it is"
        break
    }
    set pin_net [[[$block findInst $stage] findITerm clk_core] getNet]
    set leaf [[clock_driver_of $pin_net] getInst]
    if {[llength [$pin_net getITerms]] != 2} {
        puts "clock eco: [$leaf getName] drives more than $stage's pin, left as it is"
        break
    }
    set master [[$leaf getMaster] getName]
    set index [lsearch -exact $sizes $master]
    set next [lindex $sizes [expr {$index + 1}]]
    if {$next eq ""} {
        puts "clock eco: [$leaf getName] is $master, the smallest size allowed"
        break
    }
    set parent_net [[$leaf findITerm A] getNet]
    $leaf setDoNotTouch 0
    $leaf swapMaster [[ord::get_db] findMaster $next]
    $leaf setDoNotTouch 1
    puts "clock eco: [$leaf getName] ($stage's clock pin) $master -> $next"
    incr steps

    # the leaf's two nets again, then fill, extraction and the timer
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    foreach net [list $pin_net $parent_net] {
        $net setDoNotTouch 0
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 0
    set violations [drt::detailed_route_num_drvs]
    puts "clock eco: $violations router violations"
    if {$violations != 0} {
        error "the router left $violations violations"
    }
    foreach net [list $pin_net $parent_net] {
        $net setDoNotTouch 1
    }
    filler_placement $::env(FILL_CELLS)
    check_placement
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_final.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
}
puts "clock eco result: $steps leaf sizes changed; partition pins late [pins] ps; setup [format %.1f [slack_ps slow max]] ps at SS, hold [format %.1f [slack_ps fast min]] ps at FF"

if {$steps > 0} {
    write_db $::env(RESULTS_DIR)/6_final.odb
    write_def $::env(RESULTS_DIR)/6_final.def
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v
}
