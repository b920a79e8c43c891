# setup repair after legalization
# Legalization moved some cells by up to 46 um, and a weak gate left on a long wire then
# cost 180 ps, so setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# The strip and band go back to soft blockages for the clock tree. Barred, they left the
# SRAM clock buffers and two leaf buffers fed by wires of up to 115 ps (run R12).
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}
source [file join [file dirname [info script]] strip_blockages.tcl]
