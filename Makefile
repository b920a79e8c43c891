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
include eco/c1.mk
include tools/flow_c1.mk
include eco/c2.mk
include tools/flow_c2.mk
include tests/bench.mk

SIGNOFF ?= signoff

.PHONY: help model bench early ci ci-function ci-layout ci-early ci-hs ci-c0 ci-c1 ci-c2 signoff signoff-c1 signoff-c2

help:
	@echo "make model      protocol models (not run in CI)"
	@echo "make synth      synthesis of both levels"
	@echo "make lfe_stage-place / top-place   placement of each level"
	@echo "make ci         the checks that CI runs"
	@echo "make signoff    A0, B0, HS, C0 and C2 of both levels and C1's top rebuilt to GDS, signed off, and the own checks"
	@echo "make signoff-c1 C0 of both levels and C1's top rebuilt from their sources and signed off, and their own checks"
	@echo "make signoff-c2 C2 of both levels rebuilt from the sources with what it rests on, signed off, and its own checks"
	@echo "make handoff    the views for chip integration, both levels, revisions and grades"
	@echo "make stage-keys-adopt   the stage keys of a complete build made without them"

model:
	$(MAKE) -C model

# testbench and design description of both levels
bench:
	$(SIGNOFF) run signoff/lfe_stage.toml --only lock,design,bench --out build/signoff/bench_lfe_stage
	$(SIGNOFF) run signoff/lfe_top.toml --only lock,design,bench --out build/signoff/bench_lfe_top

# cores of CI
# CI shares out the cores that it may use (its CPU affinity, 15 on the build machine), so
# that no more threads run than there are cores. The layout and proof targets, which run
# one after another, take a fifth of them and at least two. The benches take the rest in
# slots of about three cores, and start from a queue, longest first, each as a slot comes
# free. On 15 cores that gives three cores to the layout and proof targets and four slots
# of three to the benches. Alone on one core each, a top's bench with coverage and mutants
# took 48 to 51 minutes and a partition's 22.
comma := ,
empty :=
space := $(empty) $(empty)
ci_cpu_list := $(shell sed -n 's/^Cpus_allowed_list:[[:space:]]*//p' /proc/self/status | tr , '\n' | \
                 awk -F- '{ for (cpu = $$1; cpu <= ($$2 == "" ? $$1 : $$2); cpu++) print cpu }')
ci_cores := $(words $(ci_cpu_list))
ci_layout_cores := $(shell echo $$(( $(ci_cores) / 5 > 2 ? $(ci_cores) / 5 : 2 )))
ci_bench_cores := $(shell echo $$(( $(ci_cores) - $(ci_layout_cores) > 1 ? $(ci_cores) - $(ci_layout_cores) : 1 )))
ci_bench_slots := $(shell echo $$(( ($(ci_bench_cores) + 1) / 3 > 1 ? ($(ci_bench_cores) + 1) / 3 : 1 )))
ci_bench_slot_cores := $(shell echo $$(( $(ci_bench_cores) / $(ci_bench_slots) )))
ci_layout_cpus := $(subst $(space),$(comma),$(wordlist 1,$(ci_layout_cores),$(ci_cpu_list)))
ci_bench_cpus := $(subst $(space),$(comma),$(wordlist $(shell echo $$(( $(ci_layout_cores) + 1 ))),$(ci_cores),$(ci_cpu_list)))
ci_layout_settings = $(call tool_cpus,$(ci_layout_cpus),$(ci_layout_cores))

CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants

# A0, C0 and C1, each in its own folder, longest first; C0 changes the RTL under LFE_C0 and
# C1 patches a copy of it, so their benches run with coverage and mutants too. A further
# revision's bench joins this list by its length, and its proof joins the layout and proof
# targets, so that neither needs cores of its own.
CI_FUNCTION_CONFIGS = lfe_top_c2 lfe_top_c1 lfe_top_c0 lfe_top lfe_stage_c2 lfe_stage_c0 lfe_stage

