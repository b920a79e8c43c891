# Revision C2: the metal-only functional change of the partition on C0's routed partition,
# and the REVISION change of the top on C1's routed top. tools/flow_c0.mk, tools/flow_c1.mk,
# eco/c1.mk and eco/c2.mk must be included first. The logic patch comes from the two
# synthesized netlists of each level, is mapped onto spare kinds by synthesis, and is wired
# from spare cells of the routed base with the router's incremental modes only.

c2_kit_libs = $(FLOW_HOME)/platforms/asap7/lib/NLDM
c2_stage_liberty = '$(c2_kit_libs)/asap7sc7p5t_*_RVT_SS_*' '$(c2_kit_libs)/asap7sc7p5t_*_LVT_SS_*' '$(c2_kit_libs)/asap7sc7p5t_*_SLVT_SS_*' \
                   $(c2_kit_libs)/fakeram7_128x64.lib $(c2_kit_libs)/fakeram_256x128.lib

# partition
c2_stage         = $(ROOT)/build/lfe_stage_c2
c2_stage_eco     = $(c2_stage)/eco
c2_stage_start   = $(c2_stage_eco)/start
c2_stage_pnr     = $(c2_stage_eco)/pnr
c2_stage_results = $(c2_stage_pnr)/results/asap7/lfe_stage_c2/base
c2_stage_logs    = $(c2_stage_pnr)/logs/asap7/lfe_stage_c2/base
c2_stage_reports = $(c2_stage_pnr)/reports/asap7/lfe_stage_c2/base
c2_stage_views   = $(c2_stage)/views
c2_stage_flow    = taskset -c $(ECO_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(ROOT)/flow/lfe_stage_c2/config.mk WORK_HOME=$(c2_stage_pnr) \
                   OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_CORES)

# C0's routed partition, copied so that a rebuild of C0 changes neither the ECO nor the
# start that its frozen check compares with
$(eval $(call stage_key,$(c2_stage_start)/6_final.odb,$(addprefix $(lfe_stage_c0_results)/6_final.,odb def spef v sdc)))
$(c2_stage_start)/6_final.odb:
	mkdir -p $(@D)
	cp $(addprefix $(lfe_stage_c0_results)/6_final.,def spef v sdc) $(@D)/
	cp $(lfe_stage_c0_results)/6_final.odb $@

# logic patch of C2's synthesis against C0's, over the cells that the routed base still has
$(eval $(call stage_key,$(c2_stage_eco)/patch.json,$(ROOT)/build/lfe_stage_c0/synth/synth.v \
  $(ROOT)/build/lfe_stage_c2/synth/synth.v $(addprefix $(c2_stage_start)/6_final.,odb v def) $(ROOT)/scripts/logic_patch.py \
  $(ROOT)/scripts/netlist_difference.py,c2_stage_liberty))
$(c2_stage_eco)/patch.json:
	mkdir -p $(@D)
	python3 $(ROOT)/scripts/logic_patch.py --prove 20 --width 0 --old $(ROOT)/build/lfe_stage_c0/synth/synth.v \
	  --new $(ROOT)/build/lfe_stage_c2/synth/synth.v --base $(c2_stage_start)/6_final.v --liberty $(c2_stage_liberty) \
	  --def $(c2_stage_start)/6_final.def --rounds 16 --prefix c2_patch --verilog $(c2_stage_eco)/patch.v \
	  --json $@.new > $(c2_stage_eco)/patch.log 2>&1 \
	  || { tail -20 $(c2_stage_eco)/patch.log; exit 1; }
	mv $@.new $@
	cat $(c2_stage_eco)/patch.log

# the patch mapped onto the spare kinds, and the layout ECO's plan
$(eval $(call stage_key,$(c2_stage_eco)/patch_mapped.v,$(c2_stage_eco)/patch.json $(ROOT)/tools/patch_map.tcl))
$(c2_stage_eco)/patch_mapped.v:
	gatesyn $(ROOT)/tools/patch_map.tcl c2_patch $(c2_stage_eco)/patch.v $@.new > $(c2_stage_eco)/patch_map.log 2>&1 \
	  || { tail -20 $(c2_stage_eco)/patch_map.log; exit 1; }
	mv $@.new $@
	grep -E '^ +[0-9]+ +[0-9.]+ +(cells|[A-Z])' $(c2_stage_eco)/patch_map.log

