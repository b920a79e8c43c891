ifeq ($(ROOT),)
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif

SIGNOFF ?= signoff
include $(ROOT)/flow/keys.mk

c1_home = $(ROOT)/build/lfe_top_c1
c1_src = $(c1_home)/src
c1_bad = $(c1_home)/bad
c1_rtl_patch = $(ROOT)/eco/c1_rtl.patch
c1_tb_patch = $(ROOT)/eco/c1_tb.patch
c1_inputs = $(shell find $(ROOT)/rtl $(ROOT)/tb -type f)

# $(1) folder, $(2) patches. The copy is patched aside and moved in only when every hunk
# applies without fuzz, so a stale or half-patched copy is never left behind.
define c1_copy
	rm -rf $(1) $(1).new
	mkdir -p $(1).new
	cp -r $(ROOT)/rtl $(ROOT)/tb $(1).new/
	for patch_file in $(2); do \
	  echo "applying $$patch_file"; \
	  patch -d $(1).new -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch_file \
	    || { echo "C1: $$patch_file does not apply cleanly"; exit 1; }; \
	done
	touch $(1).new/.patched
	mv $(1).new $(1)
endef

.PHONY: c1-sources c1-bench-bad

# RTL and bench of C1, copied again only when a patch or a source changed; the key lies
# outside the copy, which the recipe replaces
c1-sources: $(c1_src)/.patched

$(eval $(call stage_key_file,$(c1_home)/src.key,$(c1_rtl_patch) $(c1_tb_patch) $(c1_inputs),,,$(c1_src)/.patched))
$(c1_src)/.patched: $(c1_home)/src.key
	$(call c1_copy,$(c1_src),$(c1_rtl_patch) $(c1_tb_patch))

# C1's bench on C0's RTL
$(c1_bad)/.patched: $(c1_tb_patch) $(c1_inputs)
	$(call c1_copy,$(c1_bad),$(c1_tb_patch))

# The bench check must fail on C0's RTL in the revision run, with that test's message. Its
# report is read rather than the exit status, which a crash or a configuration error also sets.
c1_bad_config = $(c1_bad)/lfe_top_c1_bad
c1_bad_out = $(c1_bad)/signoff
c1_bad_run = $(c1_bad_out)/bench/run.test=revision,seed=12.log

c1-bench-bad: $(c1_bad)/.patched $(ROOT)/designs/lfe_top_c1.json $(ROOT)/signoff/lfe_top_c1.toml
	sed 's|build/lfe_top_c1/src/|build/lfe_top_c1/bad/|' $(ROOT)/designs/lfe_top_c1.json > $(c1_bad_config).json
	sed 's|^design = .*|design = "build/lfe_top_c1/bad/lfe_top_c1_bad.json"|' $(ROOT)/signoff/lfe_top_c1.toml \
	  > $(c1_bad_config).toml
	grep -q 'build/lfe_top_c1/bad/rtl/top/reg_port.sv' $(c1_bad_config).json
	grep -q 'build/lfe_top_c1/bad/tb/lfe_tb.sv' $(c1_bad_config).json
	rm -rf $(c1_bad_out)
	cd $(ROOT) && $(SIGNOFF) run $(c1_bad_config).toml --only bench --out $(c1_bad_out) > $(c1_bad)/bench.log 2>&1; \
	  echo "bench check exit status $$?"
	python3 -c 'import json, sys; \
	  check = json.load(open(sys.argv[1]))["checks"]["bench"]; \
	  runs = {item["name"]: item["status"] for item in check["items"]}; \
	  print("bench check:", check["status"]); \
	  [print("  ", name, status) for name, status in runs.items()]; \
	  sys.exit(0 if check["status"] == "fail" and runs.get("run/test=revision,seed=12") == "fail" else 1)' \
	  $(c1_bad_out)/report.json
	grep -E '^BENCH FAIL REVISION read: reads 00000000, expected 00004301 \(test revision' $(c1_bad_run)
	@echo "C1 bench fails on C0's RTL as it should"
