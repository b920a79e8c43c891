source [file join [file dirname [info script]] geometry.tcl]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# pixel stream
# The pixel pins face the ISP across the notch's inner edge, level with the input band,
# where no place_pins slot exists, so they are placed one by one on M4 in bit order.
# The router counts the notch as a wide obstruction, so each pin ends two M4 pitches
# short of the edge, which clears the 72 nm that wide metal needs.
set pixel_ports [port_names {pix_tdata[*] pix_tvalid pix_tlast pix_tuser pix_tready}]
set track 0.048
set pin_length 0.2
set notch_gap [expr {2 * $track}]
set span_bottom [expr {$input_band_bottom + $edge}]
set span_top [expr {$die_height - $edge}]
set pitch [expr {floor(($span_top - $span_bottom) / [llength $pixel_ports] / $track) * $track}]
set y [expr {$span_bottom + 0.012 - fmod($span_bottom, $track)}]
foreach name $pixel_ports {
    place_pin -pin_name $name -layer M4 \
        -location [list [expr {$arm_width - $notch_gap - $pin_length / 2}] $y] \
        -pin_size [list $pin_length 0.024]
    set y [expr {$y + $pitch}]
}

# register port, clocks, resets and scan
# These enter on the left edge of the elbow, beside reg_port and the synchronizers.
set elbow_top [expr {$arm_height - $edge}]
set_io_pin_constraint -region left:$edge-$elbow_top \
    -pin_names [port_names {clk_core clk_reg rst_core_n rst_reg_n scan_en scan_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -region left:$edge-$elbow_top -group -order \
    -pin_names [port_names {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_io_pin_constraint -region left:$edge-$elbow_top -group -order \
    -pin_names [port_names {reg_ack reg_rdata[*]}]

# weight stream
# under the elbow, next to weight_loader
set elbow_right [expr {$arm_width - $edge}]
set_io_pin_constraint -region bottom:$edge-$elbow_right -group -order \
    -pin_names [port_names {wgt_tdata[*] wgt_tvalid wgt_tlast wgt_tdest[*] wgt_tready}]

# feature stream
# on the bottom edge of the output band, below its logic column
set band_low [expr {$output_band_left}]
set band_high [expr {$output_sram_x - 1.0}]
set_io_pin_constraint -region bottom:$band_low-$band_high -group -order \
    -pin_names [port_names {feat_tdata[*] feat_tvalid feat_tlast feat_tuser feat_tready}]
