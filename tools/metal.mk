# Metal-only ECO on release 1.3's routed layout: reg_irq falls by the acknowledge of the write that clears it

METAL_DIR := build/metal
METAL_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/metal_design.json"))["files"]))')
METAL_BENCH := $(METAL_DIR)/tb/pka_tb.sv
METAL_LAYOUT := $(METAL_DIR)/layout
METAL_VIEWS := $(METAL_DIR)/views
METAL_CONFIG := signoff/pka_metal.toml

.PHONY: metal-rtl metal-bench metal-synth

metal-rtl: $(METAL_RTL)

metal-bench: $(METAL_BENCH)

metal-synth: $(METAL_DIR)/synth/pka.v

# Apply the second RTL patch to a copy of release 1.3's RTL, which is release 1.1's with the scrub patch
$(METAL_RTL) &: $(ECO_RTL) eco/metal_rtl.patch
	@rm -rf $(METAL_DIR)/rtl
	@mkdir -p $(METAL_DIR)
	cp -r $(ECO_DIR)/rtl $(METAL_DIR)/rtl
	patch -p1 -d $(METAL_DIR) --no-backup-if-mismatch < eco/metal_rtl.patch

# Apply the second bench patch to a copy of release 1.3's bench
$(METAL_BENCH): $(ECO_BENCH) eco/metal_bench.patch
	@rm -rf $(METAL_DIR)/tb
	@mkdir -p $(METAL_DIR)/tb
	cp $(ECO_BENCH) $(METAL_BENCH)
	patch -p1 -d $(METAL_DIR) --no-backup-if-mismatch < eco/metal_bench.patch

# Synthesize the patched RTL with the same script
$(METAL_DIR)/synth/pka.v: $(METAL_RTL) constraints/pka_func.sdc tools/synth.tcl
	@mkdir -p $(METAL_DIR)/synth
	set -o pipefail; gatesyn tools/synth.tcl $(SYNTH_TOP) $(METAL_DIR)/synth $(METAL_RTL) 2>&1 \
		| tee $(METAL_DIR)/synth/synth.log

# Run one stage of the change under laypnr
define metal_stage
	@mkdir -p $(METAL_LAYOUT)
	@echo "metal: $(1) started"
	@start=$$(date +%s); \
	if METAL_STAGE=$(1) LAYOUT_DIR=$(METAL_LAYOUT) laypnr --no-guess -exit tools/metal_stage.tcl \
		> $(METAL_LAYOUT)/metal_$(1).log 2>&1; then \
		grep -E "^metal(_final)?: " $(METAL_LAYOUT)/metal_$(1).log; \
		echo "metal: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 20 $(METAL_LAYOUT)/metal_$(1).log; echo "metal: $(1) FAILED, see $(METAL_LAYOUT)/metal_$(1).log"; \
		exit 1; \
	fi
endef

.PHONY: metal-layout metal-gds

metal-layout: $(METAL_LAYOUT)/final.def

metal-gds: $(METAL_LAYOUT)/final.gds

# Start from the routed database of release 1.3
$(METAL_LAYOUT)/start.odb: $(SPARE_LAYOUT)/final.odb
	@mkdir -p $(METAL_LAYOUT)
	cp $< $@

# Make the change's connections and free the changed nets of their wires
$(METAL_LAYOUT)/metal_edited.def $(METAL_LAYOUT)/metal_nets.txt &: $(METAL_LAYOUT)/start.odb eco/metal_edit.tcl \
		tools/metal_stage.tcl $(LAYOUT_SETTINGS)
	$(call metal_stage,edit)

# Route the changed nets among the held wires and splice their wiring into the edited layout
$(METAL_LAYOUT)/metal_routed.def: $(METAL_LAYOUT)/metal_edited.def $(METAL_LAYOUT)/metal_nets.txt eco/metal_route.tcl \
		scripts/def_splice.py
	$(call metal_stage,route)
	python3 scripts/def_splice.py $(METAL_LAYOUT)/metal_edited.def $(METAL_LAYOUT)/metal_nets.def $@ \
		--net-list $(METAL_LAYOUT)/metal_nets.txt

# Check the spliced layout and write its database, netlist and parasitics
$(METAL_LAYOUT)/final.odb: $(METAL_LAYOUT)/metal_routed.def eco/metal_final.tcl
	$(call metal_stage,final)

$(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/final.v: $(METAL_LAYOUT)/final.odb
	@test -s $@ || { echo "metal: $@ missing after the final stage"; exit 1; }

# Stream the changed DEF with the cell and SRAM layouts
$(METAL_LAYOUT)/final.gds: $(METAL_LAYOUT)/final.def flow/gds.py
	@echo "metal: gds started"
	@$(LAYOUT_GDS_PYTHON) flow/gds.py $(METAL_LAYOUT)/final.def $@ > $(METAL_LAYOUT)/gds.log 2>&1 \
		|| { tail -n 20 $(METAL_LAYOUT)/gds.log; echo "metal: gds FAILED, see $(METAL_LAYOUT)/gds.log"; exit 1; }
	@tail -n 1 $(METAL_LAYOUT)/gds.log
