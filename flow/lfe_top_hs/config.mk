# Speed grade HS of the top: A0's netlist, outline, pins and channels at 909 ps, on the
# partition's HS views, with B0's margins from the first placement.
include $(dir $(lastword $(MAKEFILE_LIST)))../lfe_top/config.mk

export DESIGN_NICKNAME = lfe_top_hs

# netlist and constraints
export SDC_FILE    = $(project_root)/constraints/lfe_top_hs.sdc
export LFE_TOP_SDC = $(project_root)/constraints/lfe_top_hs.sdc
