# Hand-off views

VIEWS_DIR := build/views
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_MODES := func shift
VIEWS_CORNERS := slow fast
VIEWS_SETTINGS := flow/settings.tcl flow/views_settings.tcl tools/views_stage.tcl
VIEWS_MODELS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pka_$(mode)_$(corner).lib))
VIEWS_FIGURES := $(VIEWS_MODELS:.lib=.figures)
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pka_$(corner).spef)
VIEWS_OPENROAD_FIGURES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	$(VIEWS_DIR)/check/openroad_$(mode)_$(corner).figures))
VIEWS_OPENROAD_SETTINGS := flow/settings.tcl flow/views_settings.tcl
VIEWS_FILES := $(VIEWS_DIR)/pka.lef $(VIEWS_MODELS) $(VIEWS_SPEFS) $(addprefix $(VIEWS_DIR)/,pka.v pka.gds \
	$(foreach mode,$(VIEWS_MODES),pka_$(mode).sdc))

# The Tcl side takes the views folder from here
export VIEWS_DIR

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

# Run one OpenROAD session with its log beside the views
# Arguments: log name, environment, script, files that a failed run leaves behind
define views_openroad
	@mkdir -p $(VIEWS_DIR)
	@echo "views: $(1) started"
	@start=$$(date +%s); \
	if $(2) openroad -no_splash -no_init -exit $(3) > $(VIEWS_DIR)/$(1).log 2>&1; then \
		echo "views: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 20 $(VIEWS_DIR)/$(1).log; rm -f $(4); echo "views: $(1) FAILED, see $(VIEWS_DIR)/$(1).log"; exit 1; \
	fi
endef

# Run one check and print its findings
# Arguments: log name, command
define views_check
	@start=$$(date +%s); \
	if $(2) > $(VIEWS_DIR)/$(1).log 2>&1; then \
		grep -E "^(views|abstract|spef|figures): " $(VIEWS_DIR)/$(1).log; \
		echo "views: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		grep -E "^(views|abstract|spef|figures): " $(VIEWS_DIR)/$(1).log; tail -n 5 $(VIEWS_DIR)/$(1).log; \
		echo "views: $(1) FAILED, see $(VIEWS_DIR)/$(1).log"; exit 1; \
	fi
endef

# Run a check on a planted fault, which must fail with the given message
# Arguments: fault, command, log, message
define views_must_fail
	@echo "views-selftest: $(1) must fail"
	@status=0; $(2) > $(3) 2>&1 || status=$$?; \
	grep -E ": FAIL" $(3) | head -n 5; \
	if [ $$status -ne 0 ] && grep -qF -- '$(4)' $(3); then \
		echo "views-selftest: $(1) was found"; \
	else \
		echo "views-selftest: FAIL, the check passed $(1) (exit $$status)"; exit 1; \
	fi
endef

.PHONY: views views-selftest

views: $(VIEWS_FILES) $(VIEWS_DIR)/check.log

# Copy the routed layout
# The views are written from this copy, so a later layout run cannot change them halfway.
$(VIEWS_DIR)/final.odb: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/final.def: $(LAYOUT_DIR)/final.def
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/pka.v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/pka.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Constraints of each mode, which a speed grade replaces with its own
VIEWS_SDC_func ?= constraints/pka_func.sdc
VIEWS_SDC_shift ?= constraints/pka_shift.sdc

# Copy the constraints of both modes, and derive the model constraints of each
define views_sdc_rule
$(VIEWS_DIR)/pka_$(1).sdc: $(VIEWS_SDC_$(1))
	@mkdir -p $(VIEWS_DIR)
	cp $$< $$@

$(VIEWS_DIR)/pka_$(1)_model.sdc: $(VIEWS_SDC_$(1)) flow/model_sdc.py
	@mkdir -p $(VIEWS_DIR)
	$(LAYOUT_PYTHON) flow/model_sdc.py $$< $$@
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc_rule,$(mode))))

# Write the abstract
$(VIEWS_DIR)/pka.lef: $(VIEWS_DIR)/final.odb flow/abstract.tcl $(VIEWS_SETTINGS)
	$(call views_stage,abstract,abstract,,$@ $(VIEWS_DIR)/pka.draft.lef)

# Extract the wires once for both corners
# OpenROAD reads the routed DEF with the kit's rules, as sign-off's timing does. The script writes the file as
# extracted beside the two corners', and only the corners' files are views.
$(VIEWS_SPEFS) &: $(VIEWS_DIR)/final.def flow/fill_parasitics.tcl $(VIEWS_OPENROAD_SETTINGS)
	@rm -rf $(VIEWS_DIR)/extraction
	@mkdir -p $(VIEWS_DIR)/extraction
	$(call views_openroad,parasitics,FILL_DEF=$(VIEWS_DIR)/final.def FILL_SPEF=$(VIEWS_DIR)/extraction/pka.spef,\
		flow/fill_parasitics.tcl,$(VIEWS_SPEFS))
	@grep "^fill parasitics: " $(VIEWS_DIR)/parasitics.log
	mv $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/extraction/pka_$(corner).spef) $(VIEWS_DIR)
	@rm -rf $(VIEWS_DIR)/extraction

