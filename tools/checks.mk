FLOW_HOME    ?= /opt/orfs/flow
CHECK_CPUS   ?= 12-14
CHECK_THREADS ?= 3

check_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
check_out  := $(check_root)/build/checks
check_kit  := $(FLOW_HOME)/platforms/asap7
check_run  := taskset -c $(CHECK_CPUS)

# The most recently written netlist or layout of a level is checked, because a sign-off
# folder can hold the netlist of an earlier layout. With none present, the last name stands.
check_results = $(check_root)/build/$(1)/pnr/results/asap7/$(1)/base
check_newest  = $(firstword $(shell ls -t $(wildcard $(1)) 2>/dev/null) $(lastword $(1)))
check_netlist = $(call check_newest,$(check_root)/build/signoff/$(1)/layout/final.v \
                  $(call check_results,$(1))/6_final.v $(check_root)/build/$(1)/placed.v)
check_def     = $(call check_newest,$(call check_results,$(1))/6_final.def $(check_root)/build/$(1)/placed.def)
check_tree    = $(call check_newest,$(addprefix $(call check_results,$(1))/,6_final.odb 5_route.odb 4_cts.odb))

check_stage_view = $(firstword $(wildcard $(check_root)/build/lfe_stage/views/$(1)) $(check_root)/build/lfe_top/stage/$(1))
check_lefs = $(check_kit)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(check_kit)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(addprefix $(check_kit)/lef/,fakeram7_128x64.lef fakeram_256x128.lef fakeram_256x64.lef) \
             $(call check_stage_view,lfe_stage.lef)

# $(1) Liberty corner (SS, FF)
check_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(check_kit)/lib/NLDM/asap7sc7p5t_, \
               AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
             $(addprefix $(check_kit)/lib/NLDM/,fakeram7_128x64.lib fakeram_256x128.lib fakeram_256x64.lib)

# the verdict lines of log $(1), or a FAIL line for check $(2) where a crash left none
check_verdict = grep -E '^(PASS|FAIL|REPORT)' $(1) || { echo "FAIL $(2): no verdict, see $(check_out)/$(1)"; false; }

# Passes only when the command $(2) fails with a FAIL line that matches $(3), so that a
# missing input is not taken for the recorded fault. $(1) names the case.
define check_expect_fail
	@mkdir -p $(check_out)/bad
	@status=0; $(2) > $(check_out)/bad/$(1).log 2>&1 || status=$$?; \
	grep -h '^FAIL' $(check_out)/bad/$(1).log | tail -1; \
	if [ $$status -ne 0 ] && grep -q -E '^FAIL.*$(3)' $(check_out)/bad/$(1).log; then \
	  echo "$(1): the check failed the bad input, as it must"; \
	else \
	  echo "$(1): the check did not fail the bad input (exit $$status)"; false; \
	fi
endef

.PHONY: own-checks own-checks-bad
# each *-bad target passes only when its check fails on the recorded bad input in tests/cases
own-checks: check-scan-lfe_stage check-scan-lfe_top check-xprop check-slvt-lfe_stage check-slvt-lfe_top \
            check-utilization check-channels check-clock-lfe_stage check-clock-lfe_top check-flat
own-checks-bad: check-scan-bad check-xprop-bad check-slvt-bad check-utilization-bad check-channels-bad \
                check-clock-bad check-flat-bad check-reset-ports-bad check-start-bad

