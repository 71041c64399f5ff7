# Bench checks of the DONE mend

DONE_CHECKS_DIR := build/done_checks
DONE_RTL_FILES := $(CHECKS_MODELS) $(DONE_RTL) tb/pka_port_monitor.sv $(DONE_BENCH)
DONE_GRADE_FILES := $(CHECKS_MODELS) $(DONE_RTL) tb/pka_port_monitor.sv $(DONE_GRADE_BENCH)
DONE_COMPACT_FILES := $(COMPACT_MODELS) $(DONE_COMPACT_RTL) tb/pka_port_monitor.sv $(DONE_BENCH)

# Run one test of a bench, print its first misses and its verdict, and add it to failed unless it passes
# Arguments: log name, simulation files, plusargs
done_run = log=$(DONE_CHECKS_DIR)/$(1).log; \
	$(CHECKS_SIM) --threads 2 $(2) --top pka_tb +seed=1 $(3) > $$log 2>&1; \
	grep -m 3 "^MISS" $$log | cut -c 1-240; echo "$@: $(notdir $(1)): $$(tail -n 1 $$log)"; \
	tail -n 1 $$log | grep -q "^BENCH PASS" || failed="$$failed $(1)";

.PHONY: done-bench-selftest done-run-end done-mutants done-netlist-run-end

# Two-lane copies of the RTL of releases 1.4 and 1.6 and of their mends, for the run_end test alone
DONE_LANES2_DIR := $(DONE_CHECKS_DIR)/lanes2
DONE_LANES2_RTL := $(patsubst $(DONE_DIR)/rtl/%,$(DONE_LANES2_DIR)/done/rtl/%,$(DONE_RTL))
METAL_LANES2_RTL := $(patsubst $(METAL_DIR)/rtl/%,$(DONE_LANES2_DIR)/metal/rtl/%,$(METAL_RTL))
DONE_COMPACT_LANES2_RTL := \
	$(patsubst $(DONE_COMPACT_DIR)/rtl/%,$(DONE_LANES2_DIR)/done_compact/rtl/%,$(DONE_COMPACT_RTL))
COMPACT_LANES2_RTL := $(patsubst $(COMPACT_DIR)/rtl/%,$(DONE_LANES2_DIR)/compact/rtl/%,$(COMPACT_RTL))
DONE_LANES2_FILES := $(CHECKS_MODELS) $(DONE_LANES2_RTL) tb/pka_port_monitor.sv $(DONE_BENCH)
DONE_COMPACT_LANES2_FILES := $(COMPACT_MODELS) $(DONE_COMPACT_LANES2_RTL) tb/pka_port_monitor.sv $(DONE_BENCH)
DONE_GRADE_LANES2_FILES := $(CHECKS_MODELS) $(DONE_LANES2_RTL) tb/pka_port_monitor.sv $(DONE_GRADE_BENCH)
DONE_LANES2_CYCLES := $(DONE_LANES2_DIR)/model_cycles.txt
DONE_VECTORS := tests/cases/modexp.hex

# Copy an RTL folder with the default of LANES set to 2, and remove the copy unless that is its only changed line
# Arguments: RTL folder, copy
define lanes2_copy
	@rm -rf $(2) && mkdir -p $(dir $(2))
	cp -r $(1) $(2)
	sed -i 's/^\( *parameter int LANES = \)4$$/\12/' $(2)/pka.sv
	@diff -r $(1) $(2) > $(2).diff; \
	if [ "$$(wc -l < $(2).diff)" = 5 ] && grep -q "^< *parameter int LANES = 4$$" $(2).diff \
		&& grep -q "^> *parameter int LANES = 2$$" $(2).diff; then \
		echo "done-lanes2: $(2) differs from $(1) in the default of LANES alone"; \
	else \
		cat $(2).diff; rm -rf $(2); \
		echo "done-lanes2: FAIL, $(2) must differ from $(1) in the default of LANES alone"; exit 1; \
	fi
endef

$(DONE_LANES2_RTL) &: $(DONE_RTL)
	$(call lanes2_copy,$(DONE_DIR)/rtl,$(DONE_LANES2_DIR)/done/rtl)

$(METAL_LANES2_RTL) &: $(METAL_RTL)
	$(call lanes2_copy,$(METAL_DIR)/rtl,$(DONE_LANES2_DIR)/metal/rtl)

$(DONE_COMPACT_LANES2_RTL) &: $(DONE_COMPACT_RTL)
	$(call lanes2_copy,$(DONE_COMPACT_DIR)/rtl,$(DONE_LANES2_DIR)/done_compact/rtl)