# Model each mode at each corner in a run of its own
# The run also keeps the layout's figures at every port, which the check compares with the model.
define views_model_rule
$(VIEWS_DIR)/pka_$(1)_$(2).lib $(VIEWS_DIR)/pka_$(1)_$(2).figures &: $(VIEWS_DIR)/final.odb \
		$(VIEWS_DIR)/pka_$(1)_model.sdc $(VIEWS_DIR)/pka_$(2).spef flow/timing_model.tcl flow/port_figures.tcl \
		$(VIEWS_SETTINGS)
	$$(call views_stage,timing_model,model_$(1)_$(2),VIEWS_MODE=$(1) VIEWS_CORNER=$(2),$(VIEWS_DIR)/pka_$(1)_$(2).*)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model_rule,$(mode),$(corner)))))

# Take the same port figures in OpenROAD from the routed DEF and the released parasitics
define views_openroad_rule
$(VIEWS_DIR)/check/openroad_$(1)_$(2).figures: $(VIEWS_DIR)/final.def $(VIEWS_DIR)/pka_$(2).spef \
		$(VIEWS_DIR)/pka_$(1)_model.sdc flow/def_figures.tcl $(VIEWS_OPENROAD_SETTINGS)
	@mkdir -p $(VIEWS_DIR)/check
	$$(call views_openroad,openroad_$(1)_$(2),VIEWS_MODE=$(1) VIEWS_CORNER=$(2) FIGURES_DEF=$(VIEWS_DIR)/final.def \
		FIGURES_SPEF=$(VIEWS_DIR)/pka_$(2).spef FIGURES_OUT=$$@,flow/def_figures.tcl,$$@)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_openroad_rule,$(mode),$(corner)))))

# Compare the model's figures of one mode and corner with OpenROAD's
# Arguments: mode, corner, OpenROAD's figures
views_compare = $(VIEWS_PYTHON) scripts/compare_figures.py $(VIEWS_DIR)/check/pka_$(1)_$(2).figures $(3) \
	--label "$(1) $(2), the model and OpenROAD"

# Check the views in new sessions
# check.log is written only when every check has passed.
# The model check writes the models' own figures, which the comparison with OpenROAD then reads.
$(VIEWS_DIR)/check.log: $(VIEWS_FILES) $(VIEWS_FIGURES) $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/pka_$(mode)_model.sdc) \
		$(VIEWS_OPENROAD_FIGURES) flow/check_views.tcl flow/check_models.tcl flow/port_figures.tcl \
		flow/check_spef.tcl scripts/check_abstract.py scripts/compare_figures.py
	@echo "views: check started"
	@rm -f $@
	$(call views_check,check_views,VIEWS_STAGE=check_views laypnr --no-guess -exit tools/views_stage.tcl)
	$(call views_check,check_models_func,VIEWS_MODE=func VIEWS_STAGE=check_models laypnr --no-guess -exit tools/views_stage.tcl)
	$(call views_check,check_models_shift,VIEWS_MODE=shift VIEWS_STAGE=check_models laypnr --no-guess -exit tools/views_stage.tcl)
	$(call views_check,check_abstract,$(VIEWS_PYTHON) scripts/check_abstract.py $(VIEWS_DIR)/pka.lef $(VIEWS_DIR)/pka.gds)
	$(call views_check,check_spef_slow,VIEWS_CORNER=slow VIEWS_SPEF=$(VIEWS_DIR)/pka_slow.spef $(VIEWS_CHECK_SPEF))
	$(call views_check,check_spef_fast,VIEWS_CORNER=fast VIEWS_SPEF=$(VIEWS_DIR)/pka_fast.spef $(VIEWS_CHECK_SPEF))
	$(call views_check,figures_func_slow,$(call views_compare,func,slow,$(VIEWS_DIR)/check/openroad_func_slow.figures))
	$(call views_check,figures_func_fast,$(call views_compare,func,fast,$(VIEWS_DIR)/check/openroad_func_fast.figures))
	$(call views_check,figures_shift_slow,$(call views_compare,shift,slow,$(VIEWS_DIR)/check/openroad_shift_slow.figures))
	$(call views_check,figures_shift_fast,$(call views_compare,shift,fast,$(VIEWS_DIR)/check/openroad_shift_fast.figures))
	@grep -hE "^(views|abstract|spef|figures): " $(addprefix $(VIEWS_DIR)/,check_views.log check_models_func.log \
		check_models_shift.log check_abstract.log $(foreach corner,$(VIEWS_CORNERS),check_spef_$(corner).log) \
		$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),figures_$(mode)_$(corner).log))) > $@.new
	@mv $@.new $@

