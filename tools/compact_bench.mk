# Bench checks of the compact derivative

# Stop unless the derivative's rules come first, because the folders below are removed and rebuilt
ifeq ($(COMPACT_CHECKS_DIR),)
$(error tools/compact_bench.mk needs tools/compact.mk to be included before it)
endif

COMPACT_MACRO_MODELS := $(foreach macro,$(COMPACT_MACROS),$(CHECKS_KIT)/sg13g2_sram/verilog/$(macro).v)
COMPACT_MODELS := $(filter-out $(COMPACT_MACRO_MODELS),$(CHECKS_MODELS)) $(COMPACT_MACRO_MODELS)
COMPACT_BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("compact/design.json"))["bench"]["files"]))')
COMPACT_RNG_RUN := --top pka_tb +test=rng +period_ns=7.3

.PHONY: compact-masks-check compact-mask-mutants compact-depth-selftest

# The rng run with the checker bound into both macros must pass, and the locked checker, which binds into the
# 256-word macro alone, must fail on its count of macros
COMPACT_MASKS_DIR := $(COMPACT_CHECKS_DIR)/masks

compact-masks-check: $(COMPACT_RTL) $(COMPACT_MASKS) $(METAL_BENCH)
	@mkdir -p $(COMPACT_MASKS_DIR)
	@echo "compact-masks-check: rng run with the patched checker"
	@status=0; $(CHECKS_SIM) --threads 4 $(COMPACT_MODELS) $(COMPACT_RTL) $(COMPACT_BENCH_FILES) $(COMPACT_MASKS) \
		$(COMPACT_RNG_RUN) > $(COMPACT_MASKS_DIR)/patched.log 2>&1 || status=$$?; \
	grep "^bank masks:\|^MISS" $(COMPACT_MASKS_DIR)/patched.log | head -n 4; tail -n 1 $(COMPACT_MASKS_DIR)/patched.log; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(COMPACT_MASKS_DIR)/patched.log | grep -q "^BENCH PASS" \
		|| ! grep -q "^bank masks: erase 1 at clk edge [0-9]*, the six banks hold the 12 words drawn for them" \
		$(COMPACT_MASKS_DIR)/patched.log; then \
		echo "compact-masks-check: FAIL, the patched checker did not pass the rng run (exit $$status)"; exit 1; fi
	@echo "compact-masks-check: rng run with the locked checker"
	@status=0; $(CHECKS_SIM) --threads 4 $(COMPACT_MODELS) $(COMPACT_RTL) $(COMPACT_BENCH_FILES) \
		tests/masks/bank_mask_checker.sv $(COMPACT_RNG_RUN) > $(COMPACT_MASKS_DIR)/locked.log 2>&1 || status=$$?; \
	grep "^MISS" $(COMPACT_MASKS_DIR)/locked.log | head -n 4; tail -n 1 $(COMPACT_MASKS_DIR)/locked.log; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(COMPACT_MASKS_DIR)/locked.log | grep -q "^BENCH FAIL" \
		|| ! grep -q "^MISS .*: bank masks: 2 of 6 SRAM macros found$$" $(COMPACT_MASKS_DIR)/locked.log \
		|| [ $$(grep -c "^MISS" $(COMPACT_MASKS_DIR)/locked.log) -ne 1 ]; then \
		echo "compact-masks-check: FAIL, expected the locked checker to miss the 64-word macros alone (exit $$status)"; \
		exit 1; fi
	@echo "compact-masks-check: pass, the patched checker finds the six banks' words, the locked one 2 of 6 macros"

# Each mutant weakens the mask of the 64-word bank that its name begins with, and must end the rng run in BENCH FAIL
# at the checker, at that bank alone. The unmutated RTL must pass the run first.
COMPACT_MUTANT_DIR := $(COMPACT_CHECKS_DIR)/mask-mutants
COMPACT_MASK_MUTANTS := l0_erase_high_half p0_next_high_bit p1_commit_low_half

compact-mask-mutants: $(COMPACT_RTL) $(COMPACT_MASKS) $(METAL_BENCH)
	@mkdir -p $(COMPACT_MUTANT_DIR)
	@echo "compact-mask-mutants: rng run on the unmutated RTL"
	@status=0; $(CHECKS_SIM) --threads 4 $(COMPACT_MODELS) $(COMPACT_RTL) $(COMPACT_BENCH_FILES) $(COMPACT_MASKS) \
		$(COMPACT_RNG_RUN) > $(COMPACT_MUTANT_DIR)/unmutated.log 2>&1 || status=$$?; \
	grep "^bank masks:" $(COMPACT_MUTANT_DIR)/unmutated.log; tail -n 1 $(COMPACT_MUTANT_DIR)/unmutated.log; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(COMPACT_MUTANT_DIR)/unmutated.log | grep -q "^BENCH PASS"; then \
		echo "compact-mask-mutants: FAIL, the unmutated RTL fails the run (exit $$status)"; exit 1; fi
	@survived=""; for mutant in $(COMPACT_MASK_MUTANTS); do \
		bank=$${mutant%%_*}; dir=$(COMPACT_MUTANT_DIR)/$$mutant; \
		rm -rf $$dir && mkdir -p $$dir && cp -r $(COMPACT_DIR)/rtl $$dir/rtl \
			&& patch -s -p1 -d $$dir --no-backup-if-mismatch < tests/cases/compact_mutant_$$mutant.patch \
			|| { echo "compact-mask-mutants: FAIL, mutant $$mutant could not be applied"; exit 1; }; \
		echo "compact-mask-mutants: $$(head -n 1 tests/cases/compact_mutant_$$mutant.patch)"; \
		$(CHECKS_SIM) --threads 4 $(COMPACT_MODELS) $(patsubst $(COMPACT_DIR)/rtl/%,$$dir/rtl/%,$(COMPACT_RTL)) \
			$(COMPACT_BENCH_FILES) $(COMPACT_MASKS) $(COMPACT_RNG_RUN) > $$dir.log 2>&1; \
		grep -m 2 "bank masks:" $$dir.log | cut -c 1-200; tail -n 1 $$dir.log; \
		others=$$(grep "bank masks: erase [0-9]* at clk edge [0-9]*: bank " $$dir.log \
			| grep -vc "bank masks: erase [0-9]* at clk edge [0-9]*: bank $$bank mask "); \
		if grep -q "bank masks: erase [0-9]* at clk edge [0-9]*: bank $$bank mask \(low\|high\) half" $$dir.log \
			&& [ "$$others" = 0 ] && tail -n 1 $$dir.log | grep -q "^BENCH FAIL"; then \
			echo "compact-mask-mutants: $$mutant killed by the checker at bank $$bank"; \
		else survived="$$survived $$mutant"; fi; \
	done; \
	if [ -n "$$survived" ]; then echo "compact-mask-mutants: FAIL, not killed by the checker at their bank:$$survived"; \
		exit 1; fi; \
	echo "compact-mask-mutants: pass, $(words $(COMPACT_MASK_MUTANTS)) mutants killed at their banks"

