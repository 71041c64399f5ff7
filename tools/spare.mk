# Spare cell ECO on release 1.2's routed layout

SPARE_DIR := build/spare
SPARE_LAYOUT := $(SPARE_DIR)/layout
SPARE_VIEWS := $(SPARE_DIR)/views
SPARE_CONFIG := signoff/pka_spare.toml
SPARE_CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_NETS := spare_[0-9]+_low_[0-9]+
SPARE_LIMITS := --limit control 400 100 --limit datapath 200 100 --kinds 14

.PHONY: spare-layout spare-gds spare-views spare-equivalence spare-front spare-signoff spare-distance \
	spare-distance-selftest spare-frozen-check spare-own-checks spare-own-checks-selftest spare-scan-selftest

spare-layout: $(SPARE_LAYOUT)/final.def

spare-gds: $(SPARE_LAYOUT)/final.gds

# Start from the routed database of release 1.2
$(SPARE_LAYOUT)/start.odb: $(ECO_LAYOUT)/final.odb
	@mkdir -p $(SPARE_LAYOUT)
	cp $< $@

# Place the spares, route their ties among the held wires, and splice the ties' wiring into the placed layout
$(SPARE_LAYOUT)/spare_routed.def: $(SPARE_LAYOUT)/start.odb $(ECO_LAYOUT)/final.def scripts/spare_plan.py \
		scripts/def_splice.py eco/spare_place.tcl eco/spare_route.tcl tools/spare_fit.sh tools/spare_stage.tcl \
		$(LAYOUT_SETTINGS)
	@echo "spare: placement and tie routing started"
	@start=$$(date +%s); tools/spare_fit.sh $(ECO_LAYOUT)/final.def $(SPARE_CELL_LEF) $(SPARE_LAYOUT); \
	echo "spare: placement and tie routing done in $$(( $$(date +%s) - start )) s"
	python3 scripts/def_splice.py $(SPARE_LAYOUT)/spare_placed.def $(SPARE_LAYOUT)/spare_ties.def $@ \
		--nets '$(SPARE_NETS)'

# Check the spliced layout and write its database, netlist and parasitics
$(SPARE_LAYOUT)/final.odb: $(SPARE_LAYOUT)/spare_routed.def eco/spare_final.tcl
	@echo "spare: final started"
	@if SPARE_STAGE=final LAYOUT_DIR=$(SPARE_LAYOUT) laypnr --no-guess -exit tools/spare_stage.tcl \
		> $(SPARE_LAYOUT)/spare_final.log 2>&1; then \
		grep -E "^spare_final: " $(SPARE_LAYOUT)/spare_final.log; echo "spare: final done"; \
	else \
		tail -n 20 $(SPARE_LAYOUT)/spare_final.log; echo "spare: final FAILED, see $(SPARE_LAYOUT)/spare_final.log"; \
		exit 1; \
	fi

$(SPARE_LAYOUT)/final.def $(SPARE_LAYOUT)/final.v: $(SPARE_LAYOUT)/final.odb
	@test -s $@ || { echo "spare: $@ missing after the final stage"; exit 1; }

# Stream the spared DEF with the cell and SRAM layouts
$(SPARE_LAYOUT)/final.gds: $(SPARE_LAYOUT)/final.def flow/gds.py
	@echo "spare: gds started"
	@$(LAYOUT_GDS_PYTHON) flow/gds.py $(SPARE_LAYOUT)/final.def $@ > $(SPARE_LAYOUT)/gds.log 2>&1 \
		|| { tail -n 20 $(SPARE_LAYOUT)/gds.log; echo "spare: gds FAILED, see $(SPARE_LAYOUT)/gds.log"; exit 1; }
	@tail -n 1 $(SPARE_LAYOUT)/gds.log

# Hand-off views of the spared layout, with their checks
SPARE_LAYOUT_FILES := $(addprefix $(SPARE_LAYOUT)/,final.odb final.def final.v final.gds)

spare-views: $(SPARE_LAYOUT_FILES)
	$(MAKE) --no-print-directory views LAYOUT_DIR=$(SPARE_LAYOUT) VIEWS_DIR=$(SPARE_VIEWS) \
		$(addprefix -o ,$(SPARE_LAYOUT_FILES))

# Prove the spared netlist against the patched RTL
spare-equivalence: $(SPARE_LAYOUT)/final.v $(ECO_DIR)/synth/pka.v
	DESIGN=eco/design.json STAGES=$(ECO_DIR)/synth/stages tools/eqcheck.sh $(SPARE_LAYOUT)/final.v \
		$(SPARE_DIR)/equivalence

