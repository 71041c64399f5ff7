# 6.00 ns speed grade of release 1.4, built by the released flow with the grade's settings and constraints

GRADE_DIR := build/g167
GRADE_SYNTH := $(GRADE_DIR)/synth/pka.v
GRADE_LAYOUT := $(GRADE_DIR)/layout
GRADE_VIEWS := $(GRADE_DIR)/views
GRADE_CONFIG := signoff/pka_167.toml
GRADE_VARS := LAYOUT_DIR=$(GRADE_LAYOUT) LAYOUT_NETLIST=$(GRADE_SYNTH) LAYOUT_SDC=constraints/pka_167_flow.sdc \
	LAYOUT_FUNC_SDC=constraints/pka_167_func.sdc LAYOUT_GRADE=grade/settings.tcl \
	LAYOUT_SETTINGS="$(LAYOUT_SETTINGS) grade/settings.tcl"

.PHONY: grade-synth grade-place grade-early grade-cts grade-global-route grade-route grade-gds grade-picture \
	grade-front grade-signoff

grade-synth: $(GRADE_SYNTH)

# Synthesize release 1.4's RTL for speed, with the planned SRAM clock lead stood in
$(GRADE_SYNTH): $(METAL_RTL) constraints/pka_167_synth.sdc constraints/pka_167_func.sdc tools/synth.tcl
	@mkdir -p $(GRADE_DIR)/synth
	set -o pipefail; SYNTH_SDC=constraints/pka_167_synth.sdc SYNTH_GOAL=speed \
		gatesyn tools/synth.tcl $(SYNTH_TOP) $(GRADE_DIR)/synth $(METAL_RTL) 2>&1 | tee $(GRADE_DIR)/synth/synth.log

# Run the released flow's stages on the grade
grade-place: $(GRADE_SYNTH)
	$(MAKE) --no-print-directory $(GRADE_VARS) place

grade-cts: $(GRADE_SYNTH)
	$(MAKE) --no-print-directory $(GRADE_VARS) cts

grade-global-route: $(GRADE_SYNTH)
	$(MAKE) --no-print-directory $(GRADE_VARS) global-route

grade-route: $(GRADE_SYNTH)
	$(MAKE) --no-print-directory $(GRADE_VARS) route

grade-gds: $(GRADE_SYNTH)
	$(MAKE) --no-print-directory $(GRADE_VARS) gds

grade-picture: $(GRADE_SYNTH)
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_LAYOUT)/layout.png

# Lock, design and bench of the grade at 6.00 ns
grade-front: $(METAL_RTL) $(METAL_BENCH)
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/grade-front

# Constraints and placement rules on the grade's placed layout
grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_LAYOUT)/placed.def -j $(THREADS) --out build/signoff/grade-early
