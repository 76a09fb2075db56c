# Release 1.4: release 1.1's function with spare cells in its base layers, in release 1.0's outline

SP_NAME    := $(DESIGN)_1_4
SP_HOME    := spares
SP_BUILD   := $(BUILD)/spares
SP_DESIGN  := $(SP_BUILD)/design.json
SP_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("$(SP_HOME)/design.json"))["clocks"][0]["period_ns"])')

# The release's design file, pointed at release 1.1's patched copy
$(SP_DESIGN): $(SP_HOME)/design.json $(ECO_DESIGN) eco/relocate_design.py
	@mkdir -p $(@D)
	cp $< $@
	python3 eco/relocate_design.py $@ --folder $(ECO_SRC)

# Run a target of the release's rules on release 1.4: its sources, settings, build folder and views
spares-make = $(MAKE) --no-print-directory BUILD=$(SP_BUILD) \
	RTL_FILES='$(ECO_RTL_FILES)' BENCH_FILES='$(ECO_BENCH_FILES)' BENCH_PERIOD_NS=$(SP_PERIOD) \
	DESIGN_FILE=$(SP_DESIGN) VIEWS_COMMITTED=$(SP_HOME)/views FLOW_SETTINGS=$(SP_HOME)/settings.mk \
	FLOORPLAN_REFERENCE=$(LAYOUT_DIR)/final.def PARASITICS_DIR=$(BUILD)/signoff/$(SP_NAME)/parasitics

SP_TARGETS := synth place floorplan cts route eco gds picture clocks equivalence bench fourstate check checks \
	views views-commit views-sums check-sdc worst-paths rules-count scan-shift vt

.PHONY: $(SP_TARGETS:%=spares-%) spares-whole-signoff spares-signoff-ci

# Release 1.0's final DEF gives the pins and the macro places that release 1.4 keeps
$(SP_TARGETS:%=spares-%): spares-%: $(SP_DESIGN) $(LAYOUT_DIR)/final.def
	$(spares-make) $*

# Whole sign-off of release 1.4
spares-whole-signoff: $(SP_DESIGN) $(LAYOUT_DIR)/final.def
	$(spares-make) gds
	$(spares-make) -j 4 views
	@mkdir -p $(BUILD)/signoff
	@echo "signoff: whole run into $(BUILD)/signoff/$(SP_NAME)"
	flock build/.signoff.lock signoff run signoff/$(SP_NAME).toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) \
		--out $(BUILD)/signoff/$(SP_NAME) && status=0 || status=$$?; echo $$status > $(BUILD)/signoff/$(SP_NAME).status

# Release 1.4's design and bench checks, for CI
spares-signoff-ci: $(SP_DESIGN)
	signoff run signoff/$(SP_NAME).toml -D build=$(BUILD) -j $(THREADS) --only design,bench --out $(BUILD)/signoff/spares-ci