# Planted faults in copies of the views must each fail the check that covers them
VIEWS_SELFTEST := $(VIEWS_DIR)/selftest
VIEWS_CHECK_MODELS = VIEWS_STAGE=check_models laypnr --no-guess -exit tools/views_stage.tcl
VIEWS_CHECK_VIEWS = VIEWS_STAGE=check_views laypnr --no-guess -exit tools/views_stage.tcl
VIEWS_CHECK_SPEF = VIEWS_STAGE=check_spef laypnr --no-guess -exit tools/views_stage.tcl
VIEWS_FAULT_FAST = VIEWS_FUNC_FAST_LIB=$(VIEWS_SELFTEST)/pka_func_fast.lib VIEWS_MODE=func $(VIEWS_CHECK_MODELS)
VIEWS_FAULT_MODE = VIEWS_SHIFT_SLOW_LIB=$(VIEWS_SELFTEST)/pka_shift_slow.lib VIEWS_MODE=shift $(VIEWS_CHECK_MODELS)
VIEWS_FAULT_6PS = VIEWS_FUNC_SLOW_FIGURES=$(VIEWS_SELFTEST)/pka_func_slow_6ps.figures VIEWS_MODE=func $(VIEWS_CHECK_MODELS)
VIEWS_NEAR_4PS = VIEWS_FUNC_SLOW_FIGURES=$(VIEWS_SELFTEST)/pka_func_slow_4ps.figures VIEWS_MODE=func $(VIEWS_CHECK_MODELS)
VIEWS_FAULT_PIN = VIEWS_LEF=$(VIEWS_SELFTEST)/no_pin.lef $(VIEWS_CHECK_VIEWS)
VIEWS_FAULT_ANTENNA = VIEWS_LEF=$(VIEWS_SELFTEST)/no_antenna.lef $(VIEWS_CHECK_VIEWS)
VIEWS_FAULT_MOVED = $(VIEWS_PYTHON) scripts/check_abstract.py $(VIEWS_SELFTEST)/moved_pin.lef $(VIEWS_DIR)/pka.gds
VIEWS_FAULT_SDC = $(LAYOUT_PYTHON) flow/model_sdc.py constraints/pka_flow.sdc $(VIEWS_SELFTEST)/flow_model.sdc

