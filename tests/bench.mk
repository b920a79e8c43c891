ifeq ($(ROOT),)
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif

SIGNOFF ?= signoff

# runs added to both benches by patches on copies of them, register_reset on the top and
# single_word on the partition; each runs alone through the bench check on the RTL of A0, C0
# and C2, and must fail once the fault that it covers is planted again
added_home = $(ROOT)/build/owntests/bench
added_patches = $(ROOT)/tests/bench/top_register_reset.patch $(ROOT)/tests/bench/stage_single_word.patch

added_configs = lfe_top lfe_stage lfe_top_c0 lfe_stage_c0 lfe_top_c2 lfe_stage_c2

added_design_lfe_top = $(ROOT)/design.json
added_design_lfe_stage = $(ROOT)/designs/lfe_stage.json
added_design_lfe_top_c0 = $(ROOT)/designs/lfe_top_c0.json
added_design_lfe_stage_c0 = $(ROOT)/designs/lfe_stage_c0.json
added_design_lfe_top_c2 = $(ROOT)/designs/lfe_top_c2.json
added_design_lfe_stage_c2 = $(ROOT)/designs/lfe_stage_c2.json

# A0 and C0 share the checkout's sources, and C2 has its own
added_sources = $(if $(findstring _c2,$(1)),c2,a0)
added_level = $(if $(findstring lfe_top,$(1)),top,stage)
added_plusargs_top = +test=register_reset +seed=13
added_plusargs_stage = +test=single_word +seed=13
added_run_top = run/test=register_reset,seed=13
added_run_stage = run/test=single_word,seed=13

# planted faults, by level: the sed script and the files that it turns back
added_case_top = status_cleared_by_register_reset
added_files_top = rtl/top/cfg_cdc.sv rtl/top/lfe_top.sv
added_case_stage = read_held_while_word_leaves
added_files_stage = rtl/stage/window_seq.sv
added_message_top = ^BENCH FAIL register reset: ([0-9]+) of \1 first STATUS reads wrong, ([0-9]+) of \2 early START writes not refused \(test register_reset
added_message_stage = ^BENCH FAIL single-word rate: ([0-9]+) of \1 layers off their cycles per pixel: .*\(test single_word

.PHONY: bench-added bench-added-bad $(addprefix bench-added-,$(added_configs)) $(addprefix bench-added-bad-,$(added_configs))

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
# of the new configuration, whose design keeps the new run alone
define added_config
	mkdir -p $(3)
	sed -e 's|"build/c2/src/|"build/owntests/bench/$(2)/|' \
	  -e 's|"rtl/|"build/owntests/bench/$(2)/rtl/|' -e 's|"tb/|"build/owntests/bench/$(2)/tb/|' \
	  -e '/"+test=/d' -e 's|"plusargs": \[|"plusargs": [\n      "$(added_plusargs_$(call added_level,$(1)))"|' \
	  $(added_design_$(1)) > $(3)/$(1).json
	sed 's|^design = .*|design = "$(patsubst $(ROOT)/%,%,$(3))/$(1).json"|' $(ROOT)/signoff/$(1).toml > $(3)/$(1).toml
	test "$$(grep -c '"+test=' $(3)/$(1).json)" = 1
	test "$$(grep -c '"build/owntests/bench/$(2)/' $(3)/$(1).json)" -gt 10
	! grep -q -E '"(rtl|tb|build/c2/src)/' $(3)/$(1).json
	grep -q 'build/owntests/bench/$(2)/$(if $(findstring lfe_top,$(1)),tb/lfe_tb.sv,tb/stage/lfe_stage_tb.sv)' $(3)/$(1).json
	rm -rf $(3)/signoff
	cd $(ROOT) && $(SIGNOFF) run $(3)/$(1).toml --only bench --out $(3)/signoff > $(3)/bench.log 2>&1; \
	  echo "$(1): bench check exit status $$?"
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

bench-added: $(addprefix bench-added-,$(added_configs))
	@echo "the added runs pass on A0, C0 and C2"

$(addprefix bench-added-,$(added_configs)): bench-added-%: $(added_home)/a0/.patched $(added_home)/c2/.patched
	$(call added_config,$*,$(call added_sources,$*),$(added_home)/$*)
	$(added_judge) $(added_home)/$*/signoff/report.json '$(added_run_$(call added_level,$*))' pass

# each fault is planted by its sed script in a copy of the patched sources, and the run that
# covers it must stop on its own message on every revision
bench-added-bad: $(addprefix bench-added-bad-,$(added_configs))
	@echo "each added run fails on its fault, on A0, C0 and C2"

$(added_home)/bad/%/.planted: $(added_home)/a0/.patched $(added_home)/c2/.patched \
                              $(ROOT)/tests/cases/$(added_case_top).sed $(ROOT)/tests/cases/$(added_case_stage).sed
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(added_home)/$(firstword $(subst _, ,$*))/rtl $(added_home)/$(firstword $(subst _, ,$*))/tb $(@D)/
	for file in $(added_files_$(lastword $(subst _, ,$*))); do \
	  sed -f $(ROOT)/tests/cases/$(added_case_$(lastword $(subst _, ,$*))).sed \
	    $(added_home)/$(firstword $(subst _, ,$*))/$$file > $(@D)/$$file || exit 1; \
	  if cmp -s $(added_home)/$(firstword $(subst _, ,$*))/$$file $(@D)/$$file; then \
	    echo "$(added_case_$(lastword $(subst _, ,$*))): the script changed nothing in $$file"; exit 1; \
	  fi; \
	done
	touch $@

$(addprefix bench-added-bad-,$(added_configs)): bench-added-bad-%: \
  $(added_home)/bad/a0_top/.planted $(added_home)/bad/a0_stage/.planted \
  $(added_home)/bad/c2_top/.planted $(added_home)/bad/c2_stage/.planted
	$(call added_config,$*,bad/$(call added_sources,$*)_$(call added_level,$*),$(added_home)/bad/$*)
	$(added_judge) $(added_home)/bad/$*/signoff/report.json '$(added_run_$(call added_level,$*))' fail
	grep -q -E '$(added_message_$(call added_level,$*))' $(added_home)/bad/$*/signoff/bench/run.*.log \
	  || { echo "$*: the run did not stop on its own message"; exit 1; }
	grep -h -E '$(added_message_$(call added_level,$*))' $(added_home)/bad/$*/signoff/bench/run.*.log | cut -c1-240
