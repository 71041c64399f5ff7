# Release 1.10: DONE set on the edge at which BUSY falls, by a metal-only change on releases 1.4, 1.5 and 1.6

DONE_DIR := build/done
DONE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/done_design.json"))["files"]))')
DONE_BENCH := $(DONE_DIR)/tb/pka_tb.sv
DONE_GRADE_DIR := build/done_g167
DONE_GRADE_BENCH := $(DONE_GRADE_DIR)/tb/pka_tb.sv
DONE_COMPACT_DIR := build/done_compact
DONE_COMPACT_RTL := $(shell $(PYTHON) -c \
	'import json; print(" ".join(json.load(open("compact/done_design.json"))["files"]))')

.PHONY: done-rtl done-bench done-grade-bench done-compact-rtl

done-rtl: $(DONE_RTL)

done-bench: $(DONE_BENCH)

done-grade-bench: $(DONE_GRADE_BENCH)

done-compact-rtl: $(DONE_COMPACT_RTL)

# Apply the mend to a copy of release 1.4's RTL, which releases 1.4 and 1.5 share
$(DONE_RTL) &: $(METAL_RTL) eco/done_rtl.patch
	@rm -rf $(DONE_DIR)/rtl
	@mkdir -p $(DONE_DIR)
	cp -r $(METAL_DIR)/rtl $(DONE_DIR)/rtl
	patch -p1 -d $(DONE_DIR) --no-backup-if-mismatch < eco/done_rtl.patch

# Apply the same mend to a copy of the derivative's RTL
$(DONE_COMPACT_RTL) &: $(COMPACT_RTL) eco/done_rtl.patch
	@rm -rf $(DONE_COMPACT_DIR)/rtl
	@mkdir -p $(DONE_COMPACT_DIR)
	cp -r $(COMPACT_DIR)/rtl $(DONE_COMPACT_DIR)/rtl
	patch -p1 -d $(DONE_COMPACT_DIR) --no-backup-if-mismatch < eco/done_rtl.patch

# Apply the bench patch to copies of release 1.4's and release 1.5's benches
$(DONE_BENCH): $(METAL_BENCH) eco/done_bench.patch
	@rm -rf $(DONE_DIR)/tb
	@mkdir -p $(DONE_DIR)/tb
	cp $(METAL_BENCH) $(DONE_BENCH)
	patch -p1 -d $(DONE_DIR) --no-backup-if-mismatch < eco/done_bench.patch

$(DONE_GRADE_BENCH): $(GRADE_BENCH) eco/done_bench.patch
	@rm -rf $(DONE_GRADE_DIR)/tb
	@mkdir -p $(DONE_GRADE_DIR)/tb
	cp $(GRADE_BENCH) $(DONE_GRADE_BENCH)
	patch -p1 -d $(DONE_GRADE_DIR) --no-backup-if-mismatch < eco/done_bench.patch

# Run one stage of the change under laypnr: $(1) stage, $(2) layout folder, $(3) settings
define done_stage
	@mkdir -p $(2)
	@echo "done: $(1) of $(2) started"
	@start=$$(date +%s); \
	if DONE_STAGE=$(1) LAYOUT_DIR=$(2) $(3) laypnr --no-guess -exit tools/done_stage.tcl > $(2)/done_$(1).log 2>&1; then \
		grep -E "^done(_final)?: " $(2)/done_$(1).log; \
		echo "done: $(1) of $(2) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 20 $(2)/done_$(1).log; echo "done: $(1) FAILED, see $(2)/done_$(1).log"; exit 1; \
	fi
endef

# Rules of one changed layout: $(1) target prefix, $(2) layout folder, $(3) start layout, $(4) settings
define done_layout
.PHONY: $(1)-layout $(1)-gds

$(1)-layout: $(2)/final.def

$(1)-gds: $(2)/final.gds

# Start from the routed database of the release
$(2)/start.odb: $(3)/final.odb
	@mkdir -p $(2)
	cp $$< $$@

# Choose the spares: a buffer near eng_done and a mux near regs_irq, each with an open output pin
$(2)/done_spares.txt: $(3)/final.def scripts/spare_choice.py
	@mkdir -p $(2)
	python3 scripts/spare_choice.py $(3)/final.def $(SPARE_CELL_LEF) --out $$@ \
		--pick end_buffer sg13g2_buf_2 'u_sequencer/eng_done$$$$_DFF_PP0_' \
		--pick irq_mux sg13g2_mux2_1 'u_regs/regs_irq$$$$_DFF_PP0_'

