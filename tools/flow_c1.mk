# Revision C1: the metal-only ECO on C0's routed top. tools/flow_c0.mk, tools/eco.mk and
# eco/c1.mk must be included first. The logic difference comes from the two synthesized
# netlists, and the ECO wires it from spare cells of the routed base with the router's
# incremental modes only.

c1_eco         = $(ROOT)/build/lfe_top_c1/eco
c1_eco_start   = $(c1_eco)/start
c1_eco_pnr     = $(c1_eco)/pnr
c1_eco_results = $(c1_eco_pnr)/results/asap7/lfe_top_c1/base
c1_eco_logs    = $(c1_eco_pnr)/logs/asap7/lfe_top_c1/base
c1_eco_reports = $(c1_eco_pnr)/reports/asap7/lfe_top_c1/base
c1_eco_flow    = taskset -c $(ECO_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(ROOT)/flow/lfe_top_c1/config.mk WORK_HOME=$(c1_eco_pnr) \
                 OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_CORES) \
                 STAGE_LEF=$(lfe_stage_c0_views)/lfe_stage.lef STAGE_LIB=$(lfe_stage_c0_views)/lfe_stage_slow.lib \
                 STAGE_FAST_LIB=$(lfe_stage_c0_views)/lfe_stage_fast.lib STAGE_GDS=$(lfe_stage_c0_results)/6_final.gds

# the register port's decode of REVISION, which the difference is searched for
C1_DECODE = reg_addr=0x0C
c1_kit_libs = $(FLOW_HOME)/platforms/asap7/lib/NLDM
c1_liberty = '$(c1_kit_libs)/asap7sc7p5t_*_RVT_SS_*' '$(c1_kit_libs)/asap7sc7p5t_*_LVT_SS_*' \
             $(c1_kit_libs)/fakeram_256x64.lib

# logic difference of C1's synthesis against C0's, and its patch in spare-cell kinds
# The partitions are boundaries known by their RTL's ports, so that the difference needs no
# routed partition.
$(eval $(call stage_key,$(c1_eco)/difference.json,$(ROOT)/build/lfe_top_c0/synth/synth.v $(ROOT)/build/lfe_top_c1/synth/synth.v \
  $(ROOT)/scripts/netlist_difference.py $(ROOT)/rtl/stage/lfe_stage.sv,C1_DECODE c1_liberty))
$(c1_eco)/difference.json:
	mkdir -p $(@D)
	python3 $(ROOT)/scripts/netlist_difference.py --old $(ROOT)/build/lfe_top_c0/synth/synth.v \
	  --new $(ROOT)/build/lfe_top_c1/synth/synth.v --liberty $(c1_liberty) --block $(ROOT)/rtl/stage/lfe_stage.sv \
	  --bias $(C1_DECODE) \
	  --decode $(C1_DECODE) --rounds 8 --json $@.new > $(c1_eco)/difference.log 2>&1 \
	  || { tail -20 $(c1_eco)/difference.log; exit 1; }
	mv $@.new $@
	cat $(c1_eco)/difference.log

$(eval $(call stage_key,$(c1_eco)/patch.tcl,$(c1_eco)/difference.json $(ROOT)/scripts/spare_patch.py,C1_DECODE))
$(c1_eco)/patch.tcl:
	python3 $(ROOT)/scripts/spare_patch.py $(c1_eco)/difference.json --decode $(C1_DECODE) --tcl $@.new
	mv $@.new $@

# C0's routed top, copied so that a rebuild of C0 changes neither the ECO nor the start
# that its frozen check compares with
$(eval $(call stage_key,$(c1_eco_start)/6_final.odb,$(addprefix $(lfe_top_c0_eco_results)/6_final.,odb def spef v sdc)))
$(c1_eco_start)/6_final.odb:
	mkdir -p $(@D)
	cp $(addprefix $(lfe_top_c0_eco_results)/6_final.,def spef v sdc) $(@D)/
	cp $(lfe_top_c0_eco_results)/6_final.odb $@

