# Revision C2 of the top: C1's routed top with REVISION reading 0x00004302, on the
# partition's C2 views. The flow itself is not run; its settings serve the ECO's sessions
# and the GDS merge.
include $(dir $(lastword $(MAKEFILE_LIST)))../lfe_top_c0/config.mk

export DESIGN_NICKNAME = lfe_top_c2
export SDC_FILE    = $(project_root)/constraints/lfe_top_c2.sdc
export LFE_TOP_SDC = $(project_root)/constraints/lfe_top_c2.sdc