# Make the change's connections and free the changed nets of their wires
$(2)/done_edited.def $(2)/done_nets.txt $(2)/done_used.txt &: $(2)/start.odb $(2)/done_spares.txt eco/done_edit.tcl \
		tools/done_stage.tcl $(LAYOUT_SETTINGS)
	$$(call done_stage,edit,$(2),$(4))

# Route the changed nets among the held wires and splice their wiring into the edited layout
$(2)/done_routed.def: $(2)/done_edited.def $(2)/done_nets.txt eco/done_route.tcl scripts/def_splice.py
	$$(call done_stage,route,$(2),$(4))
	python3 scripts/def_splice.py $(2)/done_edited.def $(2)/done_nets.def $$@ --net-list $(2)/done_nets.txt

# Check the spliced layout and write its database, netlist and parasitics
$(2)/final.odb: $(2)/done_routed.def eco/done_final.tcl
	$$(call done_stage,final,$(2),$(4))

$(2)/final.def $(2)/final.v: $(2)/final.odb
	@test -s $$@ || { echo "done: $$@ missing after the final stage"; exit 1; }

# Stream the changed DEF with the cell and SRAM layouts
$(2)/final.gds: $(2)/final.def flow/gds.py
	@echo "done: gds of $(2) started"
	@$(LAYOUT_GDS_PYTHON) flow/gds.py $(2)/final.def $$@ > $(2)/gds.log 2>&1 \
		|| { tail -n 20 $(2)/gds.log; echo "done: gds FAILED, see $(2)/gds.log"; exit 1; }
	@tail -n 1 $(2)/gds.log
endef

DONE_LAYOUT := $(DONE_DIR)/layout
DONE_GRADE_LAYOUT := $(DONE_GRADE_DIR)/layout
DONE_COMPACT_LAYOUT := $(DONE_COMPACT_DIR)/layout
DONE_GRADE_SETTINGS := LAYOUT_SDC=constraints/pka_167_flow.sdc LAYOUT_FUNC_SDC=constraints/pka_167_func.sdc \
	LAYOUT_GRADE=grade/settings.tcl
DONE_COMPACT_SETTINGS := LAYOUT_DERIVATIVE=compact/settings.tcl

$(eval $(call done_layout,done,$(DONE_LAYOUT),$(METAL_LAYOUT),))
$(eval $(call done_layout,done-grade,$(DONE_GRADE_LAYOUT),$(GRADE_LAYOUT),$(DONE_GRADE_SETTINGS)))
$(eval $(call done_layout,done-compact,$(DONE_COMPACT_LAYOUT),$(COMPACT_LAYOUT),$(DONE_COMPACT_SETTINGS)))

# Synthesize the mended RTL as each release was, for sign-off and the equivalence stages
.PHONY: done-synth done-grade-synth done-compact-synth done-equivalence done-grade-equivalence \
	done-compact-equivalence

done-synth: $(DONE_DIR)/synth/pka.v

done-grade-synth: $(DONE_GRADE_DIR)/synth/pka.v

done-compact-synth: $(DONE_COMPACT_DIR)/synth/pka.v

$(DONE_DIR)/synth/pka.v: $(DONE_RTL) constraints/pka_func.sdc tools/synth.tcl
	@mkdir -p $(DONE_DIR)/synth
	set -o pipefail; gatesyn tools/synth.tcl $(SYNTH_TOP) $(DONE_DIR)/synth $(DONE_RTL) 2>&1 \
		| tee $(DONE_DIR)/synth/synth.log

$(DONE_GRADE_DIR)/synth/pka.v: $(DONE_RTL) constraints/pka_167_synth.sdc constraints/pka_167_func.sdc tools/synth.tcl
	@mkdir -p $(DONE_GRADE_DIR)/synth
	set -o pipefail; SYNTH_SDC=constraints/pka_167_synth.sdc SYNTH_GOAL=speed \
		gatesyn tools/synth.tcl $(SYNTH_TOP) $(DONE_GRADE_DIR)/synth $(DONE_RTL) 2>&1 \
		| tee $(DONE_GRADE_DIR)/synth/synth.log

