# Metal fill of releases 1.4, 1.5 and 1.6, drawn on copies of their routed layouts, with its density, its
# parasitics and the timing with it, and the filled stream as an added hand-off view
#
# The released databases, DEFs, streams and views are read and never written. Each release's targets call the rules
# below with its own FILL_* settings:
#   metal-fill, grade-fill, compact-fill                      fill, density, filled stream view, timing with fill
#   metal-fill-selftest, grade-fill-selftest, ...             planted faults that the timing comparison must find
#   metal-fill-decks, grade-fill-decks, compact-fill-decks    sign-off's drc and lvs, with density, on the filled stream
#   metal-fill-picture                                        doc/layout_fill.png
#   metal-fill-power, grade-fill-power, compact-fill-power    power and IR drop with fill
#   metal-fill-views, grade-fill-views, compact-fill-views    timing views of the filled stream (tools/fill_views.mk)
#   fill-all                                                  all of the above

, := ,
FILL_NAME ?= metal
FILL_LABEL ?= release 1.4
FILL_DIR = build/fill/$(FILL_NAME)
FILL_LAYOUT ?= $(METAL_LAYOUT)
FILL_VIEWS ?= $(METAL_VIEWS)
FILL_RELEASE_CONFIG ?= $(METAL_CONFIG)
FILL_CONFIG ?= signoff/pka_metal_fill.toml
FILL_FUNC_SDC ?= constraints/pka_func.sdc
FILL_SHIFT_SDC ?= constraints/pka_shift.sdc
# SRAM clock lead and its tolerance, from the release's clock tree settings
FILL_LEAD ?= 0.30 0.10
# Nets that the fill keeps its distance from (flow/fill.tcl)
FILL_KEEPOUT_NETS ?=
FILL_THREADS ?= 2
FILL_PARALLEL ?= 4
FILL_PYTHON := $(or $(PYTHON_EXE),$(PYTHON))
FILL_SETTINGS := flow/settings.tcl flow/views_settings.tcl
FILL_SPEFS = $(foreach variant,plain filled,$(FILL_DIR)/$(variant).spef $(FILL_DIR)/$(variant)_slow.spef \
	$(FILL_DIR)/$(variant)_fast.spef)
FILL_TABLES = $(foreach variant,plain filled,$(foreach mode,func shift,$(foreach corner,slow fast,\
	$(FILL_DIR)/timing_$(variant)_$(mode)_$(corner).tsv)))
FILL_DENSITY = $(foreach variant,plain filled,$(foreach window,800 200,$(FILL_DIR)/density_$(variant)_$(window).csv))

.PHONY: fill-all fill fill-selftest fill-decks fill-run fill-selftest-run fill-decks-run metal-fill-picture \
	fill-power fill-power-run metal-fill-power grade-fill-power compact-fill-power \
	metal-fill grade-fill compact-fill metal-fill-selftest grade-fill-selftest compact-fill-selftest \
	metal-fill-decks grade-fill-decks compact-fill-decks

# Each release's settings
# Release 1.4 keeps the fill 1.0 um from two nets whose slew goes over the 0.50 ns limit at the slow corner with fill
# at the kit's limits: net10980, from the scan input of chain 2 to its gate scan_in_gate_2, at 0.446 ns without fill
# and 0.511 ns with it, and net10864 into load_slew10215, at 0.368 ns and 0.505 ns, which runs beside it.
FILL_METAL_VARS := FILL_KEEPOUT_NETS="net10980 net10864" FILL_POWER_GOAL=56.0
FILL_GRADE_VARS := FILL_NAME=grade FILL_LABEL="release 1.5" FILL_LAYOUT=$(GRADE_LAYOUT) FILL_VIEWS=$(GRADE_VIEWS) \
	FILL_RELEASE_CONFIG=$(GRADE_CONFIG) FILL_CONFIG=signoff/pka_167_fill.toml \
	FILL_FUNC_SDC=constraints/pka_167_func.sdc FILL_LEAD="0.75 0.10" FILL_KEEPOUT_NETS= FILL_POWER_GOAL=68.1 \
	LAYOUT_GRADE=grade/settings.tcl LAYOUT_FUNC_SDC=constraints/pka_167_func.sdc
