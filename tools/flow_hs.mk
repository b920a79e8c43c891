# Speed grade HS of both levels, through the same flow as A0 with the configurations in
# flow/lfe_stage_hs and flow/lfe_top_hs. tools/flow.mk and tools/flow_top.mk must be
# included first. The partition has its own netlist, synthesized against its HS
# constraints, and the top keeps A0's.

# partition
lfe_stage_hs_netlist = build/lfe_stage_hs/synth/synth.v
lfe_stage_hs_1_synth = $(ROOT)/flow/lfe_stage_hs/config.mk $(lfe_stage_1_synth)
lfe_stage_hs_2_1_floorplan = $(lfe_stage_2_1_floorplan)
lfe_stage_hs_2_2_floorplan_macro = $(lfe_stage_2_2_floorplan_macro)
lfe_stage_hs_2_3_floorplan_tapcell = $(lfe_stage_2_3_floorplan_tapcell)
lfe_stage_hs_2_4_floorplan_pdn = $(ROOT)/flow/scripts/pdn_hs.tcl $(ROOT)/flow/scripts/pdn.tcl
lfe_stage_hs_3_3_place_gp = $(lfe_stage_3_3_place_gp)
lfe_stage_hs_3_5_place_dp = $(lfe_stage_3_5_place_dp)
lfe_stage_hs_restarts = $(lfe_stage_restarts)

$(eval $(call pnr_level,lfe_stage_hs))

# The leaves aim at 60 ps of slew over clusters at most 30 um across. On HS's placement
# that clocked the latest register at 172 ps at SS, against 181 ps with the slew aim alone
# and 180 ps at A0's settings, which left the partition pins no window at the top.
lfe_stage_hs_cts_args = -repair_clock_nets -max_skew 30 -max_slew 60 -sink_clustering_max_diameter 30 -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
lfe_stage_hs_flow += CTS_ARGS='$(lfe_stage_hs_cts_args)'

lfe_stage_hs_4_1_cts = $(lfe_stage_4_1_cts)
lfe_stage_hs_4_1_cts_values = lfe_stage_hs_cts_args
$(eval $(call pnr_restart,lfe_stage_hs,4_1_cts))

.PHONY: lfe_stage_hs-cts lfe_stage_hs-grt lfe_stage_hs-route lfe_stage_hs-final lfe_stage_hs-views
lfe_stage_hs-cts: lfe_stage_hs-place $(lfe_stage_hs_pnr)/stamps/4_1_cts
	+$(lfe_stage_hs_flow) cts

lfe_stage_hs-grt: lfe_stage_hs-cts
	+$(lfe_stage_hs_flow) grt

lfe_stage_hs-route: lfe_stage_hs-grt
	+$(lfe_stage_hs_flow) route

# The clock ECO after the final report (flow/eco/clock_sinks.tcl), as C0's, sizes tree
# buffers while a sink lies outside the partition's window of 120 to 180 ps less 0.5 ps,
# judged on the extraction at SS. HS's tree comes about 5 ps too late at its latest
# registers, which only faster branches mend, so larger sizes are tried too.
lfe_stage_hs_clock_sizes = $(addsuffix _ASAP7_75t_SL,BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f \
                             BUFx16f BUFx24)
lfe_stage_hs_clock_eco = ECO_CLOCK_WINDOW='120 180' ECO_CLOCK_GUARD=0.5 ECO_CLOCK_SIZES='$(lfe_stage_hs_clock_sizes)' \
                         ECO_CLOCK_HOLD_LOSS=1 ECO_CLOCK_SETUP_FLOOR=25 ECO_CLOCK_UPSIZE=1
lfe_stage_hs_6_report = $(ROOT)/flow/eco/clock_sinks.tcl $(ROOT)/constraints/lfe_stage_hs.sdc
lfe_stage_hs_6_report_values = lfe_stage_hs_clock_eco
$(eval $(call pnr_restart,lfe_stage_hs,6_report))

