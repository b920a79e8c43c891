# lfe_stage, revision C0: A0's clocks and port budgets at 1.0 GHz, on the RTL with the
# clock gates of LFE_C0. The gates are in the specification, section Revision C0.
source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(LFE_MODE)]} {
    set mode $::env(LFE_MODE)
}
if {$mode ni {func shift}} {
    error "LFE_MODE is $mode, expected func or shift"
}

# clk_core
# C0 keeps B0's margins from its first placement: 10 ps of hold uncertainty.
set core_period [expr {$mode eq "func" ? 1000 : 10000}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# transition limits, 90 ps on every net as in B0
set_max_transition -clock_path 90 [get_clocks clk_core]
set_max_transition 90 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the buffet and weight SRAMs have a typical view only, so their arcs get a further 10%
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */fakeram_256x128]

# test mode
# The stage reads scan_mode nowhere, so it gets a port budget below and no case analysis.
if {$mode eq "func"} {
    # functional mode holds the scan enable low
    set_case_analysis 0 [get_ports scan_en]
} else {
    # shift mode holds the scan enable high
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# timing views are written without the input drivers, because the model would count the clock driver into every arc
if {![info exists ::env(LFE_VIEWS)] || !$::env(LFE_VIEWS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
# Every functional port is registered inside the partition, and the top puts one link
# register between two stages, or between a stage and the top's own logic, so each side
# of a link is flop to pin. The outer side also crosses the channel, or the elbow for the
# link from stage 2 to stage 1, and gets 600 ps of the 970 ps that uncertainty leaves.
# The 370 ps inside covers about 90 ps of clock to output at SS and the buffer to the pin,
# or the input buffer and setup.
#
# Both sides count from the registers' mean clock arrival, so the insertion takes nothing
# from either. The partition's registers are aimed at 150 ps from its clk_core pin, because
# every clk_core register of both levels is aimed at 275 ps from the top's port and the
# top's tree reaches the farthest partition pins at about 125 ps. The partition's
# registers then meet the top's link registers at the same latency.
set core [at_mean_arrival clk_core]
set stage_budget 600

# reset
set_input_delay {*}$core -max $stage_budget [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# up link
set up_in [get_ports {up_data[*] up_valid}]
set_input_delay {*}$core -max $stage_budget $up_in
set_input_delay {*}$core -min 0 $up_in
set_output_delay {*}$core -max $stage_budget [get_ports {up_credit[*]}]
set_output_delay {*}$core -min 0 [get_ports {up_credit[*]}]

# down link
set dn_out [get_ports {dn_data[*] dn_valid}]
set_output_delay {*}$core -max $stage_budget $dn_out
set_output_delay {*}$core -min 0 $dn_out
set_input_delay {*}$core -max $stage_budget [get_ports {dn_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {dn_credit[*]}]

# weight write port
set weight_in [get_ports {wt_we wt_addr[*] wt_wdata[*]}]
set_input_delay {*}$core -max $stage_budget $weight_in
set_input_delay {*}$core -min 0 $weight_in

# configuration and status
set config_in [get_ports {cfg_* ctl_start}]
set_input_delay {*}$core -max $stage_budget $config_in
set_input_delay {*}$core -min 0 $config_in
set status_out [get_ports {sts_*}]
set_output_delay {*}$core -max $stage_budget $status_out
set_output_delay {*}$core -min 0 $status_out

# scan
set scan_out [get_ports {scan_out[*]}]
set scan_in [get_ports {scan_in[*] scan_mode}]
set_input_delay {*}$core -max $stage_budget $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max $stage_budget $scan_out
set_output_delay {*}$core -min 0 $scan_out
