# Revision B0 on the routed A0 databases of both levels. tools/flow.mk, tools/flow_top.mk and
# tools/checks.mk must be included first.

ECO_CPUS  ?= 0-3
ECO_CORES ?= 4
ECO_ROUNDS ?= 4

eco_kit_lefs = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
                 asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef \
                 fakeram_256x128.lef fakeram_256x64.lef)
eco_lefs = $(eco_kit_lefs) $(lfe_stage_b0_views)/lfe_stage.lef

# $(1) level
define eco_level
$(1)_b0         = $(ROOT)/build/$(1)_b0
$(1)_b0_start   = $$($(1)_b0)/start
$(1)_b0_pnr     = $$($(1)_b0)/pnr
$(1)_b0_results = $$($(1)_b0_pnr)/results/asap7/$(1)/base
$(1)_b0_logs    = $$($(1)_b0_pnr)/logs/asap7/$(1)/base
$(1)_b0_reports = $$($(1)_b0_pnr)/reports/asap7/$(1)/base
$(1)_b0_flow    = taskset -c $(ECO_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$$($(1)_b0_pnr) \
                  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_CORES)

# A copy of the A0 layout is the start, so that a rebuild of A0 during the ECO changes
# neither the ECO nor the start that its checks compare with.
$(call stage_key,$$($(1)_b0_start)/6_final.odb,$$(addprefix $$($(1)_results)/6_final.,odb def spef v))
$$($(1)_b0_start)/6_final.odb:
	mkdir -p $$(@D)
	cp $$(addprefix $$($(1)_results)/6_final.,def spef v) $$(@D)/
	$$(eco_start_$(1))
	cp $$($(1)_results)/6_final.odb $$@

# the ECO, whose last router count is held to zero
$(call stage_key,$$($(1)_b0_results)/6_final.odb,$$(addprefix $$($(1)_b0_start)/6_final.,odb def spef) \
  $(ROOT)/flow/eco/b0.tcl $(ROOT)/flow/$(1)/config.mk $(ROOT)/constraints/$(1).sdc $(ROOT)/constraints/$(1)_b0.sdc,eco_run_$(1) ECO_ROUNDS)
$$($(1)_b0_results)/6_final.odb:
	rm -f $$(addprefix $$(@D)/6_final.,odb def v spef gds)
	mkdir -p $$(@D) $$($(1)_b0_logs) $$($(1)_b0_reports)
	$$(eco_run_$(1)) ECO_SPEF=$$($(1)_b0_start)/6_final.spef ECO_SDC=$(ROOT)/constraints/$(1)_b0.sdc \
	  ECO_ROUNDS=$(ECO_ROUNDS) $$($(1)_b0_flow) command OR_ARGS="-exit $(ROOT)/flow/eco/b0.tcl" \
	  > $$($(1)_b0_logs)/6_eco.log 2>&1 || (tail -30 $$($(1)_b0_logs)/6_eco.log; rm -f $$@; false)
	@grep '^eco ' $$($(1)_b0_logs)/6_eco.log
	@last=$$$$(grep 'Number of violations' $$($(1)_b0_logs)/6_eco.log | tail -1); \
	case "$$$$last" in *"violations = 0.") echo "$(1) B0: routed without violations";; \
	  *) echo "$(1) B0: the router's last count is not zero: $$$$last"; rm -f $$@; exit 1;; esac

$(call stage_key_byproducts,$$($(1)_b0_results)/6_final.odb,$$(addprefix $$($(1)_b0_results)/6_final.,def v spef))

# the GDS, merged by the flow's own step
$(call stage_key,$$($(1)_b0_results)/6_final.gds,$$($(1)_b0_results)/6_final.def)
$$($(1)_b0_results)/6_final.gds:
	$$($(1)_b0_flow) do-gds > $$($(1)_b0_logs)/6_gds.log 2>&1 || (tail -20 $$($(1)_b0_logs)/6_gds.log; false)
	test -s $$@
endef

$(eval $(call eco_level,lfe_stage))
$(eval $(call eco_level,lfe_top))

# partition
# Hold is repaired 5 ps past the B0 uncertainty, because hold inside the partition reads
# a few ps worse in flat timing of the top than alone.
eco_run_lfe_stage = ECO_START=$(lfe_stage_b0_start)/6_final.odb ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=10 \
                    ECO_HOLD_CELLS='HB*xp67_ASAP7_75t_R' ECO_MEND_CELL=HB1xp67_ASAP7_75t_R

