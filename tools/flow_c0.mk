# Revision C0 of both levels, through the same flow as A0 with the configurations in
# flow/lfe_stage_c0 and flow/lfe_top_c0. tools/flow.mk and tools/flow_top.mk must be
# included first. Each level has its own netlist, synthesized from the RTL with the clock
# gates of LFE_C0, and the top is laid out on the partition's C0 views.

# partition
lfe_stage_c0_netlist = build/lfe_stage_c0/synth/synth.v
lfe_stage_c0_1_synth = $(ROOT)/flow/lfe_stage_c0/config.mk $(lfe_stage_1_synth)
lfe_stage_c0_2_1_floorplan = $(ROOT)/flow/scripts/clock_gates_c0.tcl $(ROOT)/flow/scripts/pins.tcl \
                             $(ROOT)/flow/scripts/scan_swap.tcl
lfe_stage_c0_2_2_floorplan_macro = $(lfe_stage_2_2_floorplan_macro)
lfe_stage_c0_2_3_floorplan_tapcell = $(lfe_stage_2_3_floorplan_tapcell)
lfe_stage_c0_2_4_floorplan_pdn = $(ROOT)/flow/scripts/pdn_hs.tcl $(ROOT)/flow/scripts/pdn.tcl
lfe_stage_c0_3_3_place_gp = $(lfe_stage_3_3_place_gp) $(ROOT)/flow/scripts/spares.tcl
lfe_stage_c0_3_5_place_dp = $(lfe_stage_3_5_place_dp)
lfe_stage_c0_restarts = $(lfe_stage_restarts)

$(eval $(call pnr_level,lfe_stage_c0))

# A0's tree settings. With HS's (60 ps of slew over clusters at most 30 um across) the
# latest registers came 1.3 ps later.
lfe_stage_c0_cts_args = -repair_clock_nets -max_skew 30 -max_slew 55 -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
lfe_stage_c0_flow += CTS_ARGS='$(lfe_stage_c0_cts_args)'

lfe_stage_c0_4_1_cts = $(ROOT)/flow/scripts/cts_prepare_c0.tcl $(ROOT)/flow/scripts/cts_finish_c0.tcl \
                       $(ROOT)/flow/scripts/clock_tree_c0.tcl $(ROOT)/flow/scripts/port_buffers.tcl
lfe_stage_c0_4_1_cts_values = lfe_stage_c0_cts_args
$(eval $(call pnr_restart,lfe_stage_c0,4_1_cts))

.PHONY: lfe_stage_c0-cts lfe_stage_c0-grt lfe_stage_c0-route lfe_stage_c0-final lfe_stage_c0-views
lfe_stage_c0-cts: lfe_stage_c0-place $(lfe_stage_c0_pnr)/stamps/4_1_cts
	+$(lfe_stage_c0_flow) cts

lfe_stage_c0-grt: lfe_stage_c0-cts
	+$(lfe_stage_c0_flow) grt

lfe_stage_c0-route: lfe_stage_c0-grt
	+$(lfe_stage_c0_flow) route

# The clock ECO after the final report (flow/eco/clock_sinks.tcl) sizes down tree buffers
# while a sink lies outside the partition's window of 120 to 180 ps less 0.5 ps, judged on
# the extraction at SS. It works on the final database in place and writes it only where
# it changed a buffer, so its key is taken from the final files as it leaves them. A change
# of its script or settings makes the flow write the final report again first, so that the
# ECO starts from the flow's own database. Its log starts anew with each final report.
lfe_stage_c0_clock_sizes = $(addsuffix _ASAP7_75t_SL,BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f \
                             BUFx16f BUFx24)
lfe_stage_c0_clock_eco = ECO_CLOCK_WINDOW='120 180' ECO_CLOCK_GUARD=0.5 ECO_CLOCK_SIZES='$(lfe_stage_c0_clock_sizes)' \
                         ECO_CLOCK_HOLD_LOSS=1 ECO_CLOCK_SETUP_FLOOR=25
