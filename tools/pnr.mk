# Layout rules

LAYOUT_DIR := build/layout
LAYOUT_NETLIST ?= build/synth/pka.v
LAYOUT_SDC ?= constraints/pka_flow.sdc
LAYOUT_FUNC_SDC ?= constraints/pka_func.sdc
LAYOUT_PYTHON ?= python3
LAYOUT_GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_SETTINGS := flow/settings.tcl flow/stage.tcl tools/pnr_stage.tcl
LAYOUT_CASE := tests/cases/layout_turned_macro.json

export LAYOUT_NETLIST LAYOUT_SDC LAYOUT_FUNC_SDC
export LAYOUT_THREADS := 4
export ROUTE_THREADS := 8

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

# Time one stage's database at both corners
define layout_timing
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1) timing started"
	@start=$$(date +%s); \
	if LAYOUT_STAGE=timing LAYOUT_TIMED=$(1) laypnr --no-guess -exit tools/pnr_stage.tcl > $(LAYOUT_DIR)/$(1)_timing.log 2>&1; then \
		grep "^$(1): " $(LAYOUT_DIR)/$(1)_timing.log; \
		echo "layout: $(1) timing done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 20 $(LAYOUT_DIR)/$(1)_timing.log; echo "layout: $(1) timing FAILED, see $(LAYOUT_DIR)/$(1)_timing.log"; exit 1; \
	fi
endef

.PHONY: floorplan place picture check-layout check-layout-selftest cts global-route route gds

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

$(LAYOUT_DIR)/placed.odb: $(LAYOUT_DIR)/7_scan_stitch.odb flow/detail_place.tcl flow/spares.tcl scripts/spare_plan.py
	$(call layout_stage,detail_place)

# The DEF and the netlist come with the placed database
$(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v: $(LAYOUT_DIR)/placed.odb
	@test -s $@ || { echo "layout: $@ missing after detailed placement"; exit 1; }

$(LAYOUT_DIR)/placed_timing.rpt: $(LAYOUT_DIR)/placed.odb flow/placed_timing.tcl
	$(call layout_stage,placed_timing)

$(LAYOUT_DIR)/layout_report.json: $(LAYOUT_DIR)/placed.odb flow/layout_report.tcl flow/netlist_trace.tcl
	$(call layout_stage,layout_report)

# Clock trees, routing and the stream

cts: $(LAYOUT_DIR)/8_cts.odb $(LAYOUT_DIR)/cts_timing.rpt

global-route: $(LAYOUT_DIR)/9_global_route.odb $(LAYOUT_DIR)/global_route_timing.rpt

route: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/route_timing.rpt

gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/8_cts.odb: $(LAYOUT_DIR)/placed.odb flow/cts.tcl
	$(call layout_stage,cts)

$(LAYOUT_DIR)/cts_timing.rpt: $(LAYOUT_DIR)/8_cts.odb flow/timing.tcl
	$(call layout_timing,cts)

$(LAYOUT_DIR)/9_global_route.odb: $(LAYOUT_DIR)/8_cts.odb flow/global_route.tcl
	$(call layout_stage,global_route)

$(LAYOUT_DIR)/global_route_timing.rpt: $(LAYOUT_DIR)/9_global_route.odb flow/timing.tcl
	$(call layout_timing,global_route)

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/9_global_route.odb flow/route.tcl
	$(call layout_stage,route)

$(LAYOUT_DIR)/route_timing.rpt: $(LAYOUT_DIR)/final.odb flow/timing.tcl
	$(call layout_timing,route)

# The DEF and the netlist come with the routed database
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb
	@test -s $@ || { echo "layout: $@ missing after routing"; exit 1; }

# Stream the routed DEF with the cell and SRAM layouts
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py
	@echo "layout: gds started"
	@$(LAYOUT_GDS_PYTHON) flow/gds.py $(LAYOUT_DIR)/final.def $@ > $(LAYOUT_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/gds.log; echo "layout: gds FAILED, see $(LAYOUT_DIR)/gds.log"; exit 1; }
	@tail -n 3 $(LAYOUT_DIR)/gds.log

# Draw the routed layout from its DEF
$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/final.def flow/picture.tcl flow/settings.tcl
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
