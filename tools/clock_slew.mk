# Clock slew check

CLOCK_SLEW_DIR = $(CHECKS_DIR)/clock-slew
CLOCK_SLEW_CORNERS := slow fast
CLOCK_SLEW_MODES := func shift
CLOCK_SLEW_SPEF = $(basename $(CHECKS_TREE_DB)).spef

.PHONY: clock-slew clock-slew-selftest

# Check one database at each corner and mode, a session each, and gather the verdicts in clock_slew.rpt
# Arguments: database, SPEF, output folder
define clock_slew_scenes
	@test -n "$(1)" || { echo "clock-slew: FAIL, no database with a clock tree"; exit 1; }
	@mkdir -p $(3)
	@rm -f $(3)/*.rpt $(3)/*.log $(3)/*.spef $(3)/summary.txt
	@failed=""; \
	for corner in $(CLOCK_SLEW_CORNERS); do for mode in $(CLOCK_SLEW_MODES); do \
		scene=$${corner}_$$mode; \
		status=0; CLOCK_SLEW_DB=$(abspath $(1)) CLOCK_SLEW_SPEF=$(abspath $(2)) CLOCK_SLEW_CORNER=$$corner \
			CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_SHIFT_SDC=$(abspath $(VIEWS_SDC_shift)) \
			CLOCK_SLEW_FILE=$(abspath $(3))/$$scene.rpt $(CHECKS_LAYOUT) flow/clock_slew.tcl > $(3)/$$scene.log 2>&1 \
			|| status=$$?; \
		grep "^clock_slew: [^ ]* $$corner $$mode: " $(3)/$$scene.log | tee -a $(3)/summary.txt; \
		if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(3)/$$scene.rpt 2>/dev/null)" != "Result: pass" ]; then \
			grep "^Result: " $(3)/$$scene.rpt 2>/dev/null || grep "^Error\|ERROR" $(3)/$$scene.log | head -n 3; \
			failed="$$failed $$corner/$$mode"; \
		fi; \
	done; done; \
	{ echo "# Clock slew of $(1), each corner and mode in a session of its own"; echo; \
		cat $(3)/summary.txt 2>/dev/null; echo; \
		if [ -n "$$failed" ]; then echo "Result: FAIL at$$failed"; else echo "Result: pass"; fi; } > $(3)/clock_slew.rpt; \
	rm -f $(3)/summary.txt $(3)/*.spef; \
	tail -n 1 $(3)/clock_slew.rpt
endef

# Hold every clock pin of the routed tree to the slew limit
clock-slew:
	$(call clock_slew_scenes,$(CHECKS_TREE_DB),$(CLOCK_SLEW_SPEF),$(CLOCK_SLEW_DIR))
	@[ "$$(tail -n 1 $(CLOCK_SLEW_DIR)/clock_slew.rpt)" = "Result: pass" ] || { echo "clock-slew: FAIL"; exit 1; }
	@echo "clock-slew: pass, report in $(CLOCK_SLEW_DIR)/clock_slew.rpt"

# The clk tree buffer with the longest net, swapped for the weakest buffer, must fail at the slow corner on the
# pins of that net alone. Clock gates made opaque to timing in the shift constraints must leave the pins behind
# them without a slew, which fails too.
CLOCK_SLEW_FAULT = $(CLOCK_SLEW_DIR)/fault

clock-slew-selftest: clock-slew
	@mkdir -p $(CLOCK_SLEW_FAULT)
	CLOCK_SLEW_FAULT_SOURCE=$(abspath $(CHECKS_TREE_DB)) CLOCK_SLEW_FAULT_DB=$(abspath $(CLOCK_SLEW_FAULT)/fault.odb) \
		CLOCK_SLEW_FAULT_PINS=$(abspath $(CLOCK_SLEW_FAULT)/pins.txt) \
		$(CHECKS_LAYOUT) flow/clock_slew_fault.tcl > $(CLOCK_SLEW_FAULT)/fault.log 2>&1
	@grep "^clock_slew_fault: " $(CLOCK_SLEW_FAULT)/fault.log
	$(call clock_slew_scenes,$(CLOCK_SLEW_FAULT)/fault.odb,$(CLOCK_SLEW_SPEF),$(CLOCK_SLEW_DIR)/planted)
	@planted=$(CLOCK_SLEW_DIR)/planted; pins=$(CLOCK_SLEW_FAULT)/pins.txt; count=$$(grep -c . $$pins); \
	failed=""; \
	for mode in $(CLOCK_SLEW_MODES); do \
		report=$$planted/slow_$$mode.rpt; \
		sed -n '/^Pins over the limit:$$/,/^$$/p' $$report | awk '/^  / {print $$2}' | sort > $$planted/slow_$$mode.over; \
		worst=$$(sed -n "s/^Result: FAIL, $$count clock pins over [0-9.]* ns, worst \([^ ]*\) on clk at .*/\1/p" $$report); \
		if [ -n "$$worst" ] && grep -qxF -- "$$worst" $$pins && sort $$pins | cmp -s - $$planted/slow_$$mode.over; then \
			echo "clock-slew-selftest: slow $$mode failed on the $$count planted pins, worst $$worst"; \
		else \
			echo "clock-slew-selftest: slow $$mode did not fail on exactly the planted pins"; grep "^Result" $$report; \
			failed="$$failed $$mode"; \
		fi; \
	done; \
	if [ -n "$$failed" ] || [ "$$(tail -n 1 $$planted/clock_slew.rpt)" = "Result: pass" ]; then \
		echo "clock-slew-selftest: FAIL, the planted buffer was not found"; exit 1; \
	fi
	@printf 'source %s\nset_disable_timing [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]\n' \
		$(abspath $(VIEWS_SDC_shift)) > $(CLOCK_SLEW_FAULT)/opaque_gates.sdc
	@status=0; CLOCK_SLEW_DB=$(abspath $(CHECKS_TREE_DB)) CLOCK_SLEW_SPEF=$(abspath $(CLOCK_SLEW_SPEF)) \
		CLOCK_SLEW_CORNER=slow CLOCK_SLEW_MODE=shift CLOCK_SLEW_SHIFT_SDC=$(abspath $(CLOCK_SLEW_FAULT)/opaque_gates.sdc) \
		CLOCK_SLEW_FILE=$(abspath $(CLOCK_SLEW_FAULT))/opaque_gates.rpt $(CHECKS_LAYOUT) flow/clock_slew.tcl \
		> $(CLOCK_SLEW_FAULT)/opaque_gates.log 2>&1 || status=$$?; \
	grep "^Result" $(CLOCK_SLEW_FAULT)/opaque_gates.rpt; \
	if [ $$status -ne 0 ] && grep -q "^Result: FAIL, [0-9]* clock pins without a slew, first [^ ]* (not reached by [a-z]*)$$" \
		$(CLOCK_SLEW_FAULT)/opaque_gates.rpt && ! grep -q "over [0-9.]* ns" $(CLOCK_SLEW_FAULT)/opaque_gates.rpt; then \
		echo "clock-slew-selftest: the pins behind the opaque clock gates were found without a slew"; \
	else \
		echo "clock-slew-selftest: FAIL, expected a failure on pins without a slew (exit $$status)"; exit 1; \
	fi
	@echo "clock-slew-selftest: pass, the routed tree passed and both plants failed"