$(eval $(call stage_key,$(c2_stage_eco)/patch.tcl,$(c2_stage_eco)/patch_mapped.v $(ROOT)/scripts/spare_plan.py))
$(c2_stage_eco)/patch.tcl:
	python3 $(ROOT)/scripts/spare_plan.py $(c2_stage_eco)/patch.json $(c2_stage_eco)/patch_mapped.v --tcl $@.new
	mv $@.new $@

# The spares' placement and buffering follow these settings (flow/eco/spare_logic.tcl).
c2_stage_eco_settings = ECO_PREFIX=c2 ECO_NET_SPAN=24 ECO_SLEW_LIMIT=80 ECO_SLEW_PER_UM=2.8
c2_stage_1_synth = $(ROOT)/flow/lfe_stage_c2/config.mk $(lfe_stage_c0_1_synth)
c2_stage_sdc = $(ROOT)/constraints/lfe_stage_c2.sdc $(ROOT)/constraints/lfe_stage_c0.sdc

$(eval $(call stage_key,$(c2_stage_results)/6_final.odb,$(addprefix $(c2_stage_start)/6_final.,odb sdc spef) \
  $(c2_stage_eco)/patch.tcl $(ROOT)/flow/eco/spare_logic.tcl $(c2_stage_sdc) $(c2_stage_1_synth),c2_stage_eco_settings))
$(eval $(call stage_key_byproducts,$(c2_stage_results)/6_final.odb,$(addprefix $(c2_stage_results)/6_final.,def v spef)))
$(c2_stage_results)/6_final.odb:
	rm -f $(addprefix $(@D)/6_final.,odb def v spef gds)
	mkdir -p $(@D) $(c2_stage_logs) $(c2_stage_reports)
	ECO_START=$(c2_stage_start)/6_final.odb ECO_PLAN=$(c2_stage_eco)/patch.tcl $(c2_stage_eco_settings) \
	  ECO_START_SPEF=$(c2_stage_start)/6_final.spef ECO_SDC=$(ROOT)/constraints/lfe_stage_c2.sdc \
	  $(c2_stage_flow) command OR_ARGS="-exit $(ROOT)/flow/eco/spare_logic.tcl" \
	  > $(c2_stage_logs)/6_eco.log 2>&1 || (tail -30 $(c2_stage_logs)/6_eco.log; rm -f $@; false)
	cp $(c2_stage_start)/6_final.sdc $(@D)/6_final.sdc
	@grep '^eco c2' $(c2_stage_logs)/6_eco.log

$(eval $(call stage_key,$(c2_stage_results)/6_final.gds,$(c2_stage_results)/6_final.def $(c2_stage_1_synth)))
$(c2_stage_results)/6_final.gds:
	rm -f $@
	$(c2_stage_flow) do-gds > $(c2_stage_logs)/6_gds.log 2>&1 || (tail -20 $(c2_stage_logs)/6_gds.log; false)
	test -s $@

# abstract and timing views, one corner a session, moved in together once all are written
c2_stage_view_files = $(addprefix $(c2_stage_views)/,lfe_stage.lef lfe_stage_slow.lib lfe_stage_typical.lib lfe_stage_fast.lib)
$(eval $(call stage_key,$(c2_stage_view_files),$(c2_stage_results)/6_final.odb $(ROOT)/flow/scripts/views.tcl \
  $(ROOT)/flow/scripts/trim_abstract.py $(c2_stage_sdc) $(c2_stage_1_synth)))
$(c2_stage_view_files) &:
	rm -rf $(c2_stage_views)/new && mkdir -p $(c2_stage_views)/new
	for corner in slow typical fast; do \
	  LFE_VIEWS=1 LFE_VIEW_CORNER=$$corner LFE_VIEW_DIR=$(c2_stage_views)/new $(c2_stage_flow) command \
	    OR_ARGS="-exit $(ROOT)/flow/scripts/views.tcl" > $(c2_stage_logs)/6_9_views_$$corner.log 2>&1 \
	    || { tail -20 $(c2_stage_logs)/6_9_views_$$corner.log; exit 1; }; \
	done
	python3 $(ROOT)/flow/scripts/trim_abstract.py $(c2_stage_views)/new/lfe_stage.lef
	cd $(c2_stage_views)/new && for view in $(notdir $(c2_stage_view_files)); do \
	  test -s $$view || { echo "lfe_stage C2: no $$view written"; exit 1; }; done
	mv $(addprefix $(c2_stage_views)/new/,$(notdir $(c2_stage_view_files))) $(c2_stage_views)/
	rmdir $(c2_stage_views)/new
	ls -l $(c2_stage_views)