.PHONY: lfe_stage_hs-final-report
lfe_stage_hs-final-report: lfe_stage_hs-route $(lfe_stage_hs_pnr)/stamps/6_report
	$(MAKE) --no-print-directory -f $(ROOT)/tools/flow.mk lfe_stage-route-clean ROUTE_LOG=$(lfe_stage_hs_logs)/5_2_route.log
	+$(lfe_stage_hs_flow) $(lfe_stage_hs_logs)/6_report.log $(lfe_stage_hs_results)/6_final.v $(lfe_stage_hs_results)/6_final.sdc

$(eval $(call stage_key,$(lfe_stage_hs_logs)/6_clock.log,$(addprefix $(lfe_stage_hs_results)/6_final.,odb def spef v) \
  $(lfe_stage_hs_6_report),lfe_stage_hs_clock_eco))
$(lfe_stage_hs_logs)/6_clock.log:
	log=$@; if [ ! -f $$log ] || [ $(lfe_stage_hs_logs)/6_report.log -nt $$log ]; then : > $$log; fi; \
	ECO_START=$(lfe_stage_hs_results)/6_final.odb ECO_SPEF=$(lfe_stage_hs_results)/6_final.spef \
	  ECO_SDC=$(ROOT)/constraints/lfe_stage_hs.sdc $(lfe_stage_hs_clock_eco) \
	  $(lfe_stage_hs_flow) command OR_ARGS="-exit $(ROOT)/flow/eco/clock_sinks.tcl" \
	  >> $$log 2>&1 || (tail -30 $$log; rm -f $@.key; false)
	@grep '^clock eco' $@
	$(call stage_key_refresh,$@)

$(eval $(call pnr_gds,lfe_stage_hs))

lfe_stage_hs-final: lfe_stage_hs-final-report $(lfe_stage_hs_logs)/6_clock.log $(lfe_stage_hs_results)/6_final.gds
	$(call pnr_links,lfe_stage_hs)

# abstract and timing views, one corner a session, moved in together once all are written
lfe_stage_hs_views = $(ROOT)/build/lfe_stage_hs/views
lfe_stage_hs_view_files = $(addprefix $(lfe_stage_hs_views)/,lfe_stage.lef lfe_stage_slow.lib lfe_stage_typical.lib lfe_stage_fast.lib)
$(eval $(call stage_key,$(lfe_stage_hs_view_files),$(lfe_stage_hs_results)/6_final.odb $(ROOT)/flow/scripts/views.tcl \
  $(ROOT)/flow/scripts/trim_abstract.py $(ROOT)/constraints/lfe_stage_hs.sdc $(lfe_stage_hs_1_synth)))
$(lfe_stage_hs_view_files) &:
	rm -rf $(lfe_stage_hs_views)/new && mkdir -p $(lfe_stage_hs_views)/new
	for corner in slow typical fast; do \
	  LFE_VIEWS=1 LFE_VIEW_CORNER=$$corner LFE_VIEW_DIR=$(lfe_stage_hs_views)/new $(lfe_stage_hs_flow) command \
	    OR_ARGS="-exit $(ROOT)/flow/scripts/views.tcl" > $(lfe_stage_hs_logs)/6_9_views_$$corner.log 2>&1 \
	    || { tail -20 $(lfe_stage_hs_logs)/6_9_views_$$corner.log; exit 1; }; \
	done
	python3 $(ROOT)/flow/scripts/trim_abstract.py $(lfe_stage_hs_views)/new/lfe_stage.lef
	cd $(lfe_stage_hs_views)/new && for view in $(notdir $(lfe_stage_hs_view_files)); do \
	  test -s $$view || { echo "lfe_stage HS: no $$view written"; exit 1; }; done
	mv $(addprefix $(lfe_stage_hs_views)/new/,$(notdir $(lfe_stage_hs_view_files))) $(lfe_stage_hs_views)/
	rmdir $(lfe_stage_hs_views)/new

lfe_stage_hs-views: lfe_stage_hs-final $(lfe_stage_hs_view_files)
	ls -l $(lfe_stage_hs_views)

