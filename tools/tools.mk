# Tool presence and versions

# Rules of each tool, in the order their variables are used
include tools/synth.mk
include tools/pnr.mk
include tools/views.mk
include tools/eqcheck.mk
include tools/checks.mk
include tools/reports.mk
include tools/eco.mk
include tools/spare.mk
include tools/metal.mk
include tools/grade.mk

.PHONY: tools-check

# Print each tool's version, and stop if one is missing
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool >/dev/null || { echo "tools: $$tool is missing"; exit 1; }; \
	done
	@echo "tools: gatesyn $$(gatesyn --version 2>&1 | head -n 1)"
	@echo "tools: laypnr $$(laypnr -version 2>&1 | head -n 1)"
	@echo "tools: poppy $$(poppy --version 2>&1 | head -n 1)"
	@echo "tools: eqcheck $$(eqcheck --version 2>&1 | head -n 1)"
include tools/compact.mk
include tools/compact_bench.mk
include tools/compact_erase.mk
include tools/clock_slew.mk
include tools/fill.mk
include tools/fill_views.mk
include tools/done.mk
