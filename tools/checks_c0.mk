# Own checks of revision C0 on its layouts and sign-off folders. tools/checks.mk,
# tools/eco.mk and tools/flow_c0.mk must be included first.

c0_check_out = $(ROOT)/build/lfe_stage_c0/checks
c0_lefs = $(check_kit)/lef/asap7_tech_1x_201209.lef $(eco_kit_lefs) $(lfe_stage_c0_views)/lfe_stage.lef
c0_results_lfe_stage = $(lfe_stage_c0_results)
c0_results_lfe_top = $(lfe_top_c0_eco_results)
c0_netlists_lfe_stage = $(c0_results_lfe_stage)/6_final.v
c0_netlists_lfe_top = $(c0_results_lfe_top)/6_final.v $(c0_results_lfe_stage)/6_final.v

# The partition pins' window puts every partition sink, at the partition's planned
# insertion of 120 to 180 ps, inside the window of all clk_core sinks of 230 to 320 ps
# (specification, Revision C0).
c0_stage_pin_window = 110 140

# clock tree of each level at SS and FF, SRAM clock pins included, the top on the
# partition's C0 views
check_clock_libs_lfe_stage_c0 = $(call check_libs,$(1))
check_clock_libs_lfe_top_c0 = $(call check_libs,$(1)) \
  $(lfe_stage_c0_views)/$(if $(filter SS,$(1)),lfe_stage_slow.lib,lfe_stage_fast.lib)

# $(1) level, $(2) corner
c0_check_clock = LAYOUT=$(c0_results_$(1))/6_final.odb SPEF=$(c0_results_$(1))/6_final.spef CORNER=$(2) \
  LIBS="$(call check_clock_libs_$(1)_c0,$(2))" SDC=$(check_root)/constraints/$(1)_c0.sdc PLATFORM_DIR=$(check_kit) \
  SRAM_CLOCK_PINS=1 STAGE_PIN_WINDOW="$(c0_stage_pin_window)" $(check_run) laypnr -no_init -threads $(CHECK_THREADS) -exit \
  $(check_root)/scripts/clock_tree.tcl

# power of each level by group, cell class and block, and the partition's logic power
# against A0's, from the sign-off runs (A0's from the run that C0_POWER_BASE names)
C0_POWER_BASE ?= $(ROOT)/build/signoff/lfe_stage
c0_power_against_lfe_stage = --against $(C0_POWER_BASE)
c0_power = python3 $(ROOT)/scripts/power_report.py --run $(ROOT)/build/signoff/$(1)_c0 --top $(1) --name "$(1) C0" \
  $(c0_power_against_$(1))

# four-state run of the C0 RTL through reset
c0_rtl_files = $(addprefix $(check_root)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(check_root)/designs/lfe_top_c0.json))

.PHONY: c0-checks c0-checks-bad c0-xprop c0-power
c0-checks: check_out = $(c0_check_out)
c0-checks:
	@mkdir -p $(c0_check_out)
	@status=0; $(foreach level,lfe_stage lfe_top, \
	  python3 $(ROOT)/flow/scripts/hold_buffers.py --name "$(level) C0" --def $(c0_results_$(level))/6_final.def \
	    $(c0_lefs) || status=1; \
	  python3 $(ROOT)/scripts/slvt_share.py --top $(level) --macros $(check_slvt_macros_$(level)) \
	    $(c0_results_$(level))/6_final.v || status=1; \
	  (cd $(c0_check_out) && $(call c0_check_clock,$(level),SS) > clock_$(level)_SS.log 2>&1) || status=1; \
	    $(call check_verdict,$(c0_check_out)/clock_$(level)_SS.log,clock tree $(level) C0 at SS) || status=1; \
	  (cd $(c0_check_out) && $(call c0_check_clock,$(level),FF) > clock_$(level)_FF.log 2>&1) || status=1; \
	    $(call check_verdict,$(c0_check_out)/clock_$(level)_FF.log,clock tree $(level) C0 at FF) || status=1;) \
	(cd $(c0_check_out) && LEFS="$(c0_lefs)" DEF=$(c0_results_lfe_stage)/6_final.def \
	  $(check_openroad) $(ROOT)/scripts/utilization.tcl > utilization_lfe_stage.log 2>&1); \
	  $(call check_verdict,$(c0_check_out)/utilization_lfe_stage.log,utilization lfe_stage C0) || status=1; \
	(cd $(c0_check_out) && LEFS="$(c0_lefs)" DEF=$(c0_results_lfe_top)/6_final.def $(check_openroad) \
	  $(ROOT)/scripts/channels.tcl > channels.log 2>&1) || status=1; \
	  $(call check_verdict,$(c0_check_out)/channels.log,channels C0) || status=1; \
	$(MAKE) --no-print-directory -f $(ROOT)/tools/checks.mk check-scan-lfe_stage check-scan-lfe_top \
	  check_out=$(c0_check_out) check_scan_netlists_lfe_stage="$(c0_netlists_lfe_stage)" \
	  check_scan_netlists_lfe_top="$(c0_netlists_lfe_top)" || status=1; \
	$(MAKE) --no-print-directory -f $(ROOT)/tools/checks.mk check-flat check_out=$(c0_check_out) \
	  CHECK_FLAT_TOP=$(ROOT)/build/signoff/lfe_top_c0 CHECK_FLAT_STAGE=$(ROOT)/build/signoff/lfe_stage_c0 \
	  CHECK_FLAT_SDC=$(ROOT)/constraints/lfe_top_c0.sdc || status=1; \
	$(MAKE) --no-print-directory c0-xprop || status=1; \
	$(MAKE) --no-print-directory c0-power || status=1; \
	$(MAKE) --no-print-directory c0-spares || status=1; \
	exit $$status

