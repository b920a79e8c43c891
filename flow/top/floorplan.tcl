source [file join [file dirname [info script]] geometry.tcl]

# The die is the L itself: the notch above the bottom arm and right of the left arm
# belongs to the camera ISP, so it gets no rows, no grid and no pins.
set ::env(DIE_AREA) [list \
    0 0 \
    $die_width 0 \
    $die_width $arm_height \
    $arm_width $arm_height \
    $arm_width $die_height \
    0 $die_height]

set inner_right [expr {$die_width - $core_margin}]
set inner_top [expr {$die_height - $core_margin}]
set notch_x [expr {$arm_width - $core_margin}]
set notch_y [expr {$arm_height - $core_margin}]
set ::env(CORE_AREA) [list \
    $core_margin $core_margin \
    $inner_right $core_margin \
    $inner_right $notch_y \
    $notch_x $notch_y \
    $notch_x $inner_top \
    $core_margin $inner_top]

puts "lfe_top outline: stage $stage_width x $stage_height, die $die_width x $die_height, arms $arm_width and $arm_height"
