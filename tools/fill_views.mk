# Timing views of the filled stream

FILL_VIEWS_MODES := func shift
FILL_VIEWS_CORNERS := slow fast
FILL_VIEWS_THREADS ?= 2
FILL_VIEWS_PYTHON := $(or $(PYTHON_EXE),python3)
FILL_VIEWS_SETTINGS := flow/settings.tcl flow/views_settings.tcl tools/fill_views_stage.tcl
FILL_VIEWS_WORK = $(FILL_DIR)/views
FILL_VIEWS_CHECK = $(FILL_VIEWS_WORK)/check_models
FILL_VIEWS_SPEFS = $(foreach corner,$(FILL_VIEWS_CORNERS),$(FILL_VIEWS)/pka_filled_$(corner).spef)
FILL_VIEWS_MODELS = $(foreach mode,$(FILL_VIEWS_MODES),$(foreach corner,$(FILL_VIEWS_CORNERS),\
	$(FILL_VIEWS)/pka_filled_$(mode)_$(corner).lib))
FILL_VIEWS_FIGURES = $(FILL_VIEWS_MODELS:.lib=.figures)
FILL_VIEWS_OPENROAD = $(foreach mode,$(FILL_VIEWS_MODES),$(foreach corner,$(FILL_VIEWS_CORNERS),\
	$(FILL_VIEWS_WORK)/openroad_$(mode)_$(corner).figures))

# Inputs from the release and its fill, named by their full paths
# Other includes hold rules for these files that reach back to synthesis. Named in full, they are taken as they
# stand, so these targets never rerun a layout, its views or its fill.
FILL_VIEWS_SOURCE = $(abspath $(FILL_VIEWS))
FILL_VIEWS_FILL = $(abspath $(FILL_DIR))
FILL_VIEWS_DEF = $(abspath $(FILL_LAYOUT))/final.def

FILL_VIEWS_STAGE = LAYOUT_THREADS=$(FILL_VIEWS_THREADS) laypnr --no-guess -threads $(FILL_VIEWS_THREADS) -exit \
	tools/fill_views_stage.tcl
FILL_VIEWS_CHECK_SPEF = VIEWS_STAGE=check_spef LAYOUT_THREADS=$(FILL_VIEWS_THREADS) laypnr --no-guess \
	-threads $(FILL_VIEWS_THREADS) -exit tools/views_stage.tcl

# Each release's settings, as the fill stage takes them
FILL_VIEWS_METAL_VARS := FILL_NAME=metal FILL_LABEL="release 1.4" FILL_LAYOUT=$(METAL_LAYOUT) FILL_VIEWS=$(METAL_VIEWS)
FILL_VIEWS_GRADE_VARS := FILL_NAME=grade FILL_LABEL="release 1.5" FILL_LAYOUT=$(GRADE_LAYOUT) FILL_VIEWS=$(GRADE_VIEWS) \
	LAYOUT_GRADE=grade/settings.tcl LAYOUT_FUNC_SDC=constraints/pka_167_func.sdc
FILL_VIEWS_COMPACT_VARS := FILL_NAME=compact FILL_LABEL="release 1.6" FILL_LAYOUT=$(COMPACT_LAYOUT) \
	FILL_VIEWS=$(COMPACT_VIEWS) LAYOUT_DERIVATIVE=compact/settings.tcl

.PHONY: fill-views fill-views-selftest metal-fill-views grade-fill-views compact-fill-views fill-views-run \
	fill-views-selftest-run

# Views of the three releases, beside pka_filled.gds in each views folder; make -j2 fill-views runs two sessions at a
# time
fill-views: metal-fill-views grade-fill-views compact-fill-views

metal-fill-views: metal-fill metal-views
	$(MAKE) --no-print-directory $(FILL_VIEWS_METAL_VARS) fill-views-run

grade-fill-views: grade-fill grade-views
	$(MAKE) --no-print-directory $(FILL_VIEWS_GRADE_VARS) fill-views-run

compact-fill-views: compact-fill compact-views
	$(MAKE) --no-print-directory $(FILL_VIEWS_COMPACT_VARS) fill-views-run

fill-views-selftest: metal-fill-views
	$(MAKE) --no-print-directory $(FILL_VIEWS_METAL_VARS) fill-views-selftest-run

fill-views-run: $(FILL_VIEWS_SPEFS) $(FILL_VIEWS_MODELS) $(FILL_VIEWS_FIGURES) $(FILL_VIEWS_WORK)/check.log