lfe_stage_c0_6_report = $(ROOT)/flow/eco/clock_sinks.tcl $(ROOT)/constraints/lfe_stage_c0.sdc
lfe_stage_c0_6_report_values = lfe_stage_c0_clock_eco
$(eval $(call pnr_restart,lfe_stage_c0,6_report))

.PHONY: lfe_stage_c0-final-report
lfe_stage_c0-final-report: lfe_stage_c0-route $(lfe_stage_c0_pnr)/stamps/6_report
	$(MAKE) --no-print-directory -f $(ROOT)/tools/flow.mk lfe_stage-route-clean ROUTE_LOG=$(lfe_stage_c0_logs)/5_2_route.log
	+$(lfe_stage_c0_flow) $(lfe_stage_c0_logs)/6_report.log $(lfe_stage_c0_results)/6_final.v $(lfe_stage_c0_results)/6_final.sdc

$(eval $(call stage_key,$(lfe_stage_c0_logs)/6_clock.log,$(addprefix $(lfe_stage_c0_results)/6_final.,odb def spef v) \
  $(lfe_stage_c0_6_report),lfe_stage_c0_clock_eco))
$(lfe_stage_c0_logs)/6_clock.log:
	log=$@; if [ ! -f $$log ] || [ $(lfe_stage_c0_logs)/6_report.log -nt $$log ]; then : > $$log; fi; \
	ECO_START=$(lfe_stage_c0_results)/6_final.odb ECO_SPEF=$(lfe_stage_c0_results)/6_final.spef \
	  ECO_SDC=$(ROOT)/constraints/lfe_stage_c0.sdc $(lfe_stage_c0_clock_eco) \
	  $(lfe_stage_c0_flow) command OR_ARGS="-exit $(ROOT)/flow/eco/clock_sinks.tcl" \
	  >> $$log 2>&1 || (tail -30 $$log; rm -f $@.key; false)
	@grep '^clock eco' $@
	$(call stage_key_refresh,$@)

$(eval $(call pnr_gds,lfe_stage_c0))

lfe_stage_c0-final: lfe_stage_c0-final-report $(lfe_stage_c0_logs)/6_clock.log $(lfe_stage_c0_results)/6_final.gds
	$(call pnr_links,lfe_stage_c0)

# abstract and timing views, one corner a session, moved in together once all are written
lfe_stage_c0_views = $(ROOT)/build/lfe_stage_c0/views
lfe_stage_c0_view_files = $(addprefix $(lfe_stage_c0_views)/,lfe_stage.lef lfe_stage_slow.lib lfe_stage_typical.lib lfe_stage_fast.lib)
$(eval $(call stage_key,$(lfe_stage_c0_view_files),$(lfe_stage_c0_results)/6_final.odb $(ROOT)/flow/scripts/views.tcl \
  $(ROOT)/flow/scripts/trim_abstract.py $(ROOT)/constraints/lfe_stage_c0.sdc $(lfe_stage_c0_1_synth)))
$(lfe_stage_c0_view_files) &:
	rm -rf $(lfe_stage_c0_views)/new && mkdir -p $(lfe_stage_c0_views)/new
	for corner in slow typical fast; do \
	  LFE_VIEWS=1 LFE_VIEW_CORNER=$$corner LFE_VIEW_DIR=$(lfe_stage_c0_views)/new $(lfe_stage_c0_flow) command \
	    OR_ARGS="-exit $(ROOT)/flow/scripts/views.tcl" > $(lfe_stage_c0_logs)/6_9_views_$$corner.log 2>&1 \
	    || { tail -20 $(lfe_stage_c0_logs)/6_9_views_$$corner.log; exit 1; }; \
	done
	python3 $(ROOT)/flow/scripts/trim_abstract.py $(lfe_stage_c0_views)/new/lfe_stage.lef
	cd $(lfe_stage_c0_views)/new && for view in $(notdir $(lfe_stage_c0_view_files)); do \
	  test -s $$view || { echo "lfe_stage C0: no $$view written"; exit 1; }; done
	mv $(addprefix $(lfe_stage_c0_views)/new/,$(notdir $(lfe_stage_c0_view_files))) $(lfe_stage_c0_views)/
	rmdir $(lfe_stage_c0_views)/new

