# Release 1.1: rounded output bins, as a functional ECO on the release 1.0 database

# The model test's patch is applied to a copy of its own, so that a change to the test leaves the
# ECO's synthesis and layout alone
ECO_TEST_PATCH := eco/model_test.patch

ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCHES   := $(filter-out $(ECO_TEST_PATCH),$(sort $(wildcard eco/*.patch)))
ECO_COPIED    := design.json $(RTL_FILES) $(BENCH_FILES)
ECO_DESIGN    := $(ECO_SRC)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_LAYOUT    := $(ECO_DIR)/layout
ECO_REPORTS   := $(ECO_LAYOUT)/reports
ECO_CONES     := $(ECO_LAYOUT)/cones.tcl

# The registers whose next state the patch changes: the newest bin of each beat register
ECO_TARGETS   := u_pack\.beat_(low|high)\[(11[2-9]|12[0-7])\]

.PHONY: eco-src eco-synth eco-layout eco-gds

# Patched copy of the sources, the model and the bench, with a design file that points at it
$(eval $(call stamp-rule,eco_src,$(ECO_COPIED) $(ECO_PATCHES) eco/relocate_design.py,))

$(ECO_DESIGN): $(STAMPS)/eco_src.sha256
	@echo "eco: patching a copy with $(notdir $(ECO_PATCHES))"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/relocate_design.py $@ --folder $(ECO_SRC)

eco-src: $(ECO_DESIGN)

# Synthesis of the patched copy, as the release was synthesized
$(eval $(call stamp-rule,eco_synth,$(STAMPS)/eco_src.sha256 $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(MACRO_LIBS),$(TOOL_VERSIONS) $(SYNTH_SETTINGS)))

$(ECO_NETLIST): SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_NETLIST): SYNTH_NETLIST := $(ECO_NETLIST)
$(ECO_NETLIST): $(STAMPS)/eco_synth.sha256 $(ECO_DESIGN)
	@echo "eco: synthesis of the patched copy"
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(ECO_RTL_FILES) > $(SYNTH_DIR)/files.txt
	$(run-synthesis)

eco-synth: $(ECO_NETLIST)

# Cones of the changed registers in the new netlist
$(ECO_CONES): $(ECO_NETLIST) eco/cones.tcl eco/cone_ends.tcl eco.mk
	@echo "eco: cones of the changed registers"
	@mkdir -p $(ECO_REPORTS)
	ECO_NETLIST=$(ECO_NETLIST) ECO_CONES=$@ ECO_TARGETS='$(ECO_TARGETS)' \
		$(call run-layout,$(ECO_LAYOUT),cones,eco/cones.tcl,$(LAYOUT_THREADS))

# The cones on the routed release database, then fill and the rule count as the release had them.
# The stamp takes only the flow helpers that the ECO script sources, so that a new script in flow/
# leaves the ECO alone.
ECO_HELPERS := $(filter $(FLOW_HELPERS),$(addprefix flow/,$(shell grep -oh '[a-z_]*\.tcl' eco/rounding.tcl)))

$(eval $(call stamp-rule,eco_rounding,eco/rounding.tcl eco/cone_ends.tcl $(ECO_CONES) $(LAYOUT_DIR)/final.odb $(ECO_HELPERS) $(ROUTE_HOOK) $(SDC_FILES) tools/tools.mk $(STAMPS)/rules.sha256,$(TOOL_VERSIONS) $(LAYOUT_THREADS)))

$(ECO_LAYOUT)/rounding.odb: $(STAMPS)/eco_rounding.sha256 $(RULES_DIR)/rules.tcl $(SLOW_LIBS) $(FAST_LIBS)
	@echo "eco: rounding cones on the release database"
	INPUT_DB=$(LAYOUT_DIR)/final.odb OUTPUT_DB=$@ ECO_CONES=$(ECO_CONES) REPORTS_DIR=$(ECO_REPORTS) FLOW_DIR=flow \
		$(call run-layout,$(ECO_LAYOUT),rounding,eco/rounding.tcl,$(LAYOUT_THREADS))

$(eval $(call stamp-rule,eco_final,flow/final.tcl scripts/rules/count_rules.tcl $(ECO_LAYOUT)/rounding.odb tools/tools.mk $(STAMPS)/rules.sha256,$(TOOL_VERSIONS) $(LAYOUT_THREADS)))

$(ECO_LAYOUT)/final.odb: $(STAMPS)/eco_final.sha256 $(RULES_DIR)/rules.tcl
	@echo "eco: fill and rule count"
	INPUT_DB=$(ECO_LAYOUT)/rounding.odb OUTPUT_DB=$@ REPORTS_DIR=$(ECO_REPORTS) \
		$(call run-layout,$(ECO_LAYOUT),final,flow/final.tcl,$(LAYOUT_THREADS))

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/final.odb ;

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def scripts/stream_gds.py
	@echo "eco: streaming the GDS"
	python3 scripts/stream_gds.py --def $< --out $@ > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }

eco-layout: $(ECO_LAYOUT)/final.odb
eco-gds: $(ECO_LAYOUT)/final.gds

# Views, own checks and port slack check of the ECO's layout, by the rules of release 1.0
ECO_VIEWS := $(ECO_DIR)/views
eco-make   = $(MAKE) --no-print-directory FINAL_DIR=$(ECO_LAYOUT) VIEWS_DIR=$(ECO_VIEWS) CHECK_DIR=$(ECO_DIR)/check \
	CHECK_DEF=$(ECO_LAYOUT)/final.def DESIGN_FILE=$(ECO_DESIGN) FOURSTATE_DIR=$(ECO_DIR)/fourstate

.PHONY: eco-views eco-views-commit eco-views-sums eco-checks eco-check-sdc eco-picture eco-whole-signoff eco-signoff-ci

eco-views: $(ECO_LAYOUT)/final.gds
	$(eco-make) -j 4 views

eco-views-commit: eco-views
	$(eco-make) views-commit VIEWS_COMMITTED=eco/views

eco-views-sums: eco-views
	$(eco-make) views-sums

eco-checks: $(ECO_LAYOUT)/final.gds $(ECO_DESIGN)
	$(eco-make) checks

eco-check-sdc: eco-views
	$(eco-make) check-sdc

# Whole sign-off of the ECO's configuration
eco-whole-signoff: eco-views
	@mkdir -p $(BUILD)/signoff
	@echo "signoff: whole run into $(BUILD)/signoff/$(DESIGN)_1_1"
	$(signoff-slot) signoff run signoff/$(DESIGN)_1_1.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) \
		--out $(BUILD)/signoff/$(DESIGN)_1_1 && status=0 || status=$$?; echo $$status > $(BUILD)/signoff/$(DESIGN)_1_1.status

# The ECO configuration's design and bench checks on the patched copy, for CI
eco-signoff-ci: $(ECO_DESIGN)
	signoff run signoff/$(DESIGN)_1_1.toml -D build=$(BUILD) -j $(THREADS) --only design,bench --out $(BUILD)/signoff/eco-ci

# Each release's bench must fail on the other release's design: the released bench on the ECO's
# sources, and the patched bench on the released sources. Both are built from the sign-off build's
# command without C++ optimization, because the patched bench takes half an hour to compile with it.
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_CROSS_DIR   := $(ECO_DIR)/cross
ECO_CROSS_RUNS_released_bench := +test=workload +test=random,+seed=3
ECO_CROSS_RUNS_patched_bench  := +test=rounding,+seed=1 +test=random,+seed=3

# Sources of each cross bench
ECO_CROSS_RTL_released_bench   = $(ECO_RTL_FILES)
ECO_CROSS_BENCH_released_bench = $(BENCH_FILES)
ECO_CROSS_RTL_patched_bench    = $(RTL_FILES)
ECO_CROSS_BENCH_patched_bench  = $(ECO_BENCH_FILES)

.PHONY: eco-bench-cross

# The patched copy's files come with its design file
$(ECO_RTL_FILES) $(ECO_BENCH_FILES): $(ECO_DESIGN) ;

# Build one cross bench again whenever the content of a file that it compiles changes
define cross-bench
$(eval $(call stamp-rule,eco_cross_$(1),$(BENCH_MODELS) $(ECO_CROSS_RTL_$(1)) $(ECO_CROSS_BENCH_$(1)) tools/tools.mk,$(TOOL_VERSIONS)))
$(ECO_CROSS_DIR)/$(1)/obj/bench: RTL_FILES := $(ECO_CROSS_RTL_$(1))
$(ECO_CROSS_DIR)/$(1)/obj/bench: BENCH_FILES := $(ECO_CROSS_BENCH_$(1))
$(ECO_CROSS_DIR)/$(1)/obj/bench: $(STAMPS)/eco_cross_$(1).sha256
	@echo "eco: building the $(subst _, ,$(1)) on the other release's sources"
	@mkdir -p $(ECO_CROSS_DIR)/$(1)
	@start=$$$$SECONDS; $$(call build-bench-quick-in,$(ECO_CROSS_DIR)/$(1)); \
		echo "eco: built the $(subst _, ,$(1)) in $$$$((SECONDS - start)) s"
endef
$(foreach bench,released_bench patched_bench,$(eval $(call cross-bench,$(bench))))

# Run one bench on the other release's sources and print the first errors of a run that fails.
# Only the bench's own errors count, so that a run that crashes catches nothing.
define cross-run
log=$(ECO_CROSS_DIR)/$(1)/$(subst =,_,$(subst +,,$(subst $(comma),_,$(2)))).log; \
$(call run-bench-in,$(ECO_CROSS_DIR)/$(1),$(subst $(comma), ,$(2))) > $$log 2>&1 || true; \
if grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	echo "eco: $(1) $(subst $(comma), ,$(2)) passed on the other release"; \
elif grep -q '^ERROR at' $$log; then \
	echo "eco: $(1) $(subst $(comma), ,$(2)) failed on the other release; first errors:"; \
	grep -m 5 '^ERROR at' $$log | sed 's/^/    /'; caught=1; \
else \
	echo "eco: $(1) $(subst $(comma), ,$(2)) ended without an error of the bench, see $$log"; \
fi;
endef
comma := ,

# Each bench must fail in at least one of its runs
eco-bench-cross: $(ECO_CROSS_DIR)/released_bench/obj/bench $(ECO_CROSS_DIR)/patched_bench/obj/bench
	@missed=""; \
	$(foreach bench,released_bench patched_bench,caught=0; \
		$(foreach run,$(ECO_CROSS_RUNS_$(bench)),$(call cross-run,$(bench),$(run))) \
		[ $$caught = 1 ] || missed="$$missed $(bench)";) \
	if [ -n "$$missed" ]; then echo "ECO BENCH CROSS FAIL: no run failed for$$missed"; exit 1; fi; \
	echo "ECO BENCH CROSS PASS: each bench fails on the other release's design"

# Model test of release 1.1: the released one with eco/model_test.patch, which expects rounded bins,
# run from a copy beside release 1.1's model
MODEL_FILE       := $(call read-design,design["model"])
MODEL_TEST_FILES := $(wildcard tests/model/*)
ECO_MODEL_FILE   := $(ECO_SRC)/$(MODEL_FILE)
ECO_MODEL_TEST   := $(ECO_DIR)/model_test

.PHONY: eco-model-test

# Copy the model test into folder $(1) beside model $(2), and patch it with $(3) in order, for $(4)
define model-test-copy
@echo "$(4): copying the model test beside $(2) and patching it with $(3)"
@rm -rf $(1)/src && mkdir -p $(1)/src/$(dir $(MODEL_FILE))
@cp --parents $(MODEL_TEST_FILES) $(1)/src/
@cp $(2) $(1)/src/$(MODEL_FILE)
for patch in $(3); do patch -s -p1 -d $(1)/src < $$patch || exit 1; done
endef
model-test-run = BUILD_DIR=$(abspath $(1)/build) $(1)/src/tests/model/run.sh

eco-model-test: $(ECO_DESIGN)
	$(call model-test-copy,$(ECO_MODEL_TEST),$(ECO_MODEL_FILE),$(ECO_TEST_PATCH),eco)
	$(call model-test-run,$(ECO_MODEL_TEST))

# Release 1.1's [frozen] except list: the cells that the ECO stage's report gives as removed.
# make eco-except writes it into the configuration, and eco-except-check fails when they differ.
ECO_CONFIG     := signoff/$(DESIGN)_1_1.toml
ECO_EXCEPT_DIR := $(ECO_DIR)/except

.PHONY: eco-except eco-except-check

$(ECO_REPORTS)/rounding_cells.txt: $(ECO_LAYOUT)/rounding.odb ;

eco-except: $(ECO_REPORTS)/rounding_cells.txt
	python3 eco/frozen_except.py --report $< --config $(ECO_CONFIG) --out $(ECO_CONFIG)

eco-except-check: $(ECO_REPORTS)/rounding_cells.txt
	@mkdir -p $(ECO_EXCEPT_DIR)
	python3 eco/frozen_except.py --report $< --config $(ECO_CONFIG) --out $(ECO_EXCEPT_DIR)/$(notdir $(ECO_CONFIG)) --check

# Picture of the ECO's layout with the added cells marked
eco-picture: $(ECO_LAYOUT)/final.def
	python3 scripts/picture.py --def $< --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --threads 2 \
		--marked $(ECO_REPORTS)/rounding_cells.txt --eco $(ECO_LAYOUT)/eco.png > $(ECO_LAYOUT)/picture.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT)/picture.log; exit 1; }

# Worst paths through the cones that the ECO added, on the parasitics of its last whole sign-off
ECO_PARASITICS ?= $(BUILD)/signoff/$(DESIGN)_1_1/parasitics

.PHONY: eco-paths

eco-paths: $(ECO_LAYOUT)/final.def
	$(eco-make) worst-paths PATHS_DIR=$(ECO_DIR)/paths PARASITICS_DIR=$(ECO_PARASITICS) PATHS_THROUGH='eco_rnd*'
