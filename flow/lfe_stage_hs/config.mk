# Speed grade HS of the partition: A0's RTL, outline and pins at 909 ps, with B0's margins
# from the first placement.
include $(dir $(lastword $(MAKEFILE_LIST)))../lfe_stage/config.mk

export DESIGN_NICKNAME = lfe_stage_hs

# design
export SDC_FILE      = $(STAGE_ROOT)/constraints/lfe_stage_hs.sdc
export LFE_STAGE_SDC = $(STAGE_ROOT)/constraints/lfe_stage_hs.sdc

# placement
# Repairs aim a fifth under the 90 ps transition limit, because extracted wires read
# slower than the placement estimate.
export SLEW_MARGIN = 20

# power grid
# A0's grid, with the north and south rows kept free of cells that draw current, because
# their rails lie on the die edge and take no via.
export PDN_TCL = $(STAGE_SCRIPTS)/pdn_hs.tcl