.PHONY: lfe_stage_hs-route-report
lfe_stage_hs-route-report:
	$(lfe_stage_hs_flow) command OR_ARGS="-exit $(ROOT)/flow/scripts/report_route.tcl" > $(lfe_stage_hs_logs)/6_8_report.log 2>&1
	@grep -E '^(worst slack|tns|core|cells|utilization|slvt|hold cells|clock)' $(lfe_stage_hs_logs)/6_8_report.log

# top, on the partition's HS views
lfe_top_hs_netlist = $(ROOT)/build/lfe_top/synth/synth.v
lfe_top_hs_1_synth = $(ROOT)/flow/lfe_top_hs/config.mk $(lfe_top_1_synth)
lfe_top_hs_2_1_floorplan = $(ROOT)/flow/lfe_top_hs/config.mk $(lfe_top_2_1_floorplan)
lfe_top_hs_2_2_floorplan_macro = $(lfe_top_2_2_floorplan_macro)
lfe_top_hs_2_4_floorplan_pdn = $(lfe_top_2_4_floorplan_pdn)
lfe_top_hs_3_2_place_iop = $(lfe_top_3_2_place_iop) $(ROOT)/flow/top/pins_hs.tcl $(lfe_top_results)/3_2_place_iop.tcl
lfe_top_hs_3_3_place_gp = $(lfe_top_3_3_place_gp)
lfe_top_hs_3_5_place_dp = $(lfe_top_3_5_place_dp)
lfe_top_hs_restarts = $(lfe_top_restarts)

$(eval $(call pnr_level,lfe_top_hs))

lfe_top_hs_stage_views = $(addprefix $(lfe_stage_hs_views)/,lfe_stage.lef lfe_stage_slow.lib lfe_stage_fast.lib)
lfe_top_hs_cts_args = -repair_clock_nets -max_skew 30 -max_slew 70 -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
lfe_top_hs_flow += STAGE_LEF=$(lfe_stage_hs_views)/lfe_stage.lef STAGE_LIB=$(lfe_stage_hs_views)/lfe_stage_slow.lib \
                   STAGE_FAST_LIB=$(lfe_stage_hs_views)/lfe_stage_fast.lib STAGE_GDS=$(lfe_stage_hs_results)/6_final.gds \
                   CTS_ARGS='$(lfe_top_hs_cts_args)'

$(lfe_top_hs_pnr)/stamps/1_synth: $(lfe_top_hs_stage_views)

lfe_top_hs_4_1_cts = $(lfe_top_4_1_cts)
lfe_top_hs_4_1_cts_values = lfe_top_hs_cts_args
lfe_top_hs_5_1_grt = $(ROOT)/flow/top/grt_finish.tcl
$(eval $(call pnr_restart,lfe_top_hs,4_1_cts))
$(eval $(call pnr_restart,lfe_top_hs,5_1_grt))

.PHONY: lfe_top_hs-cts lfe_top_hs-grt lfe_top_hs-route lfe_top_hs-final lfe_top_hs-timing
lfe_top_hs-cts: lfe_top_hs-place $(lfe_top_hs_pnr)/stamps/4_1_cts $(lfe_top_hs_pnr)/stamps/5_1_grt
	+$(lfe_top_hs_flow) cts

lfe_top_hs-grt: lfe_top_hs-cts
	+$(lfe_top_hs_flow) grt

lfe_top_hs-route: lfe_top_hs-grt
	+$(lfe_top_hs_flow) route

.PHONY: lfe_top_hs-final-report
lfe_top_hs-final-report: lfe_top_hs-route
	test -f $(lfe_stage_hs_results)/6_final.gds || (echo "lfe_top_hs: the partition has no HS GDS"; false)
	+$(lfe_top_hs_flow) $(lfe_top_hs_logs)/6_report.log $(lfe_top_hs_results)/6_final.v $(lfe_top_hs_results)/6_final.sdc

$(eval $(call pnr_gds,lfe_top_hs,$(lfe_stage_hs_results)/6_final.gds $(lfe_stage_hs_views)/lfe_stage.lef))

