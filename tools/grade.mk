# 6.00 ns speed grade of release 1.4, built by the released flow with the grade's settings and constraints

GRADE_DIR := build/g167
GRADE_SYNTH := $(GRADE_DIR)/synth/pka.v
GRADE_BENCH := $(GRADE_DIR)/tb/pka_tb.sv
GRADE_LAYOUT := $(GRADE_DIR)/layout
GRADE_VIEWS := $(GRADE_DIR)/views
GRADE_CONFIG := signoff/pka_167.toml
GRADE_VARS := LAYOUT_DIR=$(GRADE_LAYOUT) LAYOUT_NETLIST=$(GRADE_SYNTH) LAYOUT_SDC=constraints/pka_167_flow.sdc \
	LAYOUT_FUNC_SDC=constraints/pka_167_func.sdc LAYOUT_GRADE=grade/settings.tcl \
	LAYOUT_SETTINGS="$(LAYOUT_SETTINGS) grade/settings.tcl"

.PHONY: grade-synth grade-bench grade-bench-selftest grade-place grade-check-layout grade-early grade-cts grade-global-route grade-route grade-gds grade-picture \
	grade-front grade-signoff

grade-synth: $(GRADE_SYNTH)

grade-bench: $(GRADE_BENCH)

# Apply the grade's bench patch to a copy of release 1.4's bench
$(GRADE_BENCH): $(METAL_BENCH) grade/bench.patch
	@rm -rf $(GRADE_DIR)/tb
	@mkdir -p $(GRADE_DIR)/tb
	cp $(METAL_BENCH) $(GRADE_BENCH)
	patch -p1 -d $(GRADE_DIR) --no-backup-if-mismatch < grade/bench.patch

# Synthesize release 1.4's RTL for speed, with the planned SRAM clock lead stood in
$(GRADE_SYNTH): $(METAL_RTL) constraints/pka_167_synth.sdc constraints/pka_167_func.sdc tools/synth.tcl
	@mkdir -p $(GRADE_DIR)/synth
	set -o pipefail; SYNTH_SDC=constraints/pka_167_synth.sdc SYNTH_GOAL=speed \
		gatesyn tools/synth.tcl $(SYNTH_TOP) $(GRADE_DIR)/synth $(METAL_RTL) 2>&1 | tee $(GRADE_DIR)/synth/synth.log

# Run the released flow's stages on the grade
grade-place: $(GRADE_SYNTH)
	$(MAKE) --no-print-directory $(GRADE_VARS) place

# Hold the grade's placed design to the floorplan and scan targets
grade-check-layout: $(GRADE_SYNTH)
	$(MAKE) --no-print-directory $(GRADE_VARS) check-layout

grade-cts: $(GRADE_SYNTH)
	$(MAKE) --no-print-directory $(GRADE_VARS) cts

grade-global-route: $(GRADE_SYNTH)
	$(MAKE) --no-print-directory $(GRADE_VARS) global-route

grade-route: $(GRADE_SYNTH)
	$(MAKE) --no-print-directory $(GRADE_VARS) route

grade-gds: $(GRADE_SYNTH)
	$(MAKE) --no-print-directory $(GRADE_VARS) gds

grade-picture: $(GRADE_SYNTH)
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_LAYOUT)/layout.png
	cp $(GRADE_LAYOUT)/layout.png doc/layout_167.png

# Lock, design and bench of the grade at 6.00 ns
grade-front: $(METAL_RTL) $(GRADE_BENCH)
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/grade-front

# Constraints and placement rules on the grade's placed layout
grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_LAYOUT)/placed.def -j $(THREADS) --out build/signoff/grade-early

# Hand-off views of the grade, with the grade's functional constraints
GRADE_VIEW_VARS := $(GRADE_VARS) VIEWS_DIR=$(GRADE_VIEWS) VIEWS_SDC_func=constraints/pka_167_func.sdc

.PHONY: grade-views grade-views-selftest grade-equivalence grade-placed-equivalence grade-distance grade-own-checks \
	grade-own-checks-selftest grade-lef-check grade-lef-check-selftest

grade-views: $(GRADE_SYNTH)
	$(MAKE) --no-print-directory $(GRADE_VIEW_VARS) views

grade-views-selftest: $(GRADE_SYNTH)
	$(MAKE) --no-print-directory $(GRADE_VIEW_VARS) views-selftest

# Prove the grade's routed netlist, and its placed netlist in the landing test, against release 1.4's RTL
grade-equivalence: grade-route
	DESIGN=grade/design.json STAGES=$(GRADE_DIR)/synth/stages tools/eqcheck.sh $(GRADE_LAYOUT)/final.v \
		$(GRADE_DIR)/equivalence

grade-placed-equivalence: grade-place
	DESIGN=grade/design.json STAGES=$(GRADE_DIR)/synth/stages tools/eqcheck.sh $(GRADE_LAYOUT)/placed.v \
		$(GRADE_DIR)/placed-equivalence

# Distance from each logic cell to the nearest spare of each kind
grade-distance: grade-route
	python3 scripts/spare_distance.py $(GRADE_LAYOUT)/final.def $(SPARE_CELL_LEF) $(SPARE_LIMITS) \
		--csv $(GRADE_DIR)/distance.csv