$(COMPACT_LANES2_RTL) &: $(COMPACT_RTL)
	$(call lanes2_copy,$(COMPACT_DIR)/rtl,$(DONE_LANES2_DIR)/compact/rtl)

# Count case 0 at two lanes with the model, once it gives every count of the vector file at four lanes
# The vector file's counts are for four lanes, so the run_end test takes this count through +model_cycles.
$(DONE_LANES2_CYCLES): model/pka_model.py $(DONE_VECTORS)
	@mkdir -p $(@D)
	@PYTHONPATH=model $(PYTHON) -c 'import sys; import pka_model as model; \
		values = [int(line, 16) for line in open(sys.argv[1]) if not line.startswith("//")]; \
		records = [values[start:start + 512] for start in range(0, len(values), 512)]; \
		wrong = [index for index, record in enumerate(records) if model.run_cycles(record[0], record[1], 4) != record[3]]; \
		words, explen, _, listed = records[0][:4]; \
		four, two = (model.run_cycles(words, explen, lanes) for lanes in (4, 2)); \
		print(f"done-lanes2: {len(records) - len(wrong)} of {len(records)} vector file counts agree with the model"); \
		print(f"done-lanes2: case 0 (w = {words}, explen = {explen}) takes {listed} cycles in the vector file, " \
			f"{four} by the model at four lanes and {two} at two"); \
		sys.exit(f"done-lanes2: FAIL, the model differs from the vector file in case {wrong}") if wrong \
			else open(sys.argv[2], "w").write(f"{two}\n")' $(DONE_VECTORS) $@

# The run_end test must fail releases 1.4 and 1.6 at F+1 alone, where STATUS reads DONE 0 and a W1C of DONE is lost.
# Both releases at two lanes must miss exactly as release 1.4 does at four.
DONE_SELFTEST_READ := run_end: STATUS read at F+1 returned 00000010, expected 00000012
DONE_SELFTEST_WRITE := run_end: DONE write at F+1 left STATUS 00000012, expected DONE 0 and BUSY low

done-bench-selftest: $(METAL_RTL) $(COMPACT_RTL) $(METAL_LANES2_RTL) $(COMPACT_LANES2_RTL) $(DONE_LANES2_CYCLES) \
		$(DONE_BENCH)
	@mkdir -p $(DONE_CHECKS_DIR)/selftest
	@$(CHECKS_SIM) --threads 2 $(CHECKS_MODELS) $(METAL_RTL) tb/pka_port_monitor.sv $(DONE_BENCH) --top pka_tb \
		+test=run_end +seed=1 +period_ns=7.3 > $(DONE_CHECKS_DIR)/selftest/release_1.4.log 2>&1 || true
	@$(CHECKS_SIM) --threads 2 $(COMPACT_MODELS) $(COMPACT_RTL) tb/pka_port_monitor.sv $(DONE_BENCH) --top pka_tb \
		+test=run_end +seed=1 +period_ns=7.3 > $(DONE_CHECKS_DIR)/selftest/release_1.6.log 2>&1 || true
	@$(CHECKS_SIM) --threads 2 $(CHECKS_MODELS) $(METAL_LANES2_RTL) tb/pka_port_monitor.sv $(DONE_BENCH) --top pka_tb \
		+test=run_end +seed=1 +period_ns=7.3 +model_cycles=$$(cat $(DONE_LANES2_CYCLES)) \
		> $(DONE_CHECKS_DIR)/selftest/release_1.4_lanes2.log 2>&1 || true
	@$(CHECKS_SIM) --threads 2 $(COMPACT_MODELS) $(COMPACT_LANES2_RTL) tb/pka_port_monitor.sv $(DONE_BENCH) --top pka_tb \
		+test=run_end +seed=1 +period_ns=7.3 +model_cycles=$$(cat $(DONE_LANES2_CYCLES)) \
		> $(DONE_CHECKS_DIR)/selftest/release_1.6_lanes2.log 2>&1 || true
	@failed=""; for release in 1.4 1.6 1.4_lanes2 1.6_lanes2; do \
		log=$(DONE_CHECKS_DIR)/selftest/release_$$release.log; \
		grep -m 2 "^MISS" $$log | cut -c 1-240; tail -n 1 $$log; \
		others=$$(grep "^MISS" $$log | grep -vc "run_end: [A-Za-z ]* at F+1[ :]"); \
		if tail -n 1 $$log | grep -q "^BENCH FAIL" && grep -q "$(DONE_SELFTEST_READ)$$" $$log \
			&& grep -q "$(DONE_SELFTEST_WRITE)$$" $$log && [ "$$others" = 0 ]; then \
			echo "done-bench-selftest: release $${release/_lanes2/ at two lanes} fails at F+1 alone, as expected"; \
		else failed="$$failed $$release"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "done-bench-selftest: FAIL, release$$failed did not fail at F+1 alone"; exit 1; fi; \
	for release in 1.4 1.4_lanes2 1.6_lanes2; do \
		sed -n "s/^MISS at [^:]*: //p" $(DONE_CHECKS_DIR)/selftest/release_$$release.log \
			> $(DONE_CHECKS_DIR)/selftest/release_$$release.misses; \
	done; \
	for release in 1.4_lanes2 1.6_lanes2; do \
		if ! diff $(DONE_CHECKS_DIR)/selftest/release_1.4.misses $(DONE_CHECKS_DIR)/selftest/release_$$release.misses; \
		then echo "done-bench-selftest: FAIL, release $${release%_lanes2} misses otherwise at two lanes"; exit 1; fi; \
	done; \
	echo "done-bench-selftest: pass, releases 1.4 and 1.6 at two lanes give the $$(wc -l < \
		$(DONE_CHECKS_DIR)/selftest/release_1.4.misses) misses that release 1.4 gives at four"

