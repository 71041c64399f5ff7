# Synthesis rules

PYTHON ?= python3
export PDK_ROOT ?= /opt/pdk
SYNTH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])')
SYNTH_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth synth-file-list

synth: build/synth/pka.v

# Record the RTL file list
# The record changes only with the list, so an edit elsewhere in design.json does not start synthesis again.
build/synth/rtl_files.txt: synth-file-list
	@mkdir -p build/synth
	@echo "$(SYNTH_TOP) $(SYNTH_RTL)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesize at the slow corner against the functional constraints
build/synth/pka.v: $(SYNTH_RTL) constraints/pka_func.sdc tools/synth.tcl build/synth/rtl_files.txt
	set -o pipefail; gatesyn tools/synth.tcl $(SYNTH_TOP) build/synth $(SYNTH_RTL) 2>&1 | tee build/synth/synth.log
