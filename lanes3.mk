# Release 1.3: the three-lane derivative, release 1.1's function at LANES = 3 in an outline of its own

L3_NAME        := $(DESIGN)_lanes3
L3_HOME        := lanes3
L3_BUILD       := $(BUILD)/lanes3
L3_SRC         := $(L3_BUILD)/src
L3_DESIGN      := $(L3_SRC)/design.json
L3_PERIOD      := $(shell python3 -c 'import json; print(json.load(open("$(L3_HOME)/design.json"))["clocks"][0]["period_ns"])')

# Patches on release 1.1's patched copy, in this order: the lane count, then the bench's corrections
L3_PATCHES     := $(wildcard $(L3_HOME)/lanes.patch $(L3_HOME)/bench.patch)
L3_RTL_FILES   := $(addprefix $(L3_SRC)/,$(RTL_FILES))
L3_BENCH_FILES := $(addprefix $(L3_SRC)/,$(BENCH_FILES))

.PHONY: lanes3-src

# Copy of release 1.1's patched sources with the derivative's patches, and its design file pointed at it
$(eval $(call stamp-rule,lanes3_src,$(STAMPS)/eco_src.sha256 $(L3_HOME)/design.json $(L3_PATCHES) eco/relocate_design.py,))

$(L3_DESIGN): $(STAMPS)/lanes3_src.sha256 $(ECO_DESIGN)
	@echo "lanes3: patching a copy of release 1.1's sources with $(notdir $(L3_PATCHES))"
	@rm -rf $(L3_SRC) && mkdir -p $(L3_SRC)
	@cd $(ECO_SRC) && cp --parents $(RTL_FILES) $(BENCH_FILES) $(abspath $(L3_SRC))/
	@for patch in $(L3_PATCHES); do patch -s -p1 -d $(L3_SRC) < $$patch || exit 1; done
	cp $(L3_HOME)/design.json $@
	python3 eco/relocate_design.py $@ --folder $(L3_SRC)

$(L3_RTL_FILES) $(L3_BENCH_FILES): $(L3_DESIGN) ;

lanes3-src: $(L3_DESIGN)

# Run a target of the release's rules on the derivative: its sources, settings, build folder and views
lanes3-make = $(MAKE) --no-print-directory BUILD=$(L3_BUILD) \
	RTL_FILES='$(L3_RTL_FILES)' BENCH_FILES='$(L3_BENCH_FILES)' BENCH_PERIOD_NS=$(L3_PERIOD) BENCH_BUILD=quick \
	DESIGN_FILE=$(L3_DESIGN) VIEWS_COMMITTED=$(L3_HOME)/views FLOW_SETTINGS=$(L3_HOME)/settings.mk \
	PARASITICS_DIR=$(BUILD)/signoff/$(L3_NAME)/parasitics FLOORPLAN_REFERENCE=$(L3_MACROS)

# The derivative's macro places and orientations, which the floorplan check holds its layout to;
# make lanes3-macro-table writes them from the placed layout
L3_MACROS := $(L3_HOME)/macros.txt

.PHONY: lanes3-macro-table

lanes3-macro-table: $(L3_DESIGN)
	$(lanes3-make) place
	python3 scripts/check_floorplan.py --def $(L3_BUILD)/layout/place.def --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
		--flow flow --write-macros $(L3_MACROS)

# The floorplan check must refuse the placed layout against a table with one macro moved
.PHONY: lanes3-check-fault

lanes3-check-fault: $(L3_DESIGN) tests/cases/floorplan_macro_moved.py
	@mkdir -p $(L3_BUILD)/check
	python3 tests/cases/floorplan_macro_moved.py $(L3_MACROS) $(L3_BUILD)/check/macro_moved.txt
	@if $(lanes3-make) check FLOORPLAN_REFERENCE=$(L3_BUILD)/check/macro_moved.txt > $(L3_BUILD)/check/macro_moved.log 2>&1; then \
		echo "lanes3: the floorplan check passed a moved macro, see $(L3_BUILD)/check/macro_moved.log"; exit 1; fi
	@grep '^FAIL' $(L3_BUILD)/check/macro_moved.log
	@echo "lanes3: the floorplan check refused the moved macro, as it must"

# Static drop on the placed database, before routing, with the specification's macro power; the
# sign-off's drop analysis needs routed nets. The fault twin scales the macros' power twentyfold and
# passes only when the check fails.
L3_IR_DIR     := $(L3_BUILD)/placed_ir
L3_IR_MACROS  := fakeram_256x128 5 fakeram7_64x28 2 fakeregfile_64x64 2 fakeregfile_32x46 2 fakeregfile_128x64 2
l3-placed-ir   = @mkdir -p $(L3_IR_DIR)/$(1) && IR_LIBS='$(abspath $(addprefix $(L3_BUILD)/lib/,$(notdir $(SLOW_LIBS)))) $(MACRO_LIBS)' \
	IR_DB=$(L3_BUILD)/layout/place.odb IR_SDC=$(FUNC_SDC) IR_MACRO_MW='$(L3_IR_MACROS)' IR_MACRO_SCALE=$(2) \
	IR_LIMIT_PCT=3 IR_OUT=$(L3_IR_DIR)/$(1) $(call run-layout,$(L3_IR_DIR)/$(1),placed_ir,scripts/placed_ir.tcl) \
	| grep '^Placed drop\|^PLACED DROP'

.PHONY: lanes3-placed-ir lanes3-placed-ir-fault

lanes3-placed-ir: $(L3_DESIGN)
	$(lanes3-make) place
	$(call l3-placed-ir,spec,1)

lanes3-placed-ir-fault: $(L3_DESIGN)
	$(lanes3-make) place
	@if $(MAKE) --no-print-directory l3-placed-ir-scaled > $(L3_IR_DIR)/fault.log 2>&1; then \
		echo "lanes3: the placed drop check passed twentyfold macro power, see $(L3_IR_DIR)/fault.log"; exit 1; fi
	@grep '^Placed drop\|^PLACED DROP' $(L3_IR_DIR)/fault.log
	@echo "lanes3: the placed drop check refused twentyfold macro power, as it must"

.PHONY: l3-placed-ir-scaled
l3-placed-ir-scaled:
	$(call l3-placed-ir,fault,20)

L3_TARGETS := synth place floorplan cts route eco gds picture clocks equivalence bench fourstate check checks \
	views views-commit views-sums check-sdc worst-paths rules-count scan-shift vt

.PHONY: $(L3_TARGETS:%=lanes3-%) lanes3-whole-signoff lanes3-signoff-ci

$(L3_TARGETS:%=lanes3-%): lanes3-%: $(L3_DESIGN)
	$(lanes3-make) $*

# Whole sign-off of the derivative's configuration
lanes3-whole-signoff: $(L3_DESIGN)
	$(lanes3-make) gds
	$(lanes3-make) -j 4 views
	@mkdir -p $(BUILD)/signoff
	@echo "signoff: whole run into $(BUILD)/signoff/$(L3_NAME)"
	$(signoff-slot) signoff run signoff/$(L3_NAME).toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) \
		--out $(BUILD)/signoff/$(L3_NAME) && status=0 || status=$$?; echo $$status > $(BUILD)/signoff/$(L3_NAME).status

# The derivative's design and bench checks, for CI
lanes3-signoff-ci: $(L3_DESIGN)
	signoff run signoff/$(L3_NAME).toml -D build=$(BUILD) -j $(THREADS) --only design,bench --out $(BUILD)/signoff/lanes3-ci