# Run one step with its log, and print its findings
# Arguments: log name, command, files that a failed step leaves behind
define fill_views_step
	@mkdir -p $(FILL_VIEWS_WORK)
	@echo "fill views: $(FILL_LABEL) $(1) started"
	@start=$$(date +%s); \
	if $(2) > $(FILL_VIEWS_WORK)/$(1).log 2>&1; then \
		grep -E "^(fill views|fill model|figures|spef|views|abstract): " $(FILL_VIEWS_WORK)/$(1).log; \
		echo "fill views: $(FILL_LABEL) $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		grep -E "FAIL" $(FILL_VIEWS_WORK)/$(1).log | head -n 10; tail -n 5 $(FILL_VIEWS_WORK)/$(1).log; rm -f $(3); \
		echo "fill views: $(FILL_LABEL) $(1) FAILED, see $(FILL_VIEWS_WORK)/$(1).log"; exit 1; \
	fi
endef

# Copy the fill stage's parasitics with the fill tied to VSS
define fill_views_spef_rule
$(FILL_VIEWS)/pka_filled_$(1).spef: $(FILL_VIEWS_FILL)/filled_$(1).spef
	cp $$< $$@
endef
$(foreach corner,$(FILL_VIEWS_CORNERS),$(eval $(call fill_views_spef_rule,$(corner))))

# Compare the nets that two annotation checks found without load or parasitics
# Arguments: log of the released parasitics, log of the filled ones
FILL_VIEWS_SAME_NETS = same_nets() { \
	diff <(grep "^spef: net without load" "$$1") <(grep "^spef: net without load" "$$2") \
	|| { echo "fill views: FAIL $$1 and $$2 leave different nets without parasitics"; return 1; }; \
	echo "fill views: nets without load or parasitics in both files: $$(grep -c "^spef: net without load" "$$1")"; \
	}; same_nets

# Check the parasitics of each corner
# Both the released and the filled file must give parasitics to every net of the released netlist that has a load,
# and leave out the same nets. The released file must be the same extraction without fill, to which the fill must add
# capacitance.
# spef_CORNER.log is written only when every check has passed.
define fill_views_spef_check_rule
$(FILL_VIEWS_WORK)/spef_$(1).log: $(FILL_VIEWS)/pka_filled_$(1).spef $(FILL_VIEWS_SOURCE)/pka_$(1).spef \
		$(FILL_VIEWS_SOURCE)/pka.v $(FILL_VIEWS_FILL)/plain_$(1).spef flow/check_spef.tcl \
		scripts/fill_view_spef.py scripts/fill_nets.py $(FILL_VIEWS_SETTINGS)
	@rm -f $$@
	$$(call fill_views_step,annotation_released_$(1),VIEWS_DIR=$(FILL_VIEWS) VIEWS_CORNER=$(1) \
		VIEWS_SPEF=$(FILL_VIEWS_SOURCE)/pka_$(1).spef $(FILL_VIEWS_CHECK_SPEF))
	$$(call fill_views_step,annotation_filled_$(1),VIEWS_DIR=$(FILL_VIEWS) VIEWS_CORNER=$(1) \
		VIEWS_SPEF=$(FILL_VIEWS)/pka_filled_$(1).spef $(FILL_VIEWS_CHECK_SPEF))
	$$(call fill_views_step,annotation_compare_$(1),$$(FILL_VIEWS_SAME_NETS) \
		$(FILL_VIEWS_WORK)/annotation_released_$(1).log $(FILL_VIEWS_WORK)/annotation_filled_$(1).log)
	$$(call fill_views_step,capacitance_$(1),$(FILL_VIEWS_PYTHON) scripts/fill_view_spef.py \
		$(FILL_VIEWS_SOURCE)/pka_$(1).spef $(FILL_VIEWS_FILL)/plain_$(1).spef $(FILL_VIEWS)/pka_filled_$(1).spef)
	@grep -h "^fill views: " $(addprefix $(FILL_VIEWS_WORK)/,annotation_released_$(1).log \
		annotation_filled_$(1).log annotation_compare_$(1).log capacitance_$(1).log) > $$@.new
	@mv $$@.new $$@
endef
$(foreach corner,$(FILL_VIEWS_CORNERS),$(eval $(call fill_views_spef_check_rule,$(corner))))