# the partition's B0 abstract and timing views, one corner a session
lfe_stage_b0_views = $(lfe_stage_b0)/views
lfe_stage_b0_view_files = $(addprefix $(lfe_stage_b0_views)/,lfe_stage.lef lfe_stage_slow.lib lfe_stage_typical.lib lfe_stage_fast.lib)

$(eval $(call stage_key,$(lfe_stage_b0_view_files),$(lfe_stage_b0_results)/6_final.odb \
  $(ROOT)/flow/scripts/views.tcl $(ROOT)/flow/scripts/trim_abstract.py $(ROOT)/constraints/lfe_stage_b0.sdc \
  $(ROOT)/flow/lfe_stage/config.mk))
$(lfe_stage_b0_view_files) &:
	rm -rf $(lfe_stage_b0_views)/new && mkdir -p $(lfe_stage_b0_views)/new
	for corner in slow typical fast; do \
	  LFE_VIEWS=1 LFE_VIEW_CORNER=$$corner LFE_VIEW_DIR=$(lfe_stage_b0_views)/new $(lfe_stage_b0_flow) command \
	    LFE_STAGE_SDC=$(ROOT)/constraints/lfe_stage_b0.sdc OR_ARGS="-exit $(ROOT)/flow/scripts/views.tcl" \
	    > $(lfe_stage_b0_logs)/6_9_views_$$corner.log 2>&1 \
	    || { tail -20 $(lfe_stage_b0_logs)/6_9_views_$$corner.log; exit 1; }; \
	done
	python3 $(ROOT)/flow/scripts/trim_abstract.py $(lfe_stage_b0_views)/new/lfe_stage.lef
	cd $(lfe_stage_b0_views)/new && for view in $(notdir $(lfe_stage_b0_view_files)); do \
	  test -s $$view || { echo "lfe_stage B0: no $$view written"; exit 1; }; done
	mv $(addprefix $(lfe_stage_b0_views)/new/,$(notdir $(lfe_stage_b0_view_files))) $(lfe_stage_b0_views)/
	rmdir $(lfe_stage_b0_views)/new

.PHONY: lfe_stage-b0
lfe_stage-b0: $(lfe_stage_b0_results)/6_final.gds $(lfe_stage_b0_view_files)

# top
# The top is read from its A0 DEF, so that the partition's B0 abstract takes the place of
# the A0 abstract that the A0 database holds. The top's list of barred cells names the HB
# hold cells, which are freed for hold repair here, since they give about 28 ps for the
# area of a BUFx2. Loads at the end of a wire across a partition get a buffer beside it
# from 58 ps on, which sign-off reads as up to 83 ps. scan_mode is free in the ECO, as at
# C0's top: under case analysis its distribution was never repaired, and on the clock
# run's A0 top two pins on it read 101.3 and 107.0 ps at sign-off against 90 ps.
lfe_top_b0_flow += STAGE_LEF=$(lfe_stage_b0_views)/lfe_stage.lef STAGE_LIB=$(lfe_stage_b0_views)/lfe_stage_slow.lib \
                   STAGE_FAST_LIB=$(lfe_stage_b0_views)/lfe_stage_fast.lib STAGE_GDS=$(lfe_stage_b0_results)/6_final.gds
eco_run_lfe_top = ECO_START=$(lfe_top_b0_start)/6_final.def ECO_NEW_ABSTRACTS=lfe_stage ECO_HOLD_MARGIN=0 ECO_SLEW_MARGIN=10 \
                  ECO_HOLD_CELLS='HB*xp67_ASAP7_75t_R' ECO_MEND_CELL=HB1xp67_ASAP7_75t_R \
                  ECO_LONG_WIRE_CELL=BUFx12f_ASAP7_75t_R ECO_LONG_WIRE_SLEW=58 ECO_FREE_PORTS=scan_mode

$(lfe_top_b0_results)/6_final.odb.key: $(lfe_stage_b0_view_files)

# the A0 partition views that the A0 top was timed with, for its figures
$(lfe_top_b0_start)/6_final.odb.key: $$(STAGE_LIB) $$(STAGE_FAST_LIB)
eco_start_lfe_top = mkdir -p $(lfe_top_b0_start)/stage && cp $(STAGE_LIB) $(STAGE_FAST_LIB) $(lfe_top_b0_start)/stage/
$(lfe_top_b0_results)/6_final.gds.key: $(lfe_stage_b0_results)/6_final.gds $(lfe_stage_b0_views)/lfe_stage.lef

.PHONY: lfe_top-b0
lfe_top-b0: $(lfe_top_b0_results)/6_final.gds

