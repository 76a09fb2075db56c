# Release 1.2: release 1.1's function at the 1.2 GHz speed grade, a new implementation in release 1.0's outline

GRADE         := 1200
GRADE_NAME    := $(DESIGN)_$(GRADE)
GRADE_HOME    := grade$(GRADE)
GRADE_BUILD   := $(BUILD)/grade$(GRADE)
GRADE_DESIGN  := $(GRADE_BUILD)/design.json
GRADE_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("$(GRADE_HOME)/design.json"))["clocks"][0]["period_ns"])')

# The grade's design file, pointed at release 1.1's patched copy
$(GRADE_DESIGN): $(GRADE_HOME)/design.json $(ECO_DESIGN) eco/relocate_design.py
	@mkdir -p $(@D)
	cp $< $@
	python3 eco/relocate_design.py $@ --folder $(ECO_SRC)

# Run a target of the release's rules on the grade: its sources, constraints, build folder and views
grade-make = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) CONSTRAINTS_DIR=$(GRADE_HOME)/constraints \
	RTL_FILES='$(ECO_RTL_FILES)' BENCH_FILES='$(ECO_BENCH_FILES)' BENCH_PERIOD_NS=$(GRADE_PERIOD) \
	DESIGN_FILE=$(GRADE_DESIGN) VIEWS_COMMITTED=$(GRADE_HOME)/views FLOW_SETTINGS=$(GRADE_HOME)/settings.mk \
	FLOORPLAN_REFERENCE=$(LAYOUT_DIR)/final.def PARASITICS_DIR=$(BUILD)/signoff/$(GRADE_NAME)/parasitics

GRADE_TARGETS := synth place floorplan cts route eco gds picture clocks equivalence bench fourstate check checks \
	views views-commit views-sums check-sdc worst-paths rules-count scan-shift vt bench-lanes1 bench-lanes3 synth-lanes1 synth-lanes3

.PHONY: $(GRADE_TARGETS:%=grade-%) grade-whole-signoff grade-signoff-ci

# Release 1.0's final DEF gives the pins and the macro places that the grade keeps
$(GRADE_TARGETS:%=grade-%): grade-%: $(GRADE_DESIGN) $(LAYOUT_DIR)/final.def
	$(grade-make) $*

# Whole sign-off of the grade's configuration
grade-whole-signoff: $(GRADE_DESIGN)
	$(grade-make) gds
	$(grade-make) -j 4 views
	@mkdir -p $(BUILD)/signoff
	@echo "signoff: whole run into $(BUILD)/signoff/$(GRADE_NAME)"
	$(signoff-slot) signoff run signoff/$(GRADE_NAME).toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) \
		--out $(BUILD)/signoff/$(GRADE_NAME) && status=0 || status=$$?; echo $$status > $(BUILD)/signoff/$(GRADE_NAME).status

# The grade configuration's design and bench checks, for CI
grade-signoff-ci: $(GRADE_DESIGN)
	signoff run signoff/$(GRADE_NAME).toml -D build=$(BUILD) -j $(THREADS) --only design,bench --out $(BUILD)/signoff/grade-ci