# Model each mode at each corner in a session of its own, as the released models are written
define fill_views_model_rule
$(FILL_VIEWS)/pka_filled_$(1)_$(2).lib $(FILL_VIEWS)/pka_filled_$(1)_$(2).figures &: \
		$(FILL_VIEWS_SOURCE)/final.odb $(FILL_VIEWS_SOURCE)/pka_$(1)_model.sdc $(FILL_VIEWS)/pka_filled_$(2).spef \
		$(FILL_VIEWS_WORK)/spef_$(2).log flow/fill_model.tcl flow/port_figures.tcl $(FILL_VIEWS_SETTINGS)
	$$(call fill_views_step,model_$(1)_$(2),VIEWS_DIR=$(FILL_VIEWS) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
		FILL_VIEWS_STAGE=fill_model $(FILL_VIEWS_STAGE),$(FILL_VIEWS)/pka_filled_$(1)_$(2).lib \
		$(FILL_VIEWS)/pka_filled_$(1)_$(2).figures)
endef
$(foreach mode,$(FILL_VIEWS_MODES),$(foreach corner,$(FILL_VIEWS_CORNERS),\
	$(eval $(call fill_views_model_rule,$(mode),$(corner)))))

# Take the same figures in OpenROAD from the released DEF, as the fill stage's timing does
define fill_views_openroad_rule
$(FILL_VIEWS_WORK)/openroad_$(1)_$(2).figures: $(FILL_VIEWS_DEF) $(FILL_VIEWS)/pka_filled_$(2).spef \
		$(FILL_VIEWS_SOURCE)/pka_$(1)_model.sdc flow/def_figures.tcl $(FILL_VIEWS_SETTINGS)
	$$(call fill_views_step,openroad_$(1)_$(2),VIEWS_DIR=$(FILL_VIEWS) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
		FIGURES_DEF=$(FILL_VIEWS_DEF) FIGURES_SPEF=$(FILL_VIEWS)/pka_filled_$(2).spef FIGURES_OUT=$$@ \
		LAYOUT_THREADS=$(FILL_VIEWS_THREADS) openroad -no_splash -no_init -threads $(FILL_VIEWS_THREADS) \
		-exit flow/def_figures.tcl,$$@)
endef
$(foreach mode,$(FILL_VIEWS_MODES),$(foreach corner,$(FILL_VIEWS_CORNERS),\
	$(eval $(call fill_views_openroad_rule,$(mode),$(corner)))))

# Copy a filled model under its released library name, which the model check looks for
# Arguments: mode, corner, model, copy. Nothing but the library line may change.
FILL_VIEWS_RENAME = rename() { \
	sed "s/^library (pka_filled_$${1}_$${2}) {\$$/library (pka_$${1}_$${2}) {/" "$$3" > "$$4" \
	&& test "$$(diff "$$3" "$$4" | grep -c '^[<>]')" = 2 \
	|| { echo "fill views: FAIL $$3 holds no library pka_filled_$${1}_$${2}"; return 1; }; }; rename

# Model check of one mode, as tools/views.mk runs it, on the renamed copies and the filled figures
# Arguments: mode, further overrides
fill_views_check_models = VIEWS_DIR=$(FILL_VIEWS_CHECK) VIEWS_LEF=$(FILL_VIEWS_SOURCE)/pka.lef VIEWS_MODE=$(1) \
	$(foreach corner,$(FILL_VIEWS_CORNERS),$(call fill_views_overrides,$(1),$(corner))) $(2) \
	VIEWS_STAGE=check_models laypnr --no-guess -threads $(FILL_VIEWS_THREADS) -exit tools/views_stage.tcl
fill_views_overrides = $(shell echo VIEWS_$(1)_$(2) | tr a-z A-Z)_LIB=$(FILL_VIEWS_CHECK)/pka_filled_$(1)_$(2).lib \
	$(shell echo VIEWS_$(1)_$(2) | tr a-z A-Z)_FIGURES=$(FILL_VIEWS)/pka_filled_$(1)_$(2).figures

# Compare the router's figures of one mode and corner with OpenROAD's
# Arguments: mode, corner
fill_views_compare = $(FILL_VIEWS_PYTHON) scripts/compare_figures.py $(FILL_VIEWS)/pka_filled_$(1)_$(2).figures \
	$(FILL_VIEWS_WORK)/openroad_$(1)_$(2).figures --label "$(FILL_LABEL) $(1) $(2), the router and OpenROAD"

