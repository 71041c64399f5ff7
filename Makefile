# Honeyeater-PKA build
SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
SIGNOFF_CONFIG := signoff/pka.toml

.PHONY: all test model vectors-check front early signoff clean power-sources-check ir-half-grid metal-density \
	mutant-proofs mutant-proofs-selftest

all: place

include tools/tools.mk

# reference model self-test
model:
	$(PYTHON) model/test_model.py

# check the committed vectors against their generator
vectors-check:
	$(PYTHON) model/gen_vectors.py --out build/vectors
	diff -q tests/cases/modexp.hex build/vectors/modexp.hex
	diff -q tests/cases/modexp_cases.txt build/vectors/modexp_cases.txt

# lock, design, bench and mutants on the RTL
front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/front

# constraints and placement rules on the placed layout
early: build/layout/placed.def
	signoff run $(SIGNOFF_CONFIG) --early build/layout/placed.def -j $(THREADS) --out build/signoff/early

# the landing test: model, front-end sign-off, flow through placement, layout rules, equivalence, own checks
test: model vectors-check front place check-layout check-layout-selftest early equivalence gds own-checks own-checks-selftest \
	views views-selftest mutant-proofs mutant-proofs-selftest

clean:
	rm -rf build/*

# routed layout, its stream, the own checks and the whole sign-off
signoff: gds views own-checks power-sources-check mutant-proofs
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/full

# check the committed feed points of both chip grids against the routed layout
power-sources-check: build/layout/final.def
	$(PYTHON) scripts/power_sources.py build/layout/final.def build/power_sources.toml
	diff -q signoff/power_sources.toml build/power_sources.toml
	$(PYTHON) scripts/power_sources.py --pitch 200 build/layout/final.def build/power_sources_half.toml
	diff -q signoff/power_sources_half.toml build/power_sources_half.toml

# block IR drop under a chip grid of half the assumed density
ir-half-grid: power-sources-check
	signoff run $(SIGNOFF_CONFIG) --only ir -D grid=power_sources_half -j $(THREADS) --out build/signoff/half-grid

# metal density per layer over the block, in the kit's window and a finer one
metal-density: build/layout/final.gds
	@mkdir -p build/density
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/metal_density.py build/layout/final.gds --csv build/density/window_800.csv
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/metal_density.py build/layout/final.gds --window 200 --csv build/density/window_200.csv

# prove what the surviving mutants 17, 96 and 13 can change
mutant-proofs:
	bash tests/formal/mutate.sh build/formal/mutants
	bash tests/formal/run.sh proofs

# the same miters must give a counterexample on planted mutants that reach an output
mutant-proofs-selftest:
	bash tests/formal/mutate.sh build/formal/mutants
	bash tests/formal/run.sh selftest
