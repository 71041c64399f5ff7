# Metal-only ECO on release 1.3's routed layout: reg_irq falls by the acknowledge of the write that clears it

METAL_DIR := build/metal
METAL_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/metal_design.json"))["files"]))')
METAL_BENCH := $(METAL_DIR)/tb/pka_tb.sv
METAL_LAYOUT := $(METAL_DIR)/layout
METAL_VIEWS := $(METAL_DIR)/views
METAL_CONFIG := signoff/pka_metal.toml

.PHONY: metal-rtl metal-bench metal-synth

metal-rtl: $(METAL_RTL)

metal-bench: $(METAL_BENCH)

metal-synth: $(METAL_DIR)/synth/pka.v

# Apply the second RTL patch to a copy of release 1.3's RTL, which is release 1.1's with the scrub patch
$(METAL_RTL) &: $(ECO_RTL) eco/metal_rtl.patch
	@rm -rf $(METAL_DIR)/rtl
	@mkdir -p $(METAL_DIR)
	cp -r $(ECO_DIR)/rtl $(METAL_DIR)/rtl
	patch -p1 -d $(METAL_DIR) --no-backup-if-mismatch < eco/metal_rtl.patch

# Apply the second bench patch to a copy of release 1.3's bench
$(METAL_BENCH): $(ECO_BENCH) eco/metal_bench.patch
	@rm -rf $(METAL_DIR)/tb
	@mkdir -p $(METAL_DIR)/tb
	cp $(ECO_BENCH) $(METAL_BENCH)
	patch -p1 -d $(METAL_DIR) --no-backup-if-mismatch < eco/metal_bench.patch

# Synthesize the patched RTL with the same script
$(METAL_DIR)/synth/pka.v: $(METAL_RTL) constraints/pka_func.sdc tools/synth.tcl
	@mkdir -p $(METAL_DIR)/synth
	set -o pipefail; gatesyn tools/synth.tcl $(SYNTH_TOP) $(METAL_DIR)/synth $(METAL_RTL) 2>&1 \
		| tee $(METAL_DIR)/synth/synth.log

# Run one stage of the change under laypnr
define metal_stage
	@mkdir -p $(METAL_LAYOUT)
	@echo "metal: $(1) started"
	@start=$$(date +%s); \
	if METAL_STAGE=$(1) LAYOUT_DIR=$(METAL_LAYOUT) laypnr --no-guess -exit tools/metal_stage.tcl \
		> $(METAL_LAYOUT)/metal_$(1).log 2>&1; then \
		grep -E "^metal(_final)?: " $(METAL_LAYOUT)/metal_$(1).log; \
		echo "metal: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 20 $(METAL_LAYOUT)/metal_$(1).log; echo "metal: $(1) FAILED, see $(METAL_LAYOUT)/metal_$(1).log"; \
		exit 1; \
	fi
endef

.PHONY: metal-layout metal-gds

metal-layout: $(METAL_LAYOUT)/final.def

metal-gds: $(METAL_LAYOUT)/final.gds

# Start from the routed database of release 1.3
$(METAL_LAYOUT)/start.odb: $(SPARE_LAYOUT)/final.odb
	@mkdir -p $(METAL_LAYOUT)
	cp $< $@

# Make the change's connections and free the changed nets of their wires
$(METAL_LAYOUT)/metal_edited.def $(METAL_LAYOUT)/metal_nets.txt $(METAL_LAYOUT)/metal_used.txt &: $(METAL_LAYOUT)/start.odb eco/metal_edit.tcl \
		tools/metal_stage.tcl $(LAYOUT_SETTINGS)
	$(call metal_stage,edit)

# Route the changed nets among the held wires and splice their wiring into the edited layout
$(METAL_LAYOUT)/metal_routed.def: $(METAL_LAYOUT)/metal_edited.def $(METAL_LAYOUT)/metal_nets.txt eco/metal_route.tcl \
		scripts/def_splice.py
	$(call metal_stage,route)
	python3 scripts/def_splice.py $(METAL_LAYOUT)/metal_edited.def $(METAL_LAYOUT)/metal_nets.def $@ \
		--net-list $(METAL_LAYOUT)/metal_nets.txt

# Check the spliced layout and write its database, netlist and parasitics
$(METAL_LAYOUT)/final.odb: $(METAL_LAYOUT)/metal_routed.def eco/metal_final.tcl
	$(call metal_stage,final)