# The run_end, irq and erase tests must pass on the mended RTL: release 1.4's with its bench at 7.3 ns and irq also
# at 9.1 ns, release 1.5's bench at the grade's 6.00 ns, and the derivative's with the 64-word macro's model.
# The mends of releases 1.4 and 1.6 at two lanes run run_end alone, since the other tests check the vector file's
# counts.
done-run-end: $(DONE_RTL) $(DONE_COMPACT_RTL) $(DONE_LANES2_RTL) $(DONE_COMPACT_LANES2_RTL) $(DONE_LANES2_CYCLES) \
		$(DONE_BENCH) $(DONE_GRADE_BENCH)
	@mkdir -p $(DONE_CHECKS_DIR)/run-end
	@failed=""; \
	$(call done_run,run-end/rtl_run_end_7.3,$(DONE_RTL_FILES),+test=run_end +period_ns=7.3) \
	$(call done_run,run-end/rtl_irq_7.3,$(DONE_RTL_FILES),+test=irq +period_ns=7.3) \
	$(call done_run,run-end/rtl_irq_9.1,$(DONE_RTL_FILES),+test=irq +period_ns=9.1) \
	$(call done_run,run-end/rtl_erase_7.3,$(DONE_RTL_FILES),+test=erase +period_ns=7.3) \
	$(call done_run,run-end/lanes2_run_end_7.3,$(DONE_LANES2_FILES),\
		+test=run_end +period_ns=7.3 +model_cycles=$$(cat $(DONE_LANES2_CYCLES))) \
	$(call done_run,run-end/grade_run_end_6.0,$(DONE_GRADE_FILES),+test=run_end +period_ns=6.0) \
	$(call done_run,run-end/grade_irq_6.0,$(DONE_GRADE_FILES),+test=irq +period_ns=6.0) \
	$(call done_run,run-end/grade_erase_6.0,$(DONE_GRADE_FILES),+test=erase +period_ns=6.0) \
	$(call done_run,run-end/compact_run_end_7.3,$(DONE_COMPACT_FILES),+test=run_end +period_ns=7.3) \
	$(call done_run,run-end/compact_irq_7.3,$(DONE_COMPACT_FILES),+test=irq +period_ns=7.3) \
	$(call done_run,run-end/compact_erase_7.3,$(DONE_COMPACT_FILES),+test=erase +period_ns=7.3) \
	$(call done_run,run-end/grade_lanes2_run_end_6.0,$(DONE_GRADE_LANES2_FILES),\
		+test=run_end +period_ns=6.0 +model_cycles=$$(cat $(DONE_LANES2_CYCLES))) \
	$(call done_run,run-end/compact_lanes2_run_end_7.3,$(DONE_COMPACT_LANES2_FILES),\
		+test=run_end +period_ns=7.3 +model_cycles=$$(cat $(DONE_LANES2_CYCLES))) \
	if [ -n "$$failed" ]; then echo "done-run-end: FAIL:$$failed"; exit 1; fi; \
	echo "done-run-end: pass, 13 runs on the mended RTL of releases 1.4, 1.5 and 1.6, run_end also at two lanes"

