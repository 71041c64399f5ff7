# Own checks

CHECKS_DIR := build/checks
CHECKS_NETLISTS ?= build/layout/placed.v $(wildcard build/layout/final.v)
CHECKS_TIMEOUT ?= 600
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_MODELS := $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(foreach macro,$(CHECKS_MACROS),$(CHECKS_KIT)/sg13g2_sram/verilog/$(macro).v)
CHECKS_SIM := timeout $(CHECKS_TIMEOUT) poppy sim -nospecify
CHECKS_LAYOUT := timeout $(CHECKS_TIMEOUT) laypnr --no-guess -exit

OWN_CHECKS := scan-check reset-check trace-check gate-trace-check clock-report tm2-check erase-check \
	release-diff-check mask-check

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS) $(addsuffix -selftest,$(OWN_CHECKS))

# Run every check and fail if any fails
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL:$$failed"; exit 1; fi; \
	echo "own checks: pass"

own-checks-selftest:
	@failed=""; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check-selftest || failed="$$failed $$check-selftest"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks selftest: FAIL:$$failed"; exit 1; fi; \
	echo "own checks selftest: pass"

# Trace the chains of a netlist and shift a pattern through each
define scan_shift
	@mkdir -p $(CHECKS_DIR)/scan
	@test -s $(1) || { echo "scan-check: FAIL, $(1) is missing"; exit 1; }
	python3 scripts/scan_chains.py $(1) --plusargs $(CHECKS_DIR)/scan/$(basename $(notdir $(1))).f
	set -o pipefail; $(CHECKS_SIM) --threads 4 $(CHECKS_MODELS) $(1) tests/scan/scan_shift_tb.sv --top scan_shift_tb \
		-f $(CHECKS_DIR)/scan/$(basename $(notdir $(1))).f 2>&1 | tee $(CHECKS_DIR)/scan/$(basename $(notdir $(1))).log

endef

scan-check:
	$(foreach netlist,$(CHECKS_NETLISTS),$(call scan_shift,$(netlist)))

# A flop whose scan enable is tied low must break chain 3 alone
scan-check-selftest:
	@mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/scan_chains.py $(firstword $(CHECKS_NETLISTS)) --plant-fault 3 $(CHECKS_DIR)/scan/fault.v
	@status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-check \
		CHECKS_NETLISTS=$(CHECKS_DIR)/scan/fault.v > $(CHECKS_DIR)/scan/selftest.log 2>&1 || status=$$?; \
	grep "^scan: chain .* after\|^scan chains: chain" $(CHECKS_DIR)/scan/selftest.log; \
	if [ $$status -ne 0 ] && grep -q "^scan: chain 3 FAIL" $(CHECKS_DIR)/scan/selftest.log \
		&& [ $$(grep -c "^scan: chain [0-9] pass" $(CHECKS_DIR)/scan/selftest.log) -eq 7 ]; then \
		echo "scan-check-selftest: the planted fault broke chain 3 alone"; \
	else \
		echo "scan-check-selftest: FAIL, expected chain 3 alone to fail (exit $$status)"; exit 1; \
	fi

# No control output may be unknown after a reset, on the RTL and on each netlist
define reset_run
	@echo "reset-check: $(1)"
	set -o pipefail; $(CHECKS_SIM) --threads 4 $(CHECKS_MODELS) $(2) tests/common/check_host.sv \
		tests/reset/reset_x_tb.sv --top reset_x_tb 2>&1 | tee $(CHECKS_DIR)/reset/$(1).log

endef

reset-check:
	@mkdir -p $(CHECKS_DIR)/reset
	@for netlist in $(CHECKS_NETLISTS); do \
		test -s $$netlist || { echo "reset-check: FAIL, $$netlist is missing"; exit 1; }; \
	done
	$(call reset_run,rtl,$(SYNTH_RTL))
	$(foreach netlist,$(CHECKS_NETLISTS),$(call reset_run,$(basename $(notdir $(netlist))),$(netlist)))