$(DONE_COMPACT_DIR)/synth/pka.v: $(DONE_COMPACT_RTL) constraints/pka_func.sdc tools/synth.tcl
	@mkdir -p $(DONE_COMPACT_DIR)/synth
	set -o pipefail; SYNTH_MACROS="$(COMPACT_MACROS)" gatesyn tools/synth.tcl $(SYNTH_TOP) $(DONE_COMPACT_DIR)/synth \
		$(DONE_COMPACT_RTL) 2>&1 | tee $(DONE_COMPACT_DIR)/synth/synth.log

# Prove each changed netlist against the mended RTL
done-equivalence: $(DONE_LAYOUT)/final.v $(DONE_DIR)/synth/pka.v
	DESIGN=eco/done_design.json STAGES=$(DONE_DIR)/synth/stages tools/eqcheck.sh $(DONE_LAYOUT)/final.v \
		$(DONE_DIR)/equivalence

done-grade-equivalence: $(DONE_GRADE_LAYOUT)/final.v $(DONE_GRADE_DIR)/synth/pka.v
	DESIGN=grade/done_design.json STAGES=$(DONE_GRADE_DIR)/synth/stages tools/eqcheck.sh \
		$(DONE_GRADE_LAYOUT)/final.v $(DONE_GRADE_DIR)/equivalence

done-compact-equivalence: $(DONE_COMPACT_LAYOUT)/final.v $(DONE_COMPACT_DIR)/synth/pka.v
	DESIGN=compact/done_design.json STAGES=$(DONE_COMPACT_DIR)/synth/stages EQCHECK_MACROS="$(COMPACT_MACROS)" \
		tools/eqcheck.sh $(DONE_COMPACT_LAYOUT)/final.v $(DONE_COMPACT_DIR)/equivalence

# Views, own checks and pin plan of one changed layout
# $(1) target prefix, $(2) release folder, $(3) make variables of its settings, $(4) RTL, $(5) pin plan options,
# $(6) own checks, $(7) spares used by earlier changes
define done_checks
.PHONY: $(1)-views $(1)-own-checks $(1)-own-checks-selftest $(1)-distance $(1)-pin-plan-check

$(1)-views: $(addprefix $(2)/layout/,final.odb final.def final.v final.gds)
	$$(MAKE) --no-print-directory views $(3) LAYOUT_DIR=$(2)/layout LAYOUT_NETLIST=$(2)/synth/pka.v VIEWS_DIR=$(2)/views \
		$(addprefix -o ,$(addprefix $(2)/layout/,final.odb final.def final.v final.gds))

$(1)-own-checks: $(4) $(2)/layout/final.gds
	@failed=""; for check in $(6); do \
		CLOCK_REPORT_DB=$$(CURDIR)/$(2)/layout/final.odb $$(MAKE) --no-print-directory $$$$check $(3) \
			LAYOUT_DIR=$(2)/layout LAYOUT_NETLIST=$(2)/synth/pka.v CHECKS_DIR=$(2)/checks SYNTH_RTL="$(4)" \
			CHECKS_TREE_DB=$(2)/layout/final.odb CHECKS_NETLISTS=$(2)/layout/final.v CHECKS_GDS=$(2)/layout/final.gds \
			$(addprefix -o ,$(addprefix $(2)/layout/,final.odb final.def final.v final.gds)) \
			|| failed="$$$$failed $$$$check"; \
	done; \
	$$(MAKE) --no-print-directory $(1)-distance || failed="$$$$failed $(1)-distance"; \
	if [ -n "$$$$failed" ]; then echo "$(1) own checks: FAIL:$$$$failed"; exit 1; fi; \
	echo "$(1) own checks: pass"

$(1)-own-checks-selftest: $(4) $(2)/layout/final.gds
	@failed=""; for check in $(filter-out gate-trace-check,$(6)); do \
		CLOCK_REPORT_DB=$$(CURDIR)/$(2)/layout/final.odb $$(MAKE) --no-print-directory $$$$check-selftest $(3) \
			LAYOUT_DIR=$(2)/layout LAYOUT_NETLIST=$(2)/synth/pka.v CHECKS_DIR=$(2)/checks SYNTH_RTL="$(4)" \
			CHECKS_TREE_DB=$(2)/layout/final.odb CHECKS_NETLISTS=$(2)/layout/final.v CHECKS_GDS=$(2)/layout/final.gds \
			$(addprefix -o ,$(addprefix $(2)/layout/,final.odb final.def final.v final.gds)) \
			|| failed="$$$$failed $$$$check-selftest"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "$(1) own checks selftest: FAIL:$$$$failed"; exit 1; fi; \
	echo "$(1) own checks selftest: pass"