lfe_stage_c0-views: lfe_stage_c0-final $(lfe_stage_c0_view_files)
	ls -l $(lfe_stage_c0_views)

.PHONY: lfe_stage_c0-route-report lfe_stage_c0-route-image
lfe_stage_c0-route-report:
	$(lfe_stage_c0_flow) command OR_ARGS="-exit $(ROOT)/flow/scripts/report_route.tcl" > $(lfe_stage_c0_logs)/6_8_report.log 2>&1
	@grep -E '^(worst slack|tns|core|cells|utilization|slvt|hold cells|clock)' $(lfe_stage_c0_logs)/6_8_report.log

lfe_stage_c0-route-image:
	cd $(lfe_stage_c0_results) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 IMAGE_LEFS="" IMAGE_DEF=6_final.def \
	  IMAGE=$(ROOT)/build/lfe_stage_c0/routed.png $(OPENROAD_RUN) $(ROOT)/flow/scripts/image.tcl
	convert $(ROOT)/build/lfe_stage_c0/routed.png -colors 16 $(ROOT)/build/lfe_stage_c0/routed.png

# top, on the partition's C0 views
lfe_top_c0_netlist = $(ROOT)/build/lfe_top_c0/synth/synth.v
lfe_top_c0_1_synth = $(ROOT)/flow/lfe_top_c0/config.mk $(lfe_top_1_synth)
lfe_top_c0_2_1_floorplan = $(ROOT)/flow/lfe_top_c0/config.mk $(lfe_top_2_1_floorplan)
lfe_top_c0_2_2_floorplan_macro = $(lfe_top_2_2_floorplan_macro)
lfe_top_c0_2_4_floorplan_pdn = $(lfe_top_2_4_floorplan_pdn)
lfe_top_c0_3_2_place_iop = $(lfe_top_3_2_place_iop) $(ROOT)/flow/top/pins_hs.tcl $(lfe_top_results)/3_2_place_iop.tcl
lfe_top_c0_3_3_place_gp = $(lfe_top_3_3_place_gp) $(ROOT)/flow/scripts/spares.tcl
lfe_top_c0_3_5_place_dp = $(lfe_top_3_5_place_dp)
lfe_top_c0_restarts = $(lfe_top_restarts)

$(eval $(call pnr_level,lfe_top_c0))

lfe_top_c0_stage_views = $(addprefix $(lfe_stage_c0_views)/,lfe_stage.lef lfe_stage_slow.lib lfe_stage_fast.lib)
# The top's tree is built without BUFx4, whose chains of small balancing buffers made the
# latest free registers 46 ps later than A0's.
lfe_top_c0_cts_args = -repair_clock_nets -max_skew 30 -max_slew 70 -buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
lfe_top_c0_flow += STAGE_LEF=$(lfe_stage_c0_views)/lfe_stage.lef STAGE_LIB=$(lfe_stage_c0_views)/lfe_stage_slow.lib \
                   STAGE_FAST_LIB=$(lfe_stage_c0_views)/lfe_stage_fast.lib STAGE_GDS=$(lfe_stage_c0_results)/6_final.gds \
                   CTS_ARGS='$(lfe_top_c0_cts_args)'

$(lfe_top_c0_pnr)/stamps/1_synth: $(lfe_top_c0_stage_views)

lfe_top_c0_4_1_cts = $(ROOT)/flow/top/cts_prepare_c0.tcl $(ROOT)/flow/top/cts_finish_c0.tcl \
                     $(ROOT)/flow/scripts/clock_tree_c0.tcl $(ROOT)/flow/top/partition_clock.tcl
