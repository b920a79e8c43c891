ifeq ($(ROOT),)
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif

SIGNOFF ?= signoff

# Runs added to both benches by patches on copies of them: register_reset and single_row on
# the top, single_word on the partition. Each runs alone through the bench check on the RTL
# of A0, C0 and C2, and must fail once the fault that it covers is planted. A test is named
# by its configuration and its run, as in bench-added-lfe_top_c0.single_row.
added_home = $(ROOT)/build/owntests/bench
added_patches = $(ROOT)/tests/bench/top_register_reset.patch $(ROOT)/tests/bench/top_single_row.patch \
                $(ROOT)/tests/bench/stage_single_word.patch

added_runs = register_reset single_row single_word
added_level_register_reset = top
added_level_single_row = top
added_level_single_word = stage
added_seed_register_reset = 13
added_seed_single_row = 14
added_seed_single_word = 13

added_configs_top = lfe_top lfe_top_c0 lfe_top_c2
added_configs_stage = lfe_stage lfe_stage_c0 lfe_stage_c2
added_tests = $(foreach run,$(added_runs),$(addsuffix .$(run),$(added_configs_$(added_level_$(run)))))

added_design_lfe_top = $(ROOT)/design.json
added_design_lfe_stage = $(ROOT)/designs/lfe_stage.json
added_design_lfe_top_c0 = $(ROOT)/designs/lfe_top_c0.json
added_design_lfe_stage_c0 = $(ROOT)/designs/lfe_stage_c0.json
added_design_lfe_top_c2 = $(ROOT)/designs/lfe_top_c2.json
added_design_lfe_stage_c2 = $(ROOT)/designs/lfe_stage_c2.json

# parts of a test's name: its configuration, its run, the level of the run and the sources
# of the configuration (A0 and C0 share the checkout's sources, and C2 has its own)
added_config_of = $(basename $(1))
added_run_of = $(patsubst .%,%,$(suffix $(1)))
added_level = $(added_level_$(call added_run_of,$(1)))
added_sources = $(if $(findstring _c2,$(call added_config_of,$(1))),c2,a0)
added_plusargs = +test=$(1) +seed=$(added_seed_$(1))
added_item = run/test=$(1),seed=$(added_seed_$(1))