$(eval $(call stage_key,$(c1_eco_results)/6_final.odb,$(addprefix $(c1_eco_start)/6_final.,odb sdc) $(c1_eco)/patch.tcl \
  $(ROOT)/flow/eco/c1.tcl $(ROOT)/constraints/lfe_top_c1.sdc $(ROOT)/flow/lfe_top_c1/config.mk $(lfe_top_c0_1_synth) \
  $(lfe_top_c0_stage_views)))
$(eval $(call stage_key_byproducts,$(c1_eco_results)/6_final.odb,$(addprefix $(c1_eco_results)/6_final.,def v spef)))
$(c1_eco_results)/6_final.odb:
	rm -f $(addprefix $(@D)/6_final.,odb def v spef gds)
	mkdir -p $(@D) $(c1_eco_logs) $(c1_eco_reports)
	ECO_START=$(c1_eco_start)/6_final.odb ECO_PLAN=$(c1_eco)/patch.tcl ECO_SDC=$(ROOT)/constraints/lfe_top_c1.sdc \
	  $(c1_eco_flow) command OR_ARGS="-exit $(ROOT)/flow/eco/c1.tcl" \
	  > $(c1_eco_logs)/6_eco.log 2>&1 || (tail -30 $(c1_eco_logs)/6_eco.log; rm -f $@; false)
	cp $(c1_eco_start)/6_final.sdc $(@D)/6_final.sdc
	@grep '^eco c1' $(c1_eco_logs)/6_eco.log

$(eval $(call stage_key,$(c1_eco_results)/6_final.gds,$(c1_eco_results)/6_final.def $(lfe_stage_c0_results)/6_final.gds \
  $(lfe_stage_c0_views)/lfe_stage.lef))
$(c1_eco_results)/6_final.gds:
	$(c1_eco_flow) do-gds > $(c1_eco_logs)/6_gds.log 2>&1 || (tail -20 $(c1_eco_logs)/6_gds.log; false)
	test -s $@

# C1's hand-off views come from its metal-only ECO, on the partition's C0 views, which C1
# shares (tools/handoff.mk)
$(eval $(call handoff_views,lfe_top,c1,$$(c1_eco_flow),$(c1_eco_results)/6_final.odb,$(c1_eco_results)/6_final.gds,\
  $(ROOT)/constraints/lfe_top_c1.sdc,$(lfe_stage_c0_views)/lfe_stage_typical.lib,\
  $(ROOT)/flow/lfe_top_c1/config.mk $(lfe_top_c0_1_synth) $(lfe_top_c0_stage_views),lfe_stage_c0-views lfe_top_c1-eco))

.PHONY: lfe_top_c1-eco c1-build c1-difference
c1-difference: $(c1_eco)/patch.tcl

lfe_top_c1-eco: $(c1_eco_results)/6_final.gds

# everything that C1's sign-off reads beyond C0's
c1-build: c1-sources synth-lfe_top_c1 lfe_top_c1-eco

# Own checks of C1: the clock trees of the top, which are C0's, flat timing of C1's top with
# C0's partitions, and the spare cells that the ECO used. tools/checks.mk and
# tools/checks_c0.mk must be included first.
c1_check_out = $(ROOT)/build/lfe_top_c1/checks
c1_check_clock = LAYOUT=$(c1_eco_results)/6_final.odb SPEF=$(c1_eco_results)/6_final.spef CORNER=$(1) \
  LIBS="$(call check_clock_libs_lfe_top_c0,$(1))" SDC=$(check_root)/constraints/lfe_top_c1.sdc PLATFORM_DIR=$(check_kit) \
  SRAM_CLOCK_PINS=1 STAGE_PIN_WINDOW="$(c0_stage_pin_window)" $(check_run) laypnr -no_init -threads $(CHECK_THREADS) -exit \
  $(check_root)/scripts/clock_tree.tcl

