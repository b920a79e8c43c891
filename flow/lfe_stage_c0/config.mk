# Revision C0 of the partition: the RTL with the clock gates of LFE_C0, in A0's outline
# and pins, with B0's margins from the first placement.
include $(dir $(lastword $(MAKEFILE_LIST)))../lfe_stage/config.mk

export DESIGN_NICKNAME = lfe_stage_c0

# design
export SDC_FILE      = $(STAGE_ROOT)/constraints/lfe_stage_c0.sdc
export LFE_STAGE_SDC = $(STAGE_ROOT)/constraints/lfe_stage_c0.sdc

# floorplan
export PRE_FLOORPLAN_TCL = $(STAGE_SCRIPTS)/clock_gates_c0.tcl

# spare cells
# Groups stand on a 20 um grid over the rows, and more where a point of the rows is
# farther than 15 um from every group. They are fixed after global placement, ahead of the
# placement's repair and legalization, which move the logic clear of them.
export PRE_RESIZE_TCL       = $(STAGE_SCRIPTS)/spares.tcl
export LFE_SPARE_PITCH      = 20
export LFE_SPARE_REACH      = 15
export LFE_SPARE_CLEARANCE  = 2

# placement
# Repairs aim a fifth under the 90 ps transition limit, because extracted wires read
# slower than the placement estimate.
export SLEW_MARGIN = 20

# power grid
# The north and south rows stay free of cells that draw current, as in HS, because their
# rails lie on the die edge and take no via.
export PDN_TCL = $(STAGE_SCRIPTS)/pdn_hs.tcl

# clock tree
# Hold is repaired to 10 ps past the constraints' own 10 ps, not 15 as in A0: with the
# spare cells the hold buffers of a 15 ps margin took the partition over 54%, and C0's
# partition and flat hold came out 12.6 and 8.0 ps over zero at that margin.
export HOLD_SLACK_MARGIN = 10
export PRE_CTS_TCL  = $(STAGE_SCRIPTS)/cts_prepare_c0.tcl
export POST_CTS_TCL = $(STAGE_SCRIPTS)/cts_finish_c0.tcl