lfe_top_hs-final: lfe_top_hs-final-report $(lfe_top_hs_results)/6_final.gds
	$(call pnr_links,lfe_top_hs)

lfe_top_hs-timing:
	$(lfe_top_hs_flow) command OR_ARGS="-exit $(ROOT)/flow/top/report_clock.tcl" REPORT_DB=$(STEP).odb REPORT_SDC=$(STEP).sdc \
	  $(if $(filter 5_1_grt,$(STEP)),REPORT_GLOBAL_ROUTE=1) \
	  $(if $(filter 6_final,$(STEP)),REPORT_SPEF=$(lfe_top_hs_results)/6_final.spef) > $(lfe_top_hs_logs)/timing_$(STEP).log 2>&1 \
	  || (tail -20 $(lfe_top_hs_logs)/timing_$(STEP).log; false)
	grep -E '^(worst slack|tns|cells|clock arrival|  [a-z])' $(lfe_top_hs_logs)/timing_$(STEP).log

# clock arrivals and slack of the HS top as delivered, after its closing and clock ECOs
.PHONY: lfe_top_hs-eco-timing
lfe_top_hs-eco-timing:
	$(lfe_top_hs_eco_flow) command OR_ARGS="-exit $(ROOT)/flow/top/report_clock.tcl" REPORT_DB=6_final.odb REPORT_SDC=6_final.sdc \
	  REPORT_SPEF=$(lfe_top_hs_eco_results)/6_final.spef > $(lfe_top_hs_eco_logs)/timing_6_final.log 2>&1 \
	  || (tail -20 $(lfe_top_hs_eco_logs)/timing_6_final.log; false)
	grep -E '^(worst slack|tns|cells|clock arrival|  [a-z])' $(lfe_top_hs_eco_logs)/timing_6_final.log

# A0's routed databases and HS's own against the HS constraints, by path class
# $(1) level, $(2) flow of the database, $(3) report name
hs_grade_run = GRADE_DB=6_final GRADE_SDC=$(ROOT)/constraints/$(1)_hs.sdc $(2) command \
	OR_ARGS="-exit $(ROOT)/flow/scripts/grade_timing.tcl" > $(ROOT)/build/$(1)_hs/$(3).log 2>&1 \
	|| { tail -20 $(ROOT)/build/$(1)_hs/$(3).log; exit 1; }; \
	grep -E '^(grade|class)' $(ROOT)/build/$(1)_hs/$(3).log | sed 's/^/$(3) /'

.PHONY: hs-timing-report
hs-timing-report:
	@mkdir -p $(ROOT)/build/lfe_stage_hs $(ROOT)/build/lfe_top_hs
	@$(call hs_grade_run,lfe_stage,$(lfe_stage_flow),a0)
	@$(call hs_grade_run,lfe_stage,$(lfe_stage_hs_flow),hs)
	@$(call hs_grade_run,lfe_top,$(lfe_top_flow),a0)
	@$(call hs_grade_run,lfe_top,$(lfe_top_hs_eco_flow),hs)

# slack and worst transition of the routed HS layouts of both levels against the HS
# constraints, in each mode, from the flow's extraction (the report script of B0)
# $(1) level, $(2) results folder, $(3) flow command, $(4) mode
hs_report_run = REPORT_NAME="$(1) HS" REPORT_LAYOUT=$(2)/6_final.odb REPORT_SPEF=$(2)/6_final.spef \
	REPORT_SDC=$(ROOT)/constraints/$(1)_hs.sdc LFE_MODE=$(4) $(3) command \
	OR_ARGS="-exit $(ROOT)/flow/eco/b0_report.tcl" 2>&1 | grep -E '^(report|Error)'

.PHONY: hs-report
hs-report:
	@$(foreach mode,func shift, \
	  $(call hs_report_run,lfe_stage,$(lfe_stage_hs_results),$(lfe_stage_hs_flow),$(mode)); \
	  $(call hs_report_run,lfe_top,$(lfe_top_hs_eco_results),$(lfe_top_hs_eco_flow),$(mode));)