FILL_COMPACT_VARS := FILL_NAME=compact FILL_LABEL="release 1.6" FILL_LAYOUT=$(COMPACT_LAYOUT) \
	FILL_VIEWS=$(COMPACT_VIEWS) FILL_RELEASE_CONFIG=$(COMPACT_CONFIG) FILL_CONFIG=signoff/pka_compact_fill.toml \
	FILL_KEEPOUT_NETS= LAYOUT_DERIVATIVE=compact/settings.tcl FILL_POWER_GOAL=45.31 \
	FILL_POWER_COMPARE="--compare 'release 1.4' build/fill/metal/power-vss/report.json"

# Everything of the fill for the three releases; make -j3 fill-all takes them side by side
fill-all: fill fill-selftest fill-decks metal-fill-picture fill-power fill-views fill-views-selftest

fill: metal-fill grade-fill compact-fill

fill-selftest: metal-fill-selftest grade-fill-selftest compact-fill-selftest

fill-decks: metal-fill-decks grade-fill-decks compact-fill-decks

metal-fill: metal-gds
	$(MAKE) --no-print-directory $(FILL_METAL_VARS) fill-run

grade-fill: grade-gds
	$(MAKE) --no-print-directory $(FILL_GRADE_VARS) fill-run

compact-fill: compact-gds
	$(MAKE) --no-print-directory $(FILL_COMPACT_VARS) fill-run

metal-fill-selftest: metal-fill
	$(MAKE) --no-print-directory $(FILL_METAL_VARS) fill-selftest-run

grade-fill-selftest: grade-fill
	$(MAKE) --no-print-directory $(FILL_GRADE_VARS) fill-selftest-run

compact-fill-selftest: compact-fill
	$(MAKE) --no-print-directory $(FILL_COMPACT_VARS) fill-selftest-run

metal-fill-decks: metal-fill
	$(MAKE) --no-print-directory $(FILL_METAL_VARS) fill-decks-run

grade-fill-decks: grade-fill
	$(MAKE) --no-print-directory $(FILL_GRADE_VARS) fill-decks-run

compact-fill-decks: compact-fill
	$(MAKE) --no-print-directory $(FILL_COMPACT_VARS) fill-decks-run

fill-run: $(FILL_VIEWS)/pka_filled.gds $(FILL_DIR)/fill_report.rst $(FILL_DIR)/net_caps.rst $(FILL_DIR)/fill_outline.rst

# Picture of release 1.4's Metal2 and Metal3 wires and fill, 60 x 40 um of logic between the SRAMs
metal-fill-picture: metal-fill
	$(FILL_PYTHON) scripts/fill_picture.py build/fill/metal/pka_filled.gds build/fill/metal/layout_fill_full.png \
		--area 790 250 850 290
	magick build/fill/metal/layout_fill_full.png -colors 32 PNG8:doc/layout_fill.png
	@echo "fill picture: doc/layout_fill.png, $$(stat -c %s doc/layout_fill.png) bytes"

# Copy the routed layout, so that the fill stage never opens the released one
$(FILL_DIR)/routed.odb: $(FILL_LAYOUT)/final.odb
	@mkdir -p $(FILL_DIR)
	cp $< $@

# Draw the fill
$(FILL_DIR)/filled.odb $(FILL_DIR)/filled.def $(FILL_DIR)/fill.tsv &: $(FILL_DIR)/routed.odb flow/fill.tcl \
		flow/fill_kit_limits.json tools/fill_stage.tcl $(FILL_SETTINGS)
	@rm -f $(FILL_DIR)/filled.odb $(FILL_DIR)/filled.def $(FILL_DIR)/fill.tsv
	FILL_DIR=$(FILL_DIR) FILL_KEEPOUT_NETS="$(FILL_KEEPOUT_NETS)" FILL_STAGE=fill \
		laypnr --no-guess -exit tools/fill_stage.tcl > $(FILL_DIR)/fill.log 2>&1 \
		|| { tail -n 20 $(FILL_DIR)/fill.log; rm -f $(FILL_DIR)/filled.*; exit 1; }
	@grep "^fill: " $(FILL_DIR)/fill.log