lfe_top_c0_4_1_cts_values = lfe_top_c0_cts_args
lfe_top_c0_5_1_grt = $(ROOT)/flow/top/grt_finish.tcl
$(eval $(call pnr_restart,lfe_top_c0,4_1_cts))
$(eval $(call pnr_restart,lfe_top_c0,5_1_grt))

.PHONY: lfe_top_c0-cts lfe_top_c0-grt lfe_top_c0-route lfe_top_c0-final lfe_top_c0-timing
lfe_top_c0-cts: lfe_top_c0-place $(lfe_top_c0_pnr)/stamps/4_1_cts $(lfe_top_c0_pnr)/stamps/5_1_grt
	+$(lfe_top_c0_flow) cts

lfe_top_c0-grt: lfe_top_c0-cts
	+$(lfe_top_c0_flow) grt

lfe_top_c0-route: lfe_top_c0-grt
	+$(lfe_top_c0_flow) route

.PHONY: lfe_top_c0-final-report
lfe_top_c0-final-report: lfe_top_c0-route
	test -f $(lfe_stage_c0_results)/6_final.gds || (echo "lfe_top_c0: the partition has no C0 GDS"; false)
	+$(lfe_top_c0_flow) $(lfe_top_c0_logs)/6_report.log $(lfe_top_c0_results)/6_final.v $(lfe_top_c0_results)/6_final.sdc

$(eval $(call pnr_gds,lfe_top_c0,$(lfe_stage_c0_results)/6_final.gds $(lfe_stage_c0_views)/lfe_stage.lef))

lfe_top_c0-final: lfe_top_c0-final-report $(lfe_top_c0_results)/6_final.gds
	$(call pnr_links,lfe_top_c0)

lfe_top_c0-timing:
	$(lfe_top_c0_flow) command OR_ARGS="-exit $(ROOT)/flow/top/report_clock.tcl" REPORT_DB=$(STEP).odb REPORT_SDC=$(STEP).sdc \
	  $(if $(filter 5_1_grt,$(STEP)),REPORT_GLOBAL_ROUTE=1) \
	  $(if $(filter 6_final,$(STEP)),REPORT_SPEF=$(lfe_top_c0_results)/6_final.spef) > $(lfe_top_c0_logs)/timing_$(STEP).log 2>&1 \
	  || (tail -20 $(lfe_top_c0_logs)/timing_$(STEP).log; false)
	grep -E '^(worst slack|tns|cells|clock arrival|  [a-z])' $(lfe_top_c0_logs)/timing_$(STEP).log

.PHONY: lfe_top_c0-picture
lfe_top_c0-picture:
	cd $(lfe_top_c0_eco_results) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STAGE_LEF=$(lfe_stage_c0_views)/lfe_stage.lef \
	  IMAGE_DEF=$(lfe_top_c0_eco_results)/6_final.def IMAGE=$(ROOT)/build/lfe_top_c0/routed.png $(OPENROAD_RUN) $(ROOT)/flow/top/image.tcl

# closing ECO of the top
# As in HS, loads at the end of long wires over the partitions read up to 97 ps at
# sign-off after the flow's own repairs, against the 90 ps limit, so the routed top gets
# the rounds of the B0 ECO script against the C0 constraints: a buffer beside each such
# load from 58 ps on, then hold and setup repair of what changed. The clock tree, pins and
# outline stay.
lfe_top_c0_eco         = $(ROOT)/build/lfe_top_c0/eco
lfe_top_c0_eco_start   = $(lfe_top_c0_eco)/start
lfe_top_c0_eco_pnr     = $(lfe_top_c0_eco)/pnr
lfe_top_c0_eco_results = $(lfe_top_c0_eco_pnr)/results/asap7/lfe_top_c0/base
lfe_top_c0_eco_logs    = $(lfe_top_c0_eco_pnr)/logs/asap7/lfe_top_c0/base
lfe_top_c0_eco_reports = $(lfe_top_c0_eco_pnr)/reports/asap7/lfe_top_c0/base
lfe_top_c0_eco_flow    = taskset -c $(ECO_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                         DESIGN_CONFIG=$(ROOT)/flow/lfe_top_c0/config.mk WORK_HOME=$(lfe_top_c0_eco_pnr) \
                         OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_CORES) \
                         STAGE_LEF=$(lfe_stage_c0_views)/lfe_stage.lef STAGE_LIB=$(lfe_stage_c0_views)/lfe_stage_slow.lib \
                         STAGE_FAST_LIB=$(lfe_stage_c0_views)/lfe_stage_fast.lib STAGE_GDS=$(lfe_stage_c0_results)/6_final.gds

