# Run record rules

RECORD_LAYOUT ?= build/layout
RECORD_SIGNOFF ?= build/signoff/full
RECORD_DIR ?= build/record
RECORD_THREADS ?= 2
RECORD_PYTHON ?= python3
RECORD_CLOCKS = $(RECORD_DIR)/clocks_slow.tsv $(RECORD_DIR)/clocks_fast.tsv

.PHONY: record-report repair-report

# Measure the clock trees of one corner under laypnr, with sign-off's parasitics of that corner
define record_clocks
	@echo "record: $(1) clock trees started"
	@spef=$$(ls $(RECORD_SIGNOFF)/parasitics/$(1)_*.spef 2>/dev/null); \
	if [ $$(echo $$spef | wc -w) -ne 1 ]; then \
		echo "record: FAIL, expected one $(1) SPEF in $(RECORD_SIGNOFF)/parasitics"; exit 1; \
	fi; \
	if LAYOUT_THREADS=$(RECORD_THREADS) LAYOUT_DIR=$(RECORD_LAYOUT) LAYOUT_STAGE=record_report RECORD_CORNER=$(1) \
		RECORD_SPEF=$$spef RECORD_OUTPUT=$(RECORD_DIR)/clocks_$(1).tsv \
		laypnr --no-guess -exit tools/pnr_stage.tcl > $(RECORD_DIR)/clocks_$(1).log 2>&1; then \
		grep "^record: " $(RECORD_DIR)/clocks_$(1).log; \
	else \
		tail -n 20 $(RECORD_DIR)/clocks_$(1).log; echo "record: FAIL, see $(RECORD_DIR)/clocks_$(1).log"; exit 1; \
	fi
endef

# Write the excerpts of one routed layout and the sign-off run that read it
record-report:
	@mkdir -p $(RECORD_DIR)
	@rm -f $(RECORD_DIR)/record.txt $(RECORD_CLOCKS)
	$(call record_clocks,slow)
	$(call record_clocks,fast)
	$(RECORD_PYTHON) scripts/record_report.py --layout $(RECORD_LAYOUT) --signoff $(RECORD_SIGNOFF) \
		--clocks $(RECORD_CLOCKS) --output $(RECORD_DIR)/record.txt
	@cat $(RECORD_DIR)/record.txt

# Register and clock power by group

POWER_GROUPS_BUILD ?= build
POWER_GROUPS_OUT ?= build/power-groups
POWER_GROUPS_SOURCE ?=
POWER_GROUPS_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_GROUPS_RUN := +test=workload +period_ns=7.3

.PHONY: power-groups

# Group the flops and clock tree power of a build, then count each group's loads on the RTL workload run
power-groups:
	@mkdir -p $(POWER_GROUPS_OUT)
	@rm -f $(POWER_GROUPS_OUT)/counts.tsv $(POWER_GROUPS_OUT)/power_groups.rst
	$(PYTHON) scripts/power_groups.py prepare --build $(POWER_GROUPS_BUILD) --out $(POWER_GROUPS_OUT)
	set -o pipefail; $(CHECKS_SIM) --threads 4 $(CHECKS_MODELS) $(SYNTH_RTL) $(POWER_GROUPS_BENCH) \
		$(POWER_GROUPS_OUT)/monitor.sv --top power_groups_monitor $(POWER_GROUPS_RUN) \
		+counts=$(POWER_GROUPS_OUT)/counts.tsv 2>&1 | tee $(POWER_GROUPS_OUT)/workload.log
	@grep -q "^BENCH PASS" $(POWER_GROUPS_OUT)/workload.log \
		|| { echo "power groups: FAIL, the workload run did not pass"; exit 1; }
	$(PYTHON) scripts/power_groups.py table --out $(POWER_GROUPS_OUT) --counts $(POWER_GROUPS_OUT)/counts.tsv \
		$(if $(POWER_GROUPS_SOURCE),--source $(POWER_GROUPS_SOURCE))

# Count hold cells by class and find the worst data slew of one stage's database
REPAIR_REPORT_DB ?= final.odb

repair-report:
	@mkdir -p $(RECORD_DIR)
	@echo "repair: report on $(RECORD_LAYOUT)/$(REPAIR_REPORT_DB) started"
	@if LAYOUT_THREADS=$(RECORD_THREADS) LAYOUT_DIR=$(RECORD_LAYOUT) LAYOUT_STAGE=repair_report \
		REPAIR_REPORT_DB=$(REPAIR_REPORT_DB) REPAIR_REPORT_FILE=$(RECORD_DIR)/repair_report.txt \
		laypnr --no-guess -exit tools/pnr_stage.tcl > $(RECORD_DIR)/repair_report.log 2>&1; then \
		grep "^repair_report: " $(RECORD_DIR)/repair_report.log; \
	else \
		tail -n 20 $(RECORD_DIR)/repair_report.log; echo "repair: FAIL, see $(RECORD_DIR)/repair_report.log"; exit 1; \
	fi
