ifeq ($(ROOT),)
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif

SIGNOFF ?= signoff

# Revision C2 of both levels: C1's patches, then C2's. eco/c1.mk must be included first,
# for its copy recipe.
c2_home = $(ROOT)/build/c2
c2_src = $(c2_home)/src
c2_bad = $(c2_home)/bad
c2_rtl_patch = $(ROOT)/eco/c2_rtl.patch
c2_tb_patch = $(ROOT)/eco/c2_tb.patch

.PHONY: c2-sources c2-bench-bad c2-release-check c2-release-bad c2-mixed-own

# RTL and benches of C2 (C1's RTL and bench patches first), copied again only when a patch
# or a source changed; the key lies outside the copy, which the recipe replaces
c2-sources: $(c2_src)/.patched

$(eval $(call stage_key_file,$(c2_home)/src.key,$(c1_rtl_patch) $(c1_tb_patch) $(c2_rtl_patch) $(c2_tb_patch) \
  $(c1_inputs),,,$(c2_src)/.patched))
$(c2_src)/.patched: $(c2_home)/src.key
	$(call c1_copy,$(c2_src),$(c1_rtl_patch) $(c1_tb_patch) $(c2_rtl_patch) $(c2_tb_patch))

# C2's benches on C1's RTL
$(c2_bad)/.patched: $(c1_rtl_patch) $(c1_tb_patch) $(c2_tb_patch) $(c1_inputs)
	$(call c1_copy,$(c2_bad),$(c1_rtl_patch) $(c1_tb_patch) $(c2_tb_patch))

# Each bench check must fail on C1's RTL: the partition's in the rate run, where a 1x1 layer of
# 16 to 16 channels takes C1's 22 cycles a pixel, and the top's in the revision run. The
# reports are read rather than the exit status, which a crash or a configuration error also sets.
c2_bad_stage = $(c2_bad)/lfe_stage_c2_bad
c2_bad_top = $(c2_bad)/lfe_top_c2_bad
c2_bad_stage_run = $(c2_bad)/signoff_stage/bench/run.test=rate,seed=9.log
c2_bad_top_run = $(c2_bad)/signoff_top/bench/run.test=revision,seed=12.log

# arguments: a report, then the run that must fail there
c2_bench_failed = python3 -c 'import json, sys; \
  check = json.load(open(sys.argv[1]))["checks"]["bench"]; \
  runs = {item["name"]: item["status"] for item in check["items"]}; \
  print(sys.argv[1], "bench check:", check["status"]); \
  [print("  ", name, status) for name, status in runs.items()]; \
  sys.exit(0 if check["status"] == "fail" and runs.get(sys.argv[2]) == "fail" else 1)'

c2-bench-bad: $(c2_bad)/.patched $(ROOT)/designs/lfe_stage_c2.json $(ROOT)/designs/lfe_top_c2.json \
              $(ROOT)/signoff/lfe_stage_c2.toml $(ROOT)/signoff/lfe_top_c2.toml
	sed 's|build/c2/src/|build/c2/bad/|' $(ROOT)/designs/lfe_stage_c2.json > $(c2_bad_stage).json
	sed 's|^design = .*|design = "build/c2/bad/lfe_stage_c2_bad.json"|' $(ROOT)/signoff/lfe_stage_c2.toml \
	  > $(c2_bad_stage).toml
	sed 's|build/c2/src/|build/c2/bad/|' $(ROOT)/designs/lfe_top_c2.json > $(c2_bad_top).json
	sed 's|^design = .*|design = "build/c2/bad/lfe_top_c2_bad.json"|' $(ROOT)/signoff/lfe_top_c2.toml \
	  > $(c2_bad_top).toml
	grep -q 'build/c2/bad/rtl/stage/requant.sv' $(c2_bad_stage).json
	grep -q 'build/c2/bad/tb/stage/lfe_stage_tb.sv' $(c2_bad_stage).json
	grep -q 'build/c2/bad/rtl/top/reg_port.sv' $(c2_bad_top).json
	grep -q 'build/c2/bad/tb/lfe_tb.sv' $(c2_bad_top).json
	rm -rf $(c2_bad)/signoff_stage $(c2_bad)/signoff_top
	cd $(ROOT) && $(SIGNOFF) run $(c2_bad_stage).toml --only bench --out $(c2_bad)/signoff_stage \
	  > $(c2_bad)/bench_stage.log 2>&1; echo "partition bench check exit status $$?"
	cd $(ROOT) && $(SIGNOFF) run $(c2_bad_top).toml --only bench --out $(c2_bad)/signoff_top \
	  > $(c2_bad)/bench_top.log 2>&1; echo "top bench check exit status $$?"
	$(c2_bench_failed) $(c2_bad)/signoff_stage/report.json run/test=rate,seed=9
	$(c2_bench_failed) $(c2_bad)/signoff_top/report.json run/test=revision,seed=12
	grep -E '^BENCH FAIL 1x1 stride 1, 16 to 16 channels, 64x5, capacity 128, credit 768: row period 1408 cycles, expected 1024 \(16 per pixel\) \(test rate' \
	  '$(c2_bad_stage_run)'
	grep -E '^BENCH FAIL REVISION read: reads 00004301, expected 00004302 \(test revision' '$(c2_bad_top_run)'
	@echo "C2's benches fail on C1's RTL as they should"