$(eval $(call stage_key,$(lfe_top_c0_eco_start)/6_final.odb,$(addprefix $(lfe_top_c0_results)/6_final.,odb def spef v sdc)))
$(lfe_top_c0_eco_start)/6_final.odb:
	mkdir -p $(@D)
	cp $(addprefix $(lfe_top_c0_results)/6_final.,def spef v sdc) $(@D)/
	cp $(lfe_top_c0_results)/6_final.odb $@

# The clock ECO after it (flow/eco/clock_sinks.tcl) sizes the buffers of the partition
# and SRAM gate feeds and the register tree's root pads (flow/top/partition_clock.tcl), up
# or down, on the paths of the earliest and latest sinks while a clk_core sink of the
# block lies outside 230 to 320 ps, or a partition pin outside 110 to 140 ps, less 0.5 ps,
# judged on the extraction at SS. The tree builder's own buffers are left as they are,
# since its smaller trunk buffers broke the transition limit at sign-off.
lfe_top_c0_eco_run = ECO_ROUNDS=$(ECO_ROUNDS) ECO_HOLD_MARGIN=0 ECO_SLEW_MARGIN=20 ECO_HOLD_CELLS='HB*xp67_ASAP7_75t_R' \
                     ECO_MEND_CELL=HB1xp67_ASAP7_75t_R ECO_LONG_WIRE_CELL=BUFx12f_ASAP7_75t_R ECO_LONG_WIRE_SLEW=58 \
                     ECO_FREE_PORTS=scan_mode
lfe_top_c0_clock_eco = ECO_CLOCK_WINDOW='230 320' ECO_CLOCK_PIN_WINDOW='$(c0_stage_pin_window)' ECO_CLOCK_GUARD=0.5 \
                       ECO_CLOCK_CANDIDATES=paths ECO_CLOCK_SIZES='$(lfe_stage_c0_clock_sizes)' ECO_CLOCK_HOLD_LOSS=1 \
                       ECO_CLOCK_SETUP_FLOOR=25 ECO_CLOCK_UPSIZE=1 \
                       ECO_CLOCK_NAMES='*_clock_feed_* *_clock_pad_* clock_root_pad_*'
$(eval $(call stage_key,$(lfe_top_c0_eco_results)/6_final.odb,$(addprefix $(lfe_top_c0_eco_start)/6_final.,odb spef sdc) \
  $(ROOT)/flow/eco/b0.tcl $(ROOT)/flow/eco/clock_sinks.tcl $(ROOT)/constraints/lfe_top_c0.sdc $(lfe_top_c0_1_synth) \
  $(lfe_top_c0_stage_views),lfe_top_c0_eco_run lfe_top_c0_clock_eco))
