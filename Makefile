# Honeyeater-PKA build
SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
SIGNOFF_CONFIG := signoff/pka.toml

.PHONY: all test model vectors-check front early signoff signoff-build signoff-runs clean power-sources-check ir-half-grid metal-density gate-placement \
	eco-frozen-check eco-picture eco-mutant-proofs spare-picture metal-picture metal-masks metal-masks-selftest metal-formal spare-reach spare-reach-selftest \
	mutant-proofs mutant-proofs-selftest power-groups-selftest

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

# the landing test: model, front-end sign-off on the RTL, the flow through placement with its early check and the
# equivalence of the placed netlist, for release 1.1, the 6.00 ns grade and the compact derivative, the front-end
# sign-off and bench checks of the release 1.10 mend, and the checks that need no layout
test: model vectors-check front place check-layout check-layout-selftest early equivalence grade-front grade-place \
	grade-check-layout grade-early grade-placed-equivalence compact-front compact-place compact-check-layout \
	compact-early compact-placed-equivalence compact-depth-selftest compact-erase-check compact-erase-check-selftest \
	mutant-proofs mutant-proofs-selftest spare-reach spare-reach-selftest metal-formal pin-plan-placed-check \
	grade-pin-plan-placed-check compact-pin-plan-placed-check pin-plan-selftest done-front done-bench-selftest \
	done-run-end done-mutants