# Lock, design and bench of the spare configuration
spare-front: $(ECO_RTL) $(ECO_BENCH)
	signoff run $(SPARE_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/spare-front

# Sign off the spared layout
spare-signoff: $(SPARE_LAYOUT)/final.gds $(ECO_RTL) $(ECO_BENCH) spare-views
	signoff run $(SPARE_CONFIG) -j $(THREADS) --out build/signoff/spare

# Distance from each logic cell to the nearest spare of each kind, against the specification's figures
spare-distance: $(SPARE_LAYOUT)/final.def
	python3 scripts/spare_distance.py $(SPARE_LAYOUT)/final.def $(SPARE_CELL_LEF) $(SPARE_LIMITS) \
		--csv $(SPARE_DIR)/distance.csv

# Release 1.2's layout has no spares and must fail
spare-distance-selftest: $(ECO_LAYOUT)/final.def
	@status=0; python3 scripts/spare_distance.py $(ECO_LAYOUT)/final.def $(SPARE_CELL_LEF) $(SPARE_LIMITS) \
		> $(SPARE_DIR)/distance-selftest.log 2>&1 || status=$$?; \
	tail -n 1 $(SPARE_DIR)/distance-selftest.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL, 0 spare kinds found, 14 expected" $(SPARE_DIR)/distance-selftest.log; then \
		echo "spare-distance-selftest: a layout without spares fails"; \
	else echo "spare-distance-selftest: FAIL, expected exit 1 on release 1.2's layout and got $$status"; exit 1; fi

# Check the committed exceptions and fill list against the spare stage's own
spare-frozen-check: $(SPARE_LAYOUT)/final.def
	python3 scripts/spare_frozen.py $(SPARE_LAYOUT)/spare_plan.txt $(SPARE_LAYOUT)/spare_fill_removed.txt \
		$(SPARE_DIR)/except.toml $(SPARE_DIR)/fill_removed.txt
	diff -q signoff/pka_spare_except.toml $(SPARE_DIR)/except.toml
	diff -q eco/spare_fill_removed.txt $(SPARE_DIR)/fill_removed.txt

# Own checks on the spared layout
SPARE_CHECKS_DIR := $(SPARE_DIR)/checks
SPARE_CHECK_VARS := CHECKS_DIR=$(SPARE_CHECKS_DIR) SYNTH_RTL="$(ECO_RTL)" CHECKS_NETLISTS=$(SPARE_LAYOUT)/final.v \
	CHECKS_GDS=$(SPARE_LAYOUT)/final.gds $(addprefix -o ,$(SPARE_LAYOUT_FILES))
SPARE_OWN_CHECKS := scan-check reset-check trace-check gate-trace-check clock-report tm2-check

spare-own-checks: $(ECO_RTL) $(SPARE_LAYOUT)/final.gds
	@failed=""; for check in $(SPARE_OWN_CHECKS); do \
		CLOCK_REPORT_DB=$(CURDIR)/$(SPARE_LAYOUT)/final.odb $(MAKE) --no-print-directory $$check $(SPARE_CHECK_VARS) \
			|| failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory spare-distance || failed="$$failed spare-distance"; \
	if [ -n "$$failed" ]; then echo "spare own checks: FAIL:$$failed"; exit 1; fi; \
	echo "spare own checks: pass"

SPARE_SELFTESTS := $(filter-out gate-trace-check,$(SPARE_OWN_CHECKS))

spare-own-checks-selftest: $(ECO_RTL) $(SPARE_LAYOUT)/final.gds
	@failed=""; for check in $(SPARE_SELFTESTS); do \
		CLOCK_REPORT_DB=$(CURDIR)/$(SPARE_LAYOUT)/final.odb $(MAKE) --no-print-directory $$check-selftest \
			$(SPARE_CHECK_VARS) || failed="$$failed $$check-selftest"; \
	done; \
	$(MAKE) --no-print-directory spare-scan-selftest || failed="$$failed spare-scan-selftest"; \
	$(MAKE) --no-print-directory spare-distance-selftest || failed="$$failed spare-distance-selftest"; \
	if [ -n "$$failed" ]; then echo "spare own checks selftest: FAIL:$$failed"; exit 1; fi; \
	echo "spare own checks selftest: pass"

# A spare flop that is no longer tied must fail the scan check as a flop on no chain
spare-scan-selftest: $(SPARE_LAYOUT)/final.v
	@mkdir -p $(SPARE_CHECKS_DIR)/scan
	python3 scripts/scan_chains.py $(SPARE_LAYOUT)/final.v --plant-spare-fault $(SPARE_CHECKS_DIR)/scan/spare_fault.v \
		> $(SPARE_CHECKS_DIR)/scan/spare_plant.log
	@status=0; python3 scripts/scan_chains.py $(SPARE_CHECKS_DIR)/scan/spare_fault.v \
		> $(SPARE_CHECKS_DIR)/scan/spare_selftest.log 2>&1 || status=$$?; \
	grep "FAIL" $(SPARE_CHECKS_DIR)/scan/spare_selftest.log | head -n 2; \
	if [ $$status -eq 1 ] && grep -q "FAIL, 1 scan flops are on no chain, first spare_00_flop_0" \
		$(SPARE_CHECKS_DIR)/scan/spare_selftest.log; then \
		echo "spare-scan-selftest: a spare flop with its data untied is on no chain and fails"; \
	else echo "spare-scan-selftest: FAIL, expected the untied spare to fail (exit $$status)"; exit 1; fi