# scan shift through every chain
# The kit's cell models are RVT only. The copy of the netlist maps every threshold to them,
# which keeps the logic, because the three libraries hold the same functions.
check_cell_models = $(addprefix $(check_kit)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                      OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
check_macro_models = $(addprefix $(check_root)/tb/models/,fakeram7_128x64.sv fakeram_256x128.sv fakeram_256x64.sv)
check_scan_netlists_lfe_stage = $(call check_netlist,lfe_stage)
check_scan_netlists_lfe_top = $(call check_netlist,lfe_top) $(call check_netlist,lfe_stage)
check_scan_define_lfe_top = -D LFE_TOP

# $(1) level, $(2) folder, $(3) sed recipe applied to the netlist copy
define check_scan
	@mkdir -p $(2)
	@python3 -B $(check_root)/scripts/scan_chains.py --top $(1) --plusargs $(2)/chains.f $(check_scan_netlists_$(1))
	@cat $(check_scan_netlists_$(1)) | sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' $(if $(3),| sed -f $(3)) > $(2)/netlist.v
	@$(if $(3),! cat $(check_scan_netlists_$(1)) | sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' | cmp -s - $(2)/netlist.v)
	@cd $(2) && $(check_run) poppy sim -nospecify --threads $(CHECK_THREADS) --top scan_shift_tb $(check_scan_define_$(1)) \
	  $(check_cell_models) $(check_macro_models) netlist.v $(check_root)/tb/scan_shift_tb.sv -f chains.f > sim.log 2>&1; \
	  status=$$?; grep -E '^(scan chain|PASS|FAIL)' sim.log; \
	  grep -q '^PASS' sim.log || status=1; \
	  grep -q -E '^(PASS|FAIL)' sim.log || echo "FAIL scan shift $(1): no verdict, see $(2)/sim.log"; exit $$status
endef

.PHONY: check-scan-lfe_stage check-scan-lfe_top check-scan-bad
check-scan-lfe_stage check-scan-lfe_top: check-scan-%:
	$(call check_scan,$*,$(check_out)/scan_$*)

check-scan-bad:
	$(call check_expect_fail,scan_shift_gate_se,$(MAKE) --no-print-directory -f $(check_root)/tools/checks.mk check-scan-bad-run,chains shift wrongly)

.PHONY: check-scan-bad-run
check-scan-bad-run:
	$(call check_scan,lfe_stage,$(check_out)/scan_bad,$(check_root)/tests/cases/scan_shift_gate_se.sed)

# four-state run of the top RTL through reset
check_rtl_files = $(addprefix $(check_root)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(check_root)/design.json))
check_rtl_models = $(check_macro_models) $(check_root)/tb/models/ICGx1_ASAP7_75t_R.sv

# $(1) folder, $(2) RTL file to replace, $(3) sed recipe for it
define check_xprop
	@mkdir -p $(1)
	@$(if $(3),sed -f $(3) $(2) > $(1)/$(notdir $(2)) && ! cmp -s $(2) $(1)/$(notdir $(2)))
	@cd $(1) && $(check_run) poppy sim --threads $(CHECK_THREADS) --top xprop_tb \
	  $(if $(3),$(patsubst $(2),$(1)/$(notdir $(2)),$(check_rtl_files)),$(check_rtl_files)) \
	  $(check_rtl_models) $(check_root)/tb/xprop_tb.sv > sim.log 2>&1; \
	  status=$$?; grep -E '^[0-9. ]*(ns|ps)?:? *[a-z_]+ is |^(STATUS|PASS|FAIL)' sim.log | head -12; \
	  grep -q '^PASS' sim.log || status=1; \
	  grep -q -E '^(PASS|FAIL)' sim.log || echo "FAIL four-state reset check: no verdict, see $(1)/sim.log"; exit $$status
endef

.PHONY: check-xprop check-xprop-bad check-xprop-bad-run
check-xprop:
	$(call check_xprop,$(check_out)/xprop)

check-xprop-bad:
	$(call check_expect_fail,xprop_feature_valid,$(MAKE) --no-print-directory -f $(check_root)/tools/checks.mk check-xprop-bad-run,samples with an unknown)

check-xprop-bad-run:
	$(call check_xprop,$(check_out)/xprop_bad,$(check_root)/rtl/top/feature_out.sv,$(check_root)/tests/cases/xprop_feature_valid.sed)

# start assertion
# With strips started before the stages are done, the assertion that a start meets only
# idle stages must stop the workload run.
check_start_out = $(check_out)/start_bad
.PHONY: check-start-bad check-start-bad-run
check-start-bad:
	$(call check_expect_fail,start_without_wait,$(MAKE) --no-print-directory -f $(check_root)/tools/checks.mk check-start-bad-run,start assertion)

check-start-bad-run:
	@mkdir -p $(check_start_out)
	@sed -f $(check_root)/tests/cases/start_without_wait.sed $(check_root)/rtl/top/window_ctrl.sv > $(check_start_out)/window_ctrl.sv
	@! cmp -s $(check_root)/rtl/top/window_ctrl.sv $(check_start_out)/window_ctrl.sv
	@cd $(check_start_out) && $(check_run) poppy sim --threads $(CHECK_THREADS) --top lfe_tb --timescale 1ns/1ps \
	  $(patsubst $(check_root)/rtl/top/window_ctrl.sv,$(check_start_out)/window_ctrl.sv,$(check_rtl_files)) \
	  $(check_rtl_models) $(check_root)/tb/lfe_ref_pkg.sv $(check_root)/tb/lfe_tb.sv +test=workload +period_ns=1 \
	  > sim.log 2>&1; \
	if grep -q 'start_meets_idle_stage' sim.log; then echo "FAIL start assertion: $$(grep -c 'start_meets_idle_stage' sim.log) firings"; exit 1; \
	elif grep -q 'BENCH PASS' sim.log; then echo "PASS start assertion: the run passed"; \
	else echo "FAIL run: no verdict, see $(check_start_out)/sim.log"; exit 1; fi

# SLVT share
check_slvt_macros_lfe_stage = fakeram7_128x64,fakeram_256x128
check_slvt_macros_lfe_top = fakeram_256x64,lfe_stage
check_slvt_candidates = $(check_root)/build/signoff/$(1)/layout/final.v $(call check_results,$(1))/6_final.v \
                        $(check_root)/build/$(1)/placed.v $(check_root)/build/$(1)/synth/synth.v

.PHONY: check-slvt-lfe_stage check-slvt-lfe_top check-slvt-bad
check-slvt-lfe_stage check-slvt-lfe_top: check-slvt-%:
	@python3 $(check_root)/scripts/slvt_share.py --top $* --macros $(check_slvt_macros_$*) $(call check_slvt_candidates,$*)

check-slvt-bad:
	@mkdir -p $(check_out)/slvt_bad
	@sed -f $(check_root)/tests/cases/slvt_share_buffers.sed $(call check_newest,$(call check_slvt_candidates,lfe_stage)) \
	  > $(check_out)/slvt_bad/netlist.v
	$(call check_expect_fail,slvt_share_buffers,python3 $(check_root)/scripts/slvt_share.py --top lfe_stage \
	  --macros $(check_slvt_macros_lfe_stage) $(check_out)/slvt_bad/netlist.v,SLVT share of lfe_stage: [0-9])

# partition utilization and the channels of the top
check_openroad = $(check_run) openroad -no_init -threads $(CHECK_THREADS) -exit

.PHONY: check-utilization check-utilization-bad check-channels check-channels-bad
check-utilization:
	@mkdir -p $(check_out)
	@cd $(check_out) && LEFS="$(check_lefs)" DEF=$(call check_def,lfe_stage) $(check_openroad) $(check_root)/scripts/utilization.tcl \
	  > utilization.log 2>&1; status=$$?; grep '^core' utilization.log; \
	  $(call check_verdict,utilization.log,utilization) || status=1; exit $$status

check-utilization-bad:
	$(call check_expect_fail,utilization_macro_removed,cd $(check_out) && LEFS="$(check_lefs)" DEF=$(call check_def,lfe_stage) \
	  DAMAGE=$(check_root)/tests/cases/utilization_macro_removed.tcl $(check_openroad) $(check_root)/scripts/utilization.tcl,utilization lfe_stage: [0-9])

check-channels:
	@mkdir -p $(check_out)
	@cd $(check_out) && LEFS="$(check_lefs)" DEF=$(call check_def,lfe_top) $(check_openroad) $(check_root)/scripts/channels.tcl \
	  > channels.log 2>&1; status=$$?; grep '^channel ' channels.log; \
	  $(call check_verdict,channels.log,channels) || status=1; exit $$status

check-channels-bad:
	$(call check_expect_fail,channels_stage_moved,cd $(check_out) && LEFS="$(check_lefs)" DEF=$(call check_def,lfe_top) \
	  DAMAGE=$(check_root)/tests/cases/channels_stage_moved.tcl $(check_openroad) $(check_root)/scripts/channels.tcl,widest)

# clock tree at SS and FF
# The router's databases are read by the router alone, so this check runs in it.
check_clock_libs_lfe_stage = $(call check_libs,$(1))
check_clock_libs_lfe_top = $(call check_libs,$(1)) \
  $(call check_stage_view,$(if $(filter SS,$(1)),lfe_stage_slow.lib,lfe_stage_fast.lib))

# $(1) level, $(2) corner, $(3) damage script
check_clock = LAYOUT=$(call check_tree,$(1)) SPEF=$(basename $(call check_tree,$(1))).spef CORNER=$(2) LIBS="$(call check_clock_libs_$(1),$(2))" \
  SDC=$(check_root)/constraints/$(1).sdc PLATFORM_DIR=$(check_kit) $(if $(3),DAMAGE=$(3)) \
  $(check_run) laypnr -no_init -threads $(CHECK_THREADS) -exit $(check_root)/scripts/clock_tree.tcl

.PHONY: check-clock-lfe_stage check-clock-lfe_top check-clock-bad
check-clock-lfe_stage check-clock-lfe_top: check-clock-%:
	@mkdir -p $(check_out)
	@cd $(check_out); status=0; \
	$(call check_clock,$*,SS) > clock_$*_SS.log 2>&1 || status=1; $(call check_verdict,clock_$*_SS.log,clock tree $* at SS) || status=1; \
	$(call check_clock,$*,FF) > clock_$*_FF.log 2>&1 || status=1; $(call check_verdict,clock_$*_FF.log,clock tree $* at FF) || status=1; \
	exit $$status

check-clock-bad:
	$(call check_expect_fail,clock_tree_late_branch,cd $(check_out) && \
	  $(call check_clock,lfe_stage,SS,$(check_root)/tests/cases/clock_tree_late_branch.tcl),insertion)

# flat timing of the signed-off levels, in the router for its speed
check_signoff = $(check_root)/build/signoff
CHECK_FLAT_TOP   ?= $(check_signoff)/lfe_top
CHECK_FLAT_STAGE ?= $(check_signoff)/lfe_stage
CHECK_FLAT_SDC   ?= $(check_root)/constraints/lfe_top.sdc
check_flat = TOP_NETLIST=$(CHECK_FLAT_TOP)/layout/final.v STAGE_NETLIST=$(CHECK_FLAT_STAGE)/layout/final.v \
  TOP_SPEF=$(CHECK_FLAT_TOP)/parasitics/$(2).spef STAGE_SPEF=$(CHECK_FLAT_STAGE)/parasitics/$(2).spef \
  LIBS="$(call check_libs,$(2))" TOP_SDC=$(CHECK_FLAT_SDC) LFE_MODE=$(1) CORNER=$(2) \
  $(check_run) laypnr -no_init -threads $(CHECK_THREADS) -exit $(check_root)/scripts/flat_timing.tcl

# reset assertion from each reset pin through its synchronizer's clear to the ports it forces low
check_reset_ports = TOP_NETLIST=$(CHECK_FLAT_TOP)/layout/final.v STAGE_NETLIST=$(CHECK_FLAT_STAGE)/layout/final.v \
  TOP_SPEF=$(CHECK_FLAT_TOP)/parasitics/$(1).spef STAGE_SPEF=$(CHECK_FLAT_STAGE)/parasitics/$(1).spef \
  LIBS="$(call check_libs,$(1))" TOP_SDC=$(CHECK_FLAT_SDC) CORNER=$(1) \
  $(check_run) laypnr -no_init -threads $(CHECK_THREADS) -exit $(check_root)/scripts/reset_ports.tcl

.PHONY: check-flat check-flat-bad check-reset-ports-bad
check-flat:
	@mkdir -p $(check_out)
	@cd $(check_out); status=0; \
	$(foreach mode,func shift,$(foreach corner,SS FF, \
	  $(call check_flat,$(mode),$(corner)) > flat_$(mode)_$(corner).log 2>&1 || status=1; \
	  $(call check_verdict,flat_$(mode)_$(corner).log,flat timing $(mode) $(corner)) || status=1;)) \
	$(foreach corner,SS FF, \
	  $(call check_reset_ports,$(corner)) > reset_ports_$(corner).log 2>&1 || status=1; \
	  $(call check_verdict,reset_ports_$(corner).log,reset assertion to ports $(corner)) || status=1;) \
	exit $$status

check-reset-ports-bad:
	$(call check_expect_fail,reset_ports_slow_ack,cd $(check_out) && \
	  DAMAGE=$(check_root)/tests/cases/reset_ports_slow_ack.tcl $(call check_reset_ports,SS),reg_ack)

check-flat-bad:
	$(call check_expect_fail,flat_timing_late_stage,cd $(check_out) && \
	  DAMAGE=$(check_root)/tests/cases/flat_timing_late_stage.tcl $(call check_flat,func,SS),WNS)