# Added runs that CI holds, at the end of the queue, each passing and then failing on its
# planted fault (tests/bench.mk): the strips of one row on the top with LFE_C0
CI_ADDED_TESTS = lfe_top_c0.single_row

ci-function: build-folder c1-sources c2-sources
	$(MAKE) --no-print-directory -k -j $(ci_bench_slots) $(addprefix ci-bench-,$(CI_FUNCTION_CONFIGS)) \
	  $(addprefix ci-added-,$(CI_ADDED_TESTS)); status=$$?; \
	for config in $(CI_FUNCTION_CONFIGS); do cat build/ci_function_$$config.log; done; \
	for test in $(CI_ADDED_TESTS); do cat build/ci_added_$$test.log; done; exit $$status

# one bench with coverage and mutants in a slot of the benches' cores
ci-bench-%: build-folder
	taskset -c $(ci_bench_cpus) $(SIGNOFF) run signoff/$*.toml -j $(ci_bench_slot_cores) --only $(CI_FUNCTION_CHECKS) \
	  --out build/signoff/ci_$* > build/ci_function_$*.log 2>&1

# one added run and its failing case, one after the other in a slot of the benches' cores
ci-added-%: build-folder c2-sources
	$(MAKE) --no-print-directory -j 1 bench-added-$* bench-added-bad-$* ADDED_PREFIX="taskset -c $(ci_bench_cpus)" \
	  ADDED_JOBS="-j $(ci_bench_slot_cores)" > build/ci_added_$*.log 2>&1

ci-layout: synth-lfe_stage lfe_stage-ci lfe_stage-equiv lfe_stage-equiv-bad

ci-early: ci-layout synth-lfe_top
	taskset -c $(ci_layout_cpus) $(SIGNOFF) run signoff/lfe_stage.toml -j $(ci_layout_cores) --early build/lfe_stage/placed.def
	taskset -c $(ci_layout_cpus) $(SIGNOFF) run signoff/lfe_top.toml -j $(ci_layout_cores) --early build/lfe_top/synth/synth.v

# Speed grade HS shares A0's RTL, so CI checks what differs: its configurations, the
# partition's bench at 909 ps, and its own partition netlist against the RTL. The two runs
# share the layout cores.
ci-hs: build-folder synth-lfe_stage_hs lfe_stage_hs-equiv-synth
	taskset -c $(ci_layout_cpus) $(SIGNOFF) run signoff/lfe_stage_hs.toml -j $(shell echo $$(( $(ci_layout_cores) - 1 ))) \
	  --only lock,design,bench --out build/signoff/ci_lfe_stage_hs > build/ci_hs_lfe_stage.log 2>&1 & stage=$$!; \
	taskset -c $(ci_layout_cpus) $(SIGNOFF) run signoff/lfe_top_hs.toml -j 1 --only lock,design --out build/signoff/ci_lfe_top_hs \
	  > build/ci_hs_lfe_top.log 2>&1 & top=$$!; \
	status=0; wait $$stage || status=1; wait $$top || status=1; \
	cat build/ci_hs_lfe_stage.log build/ci_hs_lfe_top.log; exit $$status

# revision C0: the proof of its partition netlist against the RTL with LFE_C0 set, and the
# spare cells of its placed partition with their failing cases
ci-c0: build-folder synth-lfe_stage_c0 lfe_stage_c0-equiv-synth lfe_stage_c0-placed
	$(MAKE) --no-print-directory c0-spares-placed c0-spares-bad SPARES_DEF=$(CURDIR)/build/lfe_stage_c0/placed.def

# revision C1: its patched sources, the proof of its top netlist against them, and the
# logic difference to C0's top that its layout ECO wires from spare cells
ci-c1: build-folder c1-sources synth-lfe_top_c1 lfe_top_c1-equiv-synth lfe_top_c1-equiv-bad synth-lfe_top_c0 \
       c1-difference