# An unknown forced on reg_irq must be reported
reset-check-selftest:
	@mkdir -p $(CHECKS_DIR)/reset
	@status=0; $(CHECKS_SIM) --threads 4 $(CHECKS_MODELS) $(SYNTH_RTL) tests/common/check_host.sv \
		tests/reset/reset_x_tb.sv --top reset_x_tb +plant_x > $(CHECKS_DIR)/reset/selftest.log 2>&1 || status=$$?; \
	grep "^reset:" $(CHECKS_DIR)/reset/selftest.log | head -n 12; \
	if [ $$status -eq 1 ] && grep -q "^reset: reg_irq unknown" $(CHECKS_DIR)/reset/selftest.log; then \
		echo "reset-check-selftest: the planted unknown was found"; \
	else \
		echo "reset-check-selftest: FAIL, expected exit 1 on reg_irq and got $$status"; exit 1; \
	fi

# Record the bank accesses of two runs of equal exponent length and compare them
# The vector pair has two exponent bits only, so a pair of 200-bit exponents on case 42's operands
# also crosses the exponent word boundaries at bits 64, 128 and 192. Each of those runs must repeat
# one access pattern from bit to bit, which shows a fault that depends on the bit's position.
CHECKS_TRACE_PAIR := 7 40
CHECKS_TRACE_LONG := 42 200

$(CHECKS_DIR)/trace/case_%.txt: $(SYNTH_RTL) tests/common/check_host.sv tests/trace/bank_trace_tb.sv tests/cases/modexp.hex
	@mkdir -p $(CHECKS_DIR)/trace
	@set -- $(subst _, ,$*); extra=""; \
	if [ -n "$$2" ]; then extra="+exponent_seed=$$2 +explen=$(word 2,$(CHECKS_TRACE_LONG))"; fi; \
	$(CHECKS_SIM) --threads 1 $(CHECKS_MODELS) $(SYNTH_RTL) tests/common/check_host.sv tests/trace/bank_trace_tb.sv \
		--top bank_trace_tb +case=$$1 $$extra +trace=$@.new > $(CHECKS_DIR)/trace/case_$*.log 2>&1 \
		|| { tail -n 20 $(CHECKS_DIR)/trace/case_$*.log; echo "trace-check: case $* FAIL"; exit 1; }
	@grep -v "cycles$$" $(CHECKS_DIR)/trace/case_$*.log
	@mv $@.new $@

CHECKS_TRACE_SHORT := $(foreach case,$(CHECKS_TRACE_PAIR),$(CHECKS_DIR)/trace/case_$(case).txt)
CHECKS_TRACE_STEADY := $(CHECKS_DIR)/trace/case_$(firstword $(CHECKS_TRACE_LONG))_1.txt \
	$(CHECKS_DIR)/trace/case_$(firstword $(CHECKS_TRACE_LONG))_2.txt

trace-check: $(CHECKS_TRACE_SHORT) $(CHECKS_TRACE_STEADY)
	python3 scripts/compare_traces.py $(CHECKS_TRACE_SHORT)
	python3 scripts/compare_traces.py --steady $(CHECKS_TRACE_STEADY)

# One address changed in one trace must break the pair, and changed at the same cycle in both
# long traces it must break their steady sections.
define change_address
	awk 'NR == $(2) { $$19 = ($$19 == "00" ? "01" : "00") } { print }' $(1) > $(3)
endef

