# The top, lfe_top, runs through the targets of tools/flow.mk (lfe_top-place,
# lfe_top-placed, lfe_top-report, lfe_top-image), which must be included first, and
# through the clock tree, routing and checks below. The netlist is gatesyn's.

lfe_top_netlist = $(ROOT)/build/lfe_top/synth/synth.v
lfe_top_stage_views = $(ROOT)/build/lfe_top/stage

# The partition's own views are used once its flow has written them, before that the
# top's own from the partition's newest database. Both abstracts are written unbloated,
# because a closed abstract covers the partition's M5 pins (DRT-0073 on 534 pins).
lfe_top_stage_view = $(firstword $(wildcard $(ROOT)/build/lfe_stage/views/$(1)) $(lfe_top_stage_views)/$(1))
export STAGE_LEF ?= $(call lfe_top_stage_view,lfe_stage.lef)
export STAGE_LIB ?= $(call lfe_top_stage_view,lfe_stage_slow.lib)
export STAGE_FAST_LIB ?= $(call lfe_top_stage_view,lfe_stage_fast.lib)
export STAGE_GDS ?= $(ROOT)/build/lfe_stage/pnr/final.gds
lfe_top_lefs = $(STAGE_LEF)

# scripts that each stage reads
lfe_top_1_synth = $(ROOT)/flow/lfe_top/config.mk
lfe_top_2_1_floorplan = $(ROOT)/flow/lfe_top/config.mk $(ROOT)/flow/top/geometry.tcl $(ROOT)/flow/top/floorplan.tcl \
                        $(ROOT)/flow/top/scan_swap.tcl
lfe_top_2_2_floorplan_macro = $(ROOT)/flow/top/macros.tcl $(ROOT)/flow/top/strip_blockages.tcl
lfe_top_2_4_floorplan_pdn = $(ROOT)/flow/top/pdn.tcl $(ROOT)/flow/top/pdn_finish.tcl
lfe_top_3_2_place_iop = $(ROOT)/flow/top/pins.tcl
lfe_top_3_3_place_gp = $(ROOT)/flow/top/scan_stitch.tcl
lfe_top_3_5_place_dp = $(ROOT)/flow/top/repair.tcl $(ROOT)/flow/top/place_finish.tcl $(ROOT)/flow/top/strip_blockages.tcl
lfe_top_restarts = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn 3_2_place_iop 3_3_place_gp 3_5_place_dp

$(eval $(call pnr_level,lfe_top))

# stage views
# laypnr writes the top's abstract of the partition, and the slow and fast timing views
# that stand in until the partition's flow writes its own, from the partition's newest
# database. Before its clock tree the views have ideal clocks, so the top's paths at the
# stage pins leave out the partition's insertion delay.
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

lfe_top_own_stage_views = $(addprefix $(lfe_top_stage_views)/,lfe_stage.lef lfe_stage_slow.lib lfe_stage_fast.lib)
$(eval $(call stage_key,$(lfe_top_own_stage_views),$(ROOT)/flow/top/stage_views.tcl \
  $(if $(lfe_stage_newest),$(lfe_stage_newest) $(basename $(lfe_stage_newest)).sdc)))
$(lfe_top_own_stage_views) &:
	test -n "$(lfe_stage_newest)" || (echo "lfe_top: the partition has no placed database"; false)
	mkdir -p $(lfe_top_stage_views)
	grep -v set_driving_cell $(basename $(lfe_stage_newest)).sdc > $(lfe_top_stage_views)/lfe_stage.sdc
	$(call lfe_top_stage_run,slow,SS)
	$(call lfe_top_stage_run,fast,FF)

.PHONY: lfe_top-stage-views lfe_top-floorplan
lfe_top-stage-views: $(STAGE_LEF) $(STAGE_LIB) $(STAGE_FAST_LIB)

# The partition's views are chosen when the top's keys are made, not when this file is read,
# so that a call that writes them before the top's layout keys the top on them.
$(lfe_top_pnr)/stamps/1_synth: $$(STAGE_LEF) $$(STAGE_LIB) $$(STAGE_FAST_LIB)

# floorplan figures and link lengths of the placed top
lfe_top-floorplan:
	cd $(lfe_top_results) && $(PNR_RUN) $(ROOT)/flow/top/report.tcl | tee $(lfe_top_pnr)/floorplan.txt

# floorplan and scan targets of the placed top, and a damaged copy that the check must fail
lfe_top_check = cd $(lfe_top_results) && $(1) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CONFIG=$(ROOT)/flow/lfe_top/config.mk \
	STAGE_LEF=$(STAGE_LEF) $(OPENROAD_RUN) $(ROOT)/flow/check_top.tcl

.PHONY: lfe_top-check lfe_top-check-bad lfe_top-check-final
lfe_top-check:
	$(call lfe_top_check)