# C2's partition hand-off views come from its metal-only ECO (tools/handoff.mk)
$(eval $(call handoff_views,lfe_stage,c2,$$(c2_stage_flow),$(c2_stage_results)/6_final.odb,$(c2_stage_results)/6_final.gds,\
  $(ROOT)/constraints/lfe_stage_c2.sdc,,$(c2_stage_1_synth) $(ROOT)/constraints/lfe_stage_c0.sdc,lfe_stage_c2-views))

.PHONY: c2-stage-patch lfe_stage_c2-eco lfe_stage_c2-views
c2-stage-patch: $(c2_stage_eco)/patch.tcl
lfe_stage_c2-eco: $(c2_stage_results)/6_final.gds
lfe_stage_c2-views: lfe_stage_c2-eco $(c2_stage_view_files)

# top
c2_top         = $(ROOT)/build/lfe_top_c2
c2_top_eco     = $(c2_top)/eco
c2_top_start   = $(c2_top_eco)/start
c2_top_pnr     = $(c2_top_eco)/pnr
c2_top_results = $(c2_top_pnr)/results/asap7/lfe_top_c2/base
c2_top_logs    = $(c2_top_pnr)/logs/asap7/lfe_top_c2/base
c2_top_reports = $(c2_top_pnr)/reports/asap7/lfe_top_c2/base
c2_top_flow    = taskset -c $(ECO_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(ROOT)/flow/lfe_top_c2/config.mk WORK_HOME=$(c2_top_pnr) \
                 OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_CORES) \
                 STAGE_LEF=$(c2_stage_views)/lfe_stage.lef STAGE_LIB=$(c2_stage_views)/lfe_stage_slow.lib \
                 STAGE_FAST_LIB=$(c2_stage_views)/lfe_stage_fast.lib STAGE_GDS=$(c2_stage_results)/6_final.gds

# C1's routed top, copied so that a rebuild of C1 changes neither the ECO nor the start that
# its frozen check compares with
$(eval $(call stage_key,$(c2_top_start)/6_final.odb,$(addprefix $(c1_eco_results)/6_final.,odb def spef v sdc)))
$(c2_top_start)/6_final.odb:
	mkdir -p $(@D)
	cp $(addprefix $(c1_eco_results)/6_final.,def spef v sdc) $(@D)/
	cp $(c1_eco_results)/6_final.odb $@

# registers whose next state C2's synthesis changes against C0's: the read-data bits that
# REVISION sets
$(eval $(call stage_key,$(c2_top_eco)/difference.json,$(ROOT)/build/lfe_top_c0/synth/synth.v \
  $(ROOT)/build/lfe_top_c2/synth/synth.v $(ROOT)/scripts/netlist_difference.py $(ROOT)/rtl/stage/lfe_stage.sv,C1_DECODE c1_liberty))
$(c2_top_eco)/difference.json:
	mkdir -p $(@D)
	python3 $(ROOT)/scripts/netlist_difference.py --old $(ROOT)/build/lfe_top_c0/synth/synth.v \
	  --new $(ROOT)/build/lfe_top_c2/synth/synth.v --liberty $(c1_liberty) --block $(ROOT)/rtl/stage/lfe_stage.sv \
	  --bias $(C1_DECODE) --decode $(C1_DECODE) --rounds 8 --json $@.new > $(c2_top_eco)/difference.log 2>&1 \
	  || { tail -20 $(c2_top_eco)/difference.log; exit 1; }
	mv $@.new $@
	grep -E '^(points|compared|differs|no point)' $(c2_top_eco)/difference.log

