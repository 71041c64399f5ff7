# Erase check of the compact derivative

# Stop unless the derivative's rules and its model list come first
ifeq ($(COMPACT_MODELS),)
$(error tools/compact_erase.mk needs tools/compact.mk and tools/compact_bench.mk to be included before it)
endif

COMPACT_ERASE_DIR := $(COMPACT_CHECKS_DIR)/erase
COMPACT_ERASE_BENCH := tests/common/check_host.sv tests/erase/compact_erase_tb.sv --top compact_erase_tb
COMPACT_ERASE_FAIL := ^ERROR: tests/erase/compact_erase_tb\.sv:[0-9]*: erase: FAIL,

.PHONY: compact-erase-check compact-erase-check-selftest

# Every erase must write each word of the six banks once under the current mask, 64 words in L0, L1, P0 and P1 and
# 256 in K and X
compact-erase-check: $(COMPACT_RTL)
	@mkdir -p $(COMPACT_ERASE_DIR)
	@echo "compact-erase-check: erase run on $(COMPACT_DIR)/rtl"
	@log=$(COMPACT_ERASE_DIR)/erase.log; \
	$(CHECKS_SIM) --threads 4 $(COMPACT_MODELS) $(COMPACT_RTL) $(COMPACT_ERASE_BENCH) 2>&1 | tee $$log \
		| grep --line-buffered "erase: "; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] && grep -q "^erase: pass, every erase wrote all 768 words" $$log \
		&& ! grep -q "FAIL" $$log; then \
		echo "compact-erase-check: pass, $$(sed -n 's/^erase: \([0-9]*\) erases.*/\1/p' $$log) erases wrote the 64 words" \
			"of L0, L1, P0 and P1 and the 256 of K and X once each under the current mask"; \
	else \
		grep -v "erase: " $$log | head -n 20; \
		echo "compact-erase-check: FAIL, the erase run did not pass (exit $$status), see $$log"; exit 1; \
	fi

# Each planted erase fault must fail the check with its own message, at L0, L1, P0 and P1 in all four erases and at
# no other bank
COMPACT_ERASE_SELFTEST := $(COMPACT_CHECKS_DIR)/erase-selftest
COMPACT_ERASE_FAULTS := overrun none short
COMPACT_ERASE_MESSAGE_overrun := made 256 writes to 64 addresses
COMPACT_ERASE_MESSAGE_none := left 64 addresses unwritten
COMPACT_ERASE_MESSAGE_short := left 32 addresses unwritten
COMPACT_ERASE_LINE = erase: bank \(l0\|l1\|p0\|p1\) erase [1-4] $(COMPACT_ERASE_MESSAGE_$(1))

define compact_erase_plant
	@rm -rf $(COMPACT_ERASE_SELFTEST)/$(1) && mkdir -p $(COMPACT_ERASE_SELFTEST)/$(1)
	@echo "compact-erase-check-selftest: $$(head -n 1 tests/cases/compact_erase_$(1).patch)"
	@cp -r $(COMPACT_DIR)/rtl $(COMPACT_ERASE_SELFTEST)/$(1)/rtl \
		&& patch -s -p1 -d $(COMPACT_ERASE_SELFTEST)/$(1) --no-backup-if-mismatch < tests/cases/compact_erase_$(1).patch \
		|| { echo "compact-erase-check-selftest: FAIL, fault $(1) could not be planted"; exit 1; }
	@log=$(COMPACT_ERASE_SELFTEST)/$(1).log; status=0; \
	$(CHECKS_SIM) --threads 4 $(COMPACT_MODELS) \
		$(patsubst $(COMPACT_DIR)/rtl/%,$(COMPACT_ERASE_SELFTEST)/$(1)/rtl/%,$(COMPACT_RTL)) $(COMPACT_ERASE_BENCH) \
		> $$log 2>&1 || status=$$?; \
	grep -m 1 "^erase: bank " $$log; grep "^erase: [0-9]* erases\|$(COMPACT_ERASE_FAIL)" $$log; \
	missing=""; for bank in l0 l1 p0 p1; do \
		found=$$(grep -c "^erase: bank $$bank erase [1-4] $(COMPACT_ERASE_MESSAGE_$(1))$$" $$log); \
		echo "compact-erase-check-selftest: bank $$bank, $$found of 4 erases $(COMPACT_ERASE_MESSAGE_$(1))"; \
		[ $$found -eq 4 ] || missing="$$missing $$bank"; \
	done; \
	others=$$(grep "^erase: bank " $$log | grep -vc "^$(call COMPACT_ERASE_LINE,$(1))$$"); \
	if [ $$status -ne 0 ] && grep -q "$(COMPACT_ERASE_FAIL)" $$log && [ -z "$$missing" ] && [ $$others -eq 0 ]; then \
		echo "compact-erase-check-selftest: fault $(1) failed the check at l0, l1, p0 and p1 alone"; \
	else \
		echo "compact-erase-check-selftest: FAIL, expected fault $(1) to fail at l0, l1, p0 and p1 alone (exit $$status," \
			"missing:$$missing, $$others other bank lines)"; exit 1; \
	fi

endef

compact-erase-check-selftest: compact-erase-check
	$(foreach fault,$(COMPACT_ERASE_FAULTS),$(call compact_erase_plant,$(fault)))
	@echo "compact-erase-check-selftest: pass, the unplanted RTL passed and the faults $(COMPACT_ERASE_FAULTS)" \
		"failed the check"
