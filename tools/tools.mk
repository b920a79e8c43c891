# The tools that the checks call, found before any long step starts
TOOLS_NEEDED := signoff gatesyn laypnr eqcheck poppy openroad verilator tclsh python3

.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: $(TOOLS_NEEDED)"

# The CPU set $(1) for every tool, and thread counts no higher than $(2), for a caller that
# shares out the machine's cores.
tool_fewer = $(shell echo $$(( $(1) < $(2) ? $(1) : $(2) )))
tool_cpus = SYNTH_CPUS=$(1) SYNTH_THREADS=$(call tool_fewer,$(SYNTH_THREADS),$(2)) \
            PNR_CPUS=$(1) PNR_CORES=$(call tool_fewer,$(PNR_CORES),$(2)) \
            ECO_CPUS=$(1) ECO_CORES=$(call tool_fewer,$(ECO_CORES),$(2)) \
            EQCHECK_CPUS=$(1) EQCHECK_THREADS=$(call tool_fewer,$(EQCHECK_THREADS),$(2)) \
            CHECK_CPUS=$(1) CHECK_THREADS=$(call tool_fewer,$(CHECK_THREADS),$(2))
