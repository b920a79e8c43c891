# Revision C1 of the top: C0's routed top with the register port's REVISION wired from
# spare cells, on the partition's C0 views. The flow itself is not run; its settings serve
# the ECO's sessions and the GDS merge.
include $(dir $(lastword $(MAKEFILE_LIST)))../lfe_top_c0/config.mk

export DESIGN_NICKNAME = lfe_top_c1
export SDC_FILE    = $(project_root)/constraints/lfe_top_c1.sdc
export LFE_TOP_SDC = $(project_root)/constraints/lfe_top_c1.sdc