# figures of A0 and B0 against the B0 targets
eco_report_views_lfe_top_A0 = STAGE_LIB=$(lfe_top_b0_start)/stage/lfe_stage_slow.lib \
                              STAGE_FAST_LIB=$(lfe_top_b0_start)/stage/lfe_stage_fast.lib

# $(1) level, $(2) A0 or B0, $(3) layout folder, $(4) mode
eco_report_run = REPORT_NAME="$(1) $(2)" REPORT_LAYOUT=$(3)/6_final.odb REPORT_SPEF=$(3)/6_final.spef \
	REPORT_SDC=$(ROOT)/constraints/$(1)_b0.sdc LFE_MODE=$(4) $($(1)_b0_flow) command \
	$(eco_report_views_$(1)_$(2)) OR_ARGS="-exit $(ROOT)/flow/eco/b0_report.tcl" 2>&1 | grep -E '^(report|Error)'

.PHONY: b0-report
b0-report:
	@$(foreach level,lfe_stage lfe_top,$(foreach mode,func shift, \
	  $(call eco_report_run,$(level),A0,$($(level)_b0_start),$(mode)); \
	  $(call eco_report_run,$(level),B0,$($(level)_b0_results),$(mode));))
	@$(foreach level,lfe_stage lfe_top, \
	  python3 $(ROOT)/flow/scripts/b0_frozen.py --name $(level) --start $($(level)_b0_start)/6_final.def \
	    --final $($(level)_b0_results)/6_final.def $(eco_lefs) | grep -v '^PASS'; \
	  python3 $(ROOT)/flow/scripts/hold_buffers.py --name "$(level) A0" --def $($(level)_b0_start)/6_final.def $(eco_lefs); \
	  python3 $(ROOT)/flow/scripts/hold_buffers.py --name "$(level) B0" --def $($(level)_b0_results)/6_final.def $(eco_lefs);) true

# the B0 targets that sign-off does not judge, and the A0 checks of SLVT share and scan
# shift on the B0 netlists
eco_scan_netlists = $(lfe_top_b0_results)/6_final.v $(lfe_stage_b0_results)/6_final.v

.PHONY: b0-checks b0-checks-bad
b0-checks:
	@status=0; $(foreach level,lfe_stage lfe_top, \
	  python3 $(ROOT)/flow/scripts/hold_buffers.py --name "$(level) B0" --def $($(level)_b0_results)/6_final.def \
	    $(eco_lefs) || status=1; \
	  python3 $(ROOT)/flow/scripts/b0_frozen.py --name $(level) --start $($(level)_b0_start)/6_final.def \
	    --final $($(level)_b0_results)/6_final.def $(eco_lefs) || status=1; \
	  python3 $(ROOT)/scripts/slvt_share.py --top $(level) --macros $(check_slvt_macros_$(level)) \
	    $($(level)_b0_results)/6_final.v || status=1;) \
	$(MAKE) --no-print-directory -f $(ROOT)/tools/checks.mk check-scan-lfe_stage check-scan-lfe_top \
	  CHECK_CPUS=$(ECO_CPUS) check_out=$(ROOT)/build/lfe_stage_b0/checks \
	  check_scan_netlists_lfe_stage=$(lfe_stage_b0_results)/6_final.v check_scan_netlists_lfe_top="$(eco_scan_netlists)" \
	  || status=1; \
	$(MAKE) --no-print-directory -f $(ROOT)/tools/checks.mk check-flat CHECK_CPUS=$(ECO_CPUS) \
	  check_out=$(ROOT)/build/lfe_top_b0/checks CHECK_FLAT_TOP=$(ROOT)/build/signoff/lfe_top_b0 \
	  CHECK_FLAT_STAGE=$(ROOT)/build/signoff/lfe_stage_b0 CHECK_FLAT_SDC=$(ROOT)/constraints/lfe_top_b0.sdc \
	  || status=1; exit $$status

b0-checks-bad: check_out = $(ROOT)/build/lfe_stage_b0/checks
b0-checks-bad:
	$(call check_expect_fail,hold_buffers_over,python3 $(ROOT)/flow/scripts/hold_buffers.py --name "hold case" \
	  --def $(ROOT)/tests/cases/hold_buffers_over.def $(eco_kit_lefs),hold buffers of hold case: [0-9.]+%)
	$(call check_expect_fail,b0_frozen_moved,python3 $(ROOT)/flow/scripts/b0_frozen.py --name "frozen case" \
	  --start $(ROOT)/tests/cases/b0_frozen_start.def --final $(ROOT)/tests/cases/b0_frozen_moved.def $(eco_kit_lefs),frozen B0 frozen case: 2 faults)
