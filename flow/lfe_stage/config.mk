export DESIGN_NAME = lfe_stage
export PLATFORM    = asap7

STAGE_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
STAGE_SCRIPTS = $(STAGE_ROOT)/flow/scripts

# design
export VERILOG_FILES = $(wildcard $(STAGE_ROOT)/rtl/lib/*.sv) $(wildcard $(STAGE_ROOT)/rtl/stage/*.sv)
export SDC_FILE      = $(STAGE_ROOT)/constraints/lfe_stage.sdc

# libraries
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram7_128x64.lib \
                         $(LIB_DIR)/fakeram_256x128.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns its own list after this file is read, so the list is forced here.
# DFFHQx4 has no scan twin, SDFL is the falling-edge scan flop, and SDFH stays free for sizing.
# The platform's *xp* is spelled out by family, so that the HB delay cells stay free for
# hold repair at the SRAM inputs.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* N*xp*_ASAP7* I*xp*_ASAP7* \
                                 M*xp*_ASAP7* X*xp*_ASAP7* HA*xp*_ASAP7* DFFHQx4* SDFL* ICG*

# floorplan
export DIE_AREA          = 0 0 86.454 141.75
export CORE_AREA         = 0.54 0 85.914 141.75
export PRE_FLOORPLAN_TCL  = $(STAGE_SCRIPTS)/clock_gates.tcl
export FOOTPRINT_TCL      = $(STAGE_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(STAGE_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(STAGE_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(STAGE_SCRIPTS)/blockages.tcl
# the macro placer's own halos would close the strip above the buffet column, and the pin
# channels of blockages.tcl take their place
export MACRO_PLACE_HALO     = 0 0
export TAPCELL_TCL        = $(STAGE_SCRIPTS)/tapcell.tcl
export PDN_TCL            = $(STAGE_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# placement
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(STAGE_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(STAGE_SCRIPTS)/place_checks.tcl

# clock tree
# The tree is built from SLVT buffers with skew bounded at 30 ps, and its leaves aim at
# 55 ps of slew, which gave the earliest tree (7 ps before 50 ps, 14 ps before 45 ps).
# The tree builder's options for this are set in the tools' make rules.
export LFE_STAGE_SDC         = $(STAGE_ROOT)/constraints/lfe_stage.sdc
export PRE_CTS_TCL           = $(STAGE_SCRIPTS)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL          = $(STAGE_SCRIPTS)/cts_finish.tcl
# Hold inside a partition reads a few ps worse in flat timing of the top than alone.
export HOLD_SLACK_MARGIN     = 15

# reports
export SKIP_REPORT_METRICS   = 1