# closing ECO of the top
# Loads at the end of wires over the partitions read up to 92 ps at sign-off after the
# flow's own repairs, against the 90 ps limit, so the routed top gets the rounds of the
# B0 ECO script against the HS constraints: a buffer beside each such load from 58 ps
# on, then hold and setup repair of what changed. The clock tree, pins and outline stay.
lfe_top_hs_eco         = $(ROOT)/build/lfe_top_hs/eco
lfe_top_hs_eco_start   = $(lfe_top_hs_eco)/start
lfe_top_hs_eco_pnr     = $(lfe_top_hs_eco)/pnr
lfe_top_hs_eco_results = $(lfe_top_hs_eco_pnr)/results/asap7/lfe_top_hs/base
lfe_top_hs_eco_logs    = $(lfe_top_hs_eco_pnr)/logs/asap7/lfe_top_hs/base
lfe_top_hs_eco_reports = $(lfe_top_hs_eco_pnr)/reports/asap7/lfe_top_hs/base
lfe_top_hs_eco_flow    = taskset -c $(ECO_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                         DESIGN_CONFIG=$(ROOT)/flow/lfe_top_hs/config.mk WORK_HOME=$(lfe_top_hs_eco_pnr) \
                         OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_CORES) \
                         STAGE_LEF=$(lfe_stage_hs_views)/lfe_stage.lef STAGE_LIB=$(lfe_stage_hs_views)/lfe_stage_slow.lib \
                         STAGE_FAST_LIB=$(lfe_stage_hs_views)/lfe_stage_fast.lib STAGE_GDS=$(lfe_stage_hs_results)/6_final.gds

$(eval $(call stage_key,$(lfe_top_hs_eco_start)/6_final.odb,$(addprefix $(lfe_top_hs_results)/6_final.,odb def spef v sdc)))
$(lfe_top_hs_eco_start)/6_final.odb:
	mkdir -p $(@D)
	cp $(addprefix $(lfe_top_hs_results)/6_final.,def spef v sdc) $(@D)/
	cp $(lfe_top_hs_results)/6_final.odb $@

lfe_top_hs_eco_run = ECO_ROUNDS=$(ECO_ROUNDS) ECO_HOLD_MARGIN=0 ECO_SLEW_MARGIN=10 ECO_HOLD_CELLS='HB*xp67_ASAP7_75t_R' \
                     ECO_MEND_CELL=HB1xp67_ASAP7_75t_R ECO_LONG_WIRE_CELL=BUFx12f_ASAP7_75t_R ECO_LONG_WIRE_SLEW=58
# The clock ECO after it (flow/eco/clock_sinks.tcl), as C0's top's, sizes the buffers of
# the partition feeds and the root pads either way while a clk_core sink lies outside 230
# to 320 ps or a partition pin outside HS's pin window of 98 to 147 ps (the own check's,
# tools/checks_hs.mk), less 0.5 ps, judged on the
# extraction at SS; the tree builder's buffers stay.
lfe_top_hs_clock_eco = ECO_CLOCK_WINDOW='230 320' ECO_CLOCK_PIN_WINDOW='98 147' ECO_CLOCK_GUARD=0.5 \
                       ECO_CLOCK_CANDIDATES=paths ECO_CLOCK_SIZES='$(lfe_stage_hs_clock_sizes)' ECO_CLOCK_HOLD_LOSS=1 \
                       ECO_CLOCK_SETUP_FLOOR=25 ECO_CLOCK_UPSIZE=1 \
                       ECO_CLOCK_NAMES='*_clock_feed_* *_clock_pad_* clock_root_pad_*'
$(eval $(call stage_key,$(lfe_top_hs_eco_results)/6_final.odb,$(addprefix $(lfe_top_hs_eco_start)/6_final.,odb spef sdc) \
  $(ROOT)/flow/eco/b0.tcl $(ROOT)/flow/eco/clock_sinks.tcl $(ROOT)/constraints/lfe_top_hs.sdc $(lfe_top_hs_1_synth) \
  $(lfe_top_hs_stage_views),lfe_top_hs_eco_run lfe_top_hs_clock_eco))
