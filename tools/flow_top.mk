# The top, lfe_top, runs through the targets of tools/flow.mk (lfe_top-place,
# lfe_top-placed, lfe_top-report, lfe_top-image), which must be included first. The
# netlist is gatesyn's.

lfe_top_netlist = $(ROOT)/build/lfe_top/synth/synth.v
lfe_top_stage_views = $(ROOT)/build/lfe_top/stage

# The partition's own views are used once its flow has written them.
lfe_top_stage_view = $(firstword $(wildcard $(ROOT)/build/lfe_stage/views/$(1)) $(lfe_top_stage_views)/$(1))
export STAGE_LEF ?= $(call lfe_top_stage_view,lfe_stage.lef)
export STAGE_LIB ?= $(call lfe_top_stage_view,lfe_stage_slow.lib)
export STAGE_FAST_LIB ?= $(call lfe_top_stage_view,lfe_stage_fast.lib)
lfe_top_lefs = $(STAGE_LEF)

# scripts that each stage reads, beyond those that the flow tracks itself
lfe_top_2_1_floorplan = $(ROOT)/flow/lfe_top/config.mk $(ROOT)/flow/top/geometry.tcl $(ROOT)/flow/top/floorplan.tcl
lfe_top_2_2_floorplan_macro = $(ROOT)/flow/top/macros.tcl
lfe_top_2_4_floorplan_pdn = $(ROOT)/flow/top/pdn.tcl
lfe_top_3_2_place_iop = $(ROOT)/flow/top/pins.tcl
lfe_top_3_5_place_dp = $(ROOT)/flow/top/repair.tcl
lfe_top_restarts = 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn 3_2_place_iop 3_5_place_dp

$(eval $(call pnr_level,lfe_top))

# stage views
# Until the partition's flow writes its views, laypnr writes the abstract and the slow
# and fast timing views from the partition's newest database. Before its clock tree the
# views have ideal clocks, so the top's paths at the stage pins leave out the
# partition's insertion delay.
lfe_stage_newest = $(firstword $(wildcard $(addprefix $(lfe_stage_results)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
lfe_stage_libs = $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,\
                   $(foreach vt,R L SL,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                   OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))) \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# $(1) corner, $(2) its Liberty corner
lfe_top_stage_run = STAGE_DB=$(lfe_stage_newest) STAGE_LIBS="$(call lfe_stage_libs,$(2))" STAGE_CORNER=$(1) \
	STAGE_SDC=$(lfe_top_stage_views)/lfe_stage.sdc STAGE_VIEW_DIR=$(lfe_top_stage_views) \
	STAGE_CLOCKS=$(if $(findstring 3_place,$(lfe_stage_newest)),ideal,propagated) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(PNR_RUN) $(ROOT)/flow/top/stage_views.tcl > $(lfe_top_stage_views)/stage_views_$(1).log 2>&1 \
	|| (tail -20 $(lfe_top_stage_views)/stage_views_$(1).log; false)

$(addprefix $(lfe_top_stage_views)/,lfe_stage.lef lfe_stage_slow.lib lfe_stage_fast.lib) &: $(lfe_stage_newest)
	test -n "$(lfe_stage_newest)" || (echo "lfe_top: the partition has no placed database"; false)
	mkdir -p $(lfe_top_stage_views)
	grep -v set_driving_cell $(basename $(lfe_stage_newest)).sdc > $(lfe_top_stage_views)/lfe_stage.sdc
	$(call lfe_top_stage_run,slow,SS)
	$(call lfe_top_stage_run,fast,FF)

.PHONY: lfe_top-stage-views lfe_top-floorplan
lfe_top-stage-views: $(STAGE_LEF) $(STAGE_LIB) $(STAGE_FAST_LIB)

$(lfe_top_pnr)/stamps/2_1_floorplan: $(STAGE_LEF) $(STAGE_LIB) $(STAGE_FAST_LIB)

# floorplan figures and link lengths of the placed top
lfe_top-floorplan:
	cd $(lfe_top_results) && $(PNR_RUN) $(ROOT)/flow/top/report.tcl | tee $(lfe_top_pnr)/floorplan.txt
