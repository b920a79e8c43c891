# The synthesis script finds the kit's libraries under the flow's platform folder, so the
# flow's home is passed on even where the environment does not set it.
export FLOW_HOME ?= /opt/orfs/flow

SYNTH_THREADS ?= 4
SYNTH_CPUS ?= 0-3
SYNTH_VT ?= RVT LVT

synth_json_lfe_stage := designs/lfe_stage.json
synth_json_lfe_top := design.json
synth_json_lfe_stage_hs := designs/lfe_stage.json
synth_top_lfe_stage_hs := lfe_stage
synth_json_lfe_stage_c0 := designs/lfe_stage_c0.json
synth_top_lfe_stage_c0 := lfe_stage
synth_json_lfe_top_c0 := designs/lfe_top_c0.json
synth_top_lfe_top_c0 := lfe_top
synth_json_lfe_top_c1 := designs/lfe_top_c1.json
synth_top_lfe_top_c1 := lfe_top
synth_json_lfe_stage_c2 := designs/lfe_stage_c2.json
synth_top_lfe_stage_c2 := lfe_stage
synth_json_lfe_top_c2 := designs/lfe_top_c2.json
synth_top_lfe_top_c2 := lfe_top
synth_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
synth_defines = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' $(1) 2>/dev/null)

.PHONY: synth synth-lfe_stage synth-lfe_top synth-lfe_stage_hs synth-lfe_stage_c0 synth-lfe_top_c0 synth-lfe_top_c1 \
        synth-lfe_stage_c2 synth-lfe_top_c2
synth: synth-lfe_stage synth-lfe_top
synth-lfe_stage: build/lfe_stage/synth/synth.v
synth-lfe_top: build/lfe_top/synth/synth.v
synth-lfe_stage_hs: build/lfe_stage_hs/synth/synth.v
synth-lfe_stage_c0: build/lfe_stage_c0/synth/synth.v
synth-lfe_top_c0: build/lfe_top_c0/synth/synth.v
synth-lfe_top_c1: build/lfe_top_c1/synth/synth.v
synth-lfe_stage_c2: build/lfe_stage_c2/synth/synth.v
synth-lfe_top_c2: build/lfe_top_c2/synth/synth.v

# C1's RTL is C0's with the patch of eco/, in a copy that eco/c1.mk makes
build/lfe_top_c1/src/%: $(abspath build/lfe_top_c1/src/.patched)
	@test -f $@

# C2's RTL, C1's with the patches of eco/c2_*.patch, in a copy that eco/c2.mk makes
build/c2/src/%: $(abspath build/c2/src/.patched)
	@test -f $@

# Each netlist is keyed on the synthesis script, its constraints, design file and sources,
# which are read from the design file only when the netlist is wanted. A failed run leaves
# no netlist, so make stops here and the next call starts again.
include flow/keys.mk
synth_levels = $(patsubst synth_json_%,%,$(filter synth_json_%,$(.VARIABLES)))
$(foreach level,$(synth_levels),$(eval $(call stage_key,build/$(level)/synth/synth.v,tools/synth.tcl constraints/$(level).sdc \
  $(synth_json_$(level)),SYNTH_VT synth_top_$(level))))

.SECONDEXPANSION:
$(foreach level,$(synth_levels),$(eval build/$(level)/synth/synth.v.key: $$$$(call synth_files,$(synth_json_$(level)))))

build/%/synth/synth.v:
	mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VT="$(SYNTH_VT)" SYNTH_SDC=constraints/$*.sdc \
	  SYNTH_DEFINES="$(call synth_defines,$(synth_json_$*))" taskset -c $(SYNTH_CPUS) \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl $(or $(synth_top_$*),$*) $(@D) $(call synth_files,$(synth_json_$*)) \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR|Note: \[FLOW-04)' $(@D)/synth.log || true
	cat $(@D)/counts.txt