# Each mutant of the mended lines must fail the test named after its colon, at 7.3 ns
DONE_MUTANTS := late_done:run_end clear_wins:run_end end_early:run_end irq_hold_on_end:run_end irq_no_hold:irq \
	abort_loses:erase abort_at_end_wins:erase end_any_state:erase

done-mutants: $(DONE_RTL) $(DONE_BENCH)
	@mkdir -p $(DONE_CHECKS_DIR)/mutants
	@survived=""; for entry in $(DONE_MUTANTS); do \
		mutant=$${entry%%:*}; test=$${entry#*:}; dir=$(DONE_CHECKS_DIR)/mutants/$$mutant; \
		rm -rf $$dir && mkdir -p $$dir && cp -r $(DONE_DIR)/rtl $$dir/rtl \
			&& patch -s -p1 -d $$dir --no-backup-if-mismatch < tests/cases/done_mutant_$$mutant.patch \
			|| { echo "done-mutants: FAIL, mutant $$mutant could not be applied"; exit 1; }; \
		echo "done-mutants: $$(head -n 1 tests/cases/done_mutant_$$mutant.patch)"; \
		$(CHECKS_SIM) --threads 2 $(CHECKS_MODELS) $(patsubst $(DONE_DIR)/rtl/%,$$dir/rtl/%,$(DONE_RTL)) \
			tb/pka_port_monitor.sv $(DONE_BENCH) --top pka_tb +test=$$test +seed=1 +period_ns=7.3 > $$dir/$$test.log 2>&1; \
		if tail -n 1 $$dir/$$test.log | grep -q "^BENCH FAIL"; then \
			grep -m 1 "^MISS" $$dir/$$test.log | cut -c 1-240; echo "done-mutants: $$mutant killed by $$test"; \
		else echo "done-mutants: $$mutant survived $$test: $$(tail -n 1 $$dir/$$test.log)"; \
			survived="$$survived $$mutant"; fi; \
	done; \
	if [ -n "$$survived" ]; then echo "done-mutants: FAIL, survivors:$$survived"; exit 1; fi; \
	echo "done-mutants: pass, $(words $(DONE_MUTANTS)) mutants killed"

# The run_end and irq tests on the routed netlists of the three mended layouts
DONE_NETLIST_FILES := $(CHECKS_MODELS) $(DONE_LAYOUT)/final.v tb/pka_port_monitor.sv $(DONE_BENCH)
DONE_GRADE_NETLIST_FILES := $(CHECKS_MODELS) $(DONE_GRADE_LAYOUT)/final.v tb/pka_port_monitor.sv $(DONE_GRADE_BENCH)
DONE_COMPACT_NETLIST_FILES := $(COMPACT_MODELS) $(DONE_COMPACT_LAYOUT)/final.v tb/pka_port_monitor.sv $(DONE_BENCH)

done-netlist-run-end: $(DONE_LAYOUT)/final.v $(DONE_GRADE_LAYOUT)/final.v $(DONE_COMPACT_LAYOUT)/final.v $(DONE_BENCH) \
		$(DONE_GRADE_BENCH)
	@mkdir -p $(DONE_CHECKS_DIR)/netlist
	@failed=""; \
	$(call done_run,netlist/done_run_end_7.3,$(DONE_NETLIST_FILES),+test=run_end +period_ns=7.3) \
	$(call done_run,netlist/done_irq_7.3,$(DONE_NETLIST_FILES),+test=irq +period_ns=7.3) \
	$(call done_run,netlist/done_irq_9.1,$(DONE_NETLIST_FILES),+test=irq +period_ns=9.1) \
	$(call done_run,netlist/grade_run_end_6.0,$(DONE_GRADE_NETLIST_FILES),+test=run_end +period_ns=6.0) \
	$(call done_run,netlist/grade_irq_6.0,$(DONE_GRADE_NETLIST_FILES),+test=irq +period_ns=6.0) \
	$(call done_run,netlist/compact_run_end_7.3,$(DONE_COMPACT_NETLIST_FILES),+test=run_end +period_ns=7.3) \
	$(call done_run,netlist/compact_irq_7.3,$(DONE_COMPACT_NETLIST_FILES),+test=irq +period_ns=7.3) \
	$(call done_run,netlist/compact_irq_9.1,$(DONE_COMPACT_NETLIST_FILES),+test=irq +period_ns=9.1) \
	if [ -n "$$failed" ]; then echo "done-netlist-run-end: FAIL:$$failed"; exit 1; fi; \
	echo "done-netlist-run-end: pass on the three routed netlists"