.PHONY: c1-checks c1-checks-bad c1-difference-bad
c1-checks: check_out = $(c1_check_out)
c1-checks:
	@mkdir -p $(c1_check_out)
	@status=0; \
	grep '^eco c1' $(c1_eco_logs)/6_eco.log | grep -E 'spare:|nets to route|cells,|result|router' || status=1; \
	$(foreach corner,SS FF,(cd $(c1_check_out) && $(call c1_check_clock,$(corner)) > clock_lfe_top_$(corner).log 2>&1) || status=1; \
	  $(call check_verdict,$(c1_check_out)/clock_lfe_top_$(corner).log,clock tree lfe_top C1 at $(corner)) || status=1;) \
	$(MAKE) --no-print-directory -f $(ROOT)/tools/checks.mk check-flat check_out=$(c1_check_out) \
	  CHECK_FLAT_TOP=$(ROOT)/build/signoff/lfe_top_c1 CHECK_FLAT_STAGE=$(ROOT)/build/signoff/lfe_stage_c0 \
	  CHECK_FLAT_SDC=$(ROOT)/constraints/lfe_top_c1.sdc || status=1; \
	exit $$status

# C0's top against itself differs nowhere, and the patch must refuse it
c1-difference-bad: check_out = $(c1_check_out)
c1-difference-bad: $(ROOT)/build/lfe_top_c0/synth/synth.v
	@mkdir -p $(c1_check_out)
	python3 $(ROOT)/scripts/netlist_difference.py --old $< --new $< --liberty $(c1_liberty) \
	  --block $(ROOT)/rtl/stage/lfe_stage.sv --bias $(C1_DECODE) --decode $(C1_DECODE) --rounds 2 \
	  --json $(c1_check_out)/difference_none.json > $(c1_check_out)/difference_none.log 2>&1
	$(call check_expect_fail,spare_patch_no_difference,python3 $(ROOT)/scripts/spare_patch.py \
	  $(c1_check_out)/difference_none.json --decode $(C1_DECODE) --tcl $(c1_check_out)/patch_none.tcl,no point differs)

c1-checks-bad: c1-difference-bad c1-bench-bad

# Clock ECO trial on C0's routed top, outside the flow (flow/eco/clock_trial.tcl), with
# the top's own clock check on its result, e.g. TRIAL_ACTIONS="{retap u_stage2}"
c0_clock_trial = $(ROOT)/build/lfe_top_c0/clock_trial
.PHONY: lfe_top_c0-clock-trial
lfe_top_c0-clock-trial:
	rm -rf $(c0_clock_trial) && mkdir -p $(c0_clock_trial)/pnr
	ECO_START=$(lfe_top_c0_eco_results)/6_final.odb ECO_SPEF=$(lfe_top_c0_eco_results)/6_final.spef \
	  ECO_SDC=$(ROOT)/constraints/lfe_top_c0.sdc TRIAL_ACTIONS="$(TRIAL_ACTIONS)" TRIAL_DIR=$(c0_clock_trial) \
	  $(subst WORK_HOME=$(lfe_top_c0_eco_pnr),WORK_HOME=$(c0_clock_trial)/pnr,$(lfe_top_c0_eco_flow)) command \
	  OR_ARGS="-exit $(ROOT)/flow/eco/clock_trial.tcl" > $(c0_clock_trial)/trial.log 2>&1 \
	  || (tail -20 $(c0_clock_trial)/trial.log; false)
	@grep -E '^(clock trial|u_stage)' $(c0_clock_trial)/trial.log
	@cd $(c0_clock_trial) && $(subst $(lfe_top_c0_eco_results)/6_final.spef,$(c0_clock_trial)/trial.spef, \
	  $(subst $(lfe_top_c0_eco_results)/6_final.odb,$(c0_clock_trial)/trial.odb,$(call c0_check_clock,lfe_top,SS))) \
	  > clock_SS.log 2>&1; grep -E '^(PASS|FAIL)' clock_SS.log

# picture of C1's top, the spare groups that the ECO used in magenta
.PHONY: lfe_top_c1-picture
lfe_top_c1-picture:
	cd $(c1_eco_results) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STAGE_LEF=$(lfe_stage_c0_views)/lfe_stage.lef \
	  IMAGE_DEF=$(c1_eco_results)/6_final.def IMAGE=$(ROOT)/build/lfe_top_c1/routed.png $(OPENROAD_RUN) $(ROOT)/flow/top/image.tcl