$(eval $(call stage_key_byproducts,$(lfe_top_c0_eco_results)/6_final.odb,$(addprefix $(lfe_top_c0_eco_results)/6_final.,def v spef)))
$(lfe_top_c0_eco_results)/6_final.odb:
	rm -f $(addprefix $(@D)/6_final.,odb def v spef gds)
	mkdir -p $(@D) $(lfe_top_c0_eco_logs) $(lfe_top_c0_eco_reports)
	ECO_START=$(lfe_top_c0_eco_start)/6_final.odb ECO_SPEF=$(lfe_top_c0_eco_start)/6_final.spef \
	  ECO_SDC=$(ROOT)/constraints/lfe_top_c0.sdc $(lfe_top_c0_eco_run) \
	  $(lfe_top_c0_eco_flow) command OR_ARGS="-exit $(ROOT)/flow/eco/b0.tcl" \
	  > $(lfe_top_c0_eco_logs)/6_eco.log 2>&1 || (tail -30 $(lfe_top_c0_eco_logs)/6_eco.log; rm -f $@; false)
	cp $(lfe_top_c0_eco_start)/6_final.sdc $(@D)/6_final.sdc
	@grep '^eco ' $(lfe_top_c0_eco_logs)/6_eco.log
	@last=$$(grep 'Number of violations' $(lfe_top_c0_eco_logs)/6_eco.log | tail -1); \
	case "$$last" in *"violations = 0.") echo "lfe_top C0: routed without violations";; \
	  *) echo "lfe_top C0: the router's last count is not zero: $$last"; rm -f $@; exit 1;; esac
	ECO_START=$@ ECO_SPEF=$(@D)/6_final.spef ECO_SDC=$(ROOT)/constraints/lfe_top_c0.sdc $(lfe_top_c0_clock_eco) \
	  $(lfe_top_c0_eco_flow) command OR_ARGS="-exit $(ROOT)/flow/eco/clock_sinks.tcl" \
	  > $(lfe_top_c0_eco_logs)/6_clock.log 2>&1 || (tail -30 $(lfe_top_c0_eco_logs)/6_clock.log; rm -f $@; false)
	@grep '^clock eco' $(lfe_top_c0_eco_logs)/6_clock.log

$(eval $(call stage_key,$(lfe_top_c0_eco_results)/6_final.gds,$(lfe_top_c0_eco_results)/6_final.def \
  $(lfe_stage_c0_results)/6_final.gds $(lfe_stage_c0_views)/lfe_stage.lef))
$(lfe_top_c0_eco_results)/6_final.gds:
	$(lfe_top_c0_eco_flow) do-gds > $(lfe_top_c0_eco_logs)/6_gds.log 2>&1 || (tail -20 $(lfe_top_c0_eco_logs)/6_gds.log; false)
	test -s $@

.PHONY: lfe_top_c0-eco
lfe_top_c0-eco: $(lfe_top_c0_eco_results)/6_final.gds

# everything that the C0 sign-off of both levels reads
.PHONY: c0-build
c0-build: synth-lfe_stage_c0 synth-lfe_top_c0 lfe_stage_c0-views lfe_top_c0-final lfe_top_c0-eco

# setup and hold by path class against the C0 constraints, the gates' enables first, on a
# saved step (STEP=3_place, 4_cts, 5_1_grt or 6_final; estimated wires before 6_final)
# $(1) level, $(2) flow command
c0_grade_run = GRADE_DB=$(STEP) GRADE_SDC=$(ROOT)/constraints/$(1)_c0.sdc GRADE_GATES=1 $(2) command \
	OR_ARGS="-exit $(ROOT)/flow/scripts/grade_timing.tcl" > $(ROOT)/build/$(1)_c0/classes_$(STEP).log 2>&1 \
	|| { tail -20 $(ROOT)/build/$(1)_c0/classes_$(STEP).log; exit 1; }; \
	grep -E '^(grade|class)' $(ROOT)/build/$(1)_c0/classes_$(STEP).log | sed 's/^/c0 /'

.PHONY: lfe_stage_c0-classes lfe_top_c0-classes
lfe_stage_c0-classes:
	@$(call c0_grade_run,lfe_stage,$(lfe_stage_c0_flow))

