# Functional ECO of release 1.1's routed layout

ECO_DIR := build/eco
ECO_FROZEN_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_BENCH := $(ECO_DIR)/tb/pka_tb.sv
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_VIEWS := $(ECO_DIR)/views
ECO_CONFIG := signoff/pka_eco.toml
ECO_COMMA := ,

.PHONY: eco-rtl eco-bench eco-synth eco-layout eco-gds eco-views eco-equivalence eco-signoff eco-front

eco-rtl: $(ECO_RTL)

eco-bench: $(ECO_BENCH)

eco-synth: $(ECO_DIR)/synth/pka.v

eco-layout: $(ECO_LAYOUT)/final.def

eco-gds: $(ECO_LAYOUT)/final.gds

# Apply the RTL patch to a copy of the frozen RTL
$(ECO_RTL) &: $(ECO_FROZEN_RTL) eco/rtl.patch
	@rm -rf $(ECO_DIR)/rtl
	@mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch < eco/rtl.patch

# Apply the bench patch to a copy of the locked bench
$(ECO_BENCH): tb/pka_tb.sv eco/bench.patch
	@rm -rf $(ECO_DIR)/tb
	@mkdir -p $(ECO_DIR)/tb
	cp tb/pka_tb.sv $(ECO_DIR)/tb/pka_tb.sv
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch < eco/bench.patch

# Synthesize the patched RTL with the same script
$(ECO_DIR)/synth/pka.v: $(ECO_RTL) constraints/pka_func.sdc tools/synth.tcl
	@mkdir -p $(ECO_DIR)/synth
	set -o pipefail; gatesyn tools/synth.tcl $(SYNTH_TOP) $(ECO_DIR)/synth $(ECO_RTL) 2>&1 | tee $(ECO_DIR)/synth/synth.log

# Compare the two syntheses register by register and list the points that differ
# The checker runs in the real folder with its inputs one level down, and must find a difference.
$(ECO_DIR)/points.txt: build/synth/pka.v $(ECO_DIR)/synth/pka.v tools/eco_points.py
	@rm -rf $(ECO_DIR)/compare
	@mkdir -p $(ECO_DIR)/compare/in
	cp build/synth/pka.v $(ECO_DIR)/compare/in/frozen.v
	cp $(ECO_DIR)/synth/pka.v $(ECO_DIR)/compare/in/changed.v
	@printf '%s\n' "input_paths: [in/frozen.v, in/changed.v]" "verilog_design1_top: $(SYNTH_TOP)" \
		"verilog_design2_top: $(SYNTH_TOP)" "liberty_files: [$(subst $(eval) ,$(ECO_COMMA) ,$(strip $(ECO_LIBERTY)))]" \
		"registers: paired" "clock: [clk, pclk]" "max_reported_differences: 100000" \
		"report_json: report.json" "log_file: compare.log" "threads: 8" "budget_wall_s: 1800" \
		> $(ECO_DIR)/compare/job.yaml
	@status=0; cd $$(realpath $(ECO_DIR)/compare) && eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -E "^(NOT-)?EQUIVALENT|points that differ" $(ECO_DIR)/compare/run.log | head -n 2; \
	if [ $$status -ne 1 ]; then echo "eco: FAIL, the comparison of the syntheses ended with exit $$status"; exit 1; fi
	python3 tools/eco_points.py $(ECO_DIR)/compare/report.json $@

# Write the patch for the routed netlist and prove it against the changed synthesis
$(ECO_DIR)/patch/patch.txt: $(ECO_DIR)/points.txt $(LAYOUT_DIR)/final.v scripts/eco_netlist.py tools/eco_patch.sh
	tools/eco_patch.sh build/synth/pka.v $(ECO_DIR)/synth/pka.v $(LAYOUT_DIR)/final.v $(ECO_DIR)/points.txt \
		$(ECO_DIR)/patch

# Run one ECO stage under laypnr
define eco_stage
	@mkdir -p $(ECO_LAYOUT)
	@echo "eco: $(1) started"
	@start=$$(date +%s); \
	if ECO_STAGE=$(1) LAYOUT_DIR=$(ECO_LAYOUT) ECO_PATCH=$(ECO_DIR)/patch/patch.txt \
		laypnr --no-guess -exit tools/eco_stage.tcl > $(ECO_LAYOUT)/eco_$(1).log 2>&1; then \
		grep -E "^eco: |^eco_[a-z]+: " $(ECO_LAYOUT)/eco_$(1).log; \
		echo "eco: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 20 $(ECO_LAYOUT)/eco_$(1).log; echo "eco: $(1) FAILED, see $(ECO_LAYOUT)/eco_$(1).log"; exit 1; \
	fi
endef

# Start from the routed database of release 1.1
$(ECO_LAYOUT)/start.odb: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(ECO_LAYOUT)
	cp $< $@

