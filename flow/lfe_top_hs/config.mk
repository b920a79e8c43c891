# Speed grade HS of the top: A0's netlist, outline, pins and channels at 909 ps, on the
# partition's HS views, with B0's margins from the first placement.
include $(dir $(lastword $(MAKEFILE_LIST)))../lfe_top/config.mk

export DESIGN_NICKNAME = lfe_top_hs

# netlist and constraints
export SDC_FILE    = $(project_root)/constraints/lfe_top_hs.sdc
export LFE_TOP_SDC = $(project_root)/constraints/lfe_top_hs.sdc

# pins
# Every signal pin stands where A0's placement put it, so the integration notes' pin
# tables hold for HS.
export PRE_IO_PLACEMENT_TCL = $(top_scripts)/pins_hs.tcl
export LFE_A0_PINS = $(project_root)/build/lfe_top/pnr/results/asap7/lfe_top/base/3_2_place_iop.tcl

# routing
export POST_GLOBAL_ROUTE_TCL = $(top_scripts)/grt_finish.tcl
