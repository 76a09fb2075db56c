# Hand-off views of the final layout

VIEWS_DIR    ?= $(BUILD)/views
VIEW_CORNERS := SS FF
VIEW_MODES   := func shift
VIEW_MODELS  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_SPEFS   := $(VIEWS_DIR)/$(DESIGN).spef
MODEL_SDCS   := $(patsubst $(CONSTRAINTS_DIR)/%,$(VIEWS_DIR)/model/%,$(SDC_FILES))

# Hand-off constraints of each mode and corner, which scripts/handoff_sdc.tcl writes into the views folder
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))

VIEWS        := $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_SPEFS) $(VIEW_MODELS) $(VIEW_SDCS)

# Views kept under version control, which sign-off holds equal to the ones just built
VIEWS_COMMITTED ?= views
COMMITTED_VIEWS := $(patsubst $(VIEWS_DIR)/%,$(VIEWS_COMMITTED)/%,$(VIEWS_DIR)/$(DESIGN).lef $(VIEW_MODELS) $(VIEW_SDCS))

.PHONY: views views-commit views-sums check-models check-models-fault

views: $(VIEWS)

# Content of the final layout that the views are written from. The checks hold the layout old
# with -o, so that they never rebuild it, and a new layout then reaches the views only through this.
VIEWS_STAMP := $(VIEWS_DIR)/stamps/views.sha256

$(eval $(call stamp-rule,views,$(FINAL_ODB) $(FINAL_DEF),,$(VIEWS_DIR)/stamps))

# Netlist and abstract
$(VIEWS_DIR)/%.v $(VIEWS_DIR)/%.lef: $(VIEWS_STAMP) flow/views.tcl $(RULES_DIR)/rules.tcl
	@echo "views: netlist and abstract"
	@mkdir -p $(VIEWS_DIR)/logs
	INPUT_DB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=physical $(call run-layout,$(VIEWS_DIR)/logs,physical,flow/views.tcl)

# Parasitics of the final layout, with the kit's rules, which hold one model for every corner
$(VIEWS_DIR)/$(DESIGN).spef: $(VIEWS_STAMP) scripts/extract_rc.tcl flow/via_resistance.tcl
	@echo "views: parasitics"
	@mkdir -p $(VIEWS_DIR)/logs
	EXTRACT_DEF=$(FINAL_DEF) EXTRACT_SPEF=$@ \
		openroad -no_init -no_splash -exit -threads 1 -log $(VIEWS_DIR)/logs/parasitics.log scripts/extract_rc.tcl

# Timing model of one mode at one corner, each in a session of its own
define view-model
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib: $(VIEWS_STAMP) flow/views.tcl $(VIEW_SPEFS) \
		$(MODEL_SDCS) $(call corner-libs,$(2)) $(MACRO_LIBS) $(MODEL_HOOK)
	@echo "views: timing model of $(1) mode at $(2)"
	@mkdir -p $(VIEWS_DIR)/logs
	INPUT_DB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=model VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SPEF=$(VIEW_SPEFS) \
		SDC_FILE=$(VIEWS_DIR)/model/$(1).sdc VIEWS_MODEL_HOOK=$(MODEL_HOOK) \
		$$(call run-layout,$(VIEWS_DIR)/logs,model_$(1)_$(2),flow/views.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view-model,$(mode),$(corner)))))

# Constraints of one mode at one corner, each in a session of its own. Their port budgets name the
# register whose clock arrival is nearest the mean, which the parasitics decide.
HANDOFF_SPEF ?= $(VIEW_SPEFS)

define view-sdc
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).sdc: $(VIEWS_STAMP) $(HANDOFF_SPEF) $(SDC_FILES) \
		scripts/handoff_sdc.tcl $(call corner-libs,$(2)) $(MACRO_LIBS)
	@echo "views: constraints of $(1) mode at $(2)"
	@mkdir -p $(VIEWS_DIR)/logs
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DEF=$(FINAL_DEF) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_DIR=$(VIEWS_DIR) \
		openroad -no_init -no_splash -exit -threads 1 -log $(VIEWS_DIR)/logs/sdc_$(1)_$(2).log scripts/handoff_sdc.tcl
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view-sdc,$(mode),$(corner)))))