# planted faults, by run: the sed script, the files that it turns back and the message on
# which the run must stop
added_case_register_reset = status_cleared_by_register_reset
added_files_register_reset = rtl/top/cfg_cdc.sv rtl/top/lfe_top.sv
added_message_register_reset = ^BENCH FAIL register reset: ([0-9]+) of \1 first STATUS reads wrong, ([0-9]+) of \2 early START writes not refused \(test register_reset
added_case_single_row = strip_of_one_row_refused
added_files_single_row = rtl/top/window_ctrl.sv
added_message_single_row = ^BENCH FAIL single row: START of one row of 64 pixels through four 1x1 layers of 16 channels refused with CFG_ERROR, STATUS [0-9a-f]{8} \(test single_row
added_case_single_word = read_held_while_word_leaves
added_files_single_word = rtl/stage/window_seq.sv
added_message_single_word = ^BENCH FAIL single-word rate: ([0-9]+) of \1 layers off their cycles per pixel: .*\(test single_word

# commands run by make ci, which pins them to its bench cores
ADDED_PREFIX ?=
ADDED_JOBS ?=

.PHONY: bench-added bench-added-bad $(addprefix bench-added-,$(added_tests)) $(addprefix bench-added-bad-,$(added_tests))

# $(1) folder, $(2) folder that holds the rtl and tb to copy; the copy is patched aside and
# moved in only when every hunk applies without fuzz
define added_copy
	rm -rf $(1) $(1).new
	mkdir -p $(1).new
	cp -r $(2)/rtl $(2)/tb $(1).new/
	for patch_file in $(added_patches); do \
	  patch -d $(1).new -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch_file \
	    || { echo "$$patch_file does not apply cleanly to $(2)"; exit 1; }; \
	done
	touch $(1).new/.patched
	mv $(1).new $(1)
endef

# both copies are made again on every call, which takes a second, so that neither outlives a
# change of its sources or of the list of patches
.PHONY: added-always
added-always:

$(added_home)/a0/.patched: added-always
	$(call added_copy,$(added_home)/a0,$(ROOT))

$(added_home)/c2/.patched: added-always c2-sources
	$(call added_copy,$(added_home)/c2,$(ROOT)/build/c2/src)

# $(1) configuration, $(2) folder under build/owntests/bench that holds the sources, $(3) folder
# of the test, whose design keeps the added run alone, $(4) the run
define added_config
	mkdir -p $(3)
	sed -e 's|"build/c2/src/|"build/owntests/bench/$(2)/|' \
	  -e 's|"rtl/|"build/owntests/bench/$(2)/rtl/|' -e 's|"tb/|"build/owntests/bench/$(2)/tb/|' \
	  -e '/"+test=/d' -e 's|"plusargs": \[|"plusargs": [\n      "$(call added_plusargs,$(4))"|' \
	  $(added_design_$(1)) > $(3)/$(1).json
	sed 's|^design = .*|design = "$(patsubst $(ROOT)/%,%,$(3))/$(1).json"|' $(ROOT)/signoff/$(1).toml > $(3)/$(1).toml
	test "$$(grep -c '"+test=' $(3)/$(1).json)" = 1
	test "$$(grep -c '"build/owntests/bench/$(2)/' $(3)/$(1).json)" -gt 10
	! grep -q -E '"(rtl|tb|build/c2/src)/' $(3)/$(1).json
	grep -q 'build/owntests/bench/$(2)/$(if $(findstring lfe_top,$(1)),tb/lfe_tb.sv,tb/stage/lfe_stage_tb.sv)' $(3)/$(1).json
	rm -rf $(3)/signoff
	cd $(ROOT) && $(ADDED_PREFIX) $(SIGNOFF) run $(3)/$(1).toml $(ADDED_JOBS) --only bench --out $(3)/signoff \
	  > $(3)/bench.log 2>&1; echo "$(1) $(4): bench check exit status $$?"
endef

# arguments: a report, the run, then whether the bench check and that run must pass or fail;
# the report is read rather than the exit status, which a crash or a configuration error also sets
added_judge = python3 -c 'import json, sys; \
  check = json.load(open(sys.argv[1]))["checks"]["bench"]; \
  runs = {item["name"]: item for item in check["items"] if item["name"].startswith("run/")}; \
  print(sys.argv[1], "bench check:", check["status"]); \
  [print("  ", name, item["status"], item.get("text", "")[:200]) for name, item in runs.items()]; \
  sys.exit(0 if check["status"] == sys.argv[3] and list(runs) == [sys.argv[2]] \
    and runs[sys.argv[2]]["status"] == sys.argv[3] else 1)'

bench-added: $(addprefix bench-added-,$(added_tests))
	@echo "the added runs pass on A0, C0 and C2"

$(addprefix bench-added-,$(added_tests)): bench-added-%: $(added_home)/a0/.patched $(added_home)/c2/.patched
	$(call added_config,$(call added_config_of,$*),$(call added_sources,$*),$(added_home)/$*,$(call added_run_of,$*))
	$(added_judge) $(added_home)/$*/signoff/report.json '$(call added_item,$(call added_run_of,$*))' pass

# each fault is planted by its sed script in a copy of the patched sources, and the run that
# covers it must stop on its own message on every revision
bench-added-bad: $(addprefix bench-added-bad-,$(added_tests))
	@echo "each added run fails on its fault, on A0, C0 and C2"

# $* is the sources and the run, as in a0.single_row
$(added_home)/bad/%/.planted: $(added_home)/a0/.patched $(added_home)/c2/.patched \
                              $(foreach run,$(added_runs),$(ROOT)/tests/cases/$(added_case_$(run)).sed)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(added_home)/$(basename $*)/rtl $(added_home)/$(basename $*)/tb $(@D)/
	for file in $(added_files_$(call added_run_of,$*)); do \
	  sed -f $(ROOT)/tests/cases/$(added_case_$(call added_run_of,$*)).sed \
	    $(added_home)/$(basename $*)/$$file > $(@D)/$$file || exit 1; \
	  if cmp -s $(added_home)/$(basename $*)/$$file $(@D)/$$file; then \
	    echo "$(added_case_$(call added_run_of,$*)): the script changed nothing in $$file"; exit 1; \
	  fi; \
	done
	touch $@

.SECONDEXPANSION:
$(addprefix bench-added-bad-,$(added_tests)): bench-added-bad-%: \
  $$(added_home)/bad/$$(call added_sources,$$*).$$(call added_run_of,$$*)/.planted
	$(call added_config,$(call added_config_of,$*),bad/$(call added_sources,$*).$(call added_run_of,$*),$(added_home)/bad/$*,$(call added_run_of,$*))
	$(added_judge) $(added_home)/bad/$*/signoff/report.json '$(call added_item,$(call added_run_of,$*))' fail
	grep -q -E '$(added_message_$(call added_run_of,$*))' $(added_home)/bad/$*/signoff/bench/run.*.log \
	  || { echo "$*: the run did not stop on its own message"; exit 1; }
	grep -h -E '$(added_message_$(call added_run_of,$*))' $(added_home)/bad/$*/signoff/bench/run.*.log | cut -c1-240