# Check the filled views in new sessions
# The model check's own session reads the model constraints from its views folder, so a folder of the check holds
# copies of them, and the check writes its top and figures there, apart from the released views. check.log is
# written only when every check has passed.
$(FILL_VIEWS_WORK)/check.log: $(FILL_VIEWS_MODELS) $(FILL_VIEWS_FIGURES) $(FILL_VIEWS_OPENROAD) \
		$(foreach mode,$(FILL_VIEWS_MODES),$(FILL_VIEWS_SOURCE)/pka_$(mode)_model.sdc) $(FILL_VIEWS_SOURCE)/pka.lef \
		$(FILL_VIEWS_SOURCE)/pka_filled.gds flow/check_models.tcl flow/port_figures.tcl tools/views_stage.tcl \
		scripts/compare_figures.py scripts/check_abstract.py
	@echo "fill views: $(FILL_LABEL) check started"
	@rm -f $@
	@rm -rf $(FILL_VIEWS_CHECK)
	@mkdir -p $(FILL_VIEWS_CHECK)
	@for mode in $(FILL_VIEWS_MODES); do \
		cp $(FILL_VIEWS_SOURCE)/pka_$${mode}_model.sdc $(FILL_VIEWS_CHECK) || exit 1; \
		for corner in $(FILL_VIEWS_CORNERS); do \
			$(FILL_VIEWS_RENAME) $$mode $$corner $(FILL_VIEWS)/pka_filled_$${mode}_$$corner.lib \
				$(FILL_VIEWS_CHECK)/pka_filled_$${mode}_$$corner.lib || exit 1; \
		done; \
	done
	$(call fill_views_step,check_models_func,$(call fill_views_check_models,func))
	$(call fill_views_step,check_models_shift,$(call fill_views_check_models,shift))
	$(call fill_views_step,figures_func_slow,$(call fill_views_compare,func,slow))
	$(call fill_views_step,figures_func_fast,$(call fill_views_compare,func,fast))
	$(call fill_views_step,figures_shift_slow,$(call fill_views_compare,shift,slow))
	$(call fill_views_step,figures_shift_fast,$(call fill_views_compare,shift,fast))
	$(call fill_views_step,check_abstract,$(FILL_VIEWS_PYTHON) scripts/check_abstract.py \
		$(FILL_VIEWS_SOURCE)/pka.lef $(FILL_VIEWS_SOURCE)/pka_filled.gds)
	@grep -hE "^(fill views|views|figures|spef|abstract): " $(addprefix $(FILL_VIEWS_WORK)/,spef_slow.log spef_fast.log \
		$(foreach mode,$(FILL_VIEWS_MODES),check_models_$(mode).log) \
		$(foreach mode,$(FILL_VIEWS_MODES),$(foreach corner,$(FILL_VIEWS_CORNERS),figures_$(mode)_$(corner).log)) \
		check_abstract.log) > $@.new
	@mv $@.new $@
	@echo "fill views: $(FILL_LABEL) passed every check"

# Planted faults, each of which must fail the check that covers it
# Arguments: fault, command, log, message
define fill_views_must_fail
	@echo "fill-views-selftest: $(1) must fail"
	@status=0; $(2) > $(3) 2>&1 || status=$$?; \
	grep -E "FAIL" $(3) | head -n 3; \
	if [ $$status -ne 0 ] && grep -qF -- '$(4)' $(3); then \
		echo "fill-views-selftest: $(1) was found"; \
	else \
		echo "fill-views-selftest: FAIL, the check passed $(1) (exit $$status)"; exit 1; \
	fi
endef

FILL_VIEWS_FAULT = $(FILL_VIEWS_WORK)/selftest