c0-xprop:
	@mkdir -p $(c0_check_out)/xprop
	@cd $(c0_check_out)/xprop && $(check_run) poppy sim --threads $(CHECK_THREADS) --top xprop_tb -D LFE_C0 \
	  $(c0_rtl_files) $(check_rtl_models) $(check_root)/tb/xprop_tb.sv > sim.log 2>&1; \
	  status=$$?; grep -E '^(STATUS|PASS|FAIL)' sim.log | head -12; \
	  grep -q '^PASS' sim.log || status=1; \
	  grep -q -E '^(PASS|FAIL)' sim.log || echo "FAIL four-state reset check C0: no verdict, see $(c0_check_out)/xprop/sim.log"; \
	  exit $$status

c0-power:
	@mkdir -p $(c0_check_out)
	@status=0; \
	$(call c0_power,lfe_top) > $(c0_check_out)/power_lfe_top.txt || { status=1; tail -1 $(c0_check_out)/power_lfe_top.txt; }; \
	$(call c0_power,lfe_stage) > $(c0_check_out)/power_lfe_stage.txt || status=1; \
	grep -E '^(PASS|FAIL)' $(c0_check_out)/power_lfe_stage.txt || { echo "FAIL logic power of lfe_stage C0: no verdict"; status=1; }; \
	exit $$status

# a buffet SRAM whose gate is held open changes no port, so the partition's workload run on
# the C0 RTL must stop on the wrapper's assertion
c0_stage_files = $(addprefix $(check_root)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(check_root)/designs/lfe_stage_c0.json))
c0_gate_out = $(c0_check_out)/sram_gate_open
.PHONY: c0-gate-open-run
c0-gate-open-run:
	@mkdir -p $(c0_gate_out)
	@sed -f $(check_root)/tests/cases/c0_sram_gate_open.sed $(check_root)/rtl/lib/sram_128x64.sv > $(c0_gate_out)/sram_128x64.sv
	@! cmp -s $(check_root)/rtl/lib/sram_128x64.sv $(c0_gate_out)/sram_128x64.sv
	@cd $(c0_gate_out) && $(check_run) poppy sim --threads $(CHECK_THREADS) --top lfe_stage_tb --timescale 1ns/1ps -D LFE_C0 \
	  $(patsubst $(check_root)/rtl/lib/sram_128x64.sv,$(c0_gate_out)/sram_128x64.sv,$(c0_stage_files)) \
	  $(check_rtl_models) $(check_root)/tb/lfe_ref_pkg.sv $(check_root)/tb/stage/lfe_stage_tb.sv +test=workload \
	  > sim.log 2>&1; \
	if grep -q 'sram_clocked_only_on_access' sim.log; then echo "FAIL SRAM gate assertion: $$(grep -c 'sram_clocked_only_on_access' sim.log) firings"; exit 1; \
	elif grep -q 'BENCH PASS' sim.log; then echo "PASS SRAM gate assertion: the run passed"; \
	else echo "FAIL run: no verdict, see $(c0_gate_out)/sim.log"; exit 1; fi