views-selftest: $(VIEWS_DIR)/check.log
	@mkdir -p $(VIEWS_SELFTEST)
	@rm -rf $(VIEWS_SELFTEST)/*

	@sed 's/^library (pka_func_slow)/library (pka_func_fast)/' $(VIEWS_DIR)/pka_func_slow.lib \
		> $(VIEWS_SELFTEST)/pka_func_fast.lib
	$(call views_must_fail,the slow model in place of the fast one,$(VIEWS_FAULT_FAST),$(VIEWS_SELFTEST)/check_fast.log,views: FAIL reg_ack late on pclk at func fast is)

	@sed 's/^library (pka_func_slow)/library (pka_shift_slow)/' $(VIEWS_DIR)/pka_func_slow.lib \
		> $(VIEWS_SELFTEST)/pka_shift_slow.lib
	$(call views_must_fail,the functional model in place of the shift one,$(VIEWS_FAULT_MODE),$(VIEWS_SELFTEST)/check_shift.log,views: FAIL shift slow model has no setup arc of scan_in[0] on clk)

	@awk '$$1 == "rng_valid" && $$2 == "clk" && $$3 == "hold" { $$4 = sprintf("%.4f", $$4 + 0.006) } { print }' \
		$(VIEWS_DIR)/pka_func_slow.figures > $(VIEWS_SELFTEST)/pka_func_slow_6ps.figures
	$(call views_must_fail,a layout figure 6 ps from the model,$(VIEWS_FAULT_6PS),$(VIEWS_SELFTEST)/check_6ps.log,views: FAIL rng_valid hold on clk at func slow is)

	@echo "views-selftest: a layout figure 4 ps from the model must pass"
	@awk '$$1 == "rng_valid" && $$2 == "clk" && $$3 == "hold" { $$4 = sprintf("%.4f", $$4 + 0.004) } { print }' \
		$(VIEWS_DIR)/pka_func_slow.figures > $(VIEWS_SELFTEST)/pka_func_slow_4ps.figures
	@$(VIEWS_NEAR_4PS) > $(VIEWS_SELFTEST)/check_4ps.log 2>&1 \
		|| { grep "^views: FAIL" $(VIEWS_SELFTEST)/check_4ps.log; echo "views-selftest: FAIL, 4 ps were refused"; exit 1; }
	@grep "^views: func slow" $(VIEWS_SELFTEST)/check_4ps.log

	@awk '/^  PIN reg_ack$$/ { skip = 1 } !skip { print } /^  END reg_ack$$/ { skip = 0 }' $(VIEWS_DIR)/pka.lef \
		> $(VIEWS_SELFTEST)/no_pin.lef
	$(call views_must_fail,an abstract without reg_ack,$(VIEWS_FAULT_PIN),$(VIEWS_SELFTEST)/check_no_pin.log,views: FAIL abstract has 131 signal pins)

	@awk '/^  PIN rng_valid$$/ { pin = 1 } !(pin && $$1 == "ANTENNAGATEAREA") { print } /^  END rng_valid$$/ { pin = 0 }' \
		$(VIEWS_DIR)/pka.lef > $(VIEWS_SELFTEST)/no_antenna.lef
	$(call views_must_fail,an abstract without the gate area of rng_valid,$(VIEWS_FAULT_ANTENNA),$(VIEWS_SELFTEST)/check_no_antenna.log,views: FAIL input pin rng_valid has no ANTENNAGATEAREA)

	@awk '/^  PIN reg_ack$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; $$0 = "        " $$0 } { print } \
		/^  END reg_ack$$/ { pin = 0 }' $(VIEWS_DIR)/pka.lef > $(VIEWS_SELFTEST)/moved_pin.lef
	$(call views_must_fail,an abstract with reg_ack moved by 0.48 um,$(VIEWS_FAULT_MOVED),$(VIEWS_SELFTEST)/check_moved_pin.log,abstract: FAIL pin reg_ack at)

	$(call views_must_fail,the layout SDC as a model source,$(VIEWS_FAULT_SDC),$(VIEWS_SELFTEST)/model_sdc.log,model sdc: FAIL)
	@test ! -e $(VIEWS_SELFTEST)/flow_model.sdc || { echo "views-selftest: FAIL, a model SDC was written"; exit 1; }
	@awk '$$2 == "reg_ack" && !id { id = $$1 } $$1 == "*D_NET" && $$2 == id { skip = 1 } !skip { print } \
		$$1 == "*END" { skip = 0 }' $(VIEWS_DIR)/pka_slow.spef > $(VIEWS_SELFTEST)/no_reg_ack.spef
	$(call views_must_fail,parasitics without the net reg_ack,VIEWS_CORNER=slow \
		VIEWS_SPEF=$(VIEWS_SELFTEST)/no_reg_ack.spef $(VIEWS_CHECK_SPEF),$(VIEWS_SELFTEST)/check_no_reg_ack.log,spef: FAIL net reg_ack)
	@rm -f $(VIEWS_SELFTEST)/no_reg_ack.spef

	@echo "views-selftest: the router's extraction, as the views of releases 1.1 to 1.8 took it"
	@PARASITICS_DIR=$(VIEWS_SELFTEST)/router VIEWS_STAGE=parasitics laypnr --no-guess -exit tools/views_stage.tcl \
		> $(VIEWS_SELFTEST)/router.log 2>&1 || { tail -n 5 $(VIEWS_SELFTEST)/router.log; \
		echo "views-selftest: FAIL, the router's extraction did not run"; exit 1; }
	@sed 's/^\*DIVIDER \/$$/*DIVIDER |/' $(VIEWS_SELFTEST)/router/pka_slow.spef > $(VIEWS_SELFTEST)/router_slow.spef
	@test "$$(diff $(VIEWS_SELFTEST)/router/pka_slow.spef $(VIEWS_SELFTEST)/router_slow.spef | grep -c '^[<>]')" = 2 \
		|| { echo "views-selftest: FAIL, the router's parasitics have no divider line /"; exit 1; }
	@echo "views-selftest: the router's slow parasitics have MD5 $$(grep -v '^\*DATE ' \
		$(VIEWS_SELFTEST)/router/pka_slow.spef | md5sum | cut -d ' ' -f 1) without their *DATE line"
	@rm -rf $(VIEWS_SELFTEST)/router
	$(call views_openroad,selftest/openroad_router_func_slow,VIEWS_MODE=func VIEWS_CORNER=slow \
		FIGURES_DEF=$(VIEWS_DIR)/final.def FIGURES_SPEF=$(VIEWS_SELFTEST)/router_slow.spef \
		FIGURES_OUT=$(VIEWS_SELFTEST)/openroad_router_func_slow.figures,flow/def_figures.tcl,)
	$(call views_must_fail,OpenROAD's figures on the router's parasitics,$(call views_compare,func,slow,\
		$(VIEWS_SELFTEST)/openroad_router_func_slow.figures),$(VIEWS_SELFTEST)/figures_router.log,figures: FAIL)
	@rm -f $(VIEWS_SELFTEST)/router_slow.spef
	@echo "views-selftest: every planted fault was found"