$(ECO_LAYOUT)/eco_placed.odb: $(ECO_LAYOUT)/start.odb $(ECO_DIR)/patch/patch.txt eco/place.tcl eco/common.tcl \
		tools/eco_stage.tcl \
		$(LAYOUT_SETTINGS)
	$(call eco_stage,place)

$(ECO_LAYOUT)/eco_routed.odb: $(ECO_LAYOUT)/eco_placed.odb eco/route.tcl
	$(call eco_stage,route)

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/eco_routed.odb eco/fix.tcl eco/common.tcl
	$(call eco_stage,fix)

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.odb
	@test -s $@ || { echo "eco: $@ missing after routing"; exit 1; }

# Stream the patched DEF with the cell and SRAM layouts
$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/gds.py
	@echo "eco: gds started"
	@$(LAYOUT_GDS_PYTHON) flow/gds.py $(ECO_LAYOUT)/final.def $@ > $(ECO_LAYOUT)/gds.log 2>&1 \
		|| { tail -n 20 $(ECO_LAYOUT)/gds.log; echo "eco: gds FAILED, see $(ECO_LAYOUT)/gds.log"; exit 1; }
	@tail -n 1 $(ECO_LAYOUT)/gds.log

# Hand-off views of the patched layout, with their checks
# The layout rules of the flow must not remake the patched layout, so its files are given as old.
ECO_LAYOUT_FILES := $(addprefix $(ECO_LAYOUT)/,final.odb final.def final.v final.gds)

eco-views: $(ECO_LAYOUT_FILES)
	$(MAKE) --no-print-directory views LAYOUT_DIR=$(ECO_LAYOUT) VIEWS_DIR=$(ECO_VIEWS) $(addprefix -o ,$(ECO_LAYOUT_FILES))

# Prove the patched netlist against the patched RTL
eco-equivalence: $(ECO_LAYOUT)/final.v $(ECO_DIR)/synth/pka.v
	DESIGN=eco/design.json STAGES=$(ECO_DIR)/synth/stages tools/eqcheck.sh $(ECO_LAYOUT)/final.v $(ECO_DIR)/equivalence

# Lock, design, bench and mutants of the ECO on its RTL
eco-front: $(ECO_RTL) $(ECO_BENCH)
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/eco-front

# Sign off the patched layout
eco-signoff: $(ECO_LAYOUT)/final.gds $(ECO_RTL) $(ECO_BENCH) eco-views
	signoff run $(ECO_CONFIG) -j $(THREADS) --out build/signoff/eco

# Own checks on the patched RTL and layout
# The release-diff check compares with release 1.0 and is left out, because the scrub changes the ports' timing by
# design. Each check runs in a make of its own, so that the ECO's inputs replace the release's.
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_CHECK_VARS := CHECKS_DIR=$(ECO_CHECKS_DIR) SYNTH_RTL="$(ECO_RTL)" CHECKS_NETLISTS=$(ECO_LAYOUT)/final.v \
	CHECKS_GDS=$(ECO_LAYOUT)/final.gds $(addprefix -o ,$(ECO_LAYOUT_FILES))
ECO_OWN_CHECKS := scan-check reset-check trace-check gate-trace-check clock-report tm2-check erase-check mask-check

.PHONY: eco-own-checks eco-own-checks-selftest eco-erase-after-run eco-erase-after-run-selftest eco-bench-selftest \
	eco-scrub-mask eco-scrub-mask-selftest eco-mask-mutants

eco-own-checks: $(ECO_RTL) $(ECO_LAYOUT)/final.gds
	@failed=""; for check in $(ECO_OWN_CHECKS); do \
		CLOCK_REPORT_DB=$(CURDIR)/$(ECO_LAYOUT)/final.odb $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) \
			|| failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory eco-erase-after-run || failed="$$failed eco-erase-after-run"; \
	if [ -n "$$failed" ]; then echo "eco own checks: FAIL:$$failed"; exit 1; fi; \
	echo "eco own checks: pass"

# The gate-trace, erase and mask self-tests plant their faults in release 1.1's RTL files, so they run with the
# release's own checks and not here.
ECO_SELFTESTS := $(filter-out gate-trace-check erase-check mask-check,$(ECO_OWN_CHECKS))

eco-own-checks-selftest: $(ECO_RTL) $(ECO_LAYOUT)/final.gds $(ECO_BENCH)
	@failed=""; for check in $(ECO_SELFTESTS); do \
		CLOCK_REPORT_DB=$(CURDIR)/$(ECO_LAYOUT)/final.odb $(MAKE) --no-print-directory $$check-selftest \
			$(ECO_CHECK_VARS) || failed="$$failed $$check-selftest"; \
	done; \
	$(MAKE) --no-print-directory eco-erase-after-run-selftest || failed="$$failed eco-erase-after-run-selftest"; \
	$(MAKE) --no-print-directory eco-bench-selftest || failed="$$failed eco-bench-selftest"; \
	if [ -n "$$failed" ]; then echo "eco own checks selftest: FAIL:$$failed"; exit 1; fi; \
	echo "eco own checks selftest: pass"

