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
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*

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
