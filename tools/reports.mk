# Run record rules

RECORD_LAYOUT ?= build/layout
RECORD_SIGNOFF ?= build/signoff/full
RECORD_DIR ?= build/record
RECORD_THREADS ?= 2
RECORD_PYTHON ?= python3
RECORD_CLOCKS = $(RECORD_DIR)/clocks_slow.tsv $(RECORD_DIR)/clocks_fast.tsv

.PHONY: record-report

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