# The release check (tb/stage/release_check.sv) is bound to the requantizer, where the sign-off
# bench may not reach, so it runs here on RTL through the bench check with a configuration that
# adds it to the partition bench. Every run is given +release_check, on which the bench fails
# if the check was not bound.
# $(1) folder under build/c2 that holds the sources, $(2) configuration without its extension
define c2_release_config
	mkdir -p $(dir $(2))
	sed -e 's|build/c2/src/|build/c2/$(1)/|' \
	  -e 's|^      "build/c2/$(1)/tb/stage/lfe_stage_tb.sv"$$|&,\n      "build/c2/$(1)/tb/stage/release_check.sv"|' \
	  -e 's|"\(+test=[^"]*\)"|"\1 +release_check"|' \
	  $(ROOT)/designs/lfe_stage_c2.json > $(2).json
	sed 's|^design = .*|design = "$(patsubst $(ROOT)/%,%,$(2)).json"|' $(ROOT)/signoff/lfe_stage_c2.toml > $(2).toml
	grep -q '"build/c2/$(1)/tb/stage/release_check.sv"' $(2).json
	grep -q '"build/c2/$(1)/rtl/stage/requant.sv"' $(2).json
	grep -q '+release_check"' $(2).json
endef

# arguments: a report, then whether its bench check must pass or fail
c2_bench_status = python3 -c 'import json, sys; \
  check = json.load(open(sys.argv[1]))["checks"]["bench"]; \
  print(sys.argv[1], "bench check:", check["status"]); \
  [print("  ", item["name"], item["status"], item["text"][:160]) for item in check["items"] if item["name"].startswith("run/")]; \
  sys.exit(0 if check["status"] == sys.argv[2] else 1)'

c2_check = $(c2_home)/release_check

c2-release-check: $(c2_src)/.patched $(ROOT)/designs/lfe_stage_c2.json $(ROOT)/signoff/lfe_stage_c2.toml
	$(call c2_release_config,src,$(c2_check)/lfe_stage_c2_release)
	rm -rf $(c2_check)/signoff
	cd $(ROOT) && $(SIGNOFF) run $(c2_check)/lfe_stage_c2_release.toml --only bench --out $(c2_check)/signoff \
	  > $(c2_check)/bench.log 2>&1; echo "bench check exit status $$?"
	$(c2_bench_status) $(c2_check)/signoff/report.json pass
	grep -h '^release check on 1 requantizer' $(c2_check)/signoff/bench/run.*.log
	test "$$(grep -l '^release check on 1 requantizer' $(c2_check)/signoff/bench/run.*.log | wc -l)" = \
	  "$$(ls $(c2_check)/signoff/bench/run.*.log | wc -l)"
	@echo "every partition run passes with the release check bound"

# Both release checks must stop the partition bench on C2's RTL with the release moved, once
# one channel early (C_out of 8 and 16) and once before the word start at channel 8 (C_out of
# 9 to 14, which shows only while the packer holds that word start). The requantizer's own
# assertion stops the sign-off bench's release run first, so the bound check is shown on a
# copy without that assertion. Each configuration keeps the release run alone.
c2_release_cases = c2_release_early c2_release_before_word
c2_release_message = ^BENCH FAIL release check in lfe_stage_tb\.dut\.u_requant\.u_release_check: result set written with channel [0-9]+ of [0-9]+ still to read
c2_assert_message = Assertion failed in lfe_stage_tb\.dut\.u_requant\.result_read_before_load