# Distance from each logic cell to the nearest spare left of each kind
$(1)-distance: $(2)/layout/final.def $(2)/layout/done_used.txt
	cat $(7) $(2)/layout/done_used.txt > $(2)/used.txt
	python3 scripts/spare_distance.py $(2)/layout/final.def $(SPARE_CELL_LEF) $(SPARE_LIMITS) --used $(2)/used.txt \
		--csv $(2)/distance.csv

$(1)-pin-plan-check: $(2)/layout/final.def
	$$(PIN_PLAN) $(2)/layout/final.def $(5)
endef

DONE_OWN_CHECKS := scan-check reset-check trace-check gate-trace-check clock-report tm2-check

$(eval $(call done_checks,done,$(DONE_DIR),,$(DONE_RTL),,$(DONE_OWN_CHECKS),$(METAL_LAYOUT)/metal_used.txt))
$(eval $(call done_checks,done-grade,$(DONE_GRADE_DIR),$(GRADE_VARS) VIEWS_SDC_func=constraints/pka_167_func.sdc,\
	$(DONE_RTL),--grade grade/settings.tcl,$(DONE_OWN_CHECKS),/dev/null))
$(eval $(call done_checks,done-compact,$(DONE_COMPACT_DIR),$(COMPACT_VARS),$(DONE_COMPACT_RTL),\
	--derivative compact/settings.tcl,$(DONE_OWN_CHECKS) clock-slew,/dev/null))

# Picture of the region of the change on release 1.4, with its spares and changed nets highlighted
.PHONY: done-picture

done-picture: doc/layout_done.png

doc/layout_done.png: $(DONE_LAYOUT)/final.def eco/done_picture.tcl
	LAYOUT_DIR=$(DONE_LAYOUT) LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_init eco/done_picture.tcl \
		> $(DONE_DIR)/picture.log 2>&1 || { tail -n 20 $(DONE_DIR)/picture.log; exit 1; }
	@grep "^picture:" $(DONE_DIR)/picture.log

# Stream layers that differ from the release's, which may be metal and via layers only
.PHONY: done-masks done-grade-masks done-compact-masks

done-masks: $(METAL_LAYOUT)/final.gds $(DONE_LAYOUT)/final.gds
	$(MASK_PYTHON) scripts/mask_layers.py $^ --threads 4 --csv $(DONE_DIR)/masks.csv

done-grade-masks: $(GRADE_LAYOUT)/final.gds $(DONE_GRADE_LAYOUT)/final.gds
	$(MASK_PYTHON) scripts/mask_layers.py $^ --threads 4 --csv $(DONE_GRADE_DIR)/masks.csv

done-compact-masks: $(COMPACT_LAYOUT)/final.gds $(DONE_COMPACT_LAYOUT)/final.gds
	$(MASK_PYTHON) scripts/mask_layers.py $^ --threads 4 --csv $(DONE_COMPACT_DIR)/masks.csv


# Front end and sign-off of each mend
DONE_CONFIG := signoff/pka_done.toml
DONE_GRADE_CONFIG := signoff/pka_167_done.toml
DONE_COMPACT_CONFIG := signoff/pka_compact_done.toml

.PHONY: done-front done-signoff done-grade-signoff done-compact-signoff

done-front: $(DONE_RTL) $(DONE_COMPACT_RTL) $(DONE_BENCH) $(DONE_GRADE_BENCH) $(COMPACT_MASKS)
	@failed=""; for config in $(DONE_CONFIG) $(DONE_GRADE_CONFIG) $(DONE_COMPACT_CONFIG); do \
		name=$$(basename $$config .toml); \
		signoff run $$config --only lock,design,bench -j $(THREADS) --out build/signoff/$$name-front \
			|| failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "done-front: FAIL:$$failed"; exit 1; fi

done-signoff: done-gds done-views $(DONE_RTL) $(DONE_BENCH)
	signoff run $(DONE_CONFIG) -j $(THREADS) --out build/signoff/done

done-grade-signoff: done-grade-gds done-grade-views $(DONE_RTL) $(DONE_GRADE_BENCH)
	signoff run $(DONE_GRADE_CONFIG) -j $(THREADS) --out build/signoff/done-grade

done-compact-signoff: done-compact-gds done-compact-views $(DONE_COMPACT_RTL) $(DONE_BENCH) $(COMPACT_MASKS)
	signoff run $(DONE_COMPACT_CONFIG) -j $(THREADS) --out build/signoff/done-compact

include tools/done_bench.mk