# revision C2: its patched sources, the proofs of both levels' netlists against them, and
# the read-data registers that the top's rewiring ECO moves
ci-c2: build-folder c2-sources synth-lfe_stage_c2 synth-lfe_top_c2 lfe_stage_c2-equiv-synth lfe_top_c2-equiv-synth \
       synth-lfe_top_c0 c2-top-registers

# The benches of ci-function run beside the layout and proof targets, each part on cores
# of its own (cores of CI, above), so that CI takes about as long as its longest bench.
ci: tools-check build-folder c1-sources c2-sources
	@echo "ci: $(ci_cores) cores; layout and proofs on $(ci_layout_cpus); $(ci_bench_slots) bench slots of $(ci_bench_slot_cores) on $(ci_bench_cpus)"
	$(MAKE) --no-print-directory ci-function > build/ci_function.log 2>&1 & function=$$!; \
	status=0; \
	$(MAKE) --no-print-directory ci-layout ci-early ci-hs ci-c0 ci-c1 ci-c2 $(ci_layout_settings) || status=1; \
	wait $$function || { status=1; echo "ci-function failed"; }; \
	cat build/ci_function.log; exit $$status

# Every level from its sources to GDS: A0, then the B0 ECO on the A0 databases, speed
# grade HS from the same RTL, revision C0 from the RTL with its clock gates and spare
# cells, the C1 ECO on C0's routed top and the C2 ECOs on C0's routed partition and C1's
# routed top, the sign-off of each of the eleven, then the own checks of every revision and
# grade. B0, HS and C0 with C1 and C2 are built while the A0 sign-offs run, C0 on cores of
# its own. The sign-off runs go two at a time from a queue, each slot pinned to half of the
# cores with as many threads (scripts/signoff_queue.sh). The partitions go first, because a
# top's levels, power and IR checks read its partition's finished run.
SIGNOFF_FLAGS ?= --record
SIGNOFF_CONFIGS = lfe_stage lfe_top lfe_stage_b0 lfe_top_b0 lfe_stage_hs lfe_top_hs lfe_stage_c0 lfe_top_c0 lfe_top_c1 \
                  lfe_stage_c2 lfe_top_c2
SIGNOFF_QUEUE = lfe_stage:a0 lfe_stage_b0:b0 lfe_stage_hs:hs lfe_stage_c0:c0 lfe_stage_c2:c2 \
                lfe_top:a0 lfe_top_b0:b0 lfe_top_hs:hs lfe_top_c0:c0 lfe_top_c1:c0 lfe_top_c2:c2
C0_BUILD_CPUS ?= 0-5
signoff_cores := $(shell nproc)
signoff_half := $(shell echo $$(( $(signoff_cores) / 2 > 1 ? $(signoff_cores) / 2 : 1 )))
SIGNOFF_SLOTS ?= 0-$(shell echo $$(( $(signoff_half) - 1 ))) $(signoff_half)-$(shell echo $$(( $(signoff_cores) - 1 )))

# $(1) build, $(2) make goals and settings
signoff_build = ( $(MAKE) --no-print-directory $(2) > build/$(1)_build.log 2>&1 \
  && touch build/$(1).built || { touch build/$(1).failed; tail -30 build/$(1)_build.log; false; } )