# Constraints for the timing models, without the inputs' driving cell
$(VIEWS_DIR)/model/%.sdc: $(CONSTRAINTS_DIR)/%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

# Copy the small views into views/ for a commit
views-commit: $(VIEWS)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(filter %.lef %.lib %.sdc,$^) $(VIEWS_COMMITTED)/
	@echo "views: $(words $(COMMITTED_VIEWS)) files copied into $(VIEWS_COMMITTED)/"

# Size and SHA-256 of the views that stay in the build folder, for the release record
views-sums: $(VIEWS_DIR)/$(DESIGN).v $(VIEW_SPEFS) $(FINAL_GDS)
	@for file in $^; do echo "$$(stat -c %s $$file) bytes  $$(sha256sum $$file | cut -d' ' -f1)  $$file"; done

# Compare each timing model with the block's own timing at its ports, by default with the
# parasitics that the models were written from (% stands for the corner, where a file is given for each)
MODEL_CHECK_SPEF ?= $(VIEW_SPEFS)
MODEL_CHECK_DIR  := $(VIEWS_DIR)/compare
MODEL_CHECKS     := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

.PHONY: $(MODEL_CHECKS:%=check-model-%)

compare-model = MODEL_LIB=$(1) MODEL_MODE=$(2) MODEL_CORNER=$(3) MODEL_SDC=$(VIEWS_DIR)/model/$(2).sdc \
	BLOCK_NETLIST=$(VIEWS_DIR)/$(DESIGN).v BLOCK_SPEF=$(subst %,$(3),$(MODEL_CHECK_SPEF)) \
	BLOCK_LIBS='$(call corner-libs,$(3)) $(MACRO_LIBS)' COMPARE_DIR=$(4) \
	sta -no_init -no_splash -exit -threads $(THREADS) scripts/compare_models.tcl 2>&1 | tee $(4).log
model-of  = $(VIEWS_DIR)/$(DESIGN)_$(1).lib
mode-of   = $(word 1,$(subst _, ,$(1)))
corner-of = $(word 2,$(subst _, ,$(1)))

# Compare one model, or all four and name those that fail
$(MODEL_CHECKS:%=check-model-%): check-model-%: $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEW_SPEFS) \
		$(MODEL_SDCS) $(SLOW_LIBS) $(FAST_LIBS) scripts/compare_models.tcl
	@mkdir -p $(MODEL_CHECK_DIR)
	$(call compare-model,$(call model-of,$*),$(call mode-of,$*),$(call corner-of,$*),$(MODEL_CHECK_DIR)/$*)

check-models: $(VIEWS_DIR)/$(DESIGN).v $(VIEW_MODELS) $(VIEW_SPEFS) $(MODEL_SDCS) $(SLOW_LIBS) $(FAST_LIBS) scripts/compare_models.tcl
	@mkdir -p $(MODEL_CHECK_DIR)
	@failed=""; \
	$(foreach check,$(MODEL_CHECKS),echo "check-models: $(check)"; \
		( $(call compare-model,$(call model-of,$(check)),$(call mode-of,$(check)),$(call corner-of,$(check)),$(MODEL_CHECK_DIR)/$(check)) ) \
		|| failed="$$failed $(check)";) \
	if [ -n "$$failed" ]; then echo "MODELS FAIL:$$failed"; exit 1; fi; \
	echo "MODELS PASS: $(MODEL_CHECKS)"

# The comparison must refuse the functional model at SS with one setup arc moved
check-models-fault: $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_func_SS.lib $(VIEW_SPEFS) $(MODEL_SDCS) \
		$(SLOW_LIBS) scripts/compare_models.tcl tests/cases/model_arc_altered.py
	@mkdir -p $(MODEL_CHECK_DIR)
	python3 tests/cases/model_arc_altered.py $(VIEWS_DIR)/$(DESIGN)_func_SS.lib $(MODEL_CHECK_DIR)/arc_altered.lib
	@if ($(call compare-model,$(MODEL_CHECK_DIR)/arc_altered.lib,func,SS,$(MODEL_CHECK_DIR)/arc_altered)) > /dev/null; then \
		echo "MODEL FAULT MISSED: the altered model passed, see $(MODEL_CHECK_DIR)/arc_altered.log"; exit 1; \
	fi; \
	grep -q '^FAIL .*in_valid setup core_clk' $(MODEL_CHECK_DIR)/arc_altered.log \
		|| { echo "MODEL FAULT MISSED: the comparison failed, but not on the altered arc"; exit 1; }; \
	echo "MODEL FAULT CAUGHT: in_valid setup core_clk"