# each must fail: a buffet SRAM gate held open, a top whose partition pins are clocked
# late, a power report with an instance file cut short, and A0's logic power set against
# itself
c0-checks-bad: check_out = $(c0_check_out)
c0-checks-bad: c0-spares-bad
	$(call check_expect_fail,c0_sram_gate_open,$(MAKE) --no-print-directory -C $(check_root) c0-gate-open-run,SRAM gate assertion)
	$(call check_expect_fail,clock_tree_stage_pin_late,cd $(c0_check_out) && \
	  DAMAGE=$(ROOT)/tests/cases/clock_tree_stage_pin_late.tcl $(call c0_check_clock,lfe_top,SS),partition pins)
	@rm -rf $(c0_check_out)/power_short && mkdir -p $(c0_check_out)/power_short/power $(c0_check_out)/power_short/layout
	@cp $(ROOT)/build/signoff/lfe_stage_c0/report.json $(c0_check_out)/power_short/
	@cp $(ROOT)/build/signoff/lfe_stage_c0/layout/final.v $(c0_check_out)/power_short/layout/
	@sed -f $(ROOT)/tests/cases/power_instances_short.sed $(ROOT)/build/signoff/lfe_stage_c0/power/instances.tsv \
	  > $(c0_check_out)/power_short/power/instances.tsv
	$(call check_expect_fail,power_instances_short,python3 $(ROOT)/scripts/power_report.py \
	  --run $(c0_check_out)/power_short --top lfe_stage,no line)
	$(call check_expect_fail,logic_power_unchanged,python3 $(ROOT)/scripts/power_report.py \
	  --run $(C0_POWER_BASE) --top lfe_stage --name "lfe_stage A0" --against $(C0_POWER_BASE),logic power)

# spare cells of the base: kinds, ties, fixed places and the density rule of the
# specification (a group within 15 um of every point of the partition's rows and 20 um of
# the top's, and three groups within 20 um of each read-data register of the register port)
# $(1) level, $(2) layout
c0_spares_lfe_stage = SPARE_REACH=15
c0_spares_lfe_top = SPARE_REACH=20 SPARE_NEAR='u_reg_port.reg_rdata*' SPARE_NEAR_GROUPS=3
c0_spares_lefs_lfe_stage = $(addprefix $(check_kit)/lef/,fakeram7_128x64.lef fakeram_256x128.lef)
c0_spares_lefs_lfe_top = $(check_kit)/lef/fakeram_256x64.lef $(lfe_stage_c0_views)/lfe_stage.lef
c0_check_spares = PLATFORM_DIR=$(check_kit) LEFS="$(c0_spares_lefs_$(1))" DEF=$(2) LEVEL=$(1) SPARE_CLEARANCE=2 \
  $(c0_spares_$(1)) $(check_openroad) $(ROOT)/flow/check_spares.tcl

.PHONY: c0-spares c0-spares-bad c0-spares-placed
SPARES_DEF ?= $(c0_results_lfe_stage)/6_final.def
c0-spares: check_out = $(c0_check_out)
c0-spares:
	@mkdir -p $(c0_check_out)
	@status=0; $(foreach level,lfe_stage lfe_top, \
	  (cd $(c0_check_out) && $(call c0_check_spares,$(level),$(c0_results_$(level))/6_final.def) > spares_$(level).log 2>&1); \
	  grep -E '^(spares|fault)' $(c0_check_out)/spares_$(level).log; \
	  $(call check_verdict,$(c0_check_out)/spares_$(level).log,spares $(level) C0) || status=1;) \
	exit $$status

# the placed partition, which CI builds
c0-spares-placed: check_out = $(c0_check_out)
c0-spares-placed:
	@mkdir -p $(c0_check_out)
	@(cd $(c0_check_out) && $(call c0_check_spares,lfe_stage,$(SPARES_DEF)) > spares_placed.log 2>&1); status=$$?; \
	grep -E '^(spares|fault)' $(c0_check_out)/spares_placed.log; \
	$(call check_verdict,$(c0_check_out)/spares_placed.log,spares lfe_stage C0 placed) && exit $$status

# a group taken away and a spare input cut from its tie must both be found
c0-spares-bad: check_out = $(c0_check_out)
c0-spares-bad:
	$(call check_expect_fail,spares_group_missing,cd $(c0_check_out) && \
	  DAMAGE=$(ROOT)/tests/cases/spares_group_missing.tcl $(call c0_check_spares,lfe_stage,$(SPARES_DEF)),from the nearest group|spares lfe_stage: [0-9])
	$(call check_expect_fail,spares_input_floats,cd $(c0_check_out) && \
	  DAMAGE=$(ROOT)/tests/cases/spares_input_floats.tcl $(call c0_check_spares,lfe_stage,$(SPARES_DEF)),spares lfe_stage: [0-9]+ faults)
