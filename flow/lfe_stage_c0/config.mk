# Revision C0 of the partition: the RTL with the clock gates of LFE_C0, in A0's outline
# and pins, with B0's margins from the first placement.
include $(dir $(lastword $(MAKEFILE_LIST)))../lfe_stage/config.mk

export DESIGN_NICKNAME = lfe_stage_c0

# design
export SDC_FILE      = $(STAGE_ROOT)/constraints/lfe_stage_c0.sdc
export LFE_STAGE_SDC = $(STAGE_ROOT)/constraints/lfe_stage_c0.sdc

# floorplan
export PRE_FLOORPLAN_TCL = $(STAGE_SCRIPTS)/clock_gates_c0.tcl

# placement
# Repairs aim a fifth under the 90 ps transition limit, because extracted wires read
# slower than the placement estimate.
export SLEW_MARGIN = 20

# power grid
# The north and south rows stay free of cells that draw current, as in HS, because their
# rails lie on the die edge and take no via.
export PDN_TCL = $(STAGE_SCRIPTS)/pdn_hs.tcl

# clock tree
export PRE_CTS_TCL  = $(STAGE_SCRIPTS)/cts_prepare_c0.tcl
export POST_CTS_TCL = $(STAGE_SCRIPTS)/cts_finish_c0.tcl