# An erase that writes the 64-word banks at all 256 addresses must fire the wrapper's address assertion in each of
# them, and the unmutated RTL must pass the same run without it
# The bench's own verdict never sees the assertion, which only sets the simulator's exit status, so that status and
# the assertion's messages decide the faulty run.
COMPACT_DEPTH_DIR := $(COMPACT_CHECKS_DIR)/depth
COMPACT_DEPTH_FAULT := $(COMPACT_DEPTH_DIR)/erase_overrun
COMPACT_DEPTH_RUN := --top pka_tb +test=erase +period_ns=7.3

compact-depth-selftest: $(COMPACT_RTL) $(METAL_BENCH)
	@rm -rf $(COMPACT_DEPTH_DIR) && mkdir -p $(COMPACT_DEPTH_FAULT)
	@echo "compact-depth-selftest: erase run on the unmutated RTL"
	@status=0; $(CHECKS_SIM) --threads 4 $(COMPACT_MODELS) $(COMPACT_RTL) $(COMPACT_BENCH_FILES) $(COMPACT_DEPTH_RUN) \
		> $(COMPACT_DEPTH_DIR)/unmutated.log 2>&1 || status=$$?; \
	tail -n 1 $(COMPACT_DEPTH_DIR)/unmutated.log; \
	if [ $$status -ne 0 ] || grep -q "assertion failed" $(COMPACT_DEPTH_DIR)/unmutated.log \
		|| ! tail -n 1 $(COMPACT_DEPTH_DIR)/unmutated.log | grep -q "^BENCH PASS"; then \
		echo "compact-depth-selftest: FAIL, the unmutated RTL fails the erase run (exit $$status)"; exit 1; fi
	@echo "compact-depth-selftest: $$(head -n 1 tests/cases/compact_erase_overrun.patch)"
	cp -r $(COMPACT_DIR)/rtl $(COMPACT_DEPTH_FAULT)/rtl
	patch -s -p1 -d $(COMPACT_DEPTH_FAULT) --no-backup-if-mismatch < tests/cases/compact_erase_overrun.patch
	@line=$$(grep -n "assert (32'(address) < WORDS);" $(COMPACT_DEPTH_FAULT)/rtl/pka_sram.sv | cut -d: -f1); \
	if [ -z "$$line" ]; then echo "compact-depth-selftest: FAIL, no address assertion in pka_sram.sv"; exit 1; fi; \
	log=$(COMPACT_DEPTH_DIR)/erase_overrun.log; status=0; \
	$(CHECKS_SIM) --threads 4 $(COMPACT_MODELS) $(patsubst $(COMPACT_DIR)/rtl/%,$(COMPACT_DEPTH_FAULT)/rtl/%,$(COMPACT_RTL)) \
		$(COMPACT_BENCH_FILES) $(COMPACT_DEPTH_RUN) > $$log 2>&1 || status=$$?; \
	grep -m 1 "pka_sram.sv:$$line: .*assertion failed" $$log; \
	missing=""; for bank in l0 l1 p0 p1; do \
		fired=$$(grep -A 1 "pka_sram.sv:$$line: .*assertion failed" $$log \
			| grep -c "Scope: pka_tb\.dut\.u_bank_$$bank\.u_sram$$"); \
		echo "compact-depth-selftest: bank $$bank, $$fired accesses beyond word 63"; \
		[ $$fired -gt 0 ] || missing="$$missing $$bank"; \
	done; \
	wide=$$(grep -A 1 "assertion failed" $$log | grep -c "Scope: pka_tb\.dut\.u_bank_[kx]\."); \
	if [ $$status -ne 0 ] && [ -z "$$missing" ] && [ $$wide -eq 0 ]; then \
		echo "compact-depth-selftest: pass, the overrunning erase fails the run in the four 64-word banks alone"; \
	else echo "compact-depth-selftest: FAIL, expected the assertion in l0, l1, p0 and p1 alone (exit $$status," \
		"missing:$$missing)"; exit 1; fi