clean:
	rm -rf build/*

# every routed layout, its stream, views and own checks and the whole sign-off: release 1.1, the release 1.2 ECO on it,
# the release 1.3 spare cells on that, the release 1.4 metal-only change on those, the 6.00 ns grade of release 1.4,
# the compact derivative of release 1.4 and the release 1.10 metal-only mend on each of the last three
signoff: signoff-build
	@$(MAKE) --no-print-directory signoff-runs

# everything of make signoff before the sign-off runs
signoff-build: gds views views-selftest own-checks own-checks-selftest power-sources-check mutant-proofs eco-gds eco-views \
	eco-equivalence eco-frozen-check eco-own-checks eco-own-checks-selftest eco-mutant-proofs eco-bench-selftest \
	eco-erase-after-run eco-erase-after-run-selftest eco-scrub-mask eco-scrub-mask-selftest eco-mask-mutants spare-gds \
	spare-views spare-equivalence spare-frozen-check spare-own-checks spare-own-checks-selftest spare-distance \
	spare-distance-selftest spare-scan-selftest spare-reach spare-reach-selftest metal-gds metal-views \
	metal-equivalence metal-own-checks metal-own-checks-selftest metal-bench-selftest metal-irq-netlist metal-mutants \
	metal-masks metal-masks-selftest metal-formal grade-gds grade-views grade-views-selftest grade-equivalence \
	grade-own-checks grade-own-checks-selftest grade-lef-check grade-lef-check-selftest grade-bench-selftest \
	compact-gds compact-views compact-views-selftest compact-equivalence compact-own-checks compact-own-checks-selftest \
	compact-power-sources-check compact-sram-paths compact-masks-check compact-mask-mutants compact-depth-selftest \
	compact-erase-check compact-erase-check-selftest pin-plan-check eco-pin-plan-check spare-pin-plan-check \
	metal-pin-plan-check grade-pin-plan-check compact-pin-plan-check pin-plan-selftest done-gds done-grade-gds \
	done-compact-gds done-views done-grade-views done-compact-views done-equivalence done-grade-equivalence \
	done-compact-equivalence done-own-checks done-grade-own-checks done-compact-own-checks done-own-checks-selftest \
	done-pin-plan-check done-grade-pin-plan-check done-compact-pin-plan-check done-masks done-grade-masks \
	done-compact-masks done-bench-selftest done-run-end done-mutants done-netlist-run-end

# The nine sign-off runs are independent, so they run side by side, each with a share of the threads.
SIGNOFF_RUNS := full:$(SIGNOFF_CONFIG) eco:$(ECO_CONFIG) spare:$(SPARE_CONFIG) metal:$(METAL_CONFIG) \
	grade:$(GRADE_CONFIG) compact:$(COMPACT_CONFIG) done:$(DONE_CONFIG) done-grade:$(DONE_GRADE_CONFIG) \
	done-compact:$(DONE_COMPACT_CONFIG)
# Of the two widths timed in release runs, three keeps every bench under half of its 80 s time-out. With six, release
# 1.6's bench took 42.05 s in run 25. With three, the slowest, release 1.5's, took 38.45 s in run 26, whose make
# signoff took 182 minutes against 123 with six.
SIGNOFF_PARALLEL ?= 3
SIGNOFF_RUN_THREADS ?= 2

signoff-runs:
	@mkdir -p build/signoff
	@echo "signoff: $(words $(SIGNOFF_RUNS)) runs, $(SIGNOFF_PARALLEL) side by side at $(SIGNOFF_RUN_THREADS) threads each"
	@printf '%s\n' $(SIGNOFF_RUNS) | xargs -P $(SIGNOFF_PARALLEL) -I RUN sh -c 'name=$${0%%:*}; config=$${0#*:}; \
		start=$$(date +%s); signoff run $$config -j $(SIGNOFF_RUN_THREADS) --out build/signoff/$$name \
		> build/signoff/$$name.log 2>&1; \
		echo "signoff: $$config in $$(( ($$(date +%s) - start) / 60 )) min: $$(tail -n 1 build/signoff/$$name.log)"' RUN
	@failed=""; for run in $(SIGNOFF_RUNS); do name=$${run%%:*}; \
		tail -n 1 build/signoff/$$name.log | grep -q "^SIGNOFF PASS" || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed, see build/signoff/NAME.log"; exit 1; fi; \
	echo "signoff: every run ends in SIGNOFF PASS"

# check the committed feed points of both chip grids against the routed layout
power-sources-check: build/layout/final.def
	$(PYTHON) scripts/power_sources.py build/layout/final.def build/power_sources.toml
	diff -q signoff/power_sources.toml build/power_sources.toml
	$(PYTHON) scripts/power_sources.py --pitch 200 build/layout/final.def build/power_sources_half.toml
	diff -q signoff/power_sources_half.toml build/power_sources_half.toml

.PHONY: pin-plan-check eco-pin-plan-check spare-pin-plan-check metal-pin-plan-check grade-pin-plan-check \
	compact-pin-plan-check pin-plan-placed-check grade-pin-plan-placed-check compact-pin-plan-placed-check \
	pin-plan-selftest

PIN_PLAN := $(PYTHON) scripts/pin_plan.py
PIN_PLAN_DIR := build/pins

# hold the ports of each routed layout to the pin plan of its settings
pin-plan-check: $(LAYOUT_DIR)/final.def
	$(PIN_PLAN) $(LAYOUT_DIR)/final.def

eco-pin-plan-check: $(ECO_LAYOUT)/final.def
	$(PIN_PLAN) $(ECO_LAYOUT)/final.def

spare-pin-plan-check: $(SPARE_LAYOUT)/final.def
	$(PIN_PLAN) $(SPARE_LAYOUT)/final.def

metal-pin-plan-check: $(METAL_LAYOUT)/final.def
	$(PIN_PLAN) $(METAL_LAYOUT)/final.def

# The grade's and the derivative's layouts have their rules only under their own variables, so a second make
# brings their DEFs up to date.
grade-pin-plan-check: $(GRADE_SYNTH)
	@$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_LAYOUT)/final.def
	$(PIN_PLAN) $(GRADE_LAYOUT)/final.def --grade grade/settings.tcl

compact-pin-plan-check: $(COMPACT_SYNTH)
	@$(MAKE) --no-print-directory $(COMPACT_VARS) $(COMPACT_LAYOUT)/final.def
	$(PIN_PLAN) $(COMPACT_LAYOUT)/final.def --derivative compact/settings.tcl

# the same on the placed layouts
pin-plan-placed-check: $(LAYOUT_DIR)/placed.def
	$(PIN_PLAN) $(LAYOUT_DIR)/placed.def

grade-pin-plan-placed-check: $(GRADE_SYNTH)
	@$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_LAYOUT)/placed.def
	$(PIN_PLAN) $(GRADE_LAYOUT)/placed.def --grade grade/settings.tcl

compact-pin-plan-placed-check: $(COMPACT_SYNTH)
	@$(MAKE) --no-print-directory $(COMPACT_VARS) $(COMPACT_LAYOUT)/placed.def
	$(PIN_PLAN) $(COMPACT_LAYOUT)/placed.def --derivative compact/settings.tcl

# Copy a DEF with one port moved east by a distance in um, and stop unless exactly that port moved
define pin_plan_plant
	@mkdir -p $(PIN_PLAN_DIR)
	@awk -v port='$(2)' -v shift=$(3) '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
		$$1 == "-" && $$2 == port { found = 1 } \
		found && ($$2 == "PLACED" || $$2 == "FIXED") { $$4 = int($$4 + shift * units + 0.5); found = 0; moved++ } \
		{ print } END { exit moved != 1 }' $(1) > $(PIN_PLAN_DIR)/$(4).def \
		|| { echo "pin-plan-selftest: FAIL, $(2) was not moved once in $(1)"; exit 1; }
	@echo "pin-plan-selftest: $(2) moved $(3) um east in $(PIN_PLAN_DIR)/$(4).def"
endef

# Run the check on a planted DEF, which must fail on the given step
define pin_plan_expect
	@status=0; $(PIN_PLAN) $(PIN_PLAN_DIR)/$(1).def $(2) > $(PIN_PLAN_DIR)/$(1).log 2>&1 || status=$$?; \
	grep "FAIL" $(PIN_PLAN_DIR)/$(1).log; \
	if [ $$status -eq 1 ] && grep -q "^pin plan: FAIL steps: .*[:;] $(3)" $(PIN_PLAN_DIR)/$(1).log; then \
		echo "pin-plan-selftest: the planted step $(3) was found"; \
	else echo "pin-plan-selftest: FAIL, expected exit 1 on $(3) and got $$status, see $(PIN_PLAN_DIR)/$(1).log"; \
		exit 1; fi
endef

# a port moved by one step in the derivative's placed DEF, and one moved by 0.96 um in release 1.1's, must fail
pin-plan-selftest: $(LAYOUT_DIR)/placed.def $(COMPACT_SYNTH)
	@$(MAKE) --no-print-directory $(COMPACT_VARS) $(COMPACT_LAYOUT)/placed.def
	$(call pin_plan_plant,$(COMPACT_LAYOUT)/placed.def,rst_n,0.48,compact_rst_n)
	$(call pin_plan_expect,compact_rst_n,--derivative compact/settings.tcl,rst_n 0.96 um after clk)
	$(call pin_plan_plant,$(LAYOUT_DIR)/placed.def,scan_mode,0.96,release_scan_mode)
	$(call pin_plan_expect,release_scan_mode,,scan_mode 1.92 um after scan_en)

# check the committed list of cells that the ECO removed against the ECO layout's own
eco-frozen-check: build/eco/layout/final.def
	$(PYTHON) scripts/eco_frozen.py build/eco/layout/eco_removed.txt build/eco/removed.toml
	diff -q signoff/pka_eco_removed.toml build/eco/removed.toml

# picture of the ECO layout with its added cells highlighted
eco-picture: doc/layout_eco.png

# reach of each spare kind at the slow corner, against the specification's figures
SPARE_REACH_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SPARE_REACH := python3 scripts/spare_reach.py $(SPARE_REACH_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SPARE_REACH_KIT)/setRC.tcl
SPARE_REACH_CLAIMS := --claim sg13g2_a221oi_1 90 --claim sg13g2_o21ai_1 130 --claim sg13g2_a21oi_1 160 \
	--claim sg13g2_a22oi_1 160 --claim sg13g2_nor2_1 160 --claim sg13g2_xnor2_1 160 --claim sg13g2_nand2_1 230 \
	--claim sg13g2_inv_1 355 --claim sg13g2_and2_1 355 --claim sg13g2_mux2_1 355 --claim sg13g2_dlygate4sd3_1 355 \
	--repeater sg13g2_buf_2 400 0.26

spare-reach:
	$(SPARE_REACH) build/spare/reach $(SPARE_REACH_CLAIMS)

# an inverter that is said to reach 400 um must fail
spare-reach-selftest:
	@mkdir -p build/spare
	@status=0; $(SPARE_REACH) build/spare/reach-selftest --claim sg13g2_inv_1 400 > build/spare/reach-selftest.log 2>&1 \
		|| status=$$?; \
	grep "FAIL" build/spare/reach-selftest.log | head -n 2; \
	if [ $$status -eq 1 ] && grep -q "FAIL, the specification gives sg13g2_inv_1 400 um" build/spare/reach-selftest.log; then \
		echo "spare-reach-selftest: an inverter said to reach 400 um fails"; \
	else echo "spare-reach-selftest: FAIL, expected exit 1 on the planted claim and got $$status"; exit 1; fi

# picture of the spared layout with its spares and ties highlighted
spare-picture: doc/layout_spare.png

doc/layout_spare.png: build/spare/layout/final.def eco/spare_picture.tcl
	LAYOUT_DIR=build/spare/layout LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_init eco/spare_picture.tcl \
		> build/spare/picture.log 2>&1 || { tail -n 20 build/spare/picture.log; exit 1; }
	@grep "^picture:" build/spare/picture.log

# stream layers that differ between release 1.3 and release 1.4, which may be metal and via layers only
MASK_PYTHON := $(or $(PYTHON_EXE),$(PYTHON))
MASK_BASE := build/spare/layout/final.gds
MASK_DIR := build/metal/masks

metal-masks: $(MASK_BASE) build/metal/layout/final.gds
	@mkdir -p $(MASK_DIR)
	$(MASK_PYTHON) scripts/mask_layers.py $(MASK_BASE) build/metal/layout/final.gds --threads 4 --csv $(MASK_DIR)/masks.csv

# a GatPoly shape planted in release 1.3 must fail; release 1.4's own comparison is the passing case
metal-masks-selftest: $(MASK_BASE)
	@mkdir -p $(MASK_DIR)
	$(MASK_PYTHON) scripts/mask_layers.py --plant-base-change $(MASK_BASE) $(MASK_DIR)/plant_base.gds
	$(MASK_PYTHON) scripts/mask_layers.py $(MASK_BASE) $(MASK_DIR)/plant_base.gds --threads 4 \
		--csv $(MASK_DIR)/plant_base.csv --expect fail:GatPoly.drawing

# picture of the region of the metal-only change with its used spares and changed nets highlighted
metal-picture: doc/layout_metal.png

doc/layout_metal.png: build/metal/layout/final.def eco/metal_picture.tcl
	LAYOUT_DIR=build/metal/layout LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_init eco/metal_picture.tcl \
		> build/metal/picture.log 2>&1 || { tail -n 20 build/metal/picture.log; exit 1; }
	@grep "^picture:" build/metal/picture.log

doc/layout_eco.png: build/eco/layout/final.def eco/picture.tcl
	LAYOUT_DIR=build/eco/layout LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_init eco/picture.tcl \
		> build/eco/picture.log 2>&1 || { tail -n 20 build/eco/picture.log; exit 1; }
	@grep "^picture:" build/eco/picture.log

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

# prove release 1.2's survivor 18 on the patched sequencer
eco-mutant-proofs: eco-rtl
	bash tests/formal/mutate.sh build/formal/mutants
	bash tests/formal/run.sh eco

# prove that reg_irq falls by the acknowledge of the write that clears it, with synchronizers that resolve early or
# late, on releases 1.4 and 1.10, and that release 1.10 sets DONE from eng_end; release 1.3's RTL and five planted
# faults must fail
metal-formal: metal-rtl eco-rtl done-rtl
	bash tests/formal/irq/run.sh

# the same miters must give a counterexample on planted mutants that reach an output
mutant-proofs-selftest:
	bash tests/formal/mutate.sh build/formal/mutants
	bash tests/formal/run.sh selftest

# distance of each clock gate from the flops it clocks, on the routed layout
gate-placement: build/layout/final.def
	$(PYTHON) scripts/gate_placement.py --netlist build/layout/final.v --def build/layout/final.def

# A register outside every group, and a flop whose power no group holds, must each stop the grouping
POWER_GROUPS_FAULT := $(POWER_GROUPS_OUT)/selftest

power-groups-selftest:
	@mkdir -p $(POWER_GROUPS_FAULT)
	sed 's#^u_mask/slot\[0\]\t#u_spare/slot[0]\t#' $(POWER_GROUPS_BUILD)/synth/registers.tsv \
		> $(POWER_GROUPS_FAULT)/registers.tsv
	@status=0; $(PYTHON) scripts/power_groups.py prepare --build $(POWER_GROUPS_BUILD) --out $(POWER_GROUPS_FAULT) \
		--registers $(POWER_GROUPS_FAULT)/registers.tsv > $(POWER_GROUPS_FAULT)/unmatched.log 2>&1 || status=$$?; \
	grep "FAIL" $(POWER_GROUPS_FAULT)/unmatched.log; \
	if [ $$status -eq 1 ] && grep -q "^power groups: FAIL, u_spare/slot matches 0 group patterns" \
		$(POWER_GROUPS_FAULT)/unmatched.log; then \
		echo "power-groups-selftest: the register outside every group was found"; \
	else echo "power-groups-selftest: FAIL, expected exit 1 on u_spare/slot and got $$status"; exit 1; fi
	cp $(POWER_GROUPS_BUILD)/signoff/full/power/instances.tsv $(POWER_GROUPS_FAULT)/instances.tsv
	printf 'u_spare/extra$$_DFF_P_\tsg13g2_sdfrbpq_1\t0.0\t0.0\t0.0\t0.0001\n' >> $(POWER_GROUPS_FAULT)/instances.tsv
	@status=0; $(PYTHON) scripts/power_groups.py prepare --build $(POWER_GROUPS_BUILD) --out $(POWER_GROUPS_FAULT) \
		--instances $(POWER_GROUPS_FAULT)/instances.tsv > $(POWER_GROUPS_FAULT)/sums.log 2>&1 || status=$$?; \
	grep "registers:\|FAIL" $(POWER_GROUPS_FAULT)/sums.log; \
	if [ $$status -eq 1 ] && grep -q "^power groups: registers: .* FAIL" $(POWER_GROUPS_FAULT)/sums.log; then \
		echo "power-groups-selftest: the flop outside the groups broke the register sum"; \
	else echo "power-groups-selftest: FAIL, expected exit 1 on the register sum and got $$status"; exit 1; fi