$(eval $(call stage_key_byproducts,$(lfe_top_hs_eco_results)/6_final.odb,$(addprefix $(lfe_top_hs_eco_results)/6_final.,def v spef)))
$(lfe_top_hs_eco_results)/6_final.odb:
	rm -f $(addprefix $(@D)/6_final.,odb def v spef gds)
	mkdir -p $(@D) $(lfe_top_hs_eco_logs) $(lfe_top_hs_eco_reports)
	ECO_START=$(lfe_top_hs_eco_start)/6_final.odb ECO_SPEF=$(lfe_top_hs_eco_start)/6_final.spef \
	  ECO_SDC=$(ROOT)/constraints/lfe_top_hs.sdc $(lfe_top_hs_eco_run) \
	  $(lfe_top_hs_eco_flow) command OR_ARGS="-exit $(ROOT)/flow/eco/b0.tcl" \
	  > $(lfe_top_hs_eco_logs)/6_eco.log 2>&1 || (tail -30 $(lfe_top_hs_eco_logs)/6_eco.log; rm -f $@; false)
	cp $(lfe_top_hs_eco_start)/6_final.sdc $(@D)/6_final.sdc
	@grep '^eco ' $(lfe_top_hs_eco_logs)/6_eco.log
	@last=$$(grep 'Number of violations' $(lfe_top_hs_eco_logs)/6_eco.log | tail -1); \
	case "$$last" in *"violations = 0.") echo "lfe_top HS: routed without violations";; \
	  *) echo "lfe_top HS: the router's last count is not zero: $$last"; rm -f $@; exit 1;; esac
	ECO_START=$@ ECO_SPEF=$(@D)/6_final.spef ECO_SDC=$(ROOT)/constraints/lfe_top_hs.sdc $(lfe_top_hs_clock_eco) \
	  $(lfe_top_hs_eco_flow) command OR_ARGS="-exit $(ROOT)/flow/eco/clock_sinks.tcl" \
	  > $(lfe_top_hs_eco_logs)/6_clock.log 2>&1 || (tail -30 $(lfe_top_hs_eco_logs)/6_clock.log; rm -f $@; false)
	@grep '^clock eco' $(lfe_top_hs_eco_logs)/6_clock.log

$(eval $(call stage_key,$(lfe_top_hs_eco_results)/6_final.gds,$(lfe_top_hs_eco_results)/6_final.def \
  $(lfe_stage_hs_results)/6_final.gds $(lfe_stage_hs_views)/lfe_stage.lef))
$(lfe_top_hs_eco_results)/6_final.gds:
	$(lfe_top_hs_eco_flow) do-gds > $(lfe_top_hs_eco_logs)/6_gds.log 2>&1 || (tail -20 $(lfe_top_hs_eco_logs)/6_gds.log; false)
	test -s $@

.PHONY: lfe_top_hs-eco
lfe_top_hs-eco: $(lfe_top_hs_eco_results)/6_final.gds

# pictures of the routed HS layouts
.PHONY: lfe_stage_hs-route-image lfe_top_hs-picture
lfe_stage_hs-route-image:
	cd $(lfe_stage_hs_results) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 IMAGE_LEFS="" IMAGE_DEF=6_final.def \
	  IMAGE=$(ROOT)/build/lfe_stage_hs/routed.png $(OPENROAD_RUN) $(ROOT)/flow/scripts/image.tcl
	convert $(ROOT)/build/lfe_stage_hs/routed.png -colors 16 $(ROOT)/build/lfe_stage_hs/routed.png

lfe_top_hs-picture:
	cd $(lfe_top_hs_eco_results) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STAGE_LEF=$(lfe_stage_hs_views)/lfe_stage.lef \
	  IMAGE_DEF=$(lfe_top_hs_eco_results)/6_final.def IMAGE=$(ROOT)/build/lfe_top_hs/routed.png $(OPENROAD_RUN) $(ROOT)/flow/top/image.tcl