fill-views-selftest-run: $(FILL_VIEWS_WORK)/check.log
	@rm -rf $(FILL_VIEWS_FAULT)
	@mkdir -p $(FILL_VIEWS_FAULT)

	$(call fill_views_must_fail,the released func slow model in place of the filled one,\
		$(call fill_views_check_models,func,VIEWS_FUNC_SLOW_LIB=$(FILL_VIEWS_SOURCE)/pka_func_slow.lib),\
		$(FILL_VIEWS_FAULT)/released_model.log,hold on clk at func slow is)

	$(call fill_views_must_fail,a model without its filled library name,$(FILL_VIEWS_RENAME) func slow \
		$(FILL_VIEWS_SOURCE)/pka_func_slow.lib $(FILL_VIEWS_FAULT)/renamed.lib,$(FILL_VIEWS_FAULT)/rename.log,\
		holds no library pka_filled_func_slow)

	@awk '$$2 == "reg_ack" && !id { id = $$1 } $$1 == "*D_NET" && $$2 == id { skip = 1 } !skip { print } \
		$$1 == "*END" { skip = 0 }' $(FILL_VIEWS)/pka_filled_slow.spef > $(FILL_VIEWS_FAULT)/no_reg_ack.spef
	$(call fill_views_must_fail,filled parasitics without the net reg_ack,VIEWS_DIR=$(FILL_VIEWS) VIEWS_CORNER=slow \
		VIEWS_SPEF=$(FILL_VIEWS_FAULT)/no_reg_ack.spef $(FILL_VIEWS_CHECK_SPEF),\
		$(FILL_VIEWS_FAULT)/no_reg_ack.log,spef: FAIL net reg_ack)
	@rm -f $(FILL_VIEWS_FAULT)/no_reg_ack.spef

	@cp $(FILL_VIEWS_WORK)/annotation_filled_slow.log $(FILL_VIEWS_FAULT)/annotation_one_more.log
	@echo "spef: net without load or parasitics: reg_ack, driven by planted/Y" \
		>> $(FILL_VIEWS_FAULT)/annotation_one_more.log
	$(call fill_views_must_fail,filled parasitics that leave out one more net than the released ones,\
		$(FILL_VIEWS_SAME_NETS) $(FILL_VIEWS_WORK)/annotation_released_slow.log \
		$(FILL_VIEWS_FAULT)/annotation_one_more.log,$(FILL_VIEWS_FAULT)/one_more.log,leave different nets)

	$(call fill_views_must_fail,the parasitics without fill in place of the filled ones,$(FILL_VIEWS_PYTHON) \
		scripts/fill_view_spef.py $(FILL_VIEWS_SOURCE)/pka_slow.spef $(FILL_VIEWS_FILL)/plain_slow.spef \
		$(FILL_VIEWS_FILL)/plain_slow.spef,$(FILL_VIEWS_FAULT)/no_fill.log,the fill adds no capacitance)

	@awk '$$1 == "*D_NET" && !done { $$3 = sprintf("%.6g", $$3 * 1.01); done = 1 } { print }' \
		$(FILL_VIEWS_SOURCE)/pka_slow.spef > $(FILL_VIEWS_FAULT)/released_changed.spef
	$(call fill_views_must_fail,released parasitics with one net's capacitance 1 % up,$(FILL_VIEWS_PYTHON) \
		scripts/fill_view_spef.py $(FILL_VIEWS_FAULT)/released_changed.spef $(FILL_VIEWS_FILL)/plain_slow.spef \
		$(FILL_VIEWS)/pka_filled_slow.spef,$(FILL_VIEWS_FAULT)/released_changed.log,differ beyond their *DATE line)
	@rm -f $(FILL_VIEWS_FAULT)/released_changed.spef

	@awk '$$1 == "rng_valid" && $$2 == "clk" && $$3 == "hold" { $$4 = sprintf("%.4f", $$4 + 0.006) } { print }' \
		$(FILL_VIEWS_WORK)/openroad_func_slow.figures > $(FILL_VIEWS_FAULT)/openroad_func_slow_6ps.figures
	$(call fill_views_must_fail,an OpenROAD figure 6 ps from the router's,$(FILL_VIEWS_PYTHON) \
		scripts/compare_figures.py $(FILL_VIEWS)/pka_filled_func_slow.figures \
		$(FILL_VIEWS_FAULT)/openroad_func_slow_6ps.figures --label "6 ps",\
		$(FILL_VIEWS_FAULT)/figures_6ps.log,figures: FAIL rng_valid hold on clk is)

	@echo "fill-views-selftest: an OpenROAD figure 4 ps from the router's must pass"
	@awk '$$1 == "rng_valid" && $$2 == "clk" && $$3 == "hold" { $$4 = sprintf("%.4f", $$4 + 0.004) } { print }' \
		$(FILL_VIEWS_WORK)/openroad_func_slow.figures > $(FILL_VIEWS_FAULT)/openroad_func_slow_4ps.figures
	@$(FILL_VIEWS_PYTHON) scripts/compare_figures.py $(FILL_VIEWS)/pka_filled_func_slow.figures \
		$(FILL_VIEWS_FAULT)/openroad_func_slow_4ps.figures --label "4 ps" > $(FILL_VIEWS_FAULT)/figures_4ps.log 2>&1 \
		|| { grep "FAIL" $(FILL_VIEWS_FAULT)/figures_4ps.log; echo "fill-views-selftest: FAIL, 4 ps were refused"; \
		exit 1; }
	@grep "^figures: " $(FILL_VIEWS_FAULT)/figures_4ps.log
	@echo "fill-views-selftest: $(FILL_LABEL): every planted fault was found"
