# lfe_top, revision C0: A0's clocks and port budgets at 1.0 GHz, on the RTL with the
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
# C0 keeps B0's margins from its first placement: 10 ps of hold uncertainty on both clocks.
set core_period [expr {$mode eq "func" ? 1000 : 10000}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_reg
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

# transition limits, 90 ps on every net as in B0
set_max_transition -clock_path 90 [get_clocks {clk_core clk_reg}]
set_max_transition 90 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the staging SRAMs have a typical view only, so their arcs get a further 10%
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */fakeram_256x64]

# test mode
if {$mode eq "func"} {
    # functional mode holds the scan enable and test mode pins low
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # shift mode holds the scan enable and test mode pins high
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# drivers and loads
# A timing view for integration is written without the driving cell, which would add the
# clock port's driver to every arc.
if {![info exists ::env(LFE_VIEWS)] || !$::env(LFE_VIEWS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# clk_core ports
set core [at_mean_arrival clk_core]

set pixel_in [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser}]
set_input_delay {*}$core -max 400 $pixel_in
set_input_delay {*}$core -min 0 $pixel_in
set_output_delay {*}$core -max 550 [get_ports pix_tready]
set_output_delay {*}$core -min 0 [get_ports pix_tready]

set weight_in [get_ports {wgt_tdata[*] wgt_tvalid wgt_tlast wgt_tdest[*]}]
set_input_delay {*}$core -max 500 $weight_in
set_input_delay {*}$core -min 0 $weight_in
set_output_delay {*}$core -max 550 [get_ports wgt_tready]
set_output_delay {*}$core -min 0 [get_ports wgt_tready]

set feature_out [get_ports {feat_tdata[*] feat_tvalid feat_tlast feat_tuser}]
set_output_delay {*}$core -max 550 $feature_out
set_output_delay {*}$core -min 0 $feature_out
set_input_delay {*}$core -max 500 [get_ports feat_tready]
set_input_delay {*}$core -min 0 [get_ports feat_tready]

# clk_reg ports
set reg [at_mean_arrival clk_reg]

set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg -max 4500 $register_in
set_input_delay {*}$reg -min 0 $register_in
set_output_delay {*}$reg -max 4500 $register_out
set_output_delay {*}$reg -min 0 $register_out

# scan ports
# The chains carry data only in shift mode, so each scan port gets a fifth of its clock's
# period each way. In functional mode that leaves room for the return from stage 3 to the
# left edge. Chains 0 to 3 run through the stages and chain 4 through the top's clk_core
# registers, and chain 5 through its clk_reg registers.
set core_scan [expr {$core_period / 5}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max $core_scan $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_scan $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

set_input_delay {*}$reg -max 2000 [get_ports {scan_in[5]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$reg -max 2000 [get_ports {scan_out[5]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[5]}]

# resets
# Both resets are asynchronous pins that reach only the clears of their synchronizers, in
# every mode. Those paths are bounded to 1000 ps, and hold is not checked on them.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# clock domain crossings
# cfg_cdc hands the register file over by a request and acknowledge through sync_cell,
# and each status bit has its own sync_cell. Each crossing is bounded to 1000 ps, one
# functional core period, so that a qualified word settles before the synchronized request,
# and its hold check is removed because the clocks have no phase relation.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
