FLOW_HOME       ?= /opt/orfs/flow
EQCHECK_THREADS ?= 3
EQCHECK_CPUS    ?= 12-14
EQCHECK_WALL    ?= 150

eqcheck_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EQCHECK_PLACED ?= $(eqcheck_root)/build/lfe_stage/placed.v
eqcheck_stage = FLOW_HOME=$(FLOW_HOME) tclsh $(eqcheck_root)/tools/equiv.tcl -design $(eqcheck_root)/designs/lfe_stage.json \
                  -hints $(eqcheck_root)/build/lfe_stage/synth/stages \
                  -threads $(EQCHECK_THREADS) -cpus $(EQCHECK_CPUS) -wall $(EQCHECK_WALL)

.PHONY: lfe_stage-eqcheck lfe_stage-eqcheck-synth lfe_stage-eqcheck-bad

lfe_stage-eqcheck-synth: build/lfe_stage/synth/synth.v
	$(eqcheck_stage) -netlist $(eqcheck_root)/build/lfe_stage/synth/synth.v \
	  -folder $(eqcheck_root)/build/lfe_stage/eqcheck/synth

# the placed netlist has stitched chains, so scan_out is left out and scan_en is held low
lfe_stage-eqcheck:
	$(eqcheck_stage) -netlist $(EQCHECK_PLACED) -scan \
	  -folder $(eqcheck_root)/build/lfe_stage/eqcheck/placed

lfe_stage-eqcheck-bad:
	@status=0; $(eqcheck_stage) -netlist $(EQCHECK_PLACED) -scan \
	  -damage $(eqcheck_root)/tests/cases/lfe_stage_eqcheck_bad.txt \
	  -folder $(eqcheck_root)/build/lfe_stage/eqcheck/bad || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(eqcheck_root)/build/lfe_stage/eqcheck/bad/run.log; then \
	  echo "lfe_stage: the damaged netlist was found different, as it must be"; \
	else \
	  echo "lfe_stage: the damaged netlist ended with exit $$status, not 1"; false; \
	fi

# names that the project's Makefile uses
.PHONY: lfe_stage-equiv lfe_stage-equiv-synth lfe_stage-equiv-bad
lfe_stage-equiv: lfe_stage-eqcheck
lfe_stage-equiv-synth: lfe_stage-eqcheck-synth
lfe_stage-equiv-bad: lfe_stage-eqcheck-bad

# speed grade HS: its own netlist of the partition, synthesized from the same RTL
eqcheck_stage_hs = FLOW_HOME=$(FLOW_HOME) tclsh $(eqcheck_root)/tools/equiv.tcl -design $(eqcheck_root)/designs/lfe_stage_hs.json \
                     -hints $(eqcheck_root)/build/lfe_stage_hs/synth/stages \
                     -threads $(EQCHECK_THREADS) -cpus $(EQCHECK_CPUS) -wall $(EQCHECK_WALL)

.PHONY: lfe_stage_hs-eqcheck-synth lfe_stage_hs-equiv-synth
lfe_stage_hs-eqcheck-synth: build/lfe_stage_hs/synth/synth.v
	$(eqcheck_stage_hs) -netlist $(eqcheck_root)/build/lfe_stage_hs/synth/synth.v \
	  -folder $(eqcheck_root)/build/lfe_stage_hs/eqcheck/synth

lfe_stage_hs-equiv-synth: lfe_stage_hs-eqcheck-synth

# revision C0: the partition synthesized from the RTL with the clock gates of LFE_C0
eqcheck_stage_c0 = FLOW_HOME=$(FLOW_HOME) tclsh $(eqcheck_root)/tools/equiv.tcl -design $(eqcheck_root)/designs/lfe_stage_c0.json \
                     -hints $(eqcheck_root)/build/lfe_stage_c0/synth/stages \
                     -threads $(EQCHECK_THREADS) -cpus $(EQCHECK_CPUS) -wall $(EQCHECK_WALL)

