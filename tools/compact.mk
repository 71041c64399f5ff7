# Release 1.6, the compact derivative of release 1.4 with 64-word ladder and partial-sum banks

COMPACT_DIR := build/compact
COMPACT_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("compact/design.json"))["files"]))')
COMPACT_MASKS := $(COMPACT_DIR)/tb/bank_mask_checker.sv
COMPACT_SYNTH := $(COMPACT_DIR)/synth/pka.v
COMPACT_LAYOUT := $(COMPACT_DIR)/layout
COMPACT_VIEWS := $(COMPACT_DIR)/views
COMPACT_CONFIG := signoff/pka_compact.toml
COMPACT_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist

.PHONY: compact-rtl compact-masks compact-synth

compact-rtl: $(COMPACT_RTL)

compact-masks: $(COMPACT_MASKS)

compact-synth: $(COMPACT_SYNTH)

# Apply the derivative's patch to a copy of release 1.4's RTL
$(COMPACT_RTL) &: $(METAL_RTL) compact/rtl.patch
	@rm -rf $(COMPACT_DIR)/rtl
	@mkdir -p $(COMPACT_DIR)
	cp -r $(METAL_DIR)/rtl $(COMPACT_DIR)/rtl
	patch -p1 -d $(COMPACT_DIR) --no-backup-if-mismatch < compact/rtl.patch

# Bind the bank mask checker into the 64-word macros too
$(COMPACT_MASKS): tests/masks/bank_mask_checker.sv compact/masks.patch
	@rm -rf $(COMPACT_DIR)/tb
	@mkdir -p $(COMPACT_DIR)/tb
	cp tests/masks/bank_mask_checker.sv $(COMPACT_MASKS)
	patch -p1 -d $(COMPACT_DIR) --no-backup-if-mismatch < compact/masks.patch

# Synthesize the derivative with release 1.4's script and constraints, and the 64-word macro's view
$(COMPACT_SYNTH): $(COMPACT_RTL) constraints/pka_func.sdc tools/synth.tcl
	@mkdir -p $(COMPACT_DIR)/synth
	set -o pipefail; SYNTH_MACROS="$(COMPACT_MACROS)" gatesyn tools/synth.tcl $(SYNTH_TOP) $(COMPACT_DIR)/synth $(COMPACT_RTL) \
		2>&1 | tee $(COMPACT_DIR)/synth/synth.log

# Run the released flow's stages on the derivative, with its own settings
COMPACT_VARS := LAYOUT_DIR=$(COMPACT_LAYOUT) LAYOUT_NETLIST=$(COMPACT_SYNTH) LAYOUT_DERIVATIVE=compact/settings.tcl \
	LAYOUT_SETTINGS="$(LAYOUT_SETTINGS) compact/settings.tcl" CHECKS_MACROS="$(COMPACT_MACROS)" \
	EQCHECK_MACROS="$(COMPACT_MACROS)"

.PHONY: compact-floorplan compact-place compact-check-layout compact-early compact-cts compact-global-route compact-route \
	compact-gds compact-picture compact-front compact-signoff compact-placed-equivalence compact-equivalence

compact-floorplan: $(COMPACT_SYNTH)
	$(MAKE) --no-print-directory $(COMPACT_VARS) floorplan

compact-place: $(COMPACT_SYNTH)
	$(MAKE) --no-print-directory $(COMPACT_VARS) place

# Hold the derivative's placed design to its floorplan and scan targets
compact-check-layout: $(COMPACT_SYNTH)
	$(MAKE) --no-print-directory $(COMPACT_VARS) check-layout

compact-cts: $(COMPACT_SYNTH)
	$(MAKE) --no-print-directory $(COMPACT_VARS) cts

compact-global-route: $(COMPACT_SYNTH)
	$(MAKE) --no-print-directory $(COMPACT_VARS) global-route

compact-route: $(COMPACT_SYNTH)
	$(MAKE) --no-print-directory $(COMPACT_VARS) route

compact-gds: $(COMPACT_SYNTH)
	$(MAKE) --no-print-directory $(COMPACT_VARS) gds

compact-picture: $(COMPACT_SYNTH)
	$(MAKE) --no-print-directory $(COMPACT_VARS) $(COMPACT_LAYOUT)/layout.png
	cp $(COMPACT_LAYOUT)/layout.png doc/layout_compact.png

# Lock, design and bench of the derivative at 7.30 ns
compact-front: $(COMPACT_RTL) $(METAL_BENCH) $(COMPACT_MASKS)
	signoff run $(COMPACT_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/compact-front

# Constraints and placement rules on the derivative's placed layout
compact-early: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_LAYOUT)/placed.def -j $(THREADS) --out build/signoff/compact-early

