# Revision C2 of the partition: C0's routed partition with the requantizer's early release
# wired from spare cells. The flow itself is not run; its settings serve the ECO's sessions,
# the GDS merge and the timing views.
include $(dir $(lastword $(MAKEFILE_LIST)))../lfe_stage_c0/config.mk

export DESIGN_NICKNAME = lfe_stage_c2
export SDC_FILE      = $(STAGE_ROOT)/constraints/lfe_stage_c2.sdc
export LFE_STAGE_SDC = $(STAGE_ROOT)/constraints/lfe_stage_c2.sdc