# Own checks on the grade's routed layout
GRADE_CHECKS_DIR := $(GRADE_DIR)/checks
GRADE_LAYOUT_FILES := $(addprefix $(GRADE_LAYOUT)/,final.odb final.def final.v final.gds)
GRADE_CHECK_VARS := $(GRADE_VARS) CHECKS_DIR=$(GRADE_CHECKS_DIR) SYNTH_RTL="$(METAL_RTL)" CHECKS_TREE_DB=$(GRADE_LAYOUT)/final.odb \
	CHECKS_NETLISTS=$(GRADE_LAYOUT)/final.v CHECKS_GDS=$(GRADE_LAYOUT)/final.gds
GRADE_OWN_CHECKS := scan-check reset-check trace-check gate-trace-check clock-report tm2-check
GRADE_SELFTESTS := $(filter-out gate-trace-check,$(GRADE_OWN_CHECKS))

grade-own-checks: $(METAL_RTL) grade-gds
	@failed=""; for check in $(GRADE_OWN_CHECKS); do \
		CLOCK_REPORT_DB=$(CURDIR)/$(GRADE_LAYOUT)/final.odb $(MAKE) --no-print-directory $$check $(GRADE_CHECK_VARS) \
			|| failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory grade-distance || failed="$$failed grade-distance"; \
	if [ -n "$$failed" ]; then echo "grade own checks: FAIL:$$failed"; exit 1; fi; \
	echo "grade own checks: pass"

grade-own-checks-selftest: $(METAL_RTL) grade-gds
	@failed=""; for check in $(GRADE_SELFTESTS); do \
		CLOCK_REPORT_DB=$(CURDIR)/$(GRADE_LAYOUT)/final.odb $(MAKE) --no-print-directory $$check-selftest \
			$(GRADE_CHECK_VARS) || failed="$$failed $$check-selftest"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade own checks selftest: FAIL:$$failed"; exit 1; fi; \
	echo "grade own checks selftest: pass"

# Sign off the grade
grade-signoff: grade-gds grade-views $(METAL_RTL) $(GRADE_BENCH)
	signoff run $(GRADE_CONFIG) -j $(THREADS) --out build/signoff/grade

# The grade's abstract against release 1.4's, which may differ in obstructions and antenna data only
GRADE_LEF_FAULT := $(GRADE_DIR)/lef-selftest

grade-lef-check: grade-views metal-views
	python3 scripts/lef_compare.py $(METAL_VIEWS)/pka.lef $(GRADE_VIEWS)/pka.lef

# An abstract with reg_ack moved by one track must fail
grade-lef-check-selftest: grade-views metal-views
	@mkdir -p $(GRADE_LEF_FAULT)
	@awk '/^  PIN reg_ack$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; $$0 = "        " $$0 } { print } \
		/^  END reg_ack$$/ { pin = 0 }' $(GRADE_VIEWS)/pka.lef > $(GRADE_LEF_FAULT)/moved_pin.lef
	@status=0; python3 scripts/lef_compare.py $(METAL_VIEWS)/pka.lef $(GRADE_LEF_FAULT)/moved_pin.lef \
		> $(GRADE_LEF_FAULT)/moved_pin.log 2>&1 || status=$$?; \
	grep "FAIL" $(GRADE_LEF_FAULT)/moved_pin.log | head -n 2; \
	if [ $$status -eq 1 ] && grep -q "^lef compare: FAIL pin reg_ack differs" $(GRADE_LEF_FAULT)/moved_pin.log; then \
		echo "grade-lef-check-selftest: the moved pin was found"; \
	else echo "grade-lef-check-selftest: FAIL, expected exit 1 on reg_ack and got $$status"; exit 1; fi

# Worst read setup, input hold and lead of each SRAM, one corner a session
.PHONY: grade-sram-paths

grade-sram-paths: grade-views
	@for corner in slow fast; do \
		LAYOUT_DIR=$(GRADE_LAYOUT) VIEWS_DIR=$(GRADE_VIEWS) LAYOUT_FUNC_SDC=constraints/pka_167_func.sdc \
			SRAM_CORNER=$$corner laypnr --no-guess -exit flow/sram_paths.tcl > $(GRADE_DIR)/sram_paths_$$corner.log 2>&1 \
			|| { tail -n 20 $(GRADE_DIR)/sram_paths_$$corner.log; exit 1; }; \
		grep "^sram paths: " $(GRADE_DIR)/sram_paths_$$corner.log; \
	done

# The grade's bench must still fail release 1.3's RTL on the interrupt rule at 6.00 ns
GRADE_IRQ_DIR := $(GRADE_CHECKS_DIR)/irq

grade-bench-selftest: $(ECO_RTL) $(GRADE_BENCH)
	@mkdir -p $(GRADE_IRQ_DIR)
	@log=$(GRADE_IRQ_DIR)/release_1.3_6.0.log; \
	$(CHECKS_SIM) --threads 2 $(CHECKS_MODELS) $(ECO_RTL) tb/pka_port_monitor.sv $(GRADE_BENCH) --top pka_tb \
		+test=irq +seed=1 +period_ns=6.0 > $$log 2>&1; \
	grep -m 1 "reg_irq fell at the edge at which reg_ack rose" $$log; tail -n 1 $$log; \
	if grep -q "reg_irq fell at the edge at which reg_ack rose" $$log && tail -n 1 $$log | grep -q "BENCH FAIL"; then \
		echo "grade-bench-selftest: release 1.3 fails at 6.0 ns as expected"; \
	else echo "grade-bench-selftest: FAIL, release 1.3 did not fail at 6.0 ns"; exit 1; fi