# Prove the derivative's placed netlist, and its routed one, against its RTL
compact-placed-equivalence: compact-place
	DESIGN=compact/design.json STAGES=$(COMPACT_DIR)/synth/stages EQCHECK_MACROS="$(COMPACT_MACROS)" \
		tools/eqcheck.sh $(COMPACT_LAYOUT)/placed.v $(COMPACT_DIR)/placed-equivalence

compact-equivalence: compact-route
	DESIGN=compact/design.json STAGES=$(COMPACT_DIR)/synth/stages EQCHECK_MACROS="$(COMPACT_MACROS)" \
		tools/eqcheck.sh $(COMPACT_LAYOUT)/final.v $(COMPACT_DIR)/equivalence

# Sign off the derivative
compact-signoff: compact-gds compact-views $(COMPACT_RTL) $(METAL_BENCH) $(COMPACT_MASKS)
	signoff run $(COMPACT_CONFIG) -j $(THREADS) --out build/signoff/compact

# Hand-off views of the derivative
COMPACT_VIEW_VARS := $(COMPACT_VARS) VIEWS_DIR=$(COMPACT_VIEWS)

.PHONY: compact-views compact-views-selftest compact-distance compact-own-checks compact-own-checks-selftest \
	compact-sram-paths compact-power-sources-check

compact-views: $(COMPACT_SYNTH)
	$(MAKE) --no-print-directory $(COMPACT_VIEW_VARS) views

compact-views-selftest: $(COMPACT_SYNTH)
	$(MAKE) --no-print-directory $(COMPACT_VIEW_VARS) views-selftest

# Distance from each logic cell to the nearest spare of each kind
compact-distance: compact-route
	python3 scripts/spare_distance.py $(COMPACT_LAYOUT)/final.def $(SPARE_CELL_LEF) $(SPARE_LIMITS) \
		--csv $(COMPACT_DIR)/distance.csv

# Own checks on the derivative's routed layout
COMPACT_CHECKS_DIR := $(COMPACT_DIR)/checks
COMPACT_CHECK_VARS := $(COMPACT_VARS) CHECKS_DIR=$(COMPACT_CHECKS_DIR) SYNTH_RTL="$(COMPACT_RTL)" \
	CHECKS_TREE_DB=$(COMPACT_LAYOUT)/final.odb CHECKS_NETLISTS=$(COMPACT_LAYOUT)/final.v CHECKS_GDS=$(COMPACT_LAYOUT)/final.gds
COMPACT_OWN_CHECKS := scan-check reset-check trace-check gate-trace-check clock-report clock-slew tm2-check
COMPACT_SELFTESTS := $(filter-out gate-trace-check,$(COMPACT_OWN_CHECKS))

compact-own-checks: $(COMPACT_RTL) compact-gds
	@failed=""; for check in $(COMPACT_OWN_CHECKS); do \
		CLOCK_REPORT_DB=$(CURDIR)/$(COMPACT_LAYOUT)/final.odb $(MAKE) --no-print-directory $$check $(COMPACT_CHECK_VARS) \
			|| failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory compact-distance || failed="$$failed compact-distance"; \
	if [ -n "$$failed" ]; then echo "compact own checks: FAIL:$$failed"; exit 1; fi; \
	echo "compact own checks: pass"

compact-own-checks-selftest: $(COMPACT_RTL) compact-gds
	@failed=""; for check in $(COMPACT_SELFTESTS); do \
		CLOCK_REPORT_DB=$(CURDIR)/$(COMPACT_LAYOUT)/final.odb $(MAKE) --no-print-directory $$check-selftest \
			$(COMPACT_CHECK_VARS) || failed="$$failed $$check-selftest"; \
	done; \
	if [ -n "$$failed" ]; then echo "compact own checks selftest: FAIL:$$failed"; exit 1; fi; \
	echo "compact own checks selftest: pass"

# Worst read setup, input hold and lead of each SRAM, one corner a session
compact-sram-paths: compact-views
	@for corner in slow fast; do \
		LAYOUT_DIR=$(COMPACT_LAYOUT) VIEWS_DIR=$(COMPACT_VIEWS) LAYOUT_DERIVATIVE=compact/settings.tcl \
			SRAM_CORNER=$$corner laypnr --no-guess -exit flow/sram_paths.tcl > $(COMPACT_DIR)/sram_paths_$$corner.log 2>&1 \
			|| { tail -n 20 $(COMPACT_DIR)/sram_paths_$$corner.log; exit 1; }; \
		grep "^sram paths: " $(COMPACT_DIR)/sram_paths_$$corner.log; \
	done

# Check the committed feed points against the derivative's routed layout
compact-power-sources-check: compact-route
	$(PYTHON) scripts/power_sources.py $(COMPACT_LAYOUT)/final.def $(COMPACT_DIR)/power_sources.toml
	diff -q signoff/power_sources_compact.toml $(COMPACT_DIR)/power_sources.toml