trace-check-selftest: $(CHECKS_TRACE_SHORT) $(CHECKS_TRACE_STEADY)
	@$(call change_address,$(lastword $(CHECKS_TRACE_SHORT)),1000,$(CHECKS_DIR)/trace/fault.txt)
	@$(call change_address,$(word 1,$(CHECKS_TRACE_STEADY)),40002,$(CHECKS_DIR)/trace/fault_steady_1.txt)
	@$(call change_address,$(word 2,$(CHECKS_TRACE_STEADY)),40002,$(CHECKS_DIR)/trace/fault_steady_2.txt)
	@status=0; python3 scripts/compare_traces.py $(firstword $(CHECKS_TRACE_SHORT)) $(CHECKS_DIR)/trace/fault.txt \
		> $(CHECKS_DIR)/trace/selftest.log || status=$$?; \
	cat $(CHECKS_DIR)/trace/selftest.log; \
	if [ $$status -eq 1 ] && grep -q "^trace compare: FAIL, 1 of [0-9]* cycles differ" $(CHECKS_DIR)/trace/selftest.log; then \
		echo "trace-check-selftest: the changed address was found"; \
	else echo "trace-check-selftest: FAIL, expected exit 1 on the changed address and got $$status"; exit 1; fi
	@status=0; python3 scripts/compare_traces.py --steady $(CHECKS_DIR)/trace/fault_steady_1.txt \
		$(CHECKS_DIR)/trace/fault_steady_2.txt > $(CHECKS_DIR)/trace/selftest_steady.log || status=$$?; \
	cat $(CHECKS_DIR)/trace/selftest_steady.log; \
	if [ $$status -eq 1 ] && grep -q "^trace compare: pass" $(CHECKS_DIR)/trace/selftest_steady.log \
		&& [ $$(grep -c "^trace steady: FAIL" $(CHECKS_DIR)/trace/selftest_steady.log) -eq 2 ]; then \
		echo "trace-check-selftest: the change at one bit position was found"; \
	else echo "trace-check-selftest: FAIL, expected both steady sections to break (exit $$status)"; exit 1; fi

