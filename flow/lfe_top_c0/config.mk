# Revision C0 of the top: the RTL with the clock gates of LFE_C0, A0's outline, pins and
# channels, on the partition's C0 views, with B0's margins from the first placement.
include $(dir $(lastword $(MAKEFILE_LIST)))../lfe_top/config.mk

export DESIGN_NICKNAME = lfe_top_c0

# netlist and constraints
export SYNTH_NETLIST_FILES = $(project_root)/build/lfe_top_c0/synth/synth.v
export SDC_FILE    = $(project_root)/constraints/lfe_top_c0.sdc
export LFE_TOP_SDC = $(project_root)/constraints/lfe_top_c0.sdc

# pins
# Every signal pin stands where A0's placement put it.
export PRE_IO_PLACEMENT_TCL = $(top_scripts)/pins_hs.tcl
export LFE_A0_PINS = $(project_root)/build/lfe_top/pnr/results/asap7/lfe_top/base/3_2_place_iop.tcl

# spare cells
# Groups stand on a 28 um grid over the rows, and more where a point of the rows is
# farther than 20 um from every group, or a read-data register of the register port has
# fewer than three groups within 10 um. They are fixed after global placement, ahead of
# the placement's repair and legalization, which move the logic clear of them.
export PRE_RESIZE_TCL       = $(project_root)/flow/scripts/spares.tcl
export LFE_SPARE_PITCH      = 28
export LFE_SPARE_REACH      = 20
export LFE_SPARE_CLEARANCE  = 2
export LFE_SPARE_NEAR       = u_reg_port.reg_rdata*

# routing
export POST_GLOBAL_ROUTE_TCL = $(top_scripts)/grt_finish.tcl

# clock tree
export PRE_CTS_TCL  = $(top_scripts)/cts_prepare_c0.tcl
export POST_CTS_TCL = $(top_scripts)/cts_finish_c0.tcl
