# HS keeps A0's pins. The rules of pins.tcl place the pixel pins and set the regions, and
# A0's own pin placement then fixes every other pin where A0 has it.
source [file join [file dirname [info script]] pins.tcl]
source $::env(LFE_A0_PINS)