# Record every clock gate's enable in two runs of equal exponent length and compare them
# The gates are listed from the RTL at each run, so that a gate added anywhere is traced without an edit here.
# Each pair gives its name, case file, two cases, lanes, random port stall seed (0 for none) and comparison option.
#   main: cases 4 and 12 of the vectors, exponents 3 and 2
#   long: 16-bit exponents a1a1 and de5e, which differ in 15 bits, at w = 5
#   borrow: 8-bit exponents aa and d5 at w = 4, whose final subtractions borrow and do not
#   stall: the long pair under one rng_valid pattern with low stretches that make the engine wait at passes
#   lanes2: the long pair on the engine built with two lanes
CHECKS_GATE_DIR := $(CHECKS_DIR)/gate-trace
CHECKS_GATE_LIBS := $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(CHECKS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(foreach macro,$(CHECKS_MACROS),$(CHECKS_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
CHECKS_GATE_PAIRS := main:modexp:4:12:4:0: long:gate_trace:0:1:4:0: borrow:gate_trace:2:3:4:0:--both-borrows \
	stall:gate_trace:0:1:4:7:--stalls lanes2:gate_trace:0:1:2:0:
CHECKS_GATE_LANES = $(sort $(foreach pair,$(1),$(word 5,$(subst :, ,$(pair)))))

# List the gates for each lane count, run both cases of each pair and compare them
# Every pair is run and compared before the target fails, so that one report names all pairs that differ.
define gate_trace_pairs
	@mkdir -p $(1)
	@rm -rf $(1)/lanes* $(1)/pair_* $(1)/failed_pairs.txt
	@for lanes in $(call CHECKS_GATE_LANES,$(3)); do \
		python3 scripts/clock_gates.py --root gate_trace_tb.dut --parameter LANES=$$lanes --work $(1)/lanes$$lanes \
			$(addprefix --lib ,$(CHECKS_GATE_LIBS)) --include $(1)/lanes$$lanes/clock_gates.svh \
			--list $(1)/lanes$$lanes/clock_gates.txt $(2) || exit 1; \
	done
	@failed=""; for pair in $(3); do \
		IFS=: read name vectors first second lanes seed option <<< "$$pair"; \
		mkdir -p $(1)/pair_$$name; \
		echo "gate-trace-check: pair $$name, cases $$first and $$second of $$vectors, $$lanes lanes, stall seed $$seed"; \
		for case in $$first $$second; do \
			$(CHECKS_SIM) --threads 1 --build-threads 1 -G LANES=$$lanes $(CHECKS_MODELS) $(2) tests/common/check_host.sv \
				tests/trace/gate_trace_tb.sv +incdir+$(1)/lanes$$lanes --top gate_trace_tb \
				+vectors=tests/cases/$$vectors.hex +case=$$case +rng_stall_seed=$$seed \
				+gate_trace=$(1)/pair_$$name/case_$$case.txt > $(1)/pair_$$name/case_$$case.log 2>&1 \
				|| { tail -n 20 $(1)/pair_$$name/case_$$case.log; echo "gate-trace-check: case $$case failed in the simulation"; \
					failed="$$failed $$name"; continue 2; }; \
			grep "^gate trace: run\|^gate trace: case" $(1)/pair_$$name/case_$$case.log; \
		done; \
		python3 scripts/compare_gate_traces.py --gates $(1)/lanes$$lanes/clock_gates.txt $$option \
			$(1)/pair_$$name/case_$$first.txt $(1)/pair_$$name/case_$$second.txt > $(1)/pair_$$name/compare.log \
			|| failed="$$failed $$name"; \
		cat $(1)/pair_$$name/compare.log; \
	done; \
	echo "$$failed" > $(1)/failed_pairs.txt
endef

gate-trace-check:
	python3 scripts/gate_trace_cases.py --check
	$(call gate_trace_pairs,$(CHECKS_GATE_DIR),$(SYNTH_RTL),$(CHECKS_GATE_PAIRS))
	@failed=$$(cat $(CHECKS_GATE_DIR)/failed_pairs.txt) || { echo "gate-trace-check: FAIL, no pair results"; exit 1; }; \
	if [ -n "$$failed" ]; then echo "gate-trace-check: FAIL:$$failed"; exit 1; fi
	@echo "gate-trace-check: pass, $(words $(CHECKS_GATE_PAIRS)) pairs"

# An engine gate closed at each pass end while the ladder bit is 1 must break the main, long and borrow pairs
# at u_gate_engine. An engine gate opened by window accesses after a final borrow must break the borrow pair alone.
CHECKS_GATE_SELFTEST := $(CHECKS_GATE_DIR)-selftest
CHECKS_GATE_SELFTEST_PAIRS := $(filter main:% long:% borrow:%,$(CHECKS_GATE_PAIRS))

define gate_trace_plant
	@mkdir -p $(CHECKS_GATE_SELFTEST)/$(1)/rtl
	sed 's/^\( *assign engine_clock_enable = \)\(.*\);$$/\1$(2);/' rtl/pka_sequencer.sv \
		> $(CHECKS_GATE_SELFTEST)/$(1)/rtl/pka_sequencer.sv
	@if cmp -s rtl/pka_sequencer.sv $(CHECKS_GATE_SELFTEST)/$(1)/rtl/pka_sequencer.sv \
		|| [ "$(filter rtl/pka_sequencer.sv,$(SYNTH_RTL))" != rtl/pka_sequencer.sv ]; then \
		echo "gate-trace-check-selftest: FAIL, the plant could not be made in a copy of rtl/pka_sequencer.sv"; exit 1; fi
	@grep "assign engine_clock_enable" $(CHECKS_GATE_SELFTEST)/$(1)/rtl/pka_sequencer.sv
	$(call gate_trace_pairs,$(CHECKS_GATE_SELFTEST)/$(1),$(patsubst rtl/pka_sequencer.sv,$(CHECKS_GATE_SELFTEST)/$(1)/rtl/pka_sequencer.sv,$(SYNTH_RTL)),$(CHECKS_GATE_SELFTEST_PAIRS))
	@failed=$$(cat $(CHECKS_GATE_SELFTEST)/$(1)/failed_pairs.txt) || { echo "gate-trace-check-selftest: FAIL, no pair results"; exit 1; }; \
	named=""; for name in $(3); do \
		grep -q "^gate trace compare: cycle [0-9]*, gate u_gate_engine enable" \
			$(CHECKS_GATE_SELFTEST)/$(1)/pair_$$name/compare.log && named="$$named $$name"; \
	done; \
	if [ "$$failed" != " $(3)" ] || [ "$$named" != " $(3)" ]; then \
		echo "gate-trace-check-selftest: FAIL, the $(1) plant broke the pairs:$$failed, expected $(3) at u_gate_engine"; exit 1; \
	fi; \
	echo "gate-trace-check-selftest: the $(1) plant broke the pairs $(3) at u_gate_engine and left the others equal"
endef

gate-trace-check-selftest:
	$(call gate_trace_plant,ladder,(\2) \& ~(ladder_bit \& pass_end),main long borrow)
	$(call gate_trace_plant,borrow,\2 | (final_borrow \& win_req),borrow)

CHECKS_TREE_DB ?= $(firstword $(wildcard build/layout/final.odb build/layout/*_cts.odb build/layout/cts.odb))

# Report the clock tree of the latest database and hold the SRAM early clock
clock-report:
	@mkdir -p $(CHECKS_DIR)/clock
	set -o pipefail; CLOCK_REPORT_FILE=$(CURDIR)/$(CHECKS_DIR)/clock/clock_report.rpt \
		$(CHECKS_LAYOUT) flow/clock_report.tcl 2>&1 | tee $(CHECKS_DIR)/clock/clock_report.log

# An SRAM clock pin moved to the clock port must break the early clock plan
clock-report-selftest:
	@mkdir -p $(CHECKS_DIR)/clock
	@test -n "$(CHECKS_TREE_DB)" || { echo "clock-report-selftest: FAIL, no database with a clock tree"; exit 1; }
	CLOCK_FAULT_SOURCE=$(CURDIR)/$(CHECKS_TREE_DB) CLOCK_FAULT_DB=$(CURDIR)/$(CHECKS_DIR)/clock/fault.odb \
		$(CHECKS_LAYOUT) flow/clock_fault.tcl > $(CHECKS_DIR)/clock/fault.log 2>&1
	@status=0; CLOCK_REPORT_DB=$(CURDIR)/$(CHECKS_DIR)/clock/fault.odb CLOCK_REPORT_FILE=$(CURDIR)/$(CHECKS_DIR)/clock/fault.rpt \
		$(CHECKS_LAYOUT) flow/clock_report.tcl > $(CHECKS_DIR)/clock/selftest.log 2>&1 || status=$$?; \
	grep "u_sram\|^Result" $(CHECKS_DIR)/clock/fault.rpt; \
	if [ $$status -ne 0 ] && grep -q "^Result: FAIL, u_bank_x/u_sram/.*u_macro is" $(CHECKS_DIR)/clock/fault.rpt; then \
		echo "clock-report-selftest: the moved SRAM clock was found"; \
	else \
		echo "clock-report-selftest: FAIL, expected a failure on u_bank_x (exit $$status)"; exit 1; \
	fi

CHECKS_GDS ?= build/layout/final.gds
CHECKS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_TM2_CASE := tests/cases/tm2_spacing_bad.json

# Measure TM2.bR on the layout
tm2-check:
	$(CHECKS_KLAYOUT_PYTHON) scripts/tm2_spacing.py $(CHECKS_GDS)

# The committed bad case must show its violations
tm2-check-selftest:
	@mkdir -p $(CHECKS_DIR)/tm2
	$(CHECKS_KLAYOUT_PYTHON) scripts/make_case_gds.py $(CHECKS_TM2_CASE) $(CHECKS_DIR)/tm2/bad.gds
	@expected=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["expected_violations"])' $(CHECKS_TM2_CASE)); \
	status=0; $(CHECKS_KLAYOUT_PYTHON) scripts/tm2_spacing.py $(CHECKS_DIR)/tm2/bad.gds > $(CHECKS_DIR)/tm2/selftest.log 2>&1 || status=$$?; \
	cat $(CHECKS_DIR)/tm2/selftest.log; \
	if [ $$status -eq 1 ] && grep -q "^tm2 spacing: $$expected violations" $(CHECKS_DIR)/tm2/selftest.log; then \
		echo "tm2-check-selftest: the $$expected planted violations were found"; \
	else \
		echo "tm2-check-selftest: FAIL, expected exit 1 with $$expected violations and got $$status"; exit 1; \
	fi

CHECKS_ERASE_RTL ?= $(SYNTH_RTL)
CHECKS_ERASE_ARGS ?=
CHECKS_ERASE_FAULT := $(CHECKS_DIR)/erase/fault/pka_bank.sv

# Every erase write must store the bank's current mask, the encoded zero
erase-check:
	@mkdir -p $(CHECKS_DIR)/erase
	set -o pipefail; $(CHECKS_SIM) --threads 4 $(CHECKS_MODELS) $(CHECKS_ERASE_RTL) tests/common/check_host.sv \
		tests/erase/erase_tb.sv --top erase_tb $(CHECKS_ERASE_ARGS) 2>&1 | tee $(CHECKS_DIR)/erase/erase.log

# A raw zero planted in the erase data must be found in every bank at every erase
erase-check-selftest:
	@mkdir -p $(CHECKS_DIR)/erase/fault
	sed "s/SOURCE_ZERO: *request_data = current_mask;/SOURCE_ZERO:    request_data = 64'd0;/" rtl/pka_bank.sv \
		> $(CHECKS_ERASE_FAULT)
	@if cmp -s rtl/pka_bank.sv $(CHECKS_ERASE_FAULT); then \
		echo "erase-check-selftest: FAIL, the raw erase could not be planted in a copy of rtl/pka_bank.sv"; exit 1; fi
	@status=0; $(CHECKS_SIM) --threads 4 $(CHECKS_MODELS) $(patsubst rtl/pka_bank.sv,$(CHECKS_ERASE_FAULT),$(SYNTH_RTL)) \
		tests/common/check_host.sv tests/erase/erase_tb.sv --top erase_tb > $(CHECKS_DIR)/erase/selftest.log 2>&1 \
		|| status=$$?; \
	grep "^erase: bank [a-z0-9]* has\|^erase: [0-9]* erases\|FAIL" $(CHECKS_DIR)/erase/selftest.log; \
	if [ $$status -eq 1 ] && [ $$(grep -c "^erase: bank [a-z0-9]* has 256 writes not under the current mask" \
		$(CHECKS_DIR)/erase/selftest.log) -eq 24 ]; then \
		echo "erase-check-selftest: the raw erase was found in all six banks at all four erases"; \
	else \
		echo "erase-check-selftest: FAIL, expected exit 1 with 24 banks and erases found (exit $$status)"; exit 1; \
	fi

# Compare every port of the RTL with release 1.0, cycle by cycle under random stimulus
# The seeds run one after the other, because the simulator takes more than one core for each.
RELEASE_DIFF_DIR := $(CHECKS_DIR)/release-diff
RELEASE_DIFF_COMMIT := e84c2f8
RELEASE_DIFF_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
RELEASE_DIFF_CYCLES ?= 250000
RELEASE_DIFF_RTL ?= $(SYNTH_RTL)

define release_diff_runs
	python3 scripts/release_rtl.py --commit $(RELEASE_DIFF_COMMIT) --out $(RELEASE_DIFF_DIR)/ref
	@rm -rf $(1) && mkdir -p $(1)
	@for seed in $(RELEASE_DIFF_SEEDS); do \
		$(CHECKS_SIM) --threads 1 --build-threads 1 $(CHECKS_MODELS) $(2) -f $(RELEASE_DIFF_DIR)/ref/sources.f \
			tests/equivalence/release_diff_tb.sv --top release_diff_tb +seed=$$seed +cycles=$(RELEASE_DIFF_CYCLES) \
			2>&1 | tee $(1)/seed_$$seed.log | grep --line-buffered "^release-diff: seed $$seed\( pass\|, [0-9]* clk cycles, pclk\)\|FAIL\|against"; \
	done; true
endef

release-diff-check:
	$(call release_diff_runs,$(RELEASE_DIFF_DIR)/run,$(RELEASE_DIFF_RTL))
	@python3 scripts/release_diff_summary.py --dir $(RELEASE_DIFF_DIR)/run --seeds $(RELEASE_DIFF_SEEDS)

# A staging register that keeps its word through an abort must be read back on reg_rdata
RELEASE_DIFF_REGS ?= rtl/pka_regs.sv
RELEASE_DIFF_FAULT := $(RELEASE_DIFF_DIR)/fault/pka_regs.sv
RELEASE_DIFF_FAULT_RTL = $(patsubst $(RELEASE_DIFF_REGS),$(RELEASE_DIFF_FAULT),$(RELEASE_DIFF_RTL))

release-diff-check-selftest:
	@mkdir -p $(dir $(RELEASE_DIFF_FAULT))
	sed "/Stage even words/,/^    end$$/ s/end else if (abort_accepted) begin/end else if (1'b0) begin/" \
		$(RELEASE_DIFF_REGS) > $(RELEASE_DIFF_FAULT)
	@if [ "$$(diff $(RELEASE_DIFF_REGS) $(RELEASE_DIFF_FAULT) | grep -c '^>')" != 1 ] \
		|| [ -z "$(filter $(RELEASE_DIFF_FAULT),$(RELEASE_DIFF_FAULT_RTL))" ]; then \
		echo "release-diff-check-selftest: FAIL, the plant could not be made in a copy of $(RELEASE_DIFF_REGS)"; exit 1; fi
	@diff $(RELEASE_DIFF_REGS) $(RELEASE_DIFF_FAULT) | grep "^>"
	$(call release_diff_runs,$(RELEASE_DIFF_DIR)/selftest,$(RELEASE_DIFF_FAULT_RTL))
	@status=0; python3 scripts/release_diff_summary.py --dir $(RELEASE_DIFF_DIR)/selftest --seeds $(RELEASE_DIFF_SEEDS) \
		> $(RELEASE_DIFF_DIR)/selftest/summary.log || status=$$?; \
	cat $(RELEASE_DIFF_DIR)/selftest/summary.log; \
	if [ $$status -eq 1 ] && grep -q "^release-diff: FAIL, [0-9]* of [0-9]* seeds differ" $(RELEASE_DIFF_DIR)/selftest/summary.log \
		&& grep -q "current RTL against release 1.0: reg_rdata" $(RELEASE_DIFF_DIR)/selftest/summary.log; then \
		echo "release-diff-check-selftest: pass, the kept staging word was read back on reg_rdata"; \
	else \
		echo "release-diff-check-selftest: FAIL, expected exit 1 with a reg_rdata difference and got $$status"; exit 1; \
	fi

# Hold every bank's next and current mask to the random words drawn for it, in every cycle
CHECKS_MASK_DIR := $(CHECKS_DIR)/mask-check
CHECKS_MASK_RTL ?= $(SYNTH_RTL)
CHECKS_MASK_BENCH := tests/common/check_host.sv tests/masks/mask_tb.sv --top mask_tb

mask-check:
	@mkdir -p $(CHECKS_MASK_DIR)
	set -o pipefail; $(CHECKS_SIM) --threads 2 --build-threads 2 $(CHECKS_MODELS) $(CHECKS_MASK_RTL) $(CHECKS_MASK_BENCH) \
		2>&1 | tee $(CHECKS_MASK_DIR)/mask.log
	@grep -q "^mask-check: pass" $(CHECKS_MASK_DIR)/mask.log || { echo "mask-check: FAIL, no verdict in the log"; exit 1; }

# Each of mutants 20, 23 and 95 must fail the check on its own bank alone
# A copy of the bank module serves all six banks, so each plant is limited to its mutant's bank by INDEX.
# Plant 20 inverts bit 21 where it enters the register, which reads the same as an inverted output after the
# first load.
CHECKS_MASK_SELFTEST := $(CHECKS_DIR)/mask-check-selftest
CHECKS_MASK_PLANTS := 20:p0 23:x 95:l1
CHECKS_MASK_PLANT_20 = s/^\( *next_mask_high <= mask_word\);$$/\1 ^ (INDEX == 3'd3 ? 32'h0020_0000 : 32'd0);/
CHECKS_MASK_PLANT_23 = s/^\( *assign next_high_enable  = \)\(mask_load && mask_bank == INDEX && mask_half\);$$/\1(INDEX == 3'd5) ^ (\2);/
CHECKS_MASK_PLANT_95 = s/^\( *assign next_high_enable  = mask_load && \)mask_bank == INDEX\( && mask_half;\)$$/\1(INDEX == 3'd2 ? 1'b0 : mask_bank == INDEX)\2/

define mask_plant
	@mkdir -p $(CHECKS_MASK_SELFTEST)/mutant_$(1)
	sed "$(CHECKS_MASK_PLANT_$(1))" rtl/pka_bank.sv > $(CHECKS_MASK_SELFTEST)/mutant_$(1)/pka_bank.sv
	@if [ "$$(diff rtl/pka_bank.sv $(CHECKS_MASK_SELFTEST)/mutant_$(1)/pka_bank.sv | grep -c '^>')" != 1 ] \
		|| [ "$(filter rtl/pka_bank.sv,$(CHECKS_MASK_RTL))" != rtl/pka_bank.sv ]; then \
		echo "mask-check-selftest: FAIL, mutant $(1) could not be planted in a copy of rtl/pka_bank.sv"; exit 1; fi
	@diff rtl/pka_bank.sv $(CHECKS_MASK_SELFTEST)/mutant_$(1)/pka_bank.sv | grep "^>"
	@status=0; $(CHECKS_SIM) --threads 2 --build-threads 2 $(CHECKS_MODELS) \
		$(patsubst rtl/pka_bank.sv,$(CHECKS_MASK_SELFTEST)/mutant_$(1)/pka_bank.sv,$(CHECKS_MASK_RTL)) $(CHECKS_MASK_BENCH) \
		> $(CHECKS_MASK_SELFTEST)/mutant_$(1).log 2>&1 || status=$$?; \
	grep "^mask-check: bank .* wrong in\|FAIL" $(CHECKS_MASK_SELFTEST)/mutant_$(1).log; \
	others=$$(grep "^mask-check: bank .* wrong in" $(CHECKS_MASK_SELFTEST)/mutant_$(1).log | grep -vc "^mask-check: bank $(2) "); \
	if [ $$status -eq 1 ] && grep -q "mask-check: FAIL" $(CHECKS_MASK_SELFTEST)/mutant_$(1).log \
		&& grep -q "^mask-check: bank $(2) next mask high half wrong in" $(CHECKS_MASK_SELFTEST)/mutant_$(1).log \
		&& [ "$$others" = 0 ]; then \
		echo "mask-check-selftest: mutant $(1) was found in bank $(2) alone"; \
	else \
		echo "mask-check-selftest: FAIL, expected exit 1 on bank $(2) alone for mutant $(1) and got $$status"; exit 1; \
	fi

endef

mask-check-selftest: mask-check
	$(foreach plant,$(CHECKS_MASK_PLANTS),$(call mask_plant,$(word 1,$(subst :, ,$(plant))),$(word 2,$(subst :, ,$(plant)))))
	@echo "mask-check-selftest: pass, the unmutated RTL passed and mutants $(foreach plant,$(CHECKS_MASK_PLANTS),$(word 1,$(subst :, ,$(plant)))) failed"
