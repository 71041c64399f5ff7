# Layout rules

LAYOUT_DIR := build/layout
LAYOUT_NETLIST ?= build/synth/pka.v
LAYOUT_SDC ?= constraints/pka_flow.sdc
LAYOUT_FUNC_SDC ?= constraints/pka_func.sdc
LAYOUT_PYTHON ?= python3
LAYOUT_SETTINGS := flow/settings.tcl flow/stage.tcl tools/pnr_stage.tcl
LAYOUT_CASE := tests/cases/layout_turned_macro.json

export LAYOUT_NETLIST LAYOUT_SDC LAYOUT_FUNC_SDC
export LAYOUT_THREADS := 4

# Run one stage under laypnr, with its log beside its database
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1) started"
	@start=$$(date +%s); \
	if LAYOUT_STAGE=$(1) laypnr --no-guess -exit tools/pnr_stage.tcl > $(LAYOUT_DIR)/$(1).log 2>&1; then \
		echo "layout: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 20 $(LAYOUT_DIR)/$(1).log; echo "layout: $(1) FAILED, see $(LAYOUT_DIR)/$(1).log"; exit 1; \
	fi
endef

.PHONY: floorplan place picture check-layout check-layout-selftest

floorplan: $(LAYOUT_DIR)/5_pdn.odb

place: $(LAYOUT_DIR)/placed.odb $(LAYOUT_DIR)/placed_timing.rpt

picture: doc/layout.png

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_FUNC_SDC) flow/floorplan.tcl $(LAYOUT_SETTINGS)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_macros.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/macros.tcl
	$(call layout_stage,macros)

$(LAYOUT_DIR)/3_pins.odb: $(LAYOUT_DIR)/2_macros.odb flow/pins.tcl
	$(call layout_stage,pins)

$(LAYOUT_DIR)/4_scan_swap.odb: $(LAYOUT_DIR)/3_pins.odb flow/scan_swap.tcl
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/5_pdn.odb: $(LAYOUT_DIR)/4_scan_swap.odb flow/pdn.tcl
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/6_place.odb: $(LAYOUT_DIR)/5_pdn.odb flow/place.tcl
	$(call layout_stage,place)

$(LAYOUT_DIR)/7_scan_stitch.odb: $(LAYOUT_DIR)/6_place.odb flow/scan_stitch.tcl flow/netlist_trace.tcl
	$(call layout_stage,scan_stitch)

$(LAYOUT_DIR)/placed.odb: $(LAYOUT_DIR)/7_scan_stitch.odb flow/detail_place.tcl
	$(call layout_stage,detail_place)

# The DEF and the netlist come with the placed database
$(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v: $(LAYOUT_DIR)/placed.odb
	@test -s $@ || { echo "layout: $@ missing after detailed placement"; exit 1; }

$(LAYOUT_DIR)/placed_timing.rpt: $(LAYOUT_DIR)/placed.odb flow/placed_timing.tcl
	$(call layout_stage,placed_timing)

$(LAYOUT_DIR)/layout_report.json: $(LAYOUT_DIR)/placed.odb flow/layout_report.tcl flow/netlist_trace.tcl
	$(call layout_stage,layout_report)

# Draw the placed layout from its DEF
$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/placed.odb flow/picture.tcl
	@echo "layout: picture started"
	@QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/picture.log; echo "layout: picture FAILED"; exit 1; }
	@test -s $@ || { echo "layout: picture FAILED, no $@"; exit 1; }

doc/layout.png: $(LAYOUT_DIR)/layout.png
	@mkdir -p doc
	cp $< $@

# Hold the placed design to the floorplan and scan targets
check-layout: $(LAYOUT_DIR)/layout_report.json
	$(LAYOUT_PYTHON) flow/check_layout.py $<

# A report with one SRAM turned must fail
check-layout-selftest:
	@mkdir -p $(LAYOUT_DIR)
	@echo "check-layout-selftest: $(LAYOUT_CASE) must fail"
	@status=0; $(LAYOUT_PYTHON) flow/check_layout.py $(LAYOUT_CASE) > $(LAYOUT_DIR)/selftest.txt 2>&1 || status=$$?; \
	cat $(LAYOUT_DIR)/selftest.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL macro_u_bank_p0: orientation R0" $(LAYOUT_DIR)/selftest.txt; then \
		echo "check-layout-selftest: the turned SRAM was found"; \
	else \
		echo "check-layout-selftest: FAIL, expected exit 1 on u_bank_p0 and got $$status"; exit 1; \
	fi