signoff: tools-check synth lfe_stage-views lfe_top-final
	@mkdir -p build
	rm -f $(addprefix build/,$(addsuffix .built,a0 b0 hs c0 c2) $(addsuffix .failed,a0 b0 hs c0 c2))
	touch build/a0.built
	status=0; \
	$(call signoff_build,b0,lfe_stage-b0 lfe_top-b0) & b0=$$!; \
	$(call signoff_build,hs,lfe_stage_hs-views lfe_top_hs-final lfe_top_hs-eco hs-timing-report) & hs=$$!; \
	{ $(call signoff_build,c0,PNR_CPUS=$(C0_BUILD_CPUS) ECO_CPUS=$(C0_BUILD_CPUS) c0-build c1-build) \
	  && $(call signoff_build,c2,PNR_CPUS=$(C0_BUILD_CPUS) ECO_CPUS=$(C0_BUILD_CPUS) c2-build) \
	  || touch build/c2.failed; } & c0=$$!; \
	bash scripts/signoff_queue.sh build "$(SIGNOFF_SLOTS)" "$(SIGNOFF_QUEUE)" $(SIGNOFF_FLAGS) || status=1; \
	wait $$b0 || status=1; wait $$hs || status=1; wait $$c0 || status=1; \
	grep -E '^(a0|hs) (grade|class)' build/hs_build.log; \
	for config in $(SIGNOFF_CONFIGS); do cat build/signoff_$$config.log; done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory b0-checks || status=1; \
	$(MAKE) --no-print-directory hs-checks || status=1; \
	$(MAKE) --no-print-directory c0-checks || status=1; \
	$(MAKE) --no-print-directory c1-checks || status=1; \
	$(MAKE) --no-print-directory c2-checks || status=1; \
	$(MAKE) --no-print-directory bench-added || status=1; \
	$(MAKE) --no-print-directory own-checks-bad b0-checks-bad hs-checks-bad c0-checks-bad c1-checks-bad c2-checks-bad \
	  bench-added-bad || status=1; \
	exit $$status

# Revisions C0 and C1 alone, from their sources: A0's layouts, which C0 is held against,
# C0 of both levels with its spare cells, C1's ECO on C0's routed top, A0's partition
# power for the logic power, the sign-off of the three configurations and the own checks
# of C0 and C1 with their failing cases
signoff-c1: tools-check synth lfe_stage-views lfe_top-final
	@mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory PNR_CPUS=$(C0_BUILD_CPUS) ECO_CPUS=$(C0_BUILD_CPUS) c0-build c1-build > build/c0_build.log 2>&1 & c0=$$!; \
	$(SIGNOFF) run signoff/lfe_stage.toml --only power --out build/signoff/a0_power_lfe_stage || status=1; \
	wait $$c0 || { status=1; tail -30 build/c0_build.log; }; \
	for config in lfe_stage_c0 lfe_top_c0 lfe_top_c1; do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory c0-checks C0_POWER_BASE=$(CURDIR)/build/signoff/a0_power_lfe_stage || status=1; \
	$(MAKE) --no-print-directory c1-checks || status=1; \
	$(MAKE) --no-print-directory c0-checks-bad c1-checks-bad C0_POWER_BASE=$(CURDIR)/build/signoff/a0_power_lfe_stage || status=1; \
	exit $$status

# Revision C2 alone, from its sources: A0's layouts, C0 of both levels, C1's top, then C2's
# ECO on C0's routed partition and on C1's routed top, A0's partition power for the logic
# power, the sign-off of C2's two configurations and C2's own checks with their failing cases
signoff-c2: tools-check synth lfe_stage-views lfe_top-final
	@mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory PNR_CPUS=$(C0_BUILD_CPUS) ECO_CPUS=$(C0_BUILD_CPUS) c0-build c1-build c2-build \
	  > build/c0_build.log 2>&1 & c0=$$!; \
	$(SIGNOFF) run signoff/lfe_stage.toml --only power --out build/signoff/a0_power_lfe_stage || status=1; \
	wait $$c0 || { status=1; tail -30 build/c0_build.log; }; \
	for config in lfe_stage_c2 lfe_top_c2; do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory c2-checks C0_POWER_BASE=$(CURDIR)/build/signoff/a0_power_lfe_stage || status=1; \
	$(MAKE) --no-print-directory c2-checks-bad || status=1; \
	exit $$status

.PHONY: build-folder
build-folder:
	mkdir -p build