$(eval $(call stage_key,$(c2_top_eco)/registers.tcl,$(c2_top_eco)/difference.json $(ROOT)/scripts/revision_registers.py))
$(c2_top_eco)/registers.tcl:
	python3 $(ROOT)/scripts/revision_registers.py $(c2_top_eco)/difference.json --tcl $@.new
	mv $@.new $@

c2_top_1_synth = $(ROOT)/flow/lfe_top_c2/config.mk $(lfe_top_c0_1_synth)
c2_top_sdc = $(ROOT)/constraints/lfe_top_c2.sdc $(ROOT)/constraints/lfe_top_c0.sdc
c2_top_stage_views = $(addprefix $(c2_stage_views)/,lfe_stage.lef lfe_stage_slow.lib lfe_stage_fast.lib)

# The ECO starts from C1's DEF, read with the partition's C2 abstract, whose obstructions
# hold the M5 wire of C2's partition ECO; top nets that break a rule against it are routed
# again with the changed ones.
$(eval $(call stage_key,$(c2_top_results)/6_final.odb,$(addprefix $(c2_top_start)/6_final.,odb def sdc) \
  $(c2_top_eco)/registers.tcl $(c1_eco)/patch.tcl $(ROOT)/flow/eco/spare_rewire.tcl $(c2_top_sdc) $(c2_top_1_synth) \
  $(c2_top_stage_views)))
$(eval $(call stage_key_byproducts,$(c2_top_results)/6_final.odb,$(addprefix $(c2_top_results)/6_final.,def v spef)))
$(c2_top_results)/6_final.odb:
	rm -f $(addprefix $(@D)/6_final.,odb def v spef gds)
	mkdir -p $(@D) $(c2_top_logs) $(c2_top_reports)
	ECO_START=$(c2_top_start)/6_final.def ECO_OLD_PLAN=$(c1_eco)/patch.tcl ECO_REGISTERS=$(c2_top_eco)/registers.tcl ECO_PREFIX=c2 \
	  ECO_SDC=$(ROOT)/constraints/lfe_top_c2.sdc \
	  $(c2_top_flow) command OR_ARGS="-exit $(ROOT)/flow/eco/spare_rewire.tcl" \
	  > $(c2_top_logs)/6_eco.log 2>&1 || (tail -30 $(c2_top_logs)/6_eco.log; rm -f $@; false)
	cp $(c2_top_start)/6_final.sdc $(@D)/6_final.sdc
	@grep '^eco c2' $(c2_top_logs)/6_eco.log

$(eval $(call stage_key,$(c2_top_results)/6_final.gds,$(c2_top_results)/6_final.def $(c2_stage_results)/6_final.gds \
  $(c2_stage_views)/lfe_stage.lef $(c2_top_1_synth)))
$(c2_top_results)/6_final.gds:
	rm -f $@
	$(c2_top_flow) do-gds > $(c2_top_logs)/6_gds.log 2>&1 || (tail -20 $(c2_top_logs)/6_gds.log; false)
	test -s $@

# C2's top hand-off views come from its metal-only ECO, on the partition's C2 views
$(eval $(call handoff_views,lfe_top,c2,$$(c2_top_flow),$(c2_top_results)/6_final.odb,$(c2_top_results)/6_final.gds,\
  $(ROOT)/constraints/lfe_top_c2.sdc,$(c2_stage_views)/lfe_stage_typical.lib,\
  $(c2_top_1_synth) $(ROOT)/constraints/lfe_top_c0.sdc $(c2_top_stage_views),lfe_stage_c2-views lfe_top_c2-eco))

.PHONY: lfe_top_c2-eco c2-build c2-top-registers
c2-top-registers: $(c2_top_eco)/registers.tcl
lfe_top_c2-eco: lfe_stage_c2-views $(c2_top_results)/6_final.gds

# everything that C2's sign-off reads beyond C0's and C1's
c2-build: c2-sources synth-lfe_stage_c2 synth-lfe_top_c2 lfe_stage_c2-eco lfe_stage_c2-views lfe_top_c2-eco

