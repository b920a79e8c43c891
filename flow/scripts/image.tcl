set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [concat [glob $platform/lef/fakeram*.lef] $::env(IMAGE_LEFS)] {
  read_lef $lef
}
read_def [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "placed.def"}]
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