# The top's final database is the one of its closing ECO.
lfe_top_c0-classes:
	@$(call c0_grade_run,lfe_top,$(if $(filter 6_final,$(STEP)),$(lfe_top_c0_eco_flow),$(lfe_top_c0_flow)))

# Power recovery trial on the routed C0 partition, outside the flow: the ECO rounds of B0
# with the router's power recovery ahead of them (cells sized down on paths with more
# than C0_RECOVER_MARGIN ps of setup slack), on a copy of the final database, then the
# sign-off's power of the result against the C0 sign-off run's. Needs lfe_stage_c0-final
# and the C0 partition's sign-off run.
C0_RECOVER_MARGIN ?= 20
c0_recover         = $(ROOT)/build/lfe_stage_c0/recover
c0_recover_results = $(c0_recover)/pnr/results/asap7/lfe_stage_c0/base
c0_recover_logs    = $(c0_recover)/pnr/logs/asap7/lfe_stage_c0/base
c0_recover_flow    = taskset -c $(ECO_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                     DESIGN_CONFIG=$(ROOT)/flow/lfe_stage_c0/config.mk WORK_HOME=$(c0_recover)/pnr \
                     OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_CORES)

.PHONY: lfe_stage_c0-recover-trial
lfe_stage_c0-recover-trial:
	test -s $(lfe_stage_c0_results)/6_final.odb || (echo "lfe_stage C0: no final database"; false)
	test -s $(ROOT)/build/signoff/lfe_stage_c0/power/instances.tsv || (echo "lfe_stage C0: no sign-off power run"; false)
	rm -rf $(c0_recover)
	mkdir -p $(c0_recover)/start $(c0_recover_results) $(c0_recover_logs) $(c0_recover)/pnr/reports/asap7/lfe_stage_c0/base
	cp $(lfe_stage_c0_results)/6_final.odb $(lfe_stage_c0_results)/6_final.spef $(c0_recover)/start/
	ECO_START=$(c0_recover)/start/6_final.odb ECO_SPEF=$(c0_recover)/start/6_final.spef \
	  ECO_SDC=$(ROOT)/constraints/lfe_stage_c0.sdc ECO_ROUNDS=$(ECO_ROUNDS) ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=10 \
	  ECO_HOLD_CELLS='HB*xp67_ASAP7_75t_R' ECO_MEND_CELL=HB1xp67_ASAP7_75t_R ECO_RECOVER_MARGIN=$(C0_RECOVER_MARGIN) \
	  $(c0_recover_flow) command OR_ARGS="-exit $(ROOT)/flow/eco/b0.tcl" \
	  > $(c0_recover_logs)/6_recover.log 2>&1 || (tail -30 $(c0_recover_logs)/6_recover.log; false)
	@grep '^eco ' $(c0_recover_logs)/6_recover.log
	@grep -A12 'Iter   | Removed' $(c0_recover_logs)/6_recover.log | grep -E '^ +(final|[0-9]+[a-z]*) ' | head -8
	sed 's#^def = .*#def = "$(c0_recover_results)/6_final.def"#' $(ROOT)/signoff/lfe_stage_c0.toml > $(c0_recover)/lfe_stage_c0_recover.toml
	grep -q '^def = "$(c0_recover_results)/6_final.def"' $(c0_recover)/lfe_stage_c0_recover.toml
	-$(SIGNOFF) run $(c0_recover)/lfe_stage_c0_recover.toml --only power --out $(ROOT)/build/signoff/c0_recover_power \
	  > $(c0_recover)/power.out 2>&1
	@grep -E '^(PASS|FAIL|figures)' $(c0_recover)/power.out
	@grep -q '^PASS  power' $(c0_recover)/power.out || (echo "lfe_stage C0: the trial's power run did not pass"; false)
	python3 $(ROOT)/scripts/power_report.py --run $(ROOT)/build/signoff/c0_recover_power --top lfe_stage \
	  --name "C0 recovery trial" --against $(ROOT)/build/signoff/lfe_stage_c0 --cut 0 | tail -1
