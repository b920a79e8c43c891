# Own checks of speed grade HS on its layouts and sign-off folders. tools/checks.mk,
# tools/eco.mk and tools/flow_hs.mk must be included first.

hs_check_out = $(ROOT)/build/lfe_stage_hs/checks
hs_lefs = $(check_kit)/lef/asap7_tech_1x_201209.lef $(eco_kit_lefs) $(lfe_stage_hs_views)/lfe_stage.lef
hs_netlists_lfe_stage = $(lfe_stage_hs_results)/6_final.v
hs_netlists_lfe_top = $(lfe_top_hs_eco_results)/6_final.v $(lfe_stage_hs_results)/6_final.v
hs_results_lfe_stage = $(lfe_stage_hs_results)
hs_results_lfe_top = $(lfe_top_hs_eco_results)

# The partition pins' window puts every partition register, at the partition's own
# insertion, inside the window of all clk_core sinks (specification, Speed grade HS).
hs_stage_pin_window = 98 147

# clock tree of each level at SS and FF, the top on the partition's HS views
check_clock_libs_lfe_stage_hs = $(call check_libs,$(1))
check_clock_libs_lfe_top_hs = $(call check_libs,$(1)) \
  $(lfe_stage_hs_views)/$(if $(filter SS,$(1)),lfe_stage_slow.lib,lfe_stage_fast.lib)

# $(1) level, $(2) corner; the top's tree is read from the layout after its closing ECO
check_tree_lfe_stage_hs = $(lfe_stage_hs_results)/6_final.odb
check_tree_lfe_top_hs = $(lfe_top_hs_eco_results)/6_final.odb
hs_check_clock = LAYOUT=$(check_tree_$(1)_hs) SPEF=$(basename $(check_tree_$(1)_hs)).spef CORNER=$(2) \
  LIBS="$(call check_clock_libs_$(1)_hs,$(2))" SDC=$(check_root)/constraints/$(1)_hs.sdc PLATFORM_DIR=$(check_kit) \
  STAGE_PIN_WINDOW="$(hs_stage_pin_window)" $(check_run) laypnr -no_init -threads $(CHECK_THREADS) -exit \
  $(check_root)/scripts/clock_tree.tcl

.PHONY: hs-checks hs-checks-bad
hs-checks: check_out = $(hs_check_out)
hs-checks:
	@mkdir -p $(hs_check_out)
	@status=0; $(foreach level,lfe_stage lfe_top, \
	  python3 $(ROOT)/flow/scripts/hold_buffers.py --name "$(level) HS" --def $(hs_results_$(level))/6_final.def \
	    $(hs_lefs) || status=1; \
	  python3 $(ROOT)/scripts/slvt_share.py --top $(level) --macros $(check_slvt_macros_$(level)) \
	    $(hs_results_$(level))/6_final.v || status=1; \
	  (cd $(hs_check_out) && LEFS="$(hs_lefs)" DEF=$(hs_results_$(level))/6_final.def UTILIZATION_TARGET=none \
	    $(check_openroad) $(ROOT)/scripts/utilization.tcl > utilization_$(level).log 2>&1); \
	    $(call check_verdict,$(hs_check_out)/utilization_$(level).log,utilization $(level) HS) || status=1; \
	  (cd $(hs_check_out) && $(call hs_check_clock,$(level),SS) > clock_$(level)_SS.log 2>&1) || status=1; \
	    $(call check_verdict,$(hs_check_out)/clock_$(level)_SS.log,clock tree $(level) HS at SS) || status=1; \
	  (cd $(hs_check_out) && $(call hs_check_clock,$(level),FF) > clock_$(level)_FF.log 2>&1) || status=1; \
	    $(call check_verdict,$(hs_check_out)/clock_$(level)_FF.log,clock tree $(level) HS at FF) || status=1;) \
	(cd $(hs_check_out) && LEFS="$(hs_lefs)" DEF=$(lfe_top_hs_eco_results)/6_final.def $(check_openroad) \
	  $(ROOT)/scripts/channels.tcl > channels.log 2>&1) || status=1; \
	  $(call check_verdict,$(hs_check_out)/channels.log,channels HS) || status=1; \
	$(MAKE) --no-print-directory -f $(ROOT)/tools/checks.mk check-scan-lfe_stage check-scan-lfe_top \
	  check_out=$(hs_check_out) check_scan_netlists_lfe_stage="$(hs_netlists_lfe_stage)" \
	  check_scan_netlists_lfe_top="$(hs_netlists_lfe_top)" || status=1; \
	$(MAKE) --no-print-directory -f $(ROOT)/tools/checks.mk check-flat check_out=$(hs_check_out) \
	  CHECK_FLAT_TOP=$(ROOT)/build/signoff/lfe_top_hs CHECK_FLAT_STAGE=$(ROOT)/build/signoff/lfe_stage_hs \
	  CHECK_FLAT_SDC=$(ROOT)/constraints/lfe_top_hs.sdc || status=1; \
	exit $$status

# the partition pin window must fail a top whose pins are clocked late
hs-checks-bad: check_out = $(hs_check_out)
hs-checks-bad:
	$(call check_expect_fail,clock_tree_stage_pin_late,cd $(hs_check_out) && \
	  DAMAGE=$(ROOT)/tests/cases/clock_tree_stage_pin_late.tcl $(call hs_check_clock,lfe_top,SS),partition pins)