# Own checks of C2 on its layouts and sign-off folders: what each ECO did, the targets that
# C2 keeps from C0 (hold buffers, SLVT share, clock windows at both levels, scan shift,
# four-state reset, the partition's logic power against A0's), flat timing of C2's top
# with C2's partitions, the partition runs with the release checker bound, and the top's
# mixed run with seed 10 on C1 and C2. tools/checks.mk and tools/checks_c0.mk must be included first.
c2_check_out = $(c2_stage)/checks
c2_results_lfe_stage = $(c2_stage_results)
c2_results_lfe_top = $(c2_top_results)
c2_lefs = $(check_kit)/lef/asap7_tech_1x_201209.lef $(eco_kit_lefs) $(c2_stage_views)/lfe_stage.lef
c2_netlists_lfe_stage = $(c2_results_lfe_stage)/6_final.v
c2_netlists_lfe_top = $(c2_results_lfe_top)/6_final.v $(c2_results_lfe_stage)/6_final.v
check_clock_libs_lfe_stage_c2 = $(call check_libs,$(1))
check_clock_libs_lfe_top_c2 = $(call check_libs,$(1)) \
  $(c2_stage_views)/$(if $(filter SS,$(1)),lfe_stage_slow.lib,lfe_stage_fast.lib)

# $(1) level, $(2) corner
c2_check_clock = LAYOUT=$(c2_results_$(1))/6_final.odb SPEF=$(c2_results_$(1))/6_final.spef CORNER=$(2) \
  LIBS="$(call check_clock_libs_$(1)_c2,$(2))" SDC=$(check_root)/constraints/$(1)_c2.sdc PLATFORM_DIR=$(check_kit) \
  SRAM_CLOCK_PINS=1 STAGE_PIN_WINDOW="$(c0_stage_pin_window)" $(check_run) laypnr -no_init -threads $(CHECK_THREADS) -exit \
  $(check_root)/scripts/clock_tree.tcl
c2_rtl_files = $(addprefix $(check_root)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(check_root)/designs/lfe_top_c2.json 2>/dev/null))
c2_power = python3 $(ROOT)/scripts/power_report.py --run $(ROOT)/build/signoff/$(1)_c2 --top $(1) --name "$(1) C2" \
  $(c0_power_against_$(1))

.PHONY: c2-checks c2-eco-report c2-xprop c2-power
c2-eco-report:
	@status=0; \
	grep -E '^eco c2 (spare|sink|buffer|placement|result|net|move)|^eco c2: ' $(c2_stage_logs)/6_eco.log || status=1; \
	grep -q '^eco c2 result: .* 0 pins over the slew limit' $(c2_stage_logs)/6_eco.log \
	  || { echo "FAIL C2 partition ECO: a pin is over the slew limit"; status=1; }; \
	grep -E '^eco c2 (move|result|net)|^eco c2: ' $(c2_top_logs)/6_eco.log || status=1; \
	grep -q '^eco c2 result: .* 0 pins over the slew limit' $(c2_top_logs)/6_eco.log \
	  || { echo "FAIL C2 top ECO: a pin is over the slew limit"; status=1; }; \
	exit $$status

c2-checks: check_out = $(c2_check_out)
c2-checks:
	@mkdir -p $(c2_check_out)
	@status=0; \
	$(MAKE) --no-print-directory c2-eco-report || status=1; \
	$(foreach level,lfe_stage lfe_top, \
	  python3 $(ROOT)/flow/scripts/hold_buffers.py --name "$(level) C2" --def $(c2_results_$(level))/6_final.def \
	    $(c2_lefs) || status=1; \
	  python3 $(ROOT)/scripts/slvt_share.py --top $(level) --macros $(check_slvt_macros_$(level)) \
	    $(c2_results_$(level))/6_final.v || status=1; \
	  $(foreach corner,SS FF,(cd $(c2_check_out) && $(call c2_check_clock,$(level),$(corner)) \
	    > clock_$(level)_$(corner).log 2>&1) || status=1; \
	    $(call check_verdict,$(c2_check_out)/clock_$(level)_$(corner).log,clock tree $(level) C2 at $(corner)) || status=1;)) \
	$(MAKE) --no-print-directory -f $(ROOT)/tools/checks.mk check-scan-lfe_stage check-scan-lfe_top \
	  check_out=$(c2_check_out) check_scan_netlists_lfe_stage="$(c2_netlists_lfe_stage)" \
	  check_scan_netlists_lfe_top="$(c2_netlists_lfe_top)" || status=1; \
	$(MAKE) --no-print-directory -f $(ROOT)/tools/checks.mk check-flat check_out=$(c2_check_out) \
	  CHECK_FLAT_TOP=$(ROOT)/build/signoff/lfe_top_c2 CHECK_FLAT_STAGE=$(ROOT)/build/signoff/lfe_stage_c2 \
	  CHECK_FLAT_SDC=$(ROOT)/constraints/lfe_top_c2.sdc || status=1; \
	$(MAKE) --no-print-directory c2-xprop || status=1; \
	$(MAKE) --no-print-directory c2-power || status=1; \
	$(MAKE) --no-print-directory c2-release-check || status=1; \
	$(MAKE) --no-print-directory c2-mixed-own || status=1; \
	exit $$status