# The released stream with the fill added in its top cell, as a hand-off view
$(FILL_DIR)/pka_filled.gds: $(FILL_LAYOUT)/final.gds $(FILL_DIR)/fill.tsv scripts/fill_gds.py
	$(FILL_PYTHON) scripts/fill_gds.py $(FILL_LAYOUT)/final.gds $(FILL_DIR)/fill.tsv $@ > $(FILL_DIR)/fill_gds.log 2>&1 \
		|| { cat $(FILL_DIR)/fill_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(FILL_DIR)/fill_gds.log

$(FILL_VIEWS)/pka_filled.gds: $(FILL_DIR)/pka_filled.gds
	@mkdir -p $(FILL_VIEWS)
	cp $< $@

# Distance of the fill from the outline, beyond which a chip wire may lie at the layer's least spacing
$(FILL_DIR)/fill_outline.rst: $(FILL_DIR)/pka_filled.gds $(FILL_LAYOUT)/final.def scripts/fill_outline.py
	$(FILL_PYTHON) scripts/fill_outline.py $< $(FILL_LAYOUT)/final.def $@.new --release "$(FILL_LABEL)" \
		> $(FILL_DIR)/fill_outline.log 2>&1 || { cat $(FILL_DIR)/fill_outline.log; rm -f $@.new; exit 1; }
	@tail -n 1 $(FILL_DIR)/fill_outline.log
	@mv $@.new $@

# Density of each layer without and with fill, in the kit's window and a finer one
$(FILL_DIR)/density_plain_%.csv: $(FILL_LAYOUT)/final.gds scripts/metal_density.py
	@mkdir -p $(FILL_DIR)
	$(FILL_PYTHON) scripts/metal_density.py $< --window $* --csv $@ > $(basename $@).log 2>&1 \
		|| { cat $(basename $@).log; exit 1; }

$(FILL_DIR)/density_filled_%.csv: $(FILL_DIR)/pka_filled.gds scripts/metal_density.py
	$(FILL_PYTHON) scripts/metal_density.py $< --window $* --csv $@ > $(basename $@).log 2>&1 \
		|| { cat $(basename $@).log; exit 1; }

# Parasitics of the released DEF, and of the filled DEF with the fill tied to VSS, with that model's DEF
$(FILL_SPEFS) $(FILL_DIR)/grounded.def &: $(FILL_LAYOUT)/final.def $(FILL_DIR)/filled.def flow/fill_parasitics.tcl \
		$(FILL_SETTINGS)
	FILL_DEF=$(FILL_LAYOUT)/final.def FILL_SPEF=$(FILL_DIR)/plain.spef \
		openroad -no_splash -no_init -exit flow/fill_parasitics.tcl > $(FILL_DIR)/parasitics_plain.log 2>&1 \
		|| { tail -n 20 $(FILL_DIR)/parasitics_plain.log; exit 1; }
	FILL_DEF=$(FILL_DIR)/filled.def FILL_GROUND=1 FILL_GROUNDED_DEF=$(FILL_DIR)/grounded.def \
		FILL_SPEF=$(FILL_DIR)/filled.spef \
		openroad -no_splash -no_init -exit flow/fill_parasitics.tcl > $(FILL_DIR)/parasitics_filled.log 2>&1 \
		|| { tail -n 20 $(FILL_DIR)/parasitics_filled.log; exit 1; }
	@grep -h "^fill parasitics: .*\(tied\|no fill\)" $(FILL_DIR)/parasitics_plain.log $(FILL_DIR)/parasitics_filled.log

# Ground and coupling capacitance of named nets in both extractions, which must show the fill
$(FILL_DIR)/net_caps.rst: $(FILL_DIR)/plain.spef $(FILL_DIR)/filled.spef scripts/fill_nets.py
	$(FILL_PYTHON) scripts/fill_nets.py $(FILL_DIR)/plain.spef $(FILL_DIR)/filled.spef --out $@.new
	@mv $@.new $@

# Time both modes at both corners, without and with fill, a session each
$(FILL_TABLES) &: $(FILL_SPEFS) $(FILL_FUNC_SDC) $(FILL_SHIFT_SDC) flow/fill_timing.tcl $(FILL_SETTINGS)
	@rm -f $(FILL_TABLES)
	@for variant in plain filled; do for mode in func shift; do for corner in slow fast; do \
		echo "$$variant $$mode $$corner"; done; done; done | \
	xargs -P $(FILL_PARALLEL) -L 1 sh -c 'sdc=$(FILL_FUNC_SDC); [ "$$1" = shift ] && sdc=$(FILL_SHIFT_SDC); \
		name=timing_$$0_$$1_$$2; FILL_DEF=$(FILL_LAYOUT)/final.def FILL_SPEF=$(FILL_DIR)/$${0}_$$2.spef \
		FILL_CORNER=$$2 FILL_MODE=$$1 FILL_SDC=$$sdc FILL_REPORT=$(FILL_DIR)/$$name.tsv \
		openroad -no_splash -no_init -threads $(FILL_THREADS) -exit flow/fill_timing.tcl \
		> $(FILL_DIR)/$$name.log 2>&1 || { tail -n 5 $(FILL_DIR)/$$name.log; rm -f $(FILL_DIR)/$$name.tsv; exit 1; }'
	@for table in $(FILL_TABLES); do test -s $$table || { echo "fill timing: FAIL, $$table is missing"; exit 1; }; done
	@grep -h "^fill timing: .* worst" $(FILL_DIR)/timing_*.log

# Sign-off's timing checks on the released layout, and on the model with the fill tied to VSS
$(FILL_DIR)/signoff-plain/report.json: $(FILL_LAYOUT)/final.def $(FILL_RELEASE_CONFIG)
	signoff run $(FILL_RELEASE_CONFIG) --only timing -j $(FILL_PARALLEL) --out $(FILL_DIR)/signoff-plain \
		> $(FILL_DIR)/signoff-plain.log 2>&1 || { tail -n 5 $(FILL_DIR)/signoff-plain.log; exit 1; }
	@tail -n 1 $(FILL_DIR)/signoff-plain.log

$(FILL_DIR)/signoff-fill/report.json: $(FILL_DIR)/grounded.def $(FILL_CONFIG)
	signoff run $(FILL_CONFIG) --only timing -D layout=$(FILL_DIR)/grounded.def -j $(FILL_PARALLEL) \
		--out $(FILL_DIR)/signoff-fill > $(FILL_DIR)/signoff-fill.log 2>&1 \
		|| { tail -n 5 $(FILL_DIR)/signoff-fill.log; exit 1; }
	@tail -n 1 $(FILL_DIR)/signoff-fill.log

# The project's clock-slew check on both extractions
$(FILL_DIR)/clock-slew-%/clock_slew.rpt: $(FILL_DIR)/%.spef $(FILL_LAYOUT)/final.odb flow/clock_slew.tcl
	$(call clock_slew_scenes,$(FILL_LAYOUT)/final.odb,$<,$(FILL_DIR)/clock-slew-$*)

FILL_COMPARE = $(FILL_PYTHON) scripts/fill_compare.py --release "$(FILL_LABEL)" --lead $(FILL_LEAD) \
	--density $(FILL_DIR)/density_plain_800.csv $(FILL_DIR)/density_filled_800.csv \
	$(FILL_DIR)/density_plain_200.csv $(FILL_DIR)/density_filled_200.csv \
	--clock-slew $(FILL_DIR)/clock-slew-plain/clock_slew.rpt $(FILL_DIR)/clock-slew-filled/clock_slew.rpt

# Compare and judge
$(FILL_DIR)/fill_report.rst: $(FILL_TABLES) $(FILL_DENSITY) $(FILL_DIR)/signoff-plain/report.json \
		$(FILL_DIR)/signoff-fill/report.json $(FILL_DIR)/clock-slew-plain/clock_slew.rpt \
		$(FILL_DIR)/clock-slew-filled/clock_slew.rpt scripts/fill_compare.py
	@rm -f $@
	$(FILL_COMPARE) --tables $(FILL_DIR) --reference $(FILL_DIR)/signoff-plain/report.json \
		--filled-signoff $(FILL_DIR)/signoff-fill/report.json --out $@.new
	@mv $@.new $@

# A negative slack, a lead outside its window and a timing 10 ps from sign-off's, each planted in a copy of the
# inputs, must each fail the comparison, and the extraction without fill given as the filled one must fail the net
# table
FILL_FAULT = $(FILL_DIR)/selftest

define fill_must_fail
	@status=0; $(FILL_COMPARE) --tables $(2) --reference $(3) --filled-signoff $(FILL_DIR)/signoff-fill/report.json \
		--out $(FILL_FAULT)/$(1).rst > $(FILL_FAULT)/$(1).log 2>&1 || status=$$?; \
	grep "FAIL" $(FILL_FAULT)/$(1).log | head -n 3; \
	if [ $$status -eq 1 ] && grep -qF -- '$(4)' $(FILL_FAULT)/$(1).log; then \
		echo "fill-selftest: $(1) was found"; \
	else echo "fill-selftest: FAIL, $(1) passed the comparison (exit $$status)"; exit 1; fi
endef

fill-selftest-run: $(FILL_DIR)/fill_report.rst
	@rm -rf $(FILL_FAULT)
	@mkdir -p $(FILL_FAULT)/slack $(FILL_FAULT)/lead
	@cp $(FILL_TABLES) $(FILL_FAULT)/slack
	@cp $(FILL_TABLES) $(FILL_FAULT)/lead
	@awk -F'\t' -v OFS='\t' '$$1 == "worst" && $$2 == "setup" { $$3 = "-0.0100" } { print }' \
		$(FILL_DIR)/timing_filled_func_slow.tsv > $(FILL_FAULT)/slack/timing_filled_func_slow.tsv
	$(call fill_must_fail,slack,$(FILL_FAULT)/slack,$(FILL_DIR)/signoff-plain/report.json,func slow setup slack with fill is -0.0100 ns by this timing)
	@set -- $(FILL_LEAD); awk -F'\t' -v OFS='\t' -v lead=$$(awk -v a=$$1 -v b=$$2 'BEGIN { print a + b + 0.02 }') \
		'$$1 == "lead_nd" && !done { $$4 = sprintf("%.4f", lead); done = 1 } { print }' \
		$(FILL_DIR)/timing_filled_func_slow.tsv > $(FILL_FAULT)/lead/timing_filled_func_slow.tsv
	$(call fill_must_fail,lead,$(FILL_FAULT)/lead,$(FILL_DIR)/signoff-plain/report.json,with fill$(,) outside)
	@$(FILL_PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		report["figures"]["hold_slack_func_fast_1p32V_m40C_ns"] += 0.010; json.dump(report, open(sys.argv[2], "w"))' \
		$(FILL_DIR)/signoff-plain/report.json $(FILL_FAULT)/reference.json
	$(call fill_must_fail,residual,$(FILL_DIR),$(FILL_FAULT)/reference.json,func fast hold slack without fill is)
	@status=0; $(FILL_PYTHON) scripts/fill_nets.py $(FILL_DIR)/plain.spef $(FILL_DIR)/plain.spef \
		--out $(FILL_FAULT)/unseen.rst > $(FILL_FAULT)/unseen.log 2>&1 || status=$$?; \
	grep "FAIL" $(FILL_FAULT)/unseen.log; \
	if [ $$status -eq 1 ] && grep -q "the fill adds no capacitance" $(FILL_FAULT)/unseen.log; then \
		echo "fill-selftest: an extraction that does not see the fill was found"; \
	else echo "fill-selftest: FAIL, the extraction without fill passed as filled (exit $$status)"; exit 1; fi
	@for case in bad clean; do $(FILL_PYTHON) scripts/make_case_gds.py tests/cases/fill_outline_$$case.json \
		$(FILL_FAULT)/outline_$$case.gds $(FILL_FAULT)/outline_$$case.lef > $(FILL_FAULT)/outline_$$case.log || exit 1; done
	@status=0; $(FILL_PYTHON) scripts/fill_outline.py $(FILL_FAULT)/outline_bad.gds $(FILL_FAULT)/outline_bad.lef \
		$(FILL_FAULT)/outline_bad.rst > $(FILL_FAULT)/outline_bad.log 2>&1 || status=$$?; \
	grep "FAIL" $(FILL_FAULT)/outline_bad.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL, Metal4: fill 0.200 um from the outline" $(FILL_FAULT)/outline_bad.log \
		&& grep -q "FAIL, TopMetal1: fill 2.000 um from the outline" $(FILL_FAULT)/outline_bad.log; then \
		echo "fill-selftest: fill near the outline was found"; \
	else echo "fill-selftest: FAIL, fill near the outline passed (exit $$status)"; exit 1; fi
	@$(FILL_PYTHON) scripts/fill_outline.py $(FILL_FAULT)/outline_clean.gds $(FILL_FAULT)/outline_clean.lef \
		$(FILL_FAULT)/outline_clean.rst > $(FILL_FAULT)/outline_clean.log 2>&1 \
		|| { cat $(FILL_FAULT)/outline_clean.log; echo "fill-selftest: FAIL, fill at the least distance was refused"; exit 1; }
	@echo "fill-selftest: fill at the least distance from the outline passed"
	@echo "fill-selftest: $(FILL_LABEL): every planted fault was found"

# Sign-off's decks on the filled stream: drc with the kit's density rules, and lvs
fill-decks-run: $(FILL_DIR)/pka_filled.gds
	@start=$$(date +%s); status=0; \
	signoff run $(FILL_CONFIG) --only drc,lvs -j $(FILL_PARALLEL) --out $(FILL_DIR)/signoff-decks \
		> $(FILL_DIR)/signoff-decks.log 2>&1 || status=$$?; \
	echo "fill decks: $(FILL_LABEL) in $$(( ($$(date +%s) - start) / 60 )) min: $$(tail -n 1 $(FILL_DIR)/signoff-decks.log)"; \
	exit $$status

# Power and IR drop with fill
# Sign-off's power and ir checks run on the released layout and on two models of the filled one, with the fill tied
# to VSS (the timing model) and to VDD. A rail with the fill on it is in pieces, which the drop analysis can't judge,
# so each model's run ends on that rail's missing verdict, and the drop of the other rail is read from it.
FILL_POWER_GOAL ?= 56.0
FILL_POWER_COMPARE ?=

fill-power: metal-fill-power grade-fill-power compact-fill-power

metal-fill-power: metal-fill
	$(MAKE) --no-print-directory $(FILL_METAL_VARS) fill-power-run

grade-fill-power: grade-fill
	$(MAKE) --no-print-directory $(FILL_GRADE_VARS) fill-power-run

# Release 1.6's power goal is release 1.4's power, so it is also held to release 1.4's power with fill
compact-fill-power: compact-fill metal-fill-power
	$(MAKE) --no-print-directory $(FILL_COMPACT_VARS) fill-power-run

fill-power-run: $(FILL_DIR)/power_report.rst
	@rm -rf $(FILL_DIR)/power-selftest
	@mkdir -p $(FILL_DIR)/power-selftest
	@$(FILL_PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		report["checks"]["power"]["figures"]["power_mw"]["value"] = float(sys.argv[2]) + 0.01; \
		json.dump(report, open(sys.argv[3], "w"))' $(FILL_DIR)/power-vss/report.json $(FILL_POWER_GOAL) \
		$(FILL_DIR)/power-selftest/over.json
	@$(FILL_PYTHON) -c 'import json, re, sys; report = json.load(open(sys.argv[1])); \
		item = [item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDD"][0]; \
		item["text"] = re.sub(r"^[0-9.]+ %", "1.2 %", item["text"]); \
		json.dump(report, open(sys.argv[2], "w"))' $(FILL_DIR)/power-vss/report.json $(FILL_DIR)/power-selftest/drop.json
	$(call fill_power_must_fail,power over its goal,--vss $(FILL_DIR)/power-selftest/over.json \
		--vdd $(FILL_DIR)/power-vdd/report.json,over the goal of)
	$(call fill_power_must_fail,a drop over 1 %,--vss $(FILL_DIR)/power-selftest/drop.json \
		--vdd $(FILL_DIR)/power-vdd/report.json,share of 1.0 %)
	$(call fill_power_must_fail,the model tied to VSS given as the one tied to VDD,--vss $(FILL_DIR)/power-vss/report.json \
		--vdd $(FILL_DIR)/power-vss/report.json,VDD carries the fill$(,) so no verdict was expected)
	@echo "fill-power: $(FILL_LABEL): every planted fault was found"

# Run the power comparison on planted inputs, which must fail with the given message
# Arguments: fault, the two models' reports, message
define fill_power_must_fail
	@status=0; $(FILL_PYTHON) scripts/fill_power.py --release "$(FILL_LABEL)" \
		--plain $(FILL_DIR)/power-plain/report.json $(2) --power-goal $(FILL_POWER_GOAL) --drop-goal 1.0 \
		--out $(FILL_DIR)/power-selftest/report.rst > $(FILL_DIR)/power-selftest/fault.log 2>&1 || status=$$?; \
	grep "FAIL" $(FILL_DIR)/power-selftest/fault.log | head -n 2; \
	if [ $$status -eq 1 ] && grep -qF -- '$(3)' $(FILL_DIR)/power-selftest/fault.log; then \
		echo "fill-power: $(1) was found"; \
	else echo "fill-power: FAIL, $(1) passed (exit $$status)"; exit 1; fi
endef

$(FILL_DIR)/tied_vdd.def: $(FILL_DIR)/filled.def flow/fill_rail.tcl $(FILL_SETTINGS)
	FILL_DEF=$< FILL_RAIL=VDD FILL_RAIL_DEF=$@ openroad -no_splash -no_init -exit flow/fill_rail.tcl \
		> $(FILL_DIR)/tied_vdd.log 2>&1 || { tail -n 20 $(FILL_DIR)/tied_vdd.log; rm -f $@; exit 1; }
	@grep "^fill rail: .* tied" $(FILL_DIR)/tied_vdd.log

# Run sign-off's power and ir checks on one layout; a run on a model ends in SIGNOFF FAIL on its tied rail, and
# scripts/fill_power.py judges every item
# Arguments: folder name, layout
define fill_power_signoff
	@rm -rf $(FILL_DIR)/$(1)
	@start=$$(date +%s); status=0; \
	signoff run $(FILL_CONFIG) --only power,ir -D layout=$(2) -j $(FILL_PARALLEL) --out $(FILL_DIR)/$(1) \
		> $(FILL_DIR)/$(1).log 2>&1 || status=$$?; \
	echo "fill power: $(FILL_LABEL), $(1) in $$(( $$(date +%s) - start )) s, exit $$status: \
$$(tail -n 1 $(FILL_DIR)/$(1).log | cut -c 1-60)"; \
	test -s $(FILL_DIR)/$(1)/report.json || { tail -n 5 $(FILL_DIR)/$(1).log; exit 1; }
endef

$(FILL_DIR)/power-plain/report.json: $(FILL_LAYOUT)/final.def $(FILL_CONFIG)
	$(call fill_power_signoff,power-plain,$(FILL_LAYOUT)/final.def)

$(FILL_DIR)/power-vss/report.json: $(FILL_DIR)/grounded.def $(FILL_CONFIG)
	$(call fill_power_signoff,power-vss,$(FILL_DIR)/grounded.def)

$(FILL_DIR)/power-vdd/report.json: $(FILL_DIR)/tied_vdd.def $(FILL_CONFIG)
	$(call fill_power_signoff,power-vdd,$(FILL_DIR)/tied_vdd.def)

$(FILL_DIR)/power_report.rst: $(FILL_DIR)/power-plain/report.json $(FILL_DIR)/power-vss/report.json \
		$(FILL_DIR)/power-vdd/report.json scripts/fill_power.py
	@rm -f $@
	$(FILL_PYTHON) scripts/fill_power.py --release "$(FILL_LABEL)" --plain $(FILL_DIR)/power-plain/report.json \
		--vss $(FILL_DIR)/power-vss/report.json --vdd $(FILL_DIR)/power-vdd/report.json \
		--power-goal $(FILL_POWER_GOAL) --drop-goal 1.0 $(FILL_POWER_COMPARE) --out $@.new
	@mv $@.new $@
