# The tools that the checks call, found before any long step starts
TOOLS_NEEDED := signoff gatesyn laypnr eqcheck poppy openroad verilator tclsh python3

.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: $(TOOLS_NEEDED)"