# Read unwritten words after a run, on the patched RTL
eco-erase-after-run: $(ECO_RTL)
	@mkdir -p $(ECO_CHECKS_DIR)/erase-after-run
	set -o pipefail; $(CHECKS_SIM) --threads 4 $(CHECKS_MODELS) $(ECO_RTL) tests/common/check_host.sv \
		tests/erase/erase_tb.sv --top erase_tb +after_run 2>&1 | tee $(ECO_CHECKS_DIR)/erase-after-run/erase.log

# The same reads must fail on release 1.1's RTL, which has no scrub
eco-erase-after-run-selftest:
	@mkdir -p $(ECO_CHECKS_DIR)/erase-after-run
	@status=0; $(CHECKS_SIM) --threads 4 $(CHECKS_MODELS) $(SYNTH_RTL) tests/common/check_host.sv \
		tests/erase/erase_tb.sv --top erase_tb +after_run > $(ECO_CHECKS_DIR)/erase-after-run/selftest.log 2>&1 \
		|| status=$$?; \
	grep "after the run\|FAIL" $(ECO_CHECKS_DIR)/erase-after-run/selftest.log | head -n 8; \
	if [ $$status -eq 1 ] && grep -q "erase: FAIL after a run, 5 of 5 reads of unwritten words returned nonzero" \
		$(ECO_CHECKS_DIR)/erase-after-run/selftest.log; then \
		echo "eco-erase-after-run-selftest: release 1.1 fails the reads after a run"; \
	else echo "eco-erase-after-run-selftest: FAIL, expected exit 1 on release 1.1 and got $$status"; exit 1; fi

# The ECO's bench must fail on release 1.1's RTL at the reads of the failing case
# The simulator ends a failing bench with BENCH FAIL and exit 0, so the last line is what counts.
eco-bench-selftest: $(ECO_BENCH)
	@mkdir -p $(ECO_CHECKS_DIR)/bench
	@status=0; $(CHECKS_SIM) --threads 4 $(CHECKS_MODELS) $(SYNTH_RTL) tb/pka_port_monitor.sv $(ECO_BENCH) \
		--top pka_tb +test=erase +period_ns=7.3 > $(ECO_CHECKS_DIR)/bench/selftest.log 2>&1 || status=$$?; \
	grep "WINDEX 12 after DONE" $(ECO_CHECKS_DIR)/bench/selftest.log | head -n 4; tail -n 1 $(ECO_CHECKS_DIR)/bench/selftest.log; \
	if grep -q "M word 12, read 1 of 4 from WINDEX 12 after DONE" $(ECO_CHECKS_DIR)/bench/selftest.log \
		&& tail -n 1 $(ECO_CHECKS_DIR)/bench/selftest.log | grep -q "BENCH FAIL"; then \
		echo "eco-bench-selftest: the ECO's bench fails release 1.1 at the failing case"; \
	else echo "eco-bench-selftest: FAIL, expected BENCH FAIL at WINDEX 12 on release 1.1 (exit $$status)"; exit 1; fi

# Watch every SRAM write of the scrub against its bank's current mask and the words the scrub must overwrite, on the
# patched RTL
ECO_SCRUB_DIR := $(ECO_CHECKS_DIR)/scrub-mask
ECO_SCRUB_FAULT := $(ECO_SCRUB_DIR)/fault
ECO_SCRUB_BENCH := tests/common/check_host.sv tests/erase/scrub_tb.sv --top scrub_tb

eco-scrub-mask: $(ECO_RTL)
	@mkdir -p $(ECO_SCRUB_DIR)
	set -o pipefail; $(CHECKS_SIM) --threads 4 $(CHECKS_MODELS) $(ECO_RTL) $(ECO_SCRUB_BENCH) 2>&1 \
		| tee $(ECO_SCRUB_DIR)/scrub.log
	@grep -q "^scrub: pass" $(ECO_SCRUB_DIR)/scrub.log || { echo "eco-scrub-mask: FAIL, no verdict in the log"; exit 1; }

