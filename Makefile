# Dalibarda-LFE: models, synthesis, placement and checks for lfe_stage and lfe_top.
# Tool-specific rules live in tools/*.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/synth.mk
include tools/flow.mk
include tools/flow_top.mk
include tools/flow_hs.mk
include tools/flow_c0.mk
include tools/equiv.mk
include tools/tools.mk
include tools/checks.mk
include tools/eco.mk
include tools/checks_hs.mk
include tools/checks_c0.mk
include tools/handoff.mk

SIGNOFF ?= signoff

.PHONY: help model bench early ci ci-function ci-layout ci-early ci-hs ci-c0 signoff signoff-c0

help:
	@echo "make model      protocol models (not run in CI)"
	@echo "make synth      synthesis of both levels"
	@echo "make lfe_stage-place / top-place   placement of each level"
	@echo "make ci         the checks that CI runs"
	@echo "make signoff    A0, B0, HS and C0 of both levels rebuilt to GDS, signed off, and the own checks"
	@echo "make signoff-c0 C0 of both levels rebuilt from its sources and signed off, and its own checks"
	@echo "make handoff    the views for chip integration, both levels, revisions and grades"

model:
	$(MAKE) -C model

# testbench and design description of both levels
bench:
	$(SIGNOFF) run signoff/lfe_stage.toml --only lock,design,bench --out build/signoff/bench_lfe_stage
	$(SIGNOFF) run signoff/lfe_top.toml --only lock,design,bench --out build/signoff/bench_lfe_top

CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants

# A0 and C0 of both levels side by side, each in its own folder; C0 changes the RTL under
# LFE_C0, so its benches run with coverage and mutants too
CI_FUNCTION_CONFIGS = lfe_stage lfe_top lfe_stage_c0 lfe_top_c0

ci-function: build-folder
	pids=""; for config in $(CI_FUNCTION_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci_$$config \
	    > build/ci_function_$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(CI_FUNCTION_CONFIGS); do cat build/ci_function_$$config.log; done; exit $$status

ci-layout: synth-lfe_stage lfe_stage-ci lfe_stage-equiv lfe_stage-equiv-bad

ci-early: ci-layout synth-lfe_top
	$(SIGNOFF) run signoff/lfe_stage.toml --early build/lfe_stage/placed.def
	$(SIGNOFF) run signoff/lfe_top.toml --early build/lfe_top/synth/synth.v

# speed grade HS shares A0's RTL, so CI checks what differs: its configurations, the
# partition's bench at 909 ps, and its own partition netlist against the RTL
ci-hs: build-folder synth-lfe_stage_hs lfe_stage_hs-equiv-synth
	$(SIGNOFF) run signoff/lfe_stage_hs.toml --only lock,design,bench --out build/signoff/ci_lfe_stage_hs \
	  > build/ci_hs_lfe_stage.log 2>&1 & stage=$$!; \
	$(SIGNOFF) run signoff/lfe_top_hs.toml --only lock,design --out build/signoff/ci_lfe_top_hs \
	  > build/ci_hs_lfe_top.log 2>&1 & top=$$!; \
	status=0; wait $$stage || status=1; wait $$top || status=1; \
	cat build/ci_hs_lfe_stage.log build/ci_hs_lfe_top.log; exit $$status

# revision C0: the proof of its partition netlist against the RTL with LFE_C0 set
ci-c0: build-folder synth-lfe_stage_c0 lfe_stage_c0-equiv-synth

ci: tools-check ci-function ci-layout ci-early ci-hs ci-c0

# Every level from its sources to GDS: A0, then the B0 ECO on the A0 databases, speed
# grade HS from the same RTL and revision C0 from the RTL with its clock gates, the
# sign-off of each of the eight, then the own checks of every revision and grade. B0, HS
# and C0 are built while the A0 sign-off runs, C0 on cores of its own; the sign-off runs
# follow one another.
SIGNOFF_FLAGS ?= --record
SIGNOFF_CONFIGS = lfe_stage lfe_top lfe_stage_b0 lfe_top_b0 lfe_stage_hs lfe_top_hs lfe_stage_c0 lfe_top_c0
C0_BUILD_CPUS ?= 0-5

signoff: tools-check synth lfe_stage-views lfe_top-final
	@mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory lfe_stage-b0 lfe_top-b0 > build/b0_build.log 2>&1 & b0=$$!; \
	$(MAKE) --no-print-directory lfe_stage_hs-views lfe_top_hs-final lfe_top_hs-eco hs-timing-report > build/hs_build.log 2>&1 & hs=$$!; \
	$(MAKE) --no-print-directory PNR_CPUS=$(C0_BUILD_CPUS) c0-build > build/c0_build.log 2>&1 & c0=$$!; \
	for config in lfe_stage lfe_top; do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	wait $$b0 || { status=1; tail -30 build/b0_build.log; }; \
	for config in lfe_stage_b0 lfe_top_b0; do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	wait $$hs || { status=1; tail -30 build/hs_build.log; }; \
	grep -E '^(a0|hs) (grade|class)' build/hs_build.log; \
	for config in lfe_stage_hs lfe_top_hs; do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	wait $$c0 || { status=1; tail -30 build/c0_build.log; }; \
	for config in lfe_stage_c0 lfe_top_c0; do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory b0-checks || status=1; \
	$(MAKE) --no-print-directory hs-checks || status=1; \
	$(MAKE) --no-print-directory c0-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-bad b0-checks-bad hs-checks-bad c0-checks-bad || status=1; \
	exit $$status

# Revision C0 alone, from its sources: A0's layouts, which C0 is held against, C0 of both
# levels, A0's partition power for the logic power, the C0 sign-off of both levels and
# C0's own checks with their failing cases
signoff-c0: tools-check synth lfe_stage-views lfe_top-final
	@mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory PNR_CPUS=$(C0_BUILD_CPUS) c0-build > build/c0_build.log 2>&1 & c0=$$!; \
	$(SIGNOFF) run signoff/lfe_stage.toml --only power --out build/signoff/a0_power_lfe_stage || status=1; \
	wait $$c0 || { status=1; tail -30 build/c0_build.log; }; \
	for config in lfe_stage_c0 lfe_top_c0; do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory c0-checks C0_POWER_BASE=$(CURDIR)/build/signoff/a0_power_lfe_stage || status=1; \
	$(MAKE) --no-print-directory c0-checks-bad C0_POWER_BASE=$(CURDIR)/build/signoff/a0_power_lfe_stage || status=1; \
	exit $$status

.PHONY: build-folder
build-folder:
	mkdir -p build
