project_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
top_scripts := $(project_root)/flow/top

# design
export DESIGN_NAME = lfe_top
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(project_root)/build/lfe_top/synth/synth.v
export SDC_FILE = $(project_root)/constraints/lfe_top.sdc

# macros
# The stage abstract is written for the top from the partition's database, and the
# timing views come from the partition's own run. STAGE_LEF, STAGE_LIB and
# STAGE_FAST_LIB name others for a trial.
export STAGE_LEF ?= $(project_root)/build/lfe_top/stage/lfe_stage.lef
export STAGE_LIB ?= $(project_root)/build/lfe_top/stage/lfe_stage_slow.lib
export STAGE_FAST_LIB ?= $(project_root)/build/lfe_top/stage/lfe_stage_fast.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(STAGE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# libraries
# The first threshold gives the flops, as in synthesis. SLVT serves the clock tree, whose
# buffers are named in the tree builder's options: with LVT buffers the registers were
# clocked at 296 to 322 ps at SS, with SLVT at 265 to 291 ps. The SRAM has one view,
# which serves both corners.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(STAGE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(STAGE_FAST_LIB)

# The platform assigns its own list after this file is read, so the list is forced here.
# DFFHQx4 has no scan twin, and SDFH stays free for sizing.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*

# floorplan
# The outline is worked out from the stage abstract in the floorplan hook.
export PRE_FLOORPLAN_TCL = $(top_scripts)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(top_scripts)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(top_scripts)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(top_scripts)/pdn.tcl
export POST_PDN_TCL = $(top_scripts)/pdn_finish.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# pins
# Pins stand at least four tracks apart, so that each bus leaves its edge on every
# other free track.
export PRE_IO_PLACEMENT_TCL = $(top_scripts)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(top_scripts)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(top_scripts)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(top_scripts)/place_finish.tcl

# Repairs aim 45% under the slew limit. A 155 um wire that met 120 ps at global route read
# 135 ps once extracted. With a fifth of margin the scan_mode net to the far stages read
# 145 ps at sign-off, and with 35% a weak buffer in a long repair chain still read 123 ps.
export SLEW_MARGIN = 45

# clock tree
# The tree is built without repair, and the constraints are read again once it stands,
# because the port budgets follow the registers' mean clock arrival.
export LFE_TOP_SDC = $(project_root)/constraints/lfe_top.sdc
export PRE_CTS_TCL = $(top_scripts)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(top_scripts)/cts_finish.tcl
# Hold is repaired to 5 ps past the constraints' own 5 ps. A 10 ps margin took 7.8% of
# the cell area in hold buffers, all that B0 may use.
export HOLD_SLACK_MARGIN = 5
export MIN_CLK_ROUTING_LAYER = M4

# routing and reports
export SKIP_REPORT_METRICS = 1

# layout
# The stages' cells come from the partition's own GDS.
export STAGE_GDS ?= $(project_root)/build/lfe_stage/pnr/final.gds
export ADDITIONAL_GDS = $(STAGE_GDS)