# A scrub that stores K's unmasked read register must be found in bank k alone, in each of the four scrubs
eco-scrub-mask-selftest: $(ECO_RTL)
	@rm -rf $(ECO_SCRUB_FAULT) && mkdir -p $(ECO_SCRUB_FAULT)
	cp -r $(ECO_DIR)/rtl $(ECO_SCRUB_FAULT)/rtl
	patch -p1 -d $(ECO_SCRUB_FAULT) --no-backup-if-mismatch < tests/cases/eco_scrub_raw_write.patch
	@status=0; $(CHECKS_SIM) --threads 4 $(CHECKS_MODELS) $(patsubst $(ECO_DIR)/rtl/%,$(ECO_SCRUB_FAULT)/rtl/%,$(ECO_RTL)) \
		$(ECO_SCRUB_BENCH) > $(ECO_SCRUB_DIR)/selftest.log 2>&1 || status=$$?; \
	grep "^scrub: bank [a-z0-9]* has\|^scrub: [0-9]* scrubs\|FAIL" $(ECO_SCRUB_DIR)/selftest.log; \
	others=$$(grep "^scrub: bank" $(ECO_SCRUB_DIR)/selftest.log | grep -vc "^scrub: bank k "); \
	if [ $$status -eq 1 ] && [ "$$others" = 0 ] && [ $$(grep -c "^scrub: bank k has [0-9]* writes not under the current mask" \
		$(ECO_SCRUB_DIR)/selftest.log) -eq 4 ]; then \
		echo "eco-scrub-mask-selftest: the unmasked scrub write was found in bank k alone, in all four scrubs"; \
	else echo "eco-scrub-mask-selftest: FAIL, expected exit 1 with bank k alone in four scrubs (exit $$status)"; exit 1; fi

# Each of release 1.2's mutants 20, 23 and 96 must end the ECO's bench, with the bank mask checker bound in, in
# BENCH FAIL at the checker
# Each mutant weakens one bank's mask without a change at the ports, so only a checker at the SRAM pins can see it.
# Sign-off's bench may not reach inside the design, which is why the checker is bound in here and not in the bench's
# file list. The rng run waits for random words after a reset and after an abort, which mutant 23 needs, so that one
# run serves all three. The unmutated RTL must pass it first.
ECO_BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["bench"]["files"]))')
ECO_MUTANT_DIR := $(ECO_CHECKS_DIR)/mask-mutants
ECO_MUTANT_BENCH := tests/masks/bank_mask_checker.sv --top pka_tb +test=rng +period_ns=7.3
ECO_MASK_MUTANTS := 20:p0 23:x 96:l1

eco-mask-mutants: $(ECO_RTL) $(ECO_BENCH)
	@mkdir -p $(ECO_MUTANT_DIR)
	@$(CHECKS_SIM) --threads 4 $(CHECKS_MODELS) $(ECO_RTL) $(ECO_BENCH_FILES) $(ECO_MUTANT_BENCH) \
		> $(ECO_MUTANT_DIR)/unmutated.log 2>&1; \
	grep "^bank masks:" $(ECO_MUTANT_DIR)/unmutated.log; \
	if ! tail -n 1 $(ECO_MUTANT_DIR)/unmutated.log | grep -q "BENCH PASS"; then \
		tail -n 5 $(ECO_MUTANT_DIR)/unmutated.log; echo "eco-mask-mutants: FAIL, the unmutated RTL fails the run"; exit 1; fi
	@survived=""; for mutant in $(ECO_MASK_MUTANTS); do \
		number=$${mutant%%:*}; bank=$${mutant#*:}; dir=$(ECO_MUTANT_DIR)/mutant_$$number; \
		rm -rf $$dir && mkdir -p $$dir && cp -r $(ECO_DIR)/rtl $$dir/rtl \
			&& patch -s -p1 -d $$dir --no-backup-if-mismatch < tests/cases/eco_mutant_$$number.patch \
			|| { echo "eco-mask-mutants: FAIL, mutant $$number could not be applied"; exit 1; }; \
		echo "eco-mask-mutants: $$(head -n 1 tests/cases/eco_mutant_$$number.patch)"; \
		$(CHECKS_SIM) --threads 4 $(CHECKS_MODELS) $(patsubst $(ECO_DIR)/rtl/%,$$dir/rtl/%,$(ECO_RTL)) $(ECO_BENCH_FILES) \
			$(ECO_MUTANT_BENCH) > $$dir.log 2>&1; \
		grep -m 2 "bank masks:" $$dir.log; tail -n 1 $$dir.log; \
		if grep -q "bank masks: erase [0-9]* at clk edge [0-9]*: bank $$bank mask high half" $$dir.log \
			&& tail -n 1 $$dir.log | grep -q "BENCH FAIL"; then \
			echo "eco-mask-mutants: mutant $$number killed by the checker at bank $$bank"; \
		else survived="$$survived $$number"; fi; \
	done; \
	if [ -n "$$survived" ]; then echo "eco-mask-mutants: FAIL, not killed by the checker:$$survived"; exit 1; fi; \
	echo "eco-mask-mutants: pass, mutants 20, 23 and 96 killed"
