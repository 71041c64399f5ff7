# Hand-off views

VIEWS_DIR := build/views
VIEWS_SETTINGS := flow/settings.tcl flow/views_settings.tcl tools/views_stage.tcl
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/,pka.lef pka_slow.lib pka_fast.lib pka_slow.spef pka_fast.spef \
	pka.v pka.gds pka_func.sdc pka_shift.sdc)

# Run one view stage under laypnr, with its log beside the views
# Arguments: stage, log name, environment, files that a failed run leaves behind
define views_stage
	@mkdir -p $(VIEWS_DIR)
	@echo "views: $(2) started"
	@start=$$(date +%s); \
	if $(3) VIEWS_STAGE=$(1) laypnr --no-guess -exit tools/views_stage.tcl > $(VIEWS_DIR)/$(2).log 2>&1; then \
		echo "views: $(2) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 20 $(VIEWS_DIR)/$(2).log; rm -f $(4); echo "views: $(2) FAILED, see $(VIEWS_DIR)/$(2).log"; exit 1; \
	fi
endef

.PHONY: views views-selftest

views: $(VIEWS_FILES) $(VIEWS_DIR)/check.log

# Copy the routed layout
# The views are written from this copy, so a later layout run cannot change them halfway.
$(VIEWS_DIR)/final.odb: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/pka.v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/pka.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Copy the constraints of both modes
$(VIEWS_DIR)/pka_%.sdc: constraints/pka_%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Copy the functional constraints without the input driver
$(VIEWS_DIR)/pka_func_model.sdc: constraints/pka_func.sdc flow/model_sdc.py
	@mkdir -p $(VIEWS_DIR)
	$(LAYOUT_PYTHON) flow/model_sdc.py $< $@

# Write the abstract
$(VIEWS_DIR)/pka.lef: $(VIEWS_DIR)/final.odb flow/abstract.tcl $(VIEWS_SETTINGS)
	$(call views_stage,abstract,abstract,,$@)

# Model each corner in a run of its own
# The run also keeps the layout's clock-to-output, which the check compares with the model.
VIEWS_CORNER_FILES = $(addprefix $(VIEWS_DIR)/pka_$(1).,lib spef outputs)

$(call VIEWS_CORNER_FILES,%): $(VIEWS_DIR)/final.odb $(VIEWS_DIR)/pka_func_model.sdc flow/timing_model.tcl \
		$(VIEWS_SETTINGS)
	$(call views_stage,timing_model,model_$*,VIEWS_CORNER=$*,$(call VIEWS_CORNER_FILES,$*))
	@grep "clock-to-output" $(VIEWS_DIR)/model_$*.log

# Check the views in a new session
$(VIEWS_DIR)/check.log: $(VIEWS_FILES) $(VIEWS_DIR)/pka_slow.outputs $(VIEWS_DIR)/pka_fast.outputs \
		$(VIEWS_DIR)/pka_func_model.sdc flow/check_views.tcl
	@echo "views: check started"
	@if VIEWS_STAGE=check_views laypnr --no-guess -exit tools/views_stage.tcl > $@ 2>&1; then \
		grep "^views: " $@; \
	else \
		grep "^views: " $@; tail -n 5 $@; mv $@ $(VIEWS_DIR)/check.failed.log; \
		echo "views: check FAILED, see $(VIEWS_DIR)/check.failed.log"; exit 1; \
	fi

# A fast model with the slow figures, an abstract without a pin and an SDC without a driving cell must fail
views-selftest: $(VIEWS_DIR)/check.log
	@mkdir -p $(VIEWS_DIR)/selftest
	@echo "views-selftest: the slow model renamed as the fast one must fail"
	@sed 's/^library (pka_slow)/library (pka_fast)/' $(VIEWS_DIR)/pka_slow.lib > $(VIEWS_DIR)/selftest/pka_fast.lib
	@status=0; VIEWS_FAST_LIB=$(VIEWS_DIR)/selftest/pka_fast.lib VIEWS_STAGE=check_views \
		laypnr --no-guess -exit tools/views_stage.tcl > $(VIEWS_DIR)/selftest/check.log 2>&1 || status=$$?; \
	grep "^views: FAIL" $(VIEWS_DIR)/selftest/check.log; \
	if [ $$status -ne 0 ] && grep -q "^views: FAIL reg_ack clock-to-output max is not smaller" $(VIEWS_DIR)/selftest/check.log; then \
		echo "views-selftest: the slow figures in the fast model were found"; \
	else \
		echo "views-selftest: FAIL, the check passed the slow model as the fast one (exit $$status)"; exit 1; \
	fi
	@echo "views-selftest: an abstract without reg_ack must fail"
	@awk '/^  PIN reg_ack$$/ { skip = 1 } !skip { print } /^  END reg_ack$$/ { skip = 0 }' $(VIEWS_DIR)/pka.lef \
		> $(VIEWS_DIR)/selftest/pka.lef
	@status=0; VIEWS_LEF=$(VIEWS_DIR)/selftest/pka.lef VIEWS_STAGE=check_views \
		laypnr --no-guess -exit tools/views_stage.tcl > $(VIEWS_DIR)/selftest/check_lef.log 2>&1 || status=$$?; \
	grep "^views: FAIL" $(VIEWS_DIR)/selftest/check_lef.log; \
	if [ $$status -ne 0 ] && grep -q "^views: FAIL abstract has 131 signal pins" $(VIEWS_DIR)/selftest/check_lef.log; then \
		echo "views-selftest: the missing pin was found"; \
	else \
		echo "views-selftest: FAIL, the check passed an abstract without reg_ack (exit $$status)"; exit 1; \
	fi
	@echo "views-selftest: the layout SDC, which has no driving cell, must fail"
	@status=0; $(LAYOUT_PYTHON) flow/model_sdc.py constraints/pka_flow.sdc $(VIEWS_DIR)/selftest/flow_model.sdc \
		> $(VIEWS_DIR)/selftest/model_sdc.log 2>&1 || status=$$?; \
	cat $(VIEWS_DIR)/selftest/model_sdc.log; \
	if [ $$status -ne 0 ] && [ ! -e $(VIEWS_DIR)/selftest/flow_model.sdc ]; then \
		echo "views-selftest: the SDC without a driving cell was refused"; \
	else \
		echo "views-selftest: FAIL, the SDC without a driving cell was taken (exit $$status)"; exit 1; \
	fi