c2-release-bad: $(c2_src)/.patched $(ROOT)/designs/lfe_stage_c2.json $(ROOT)/signoff/lfe_stage_c2.toml \
                $(addprefix $(ROOT)/tests/cases/,$(addsuffix .sed,$(c2_release_cases)))
	for case in $(c2_release_cases); do \
	  for kind in assert bound; do \
	    folder=$(c2_home)/$${case}_$$kind; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r $(c2_src)/rtl $(c2_src)/tb $$folder/ || exit 1; \
	    sed -f $(ROOT)/tests/cases/$$case.sed $(c2_src)/rtl/stage/requant.sv > $$folder/rtl/stage/requant.sv; \
	    if [ $$kind = bound ]; then \
	      sed -i '/result_read_before_load: assert property/,/;$$/d' $$folder/rtl/stage/requant.sv; \
	      ! grep -q result_read_before_load $$folder/rtl/stage/requant.sv || exit 1; \
	    fi; \
	    if cmp -s $(c2_src)/rtl/stage/requant.sv $$folder/rtl/stage/requant.sv; then \
	      echo "$$case: the recipe changed nothing in requant.sv"; exit 1; \
	    fi; \
	  done; \
	done
	$(foreach case,$(c2_release_cases), \
	  $(call c2_release_config,$(case)_bound,$(c2_home)/$(case)_bound/lfe_stage_$(case)_bound); \
	  sed -e 's|build/c2/src/|build/c2/$(case)_assert/|' $(ROOT)/designs/lfe_stage_c2.json \
	    > $(c2_home)/$(case)_assert/lfe_stage_$(case)_assert.json; \
	  sed 's|^design = .*|design = "build/c2/$(case)_assert/lfe_stage_$(case)_assert.json"|' \
	    $(ROOT)/signoff/lfe_stage_c2.toml > $(c2_home)/$(case)_assert/lfe_stage_$(case)_assert.toml;)
	status=0; \
	for case in $(c2_release_cases); do \
	  for kind in assert bound; do \
	    folder=$(c2_home)/$${case}_$$kind; config=$$folder/lfe_stage_$${case}_$$kind; \
	    plusargs="+test=release +seed=10"; [ $$kind = bound ] && plusargs="$$plusargs +release_check"; \
	    sed -i -e '/"+test=/d' -e "s|\"plusargs\": \\[|\"plusargs\": [\n      \"$$plusargs\"|" $$config.json; \
	    test "$$(grep -c '"+test=' $$config.json)" = 1 || exit 1; \
	    (cd $(ROOT) && $(SIGNOFF) run $$config.toml --only bench --out $$folder/signoff > $$folder/bench.log 2>&1); \
	    echo "$$case, $$kind: bench check exit status $$?"; \
	    $(c2_bench_status) $$folder/signoff/report.json fail || status=1; \
	    if [ $$kind = bound ]; then message='$(c2_release_message)'; else message='$(c2_assert_message)'; fi; \
	    grep -h -E "$$message" $$folder/signoff/bench/run.test=release*.log | head -2 | cut -c1-200; \
	    grep -q -E "$$message" $$folder/signoff/bench/run.test=release*.log \
	      || { echo "$$case, $$kind: the run did not stop on its check"; status=1; }; \
	  done; \
	done; \
	exit $$status
	@echo "the assertion and the bound release check each stop the bench on both moved releases, as they should"

# Own run of the released top test mixed with seed 10, which the sign-off benches of C1 and
# C2 leave out at their limit of twelve runs: on C1's RTL with C1's bench and on C2's RTL with
# C2's bench, each through the bench check with a configuration of that run alone.
c2_mixed = $(c2_home)/mixed

# $(1) revision, $(2) design configuration, $(3) sign-off configuration
define c2_mixed_run
	mkdir -p $(c2_mixed)/$(1)
	sed -e '/"+test=/d' -e 's|"plusargs": \[|"plusargs": [\n      "+test=mixed +seed=10"|' $(2) \
	  > $(c2_mixed)/$(1)/lfe_top_$(1)_mixed.json
	sed 's|^design = .*|design = "build/c2/mixed/$(1)/lfe_top_$(1)_mixed.json"|' $(3) \
	  > $(c2_mixed)/$(1)/lfe_top_$(1)_mixed.toml
	test "$$(grep -c '"+test=' $(c2_mixed)/$(1)/lfe_top_$(1)_mixed.json)" = 1
	rm -rf $(c2_mixed)/$(1)/signoff
	cd $(ROOT) && $(SIGNOFF) run $(c2_mixed)/$(1)/lfe_top_$(1)_mixed.toml --only bench \
	  --out $(c2_mixed)/$(1)/signoff > $(c2_mixed)/$(1)/bench.log 2>&1; echo "$(1) bench check exit status $$?"
endef

# arguments: the reports, in each of which the bench check and the mixed run must pass
c2_mixed_passed = python3 -c 'import json, sys; \
  checks = [(path, json.load(open(path))["checks"]["bench"]) for path in sys.argv[1:]]; \
  runs = [(path, check["status"], {item["name"]: item["status"] for item in check["items"]}) for path, check in checks]; \
  [print(path, "bench check:", status, "mixed run:", items.get("run/test=mixed,seed=10")) for path, status, items in runs]; \
  sys.exit(0 if all(status == "pass" and items.get("run/test=mixed,seed=10") == "pass" for path, status, items in runs) else 1)'

c2-mixed-own: $(c1_src)/.patched $(c2_src)/.patched $(ROOT)/designs/lfe_top_c1.json $(ROOT)/designs/lfe_top_c2.json \
              $(ROOT)/signoff/lfe_top_c1.toml $(ROOT)/signoff/lfe_top_c2.toml
	$(call c2_mixed_run,c1,$(ROOT)/designs/lfe_top_c1.json,$(ROOT)/signoff/lfe_top_c1.toml)
	$(call c2_mixed_run,c2,$(ROOT)/designs/lfe_top_c2.json,$(ROOT)/signoff/lfe_top_c2.toml)
	$(c2_mixed_passed) $(c2_mixed)/c1/signoff/report.json $(c2_mixed)/c2/signoff/report.json
	@echo "the mixed run with seed 10 passes on C1 and on C2"
