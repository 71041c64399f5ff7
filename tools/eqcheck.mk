# Equivalence rules

EQCHECK_NETLIST ?=

.PHONY: equivalence equivalence-selftest

# Prove the placed netlist, or the synthesized one before any layout
# A placed netlist older than the synthesized one may come from older RTL, and its proof may then fail.
equivalence: build/synth/pka.v
	@netlist=$(EQCHECK_NETLIST); \
	if [ -z "$$netlist" ]; then netlist=build/layout/placed.v; [ -f $$netlist ] || netlist=build/synth/pka.v; fi; \
	if [ $$netlist -ot build/synth/pka.v ]; then echo "eqcheck: warning, $$netlist is older than build/synth/pka.v"; fi; \
	tools/eqcheck.sh $$netlist build/equivalence/run

# Swap two read data bits and expect the proof to find it
equivalence-selftest: build/synth/pka.v
	@status=0; tools/eqcheck.sh build/synth/pka.v build/equivalence/selftest fault || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equivalence-selftest: the planted fault was found"; \
	else echo "equivalence-selftest: FAIL, expected exit 1 and got $$status"; exit 1; fi