.PHONY: lfe_stage_c0-eqcheck-synth lfe_stage_c0-equiv-synth
lfe_stage_c0-eqcheck-synth: build/lfe_stage_c0/synth/synth.v
	$(eqcheck_stage_c0) -netlist $(eqcheck_root)/build/lfe_stage_c0/synth/synth.v \
	  -folder $(eqcheck_root)/build/lfe_stage_c0/eqcheck/synth

lfe_stage_c0-equiv-synth: lfe_stage_c0-eqcheck-synth

# revision C1: the top with its two clocks, the partitions boxed at their pins
eqcheck_top_c1 = FLOW_HOME=$(FLOW_HOME) tclsh $(eqcheck_root)/tools/equiv.tcl -design $(eqcheck_root)/designs/lfe_top_c1.json \
                   -hints $(eqcheck_root)/build/lfe_top_c1/synth/stages \
                   -threads $(EQCHECK_THREADS) -cpus $(EQCHECK_CPUS) -wall $(EQCHECK_WALL)

.PHONY: lfe_top_c1-eqcheck-synth lfe_top_c1-eqcheck-bad lfe_top_c1-equiv-synth lfe_top_c1-equiv-bad
lfe_top_c1-eqcheck-synth: build/lfe_top_c1/synth/synth.v
	$(eqcheck_top_c1) -netlist $(eqcheck_root)/build/lfe_top_c1/synth/synth.v \
	  -folder $(eqcheck_root)/build/lfe_top_c1/eqcheck/synth

lfe_top_c1-eqcheck-bad: build/lfe_top_c1/synth/synth.v
	@status=0; $(eqcheck_top_c1) -netlist $(eqcheck_root)/build/lfe_top_c1/synth/synth.v \
	  -damage $(eqcheck_root)/tests/cases/lfe_top_c1_eqcheck_bad.txt \
	  -folder $(eqcheck_root)/build/lfe_top_c1/eqcheck/bad || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(eqcheck_root)/build/lfe_top_c1/eqcheck/bad/run.log; then \
	  echo "lfe_top_c1: the damaged netlist was found different, as it must be"; \
	else \
	  echo "lfe_top_c1: the damaged netlist ended with exit $$status, not 1"; false; \
	fi

lfe_top_c1-equiv-synth: lfe_top_c1-eqcheck-synth
lfe_top_c1-equiv-bad: lfe_top_c1-eqcheck-bad

# revision C2: the partition and the top synthesized from the patched copy of the RTL
eqcheck_stage_c2 = FLOW_HOME=$(FLOW_HOME) tclsh $(eqcheck_root)/tools/equiv.tcl -design $(eqcheck_root)/designs/lfe_stage_c2.json \
                     -hints $(eqcheck_root)/build/lfe_stage_c2/synth/stages \
                     -threads $(EQCHECK_THREADS) -cpus $(EQCHECK_CPUS) -wall $(EQCHECK_WALL)
eqcheck_top_c2 = FLOW_HOME=$(FLOW_HOME) tclsh $(eqcheck_root)/tools/equiv.tcl -design $(eqcheck_root)/designs/lfe_top_c2.json \
                   -hints $(eqcheck_root)/build/lfe_top_c2/synth/stages \
                   -threads $(EQCHECK_THREADS) -cpus $(EQCHECK_CPUS) -wall $(EQCHECK_WALL)

.PHONY: lfe_stage_c2-equiv-synth lfe_top_c2-equiv-synth
lfe_stage_c2-equiv-synth: build/lfe_stage_c2/synth/synth.v
	$(eqcheck_stage_c2) -netlist $(eqcheck_root)/build/lfe_stage_c2/synth/synth.v \
	  -folder $(eqcheck_root)/build/lfe_stage_c2/eqcheck/synth

lfe_top_c2-equiv-synth: build/lfe_top_c2/synth/synth.v
	$(eqcheck_top_c2) -netlist $(eqcheck_root)/build/lfe_top_c2/synth/synth.v \
	  -folder $(eqcheck_root)/build/lfe_top_c2/eqcheck/synth