# the same targets on the finished layout, where repair has buffered the chains
lfe_top-check-final:
	$(call lfe_top_check,CHECK_DEF=6_final.def)

# each damage in the case must be reported, and the check must end in failure rather than a crash
lfe_top_damage_found = 'u_stage2 is MX' 'channel between u_stage2 and u_stage3' 'is MY, not R0' \
	'port pix_tvalid .* is not on' 'chain 4 holds .*clk_reg' 'chain 5 stops'
lfe_top-check-bad:
	$(call lfe_top_check,DAMAGE=$(ROOT)/tests/cases/lfe_top_floorplan_bad.tcl) \
	  > $(lfe_top_logs)/check_bad.log 2>&1; status=$$?; grep '^floorplan check' $(lfe_top_logs)/check_bad.log; \
	missing=0; for finding in $(lfe_top_damage_found); do \
	  grep -q "^floorplan check: .*$$finding" $(lfe_top_logs)/check_bad.log || { echo "lfe_top: not found: $$finding"; missing=1; }; \
	done; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ] && grep -q '^floorplan check: [0-9]* faults' $(lfe_top_logs)/check_bad.log; then \
	  echo "lfe_top: the floorplan check failed the damaged layout, as it must"; \
	else echo "lfe_top: the floorplan check did not find the damage"; false; fi

# clock tree, routing and the finished layout
# The tree is bounded to 30 ps of skew, because the builder otherwise spends skew on
# timing, and the clock pins are kept under 70 ps at SS on an LVT buffer tree.
lfe_top_cts_args = -repair_clock_nets -max_skew 30 -max_slew 70 -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
lfe_top_flow += CTS_ARGS='$(lfe_top_cts_args)'

lfe_top_4_1_cts = $(ROOT)/flow/top/cts_prepare.tcl $(ROOT)/flow/top/cts_finish.tcl $(ROOT)/flow/top/partition_clock.tcl
lfe_top_4_1_cts_values = lfe_top_cts_args
lfe_top_late_restarts = 4_1_cts
$(foreach stage,$(lfe_top_late_restarts),$(eval $(call pnr_restart,lfe_top,$(stage))))
lfe_top_late_stamps = $(foreach stage,$(lfe_top_late_restarts),$(lfe_top_pnr)/stamps/$(stage))

.PHONY: lfe_top-cts lfe_top-grt lfe_top-route lfe_top-final
lfe_top-cts: lfe_top-place $(lfe_top_late_stamps)
	+$(lfe_top_flow) cts

lfe_top-grt: lfe_top-cts
	+$(lfe_top_flow) grt

lfe_top-route: lfe_top-grt
	+$(lfe_top_flow) route

# the flow's final report and DEF, then the GDS merge with the partition's, under the names
# that sign-off reads
.PHONY: lfe_top-final-report
lfe_top-final-report: lfe_top-route
	test -f $(STAGE_GDS) || (echo "lfe_top: the partition has no GDS at $(STAGE_GDS)"; false)
	+$(lfe_top_flow) $(lfe_top_logs)/6_report.log $(lfe_top_results)/6_final.v $(lfe_top_results)/6_final.sdc

$(eval $(call pnr_gds,lfe_top,$(STAGE_GDS) $$$$(STAGE_LEF)))

lfe_top-final: lfe_top-final-report $(lfe_top_results)/6_final.gds
	$(call pnr_links,lfe_top)

# timing, clock arrival and cell figures of a saved step (STEP=4_cts, 5_1_grt or 6_final)
STEP ?= 6_final
.PHONY: lfe_top-timing
lfe_top-timing:
	$(lfe_top_flow) command OR_ARGS="-exit $(ROOT)/flow/top/report_clock.tcl" REPORT_DB=$(STEP).odb REPORT_SDC=$(STEP).sdc \
	  $(if $(filter 5_1_grt,$(STEP)),REPORT_GLOBAL_ROUTE=1) \
	  $(if $(filter 6_final,$(STEP)),REPORT_SPEF=$(lfe_top_results)/6_final.spef) > $(lfe_top_logs)/timing_$(STEP).log 2>&1 \
	  || (tail -20 $(lfe_top_logs)/timing_$(STEP).log; false)
	grep -E '^(worst slack|tns|cells|clock arrival|  [a-z])' $(lfe_top_logs)/timing_$(STEP).log

# a picture of the top's cells by density, from the placed or the final DEF
lfe_top_picture_def ?= $(lfe_top_results)/placed.def
lfe_top_picture ?= $(ROOT)/build/lfe_top/placed.png
.PHONY: lfe_top-picture
lfe_top-picture:
	cd $(lfe_top_results) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STAGE_LEF=$(STAGE_LEF) \
	  IMAGE_DEF=$(lfe_top_picture_def) IMAGE=$(lfe_top_picture) $(OPENROAD_RUN) $(ROOT)/flow/top/image.tcl
