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

.PHONY: c2-sources c2-bench-bad

# RTL and benches of C2 (C1's RTL and bench patches first)
c2-sources: $(c2_src)/.patched

$(c2_src)/.patched: $(c1_rtl_patch) $(c1_tb_patch) $(c2_rtl_patch) $(c2_tb_patch) $(c1_inputs)
	$(call c1_copy,$(c2_src),$(c1_rtl_patch) $(c1_tb_patch) $(c2_rtl_patch) $(c2_tb_patch))

# C2's benches on C1's RTL
$(c2_bad)/.patched: $(c1_rtl_patch) $(c1_tb_patch) $(c2_tb_patch) $(c1_inputs)
	$(call c1_copy,$(c2_bad),$(c1_rtl_patch) $(c1_tb_patch) $(c2_tb_patch))