# Reserved M7 tracks of the written abstract
.PHONY: abstract abstract-fault

abstract: $(VIEWS_DIR)/$(DESIGN).lef $(RULES_DIR)/rules.tcl
	python3 scripts/check_abstract.py --lef $< --rules $(RULES_DIR)/rules.tcl --tech-lef $(TECH_LEF)

# The check must refuse the abstract with one M7 band moved
abstract-fault: $(VIEWS_DIR)/$(DESIGN).lef $(RULES_DIR)/rules.tcl
	@mkdir -p $(CHECK_DIR)
	python3 tests/cases/abstract_band_moved.py $< $(CHECK_DIR)/abstract_band_moved.lef
	@if python3 scripts/check_abstract.py --lef $(CHECK_DIR)/abstract_band_moved.lef --rules $(RULES_DIR)/rules.tcl \
		--tech-lef $(TECH_LEF) > $(CHECK_DIR)/abstract_band_moved.log; then \
		echo "ABSTRACT FAULT MISSED: the moved band passed, see $(CHECK_DIR)/abstract_band_moved.log"; exit 1; \
	fi; \
	grep -q '^abstract: reserved track .* covered by' $(CHECK_DIR)/abstract_band_moved.log \
		&& grep -q '^abstract: usable track .* is open' $(CHECK_DIR)/abstract_band_moved.log \
		|| { echo "ABSTRACT FAULT MISSED: the check failed, but not on the moved band"; exit 1; }; \
	echo "ABSTRACT FAULT CAUGHT: one M7 band moved"

# Compare every port's slack under the hand-off constraints with sign-off's, within 1 ps
PORT_SLACK_DIR := $(VIEWS_DIR)/port_slack

compare-sdc = HANDOFF_DIR=$(VIEWS_DIR) HANDOFF_DEF=$(FINAL_DEF) HANDOFF_SPEF=$(HANDOFF_SPEF) COMPARE_DIR=$(1) \
	openroad -no_init -no_splash -exit scripts/compare_port_slack.tcl 2>&1 | tee $(1).log

.PHONY: check-sdc check-sdc-fault

check-sdc: $(VIEW_SDCS) $(FINAL_DEF) $(HANDOFF_SPEF) $(SDC_FILES) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) \
		scripts/compare_port_slack.tcl
	@mkdir -p $(PORT_SLACK_DIR)
	$(call compare-sdc,$(PORT_SLACK_DIR)/all)

# The comparison must refuse the functional constraints at SS with the out_tready budget moved 1.5 ps
check-sdc-fault: $(VIEWS_DIR)/$(DESIGN)_func_SS.sdc $(FINAL_DEF) $(HANDOFF_SPEF) $(SDC_FILES) $(SLOW_LIBS) $(MACRO_LIBS) \
		scripts/compare_port_slack.tcl tests/cases/handoff_sdc_delay_changed.py
	@mkdir -p $(PORT_SLACK_DIR)
	python3 tests/cases/handoff_sdc_delay_changed.py $< $(PORT_SLACK_DIR)/delay_changed.sdc
	@if (COMPARE_MODES=func COMPARE_CORNERS=SS HANDOFF_SDC=$(PORT_SLACK_DIR)/delay_changed.sdc \
		$(call compare-sdc,$(PORT_SLACK_DIR)/delay_changed)) > /dev/null; then \
		echo "SDC FAULT MISSED: the changed constraints passed, see $(PORT_SLACK_DIR)/delay_changed.log"; exit 1; \
	fi; \
	grep -q '^Port slack:   out_tready max:' $(PORT_SLACK_DIR)/delay_changed.log \
		|| { echo "SDC FAULT MISSED: the comparison failed, but not on out_tready"; exit 1; }; \
	echo "SDC FAULT CAUGHT: out_tready max"