c2-xprop:
	@mkdir -p $(c2_check_out)/xprop
	@cd $(c2_check_out)/xprop && $(check_run) poppy sim --threads $(CHECK_THREADS) --top xprop_tb -D LFE_C0 \
	  $(c2_rtl_files) $(check_rtl_models) $(check_root)/tb/xprop_tb.sv > sim.log 2>&1; \
	  status=$$?; grep -E '^(STATUS|PASS|FAIL)' sim.log | head -12; \
	  grep -q '^PASS' sim.log || status=1; \
	  grep -q -E '^(PASS|FAIL)' sim.log || echo "FAIL four-state reset check C2: no verdict, see $(c2_check_out)/xprop/sim.log"; \
	  exit $$status

c2-power:
	@mkdir -p $(c2_check_out)
	@status=0; \
	$(call c2_power,lfe_top) > $(c2_check_out)/power_lfe_top.txt || { status=1; tail -1 $(c2_check_out)/power_lfe_top.txt; }; \
	$(call c2_power,lfe_stage) > $(c2_check_out)/power_lfe_stage.txt || status=1; \
	grep -E '^(PASS|FAIL)' $(c2_check_out)/power_lfe_stage.txt || { echo "FAIL logic power of lfe_stage C2: no verdict"; status=1; }; \
	exit $$status

# each must fail: a logic patch between two equal netlists, and a revision whose registers
# are the base's
.PHONY: c2-checks-bad c2-patch-bad
c2-patch-bad: check_out = $(c2_check_out)
c2-patch-bad: $(ROOT)/build/lfe_stage_c0/synth/synth.v $(c2_stage_start)/6_final.odb
	@mkdir -p $(c2_check_out)
	$(call check_expect_fail,logic_patch_no_difference,python3 $(ROOT)/scripts/logic_patch.py \
	  --old $(ROOT)/build/lfe_stage_c0/synth/synth.v --new $(ROOT)/build/lfe_stage_c0/synth/synth.v \
	  --base $(c2_stage_start)/6_final.v --liberty $(c2_stage_liberty) --rounds 2 --prefix none \
	  --verilog $(c2_check_out)/patch_none.v --json $(c2_check_out)/patch_none.json,no point differs)
	python3 $(ROOT)/scripts/netlist_difference.py --old $(ROOT)/build/lfe_top_c0/synth/synth.v \
	  --new $(ROOT)/build/lfe_top_c0/synth/synth.v --liberty $(c1_liberty) --block $(ROOT)/rtl/stage/lfe_stage.sv \
	  --bias $(C1_DECODE) --rounds 2 --json $(c2_check_out)/revision_none.json > $(c2_check_out)/revision_none.log 2>&1
	$(call check_expect_fail,revision_registers_none,python3 $(ROOT)/scripts/revision_registers.py \
	  $(c2_check_out)/revision_none.json --tcl $(c2_check_out)/revision_none.tcl,no point differs)

c2-checks-bad: c2-patch-bad c2-bench-bad c2-release-bad

# picture of C2's partition at four pixels a micron, the spare groups that the ECO used in
# magenta and their used cells in white
.PHONY: lfe_stage_c2-picture
lfe_stage_c2-picture:
	cd $(c2_stage) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  IMAGE_LEFS="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_128x64.lef fakeram_256x128.lef)" \
	  IMAGE_DEF=$(c2_stage_results)/6_final.def IMAGE_SCALE=4 IMAGE=$(c2_stage)/routed.png \
	  $(OPENROAD_RUN) $(ROOT)/flow/scripts/image_spares.tcl