$(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/final.v: $(METAL_LAYOUT)/final.odb
	@test -s $@ || { echo "metal: $@ missing after the final stage"; exit 1; }

# Stream the changed DEF with the cell and SRAM layouts
$(METAL_LAYOUT)/final.gds: $(METAL_LAYOUT)/final.def flow/gds.py
	@echo "metal: gds started"
	@$(LAYOUT_GDS_PYTHON) flow/gds.py $(METAL_LAYOUT)/final.def $@ > $(METAL_LAYOUT)/gds.log 2>&1 \
		|| { tail -n 20 $(METAL_LAYOUT)/gds.log; echo "metal: gds FAILED, see $(METAL_LAYOUT)/gds.log"; exit 1; }
	@tail -n 1 $(METAL_LAYOUT)/gds.log

# Hand-off views of the changed layout, with their checks
METAL_LAYOUT_FILES := $(addprefix $(METAL_LAYOUT)/,final.odb final.def final.v final.gds)

.PHONY: metal-views metal-equivalence metal-front metal-signoff metal-distance metal-own-checks \
	metal-own-checks-selftest

metal-views: $(METAL_LAYOUT_FILES)
	$(MAKE) --no-print-directory views LAYOUT_DIR=$(METAL_LAYOUT) VIEWS_DIR=$(METAL_VIEWS) \
		$(addprefix -o ,$(METAL_LAYOUT_FILES))

# Prove the changed netlist against the RTL with both patches
metal-equivalence: $(METAL_LAYOUT)/final.v $(METAL_DIR)/synth/pka.v
	DESIGN=eco/metal_design.json STAGES=$(METAL_DIR)/synth/stages tools/eqcheck.sh $(METAL_LAYOUT)/final.v \
		$(METAL_DIR)/equivalence

# Lock, design and bench of the metal-only change
metal-front: $(METAL_RTL) $(METAL_BENCH)
	signoff run $(METAL_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/metal-front

# Sign off the changed layout
metal-signoff: $(METAL_LAYOUT)/final.gds $(METAL_RTL) $(METAL_BENCH) metal-views
	signoff run $(METAL_CONFIG) -j $(THREADS) --out build/signoff/metal

# Distance from each logic cell to the nearest spare left of each kind
metal-distance: $(METAL_LAYOUT)/final.def
	python3 scripts/spare_distance.py $(METAL_LAYOUT)/final.def $(SPARE_CELL_LEF) $(SPARE_LIMITS) \
		--used $(METAL_LAYOUT)/metal_used.txt --csv $(METAL_DIR)/distance.csv

# Own checks on the changed layout
METAL_CHECKS_DIR := $(METAL_DIR)/checks
METAL_CHECK_VARS := CHECKS_DIR=$(METAL_CHECKS_DIR) SYNTH_RTL="$(METAL_RTL)" CHECKS_NETLISTS=$(METAL_LAYOUT)/final.v \
	CHECKS_GDS=$(METAL_LAYOUT)/final.gds $(addprefix -o ,$(METAL_LAYOUT_FILES))
METAL_OWN_CHECKS := scan-check reset-check trace-check gate-trace-check clock-report tm2-check

metal-own-checks: $(METAL_RTL) $(METAL_LAYOUT)/final.gds
	@failed=""; for check in $(METAL_OWN_CHECKS); do \
		CLOCK_REPORT_DB=$(CURDIR)/$(METAL_LAYOUT)/final.odb $(MAKE) --no-print-directory $$check $(METAL_CHECK_VARS) \
			|| failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory metal-distance || failed="$$failed metal-distance"; \
	if [ -n "$$failed" ]; then echo "metal own checks: FAIL:$$failed"; exit 1; fi; \
	echo "metal own checks: pass"

METAL_SELFTESTS := $(filter-out gate-trace-check,$(METAL_OWN_CHECKS))

metal-own-checks-selftest: $(METAL_RTL) $(METAL_LAYOUT)/final.gds
	@failed=""; for check in $(METAL_SELFTESTS); do \
		CLOCK_REPORT_DB=$(CURDIR)/$(METAL_LAYOUT)/final.odb $(MAKE) --no-print-directory $$check-selftest \
			$(METAL_CHECK_VARS) || failed="$$failed $$check-selftest"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal own checks selftest: FAIL:$$failed"; exit 1; fi; \
	echo "metal own checks selftest: pass"

# Interrupt test of the ECO bench
METAL_IRQ_DIR := $(METAL_CHECKS_DIR)/irq
METAL_BENCH_FILES := tb/pka_port_monitor.sv $(METAL_BENCH) --top pka_tb
METAL_MUTANTS := ack_two_stages clear_wins enable_unaccepted irq_next_only irq_no_done_next irq_no_enable_next \
	stages_on_irq start_unaccepted

.PHONY: metal-bench-selftest metal-irq-netlist metal-mutants

# The interrupt test must fail on release 1.3's RTL with the failing write printed, at 7.3 ns for the margin that a
# late synchronizer needs, and at 9.1 ns for the rule itself
metal-bench-selftest: $(ECO_RTL) $(METAL_BENCH)
	@mkdir -p $(METAL_IRQ_DIR)
	@failed=""; for run in "7.3:fell at the edge at which reg_ack rose" "9.1:still high at the pclk edge at which reg_ack rose"; do \
		period=$${run%%:*}; text=$${run#*:}; log=$(METAL_IRQ_DIR)/release_1.3_$$period.log; \
		$(CHECKS_SIM) --threads 2 $(CHECKS_MODELS) $(ECO_RTL) $(METAL_BENCH_FILES) +test=irq +seed=1 +period_ns=$$period \
			> $$log 2>&1; \
		grep -m 1 "reg_irq $$text" $$log; tail -n 1 $$log; \
		if grep -q "reg_irq $$text" $$log && tail -n 1 $$log | grep -q "BENCH FAIL"; then \
			echo "metal-bench-selftest: release 1.3 fails at $$period ns as expected"; \
		else failed="$$failed $$period"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "metal-bench-selftest: FAIL, release 1.3 did not fail at$$failed ns"; exit 1; fi

# The interrupt test on the changed netlist, at both periods
metal-irq-netlist: $(METAL_LAYOUT)/final.v $(METAL_BENCH)
	@mkdir -p $(METAL_IRQ_DIR)
	@failed=""; for period in 7.3 9.1; do \
		log=$(METAL_IRQ_DIR)/netlist_$$period.log; \
		$(CHECKS_SIM) --threads 4 $(CHECKS_MODELS) $(METAL_LAYOUT)/final.v $(METAL_BENCH_FILES) +test=irq +seed=1 \
			+period_ns=$$period > $$log 2>&1; \
		grep "^irq: .* writes\|^irq: [a-z ]*sweep" $$log | head -n 4; tail -n 1 $$log; \
		tail -n 1 $$log | grep -q "BENCH PASS" || failed="$$failed $$period"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal-irq-netlist: FAIL at$$failed ns"; exit 1; fi; \
	echo "metal-irq-netlist: pass on the changed netlist at 7.3 ns and 9.1 ns"

# Each mutant of the patched lines must fail the interrupt test, at 7.3 ns or else at 9.1 ns
metal-mutants: $(METAL_RTL) $(METAL_BENCH)
	@mkdir -p $(METAL_IRQ_DIR)
	@survived=""; for mutant in $(METAL_MUTANTS); do \
		dir=$(METAL_IRQ_DIR)/mutant_$$mutant; \
		rm -rf $$dir && mkdir -p $$dir && cp -r $(METAL_DIR)/rtl $$dir/rtl \
			&& patch -s -p1 -d $$dir --no-backup-if-mismatch < tests/cases/metal_mutant_$$mutant.patch \
			|| { echo "metal-mutants: FAIL, mutant $$mutant could not be applied"; exit 1; }; \
		echo "metal-mutants: $$(head -n 1 tests/cases/metal_mutant_$$mutant.patch)"; \
		killed=""; for period in 7.3 9.1; do \
			$(CHECKS_SIM) --threads 2 $(CHECKS_MODELS) $(patsubst $(METAL_DIR)/rtl/%,$$dir/rtl/%,$(METAL_RTL)) \
				$(METAL_BENCH_FILES) +test=irq +seed=1 +period_ns=$$period > $$dir/$$period.log 2>&1; \
			if tail -n 1 $$dir/$$period.log | grep -q "BENCH FAIL"; then \
				grep -m 1 "MISS" $$dir/$$period.log | cut -c 1-240; killed=$$period; break; fi; \
		done; \
		if [ -n "$$killed" ]; then echo "metal-mutants: $$mutant killed at $$killed ns"; \
		else survived="$$survived $$mutant"; fi; \
	done; \
	if [ -n "$$survived" ]; then echo "metal-mutants: FAIL, survivors:$$survived"; exit 1; fi; \
	echo "metal-mutants: pass, $(words $(METAL_MUTANTS)) mutants killed"

# Slew of each changed net, slack at the change's endpoints and the two crossing delays, one corner and mode a session
METAL_REPORTS := $(foreach corner,slow fast,$(foreach mode,func shift,$(METAL_DIR)/report/$(mode)_$(corner).log))

.PHONY: metal-report

metal-report: $(METAL_REPORTS)
	@grep -h "^metal report: " $(METAL_REPORTS) | grep -v " net \| crossing " || true
	@python3 scripts/def_net_length.py $(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/metal_nets.txt

$(METAL_DIR)/report/%.log: eco/metal_report.tcl metal-views
	@mkdir -p $(METAL_DIR)/report
	@set -- $(subst _, ,$*); \
	METAL_MODE=$$1 METAL_CORNER=$$2 VIEWS_DIR=$(METAL_VIEWS) LAYOUT_DIR=$(METAL_LAYOUT) \
		laypnr --no-guess -exit eco/metal_report.tcl > $@ 2>&1 || { tail -n 20 $@; rm -f $@; exit 1; }
