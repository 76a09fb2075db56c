# Ipatinga-RID build

DESIGN  := rid_imager
BUILD   := build
THREADS ?= 4

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Kit views
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIBS     := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS  := RVT LVT SLVT
CELL_GROUPS  := AO_%_nldm_211120 OA_%_nldm_211120 SIMPLE_%_nldm_211120 INVBUF_%_nldm_220122 SEQ_%_nldm_220123
corner-libs   = $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(CELL_GROUPS),$(BUILD)/lib/asap7sc7p5t_$(subst %,$(vt)_$(1),$(group)).lib))
SLOW_LIBS    := $(call corner-libs,SS)
FAST_LIBS    := $(call corner-libs,FF)
MACROS       := fakeram_256x128 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64
MACRO_LIBS   := $(MACROS:%=$(KIT_LIBS)/%.lib)
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF       := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
SIGNOFF_HOME := /opt/signoff

# Sources, as design.json lists them
read-design   = $(shell python3 -c 'import json, glob; design = json.load(open("design.json")); print($(1))')
RTL_FILES    := $(call read-design," ".join(f for p in design["files"] for f in sorted(glob.glob(p))))
BENCH_TOP    := $(call read-design,design["bench"]["top"])
BENCH_FILES  := $(call read-design," ".join(f for p in design["bench"]["files"] for f in sorted(glob.glob(p))))
BENCH_RUNS   := $(call read-design," ".join(r.replace(" ", ",") for r in design["bench"]["plusargs"]))
BENCH_PERIOD_NS := $(call read-design,design["clocks"][0]["period_ns"])
BENCH_MODELS := $(wildcard sim/cells/*.sv) $(wildcard sim/macros/*.sv)
CONSTRAINTS_DIR ?= constraints
FUNC_SDC     := $(CONSTRAINTS_DIR)/func.sdc
SDC_FILES    := $(wildcard $(CONSTRAINTS_DIR)/*.sdc)

# Build folders and results
SYNTH_DIR    := $(BUILD)/synth
RULES_DIR    := $(BUILD)/rules
LAYOUT_DIR   := $(BUILD)/layout
EQUIV_DIR    := $(BUILD)/equivalence
BENCH_DIR    := $(BUILD)/bench
CHECK_DIR    ?= $(BUILD)/check
STAMPS       := $(BUILD)/stamps
FOURSTATE_DIR ?= $(BUILD)/fourstate
DESIGN_FILE  ?= design.json
SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN).v
PLACED_DEF     := $(LAYOUT_DIR)/place.def
PLACED_NETLIST := $(LAYOUT_DIR)/place.v

# Thread count of the layout and ECO stages. The router's and placer's results depend on it, so each
# release pins the count that it was released at: release 1.0 here, the others in their flow settings.
# THREADS sets only the parallelism of synthesis, benches, checks and sign-off runs.
LAYOUT_THREADS := 8

# Settings of a later release's flow, as OpenROAD flow variables; release 1.0 has none
FLOW_SETTINGS ?=
ifneq ($(FLOW_SETTINGS),)
include $(FLOW_SETTINGS)
endif

include tools/tools.mk

.PHONY: all synth rules floorplan place cts route eco gds picture clocks equivalence bench fourstate signoff-ci early check ci clean FORCE

all: place

# Content stamps: a stamp file changes only when the hash of its inputs
# does, so that a stage is redone for new content and never for a new date.
# Two makes may check one stamp at once, so each hashes into a file of its own
# and renames it over the stamp, which no reader then sees half written.
# The stamp stands in $(STAMPS), or in folder $(4) where one is given.
define stamp-rule
$(or $(4),$(STAMPS))/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); \
	{ sha256sum $$(filter-out FORCE,$$^); echo '$(3)'; } | sha256sum > $$$$new || { rm -f $$$$new; exit 1; }; \
	if cmp -s $$$$new $$@; then rm $$$$new; else chmod 644 $$$$new; mv -f $$$$new $$@; echo "$(1): inputs changed"; fi
endef

# Unpack the kit's Liberty
$(BUILD)/lib/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(KIT_LIBS)/$*.lib.gz ]; then gunzip -c $(KIT_LIBS)/$*.lib.gz > $@; else cp $(KIT_LIBS)/$*.lib $@; fi

# Synthesis
$(eval $(call stamp-rule,synth,design.json $(RTL_FILES) $(SDC_FILES) $(FLOW_SETTINGS) tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(MACRO_LIBS),$(TOOL_VERSIONS) $(SYNTH_SETTINGS)))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	@echo "synthesis: $(words $(RTL_FILES)) files"
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	$(run-synthesis)

synth: $(SYNTH_NETLIST)

# Manufacturability rules, built from the kit
$(eval $(call stamp-rule,rules,scripts/rules/build_rules.tcl tools/tools.mk,$(TOOL_VERSIONS) $(PLATFORM_DIR)))

$(RULES_DIR)/rules.tcl: $(STAMPS)/rules.sha256
	@echo "rules: building from the kit"
	@mkdir -p $(RULES_DIR)
	$(call run-layout,$(RULES_DIR),rules,scripts/rules/build_rules.tcl,$(LAYOUT_THREADS))

rules: $(RULES_DIR)/rules.tcl

# Settings that the layout stages read, as OpenROAD flow variables
export DESIGN_NAME     := $(DESIGN)
export PLATFORM_DIR
export TECH_LEF
export SC_LEF
export ADDITIONAL_LEFS := $(MACRO_LEFS)
export LIB_FILES       := $(SLOW_LIBS)
export FAST_LIB_FILES  := $(FAST_LIBS)
export ADDITIONAL_LIBS := $(MACRO_LIBS)
export SDC_FILE        := $(FUNC_SDC)
export SHIFT_SDC_FILE  := $(CONSTRAINTS_DIR)/shift.sdc
export CONSTRAINTS_DIR
export SYNTH_NETLIST
export RULES_DIR
export RESULTS_DIR     := $(LAYOUT_DIR)
export REPORTS_DIR     := $(LAYOUT_DIR)/reports
export NUM_CORES       := $(THREADS)
export PRE_GLOBAL_ROUTE_TCL := $(ROUTE_HOOK)
# The final stage of a frozen release goes on past a rule count, which its rules check reports. A
# release laid out anew sets 1 in its settings.
export RULE_COUNT_STOP ?= 0

# Layout stages, each reading the database of the one before
FLOORPLAN_STAGES := floorplan scan_swap macros pins pdn
# A release's flow settings may add stages after placement, after the tree and after routing
PLACE_EXTRA_STAGES ?=
CTS_EXTRA_STAGES   ?=
ROUTE_EXTRA_STAGES ?=
LAYOUT_STAGES    := $(FLOORPLAN_STAGES) place $(PLACE_EXTRA_STAGES) cts $(CTS_EXTRA_STAGES) shift_hold route \
	$(ROUTE_EXTRA_STAGES) eco final
FLOW_HELPERS     := $(filter-out $(LAYOUT_STAGES:%=flow/%.tcl),$(wildcard flow/*.tcl))
helpers-of        = $(filter $(FLOW_HELPERS),$(addprefix flow/,$(shell grep -oh '[a-z_]*\.tcl' flow/$(1).tcl 2>/dev/null)))
stage-libs        = $(if $(filter cts $(CTS_EXTRA_STAGES) shift_hold route eco,$(1)),$(SLOW_LIBS) $(FAST_LIBS),$(SLOW_LIBS))

previous := $(SYNTH_NETLIST)
$(foreach stage,$(LAYOUT_STAGES),$(eval INPUT_$(stage) := $(previous))$(eval previous := $(LAYOUT_DIR)/$(stage).odb))

define layout-stage
$(eval $(call stamp-rule,$(1),flow/$(1).tcl $(call helpers-of,$(1)) $(if $(filter route $(ROUTE_EXTRA_STAGES) eco,$(1)),$(ROUTE_HOOK)) $(if $(filter final trunk_repair,$(1)),scripts/rules/count_rules.tcl) $(if $(filter pins,$(1)),$(PINS_DEF)) $(if $(filter place,$(1)),$(SPARE_SCRIPT)) $(if $(shell grep -l SDC_FILE flow/$(1).tcl 2>/dev/null),$(SDC_FILES)) $(FLOW_SETTINGS) tools/tools.mk $(STAMPS)/rules.sha256 $(INPUT_$(1)),$(TOOL_VERSIONS) $(LAYOUT_THREADS)))
$(LAYOUT_DIR)/$(1).odb: $(STAMPS)/$(1).sha256 $(RULES_DIR)/rules.tcl $(call stage-libs,$(1))
	@echo "layout: $(1)"
	@mkdir -p $(LAYOUT_DIR)/reports
	INPUT_DB=$(INPUT_$(1)) OUTPUT_DB=$$@ $$(call run-layout,$(LAYOUT_DIR),$(1),flow/$(1).tcl,$(LAYOUT_THREADS))
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout-stage,$(stage))))

floorplan: $(LAYOUT_DIR)/$(lastword $(FLOORPLAN_STAGES)).odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/eco.odb

# Final database, its DEF and the GDS
RELEASE_DEF := $(LAYOUT_DIR)/final.def
RELEASE_GDS := $(LAYOUT_DIR)/final.gds

$(RELEASE_DEF): $(LAYOUT_DIR)/final.odb ;

$(RELEASE_GDS): $(RELEASE_DEF) scripts/stream_gds.py
	@echo "layout: streaming the GDS"
	python3 scripts/stream_gds.py --def $(RELEASE_DEF) --out $@ > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }

gds: $(RELEASE_GDS)

# Final layout that the checks, pictures and views read: release 1.0's unless FINAL_DIR names another
FINAL_DIR ?= $(LAYOUT_DIR)
FINAL_ODB := $(FINAL_DIR)/final.odb
FINAL_DEF := $(FINAL_DIR)/final.def
FINAL_GDS := $(FINAL_DIR)/final.gds

# Worst setup paths at the slow corner and hold paths at the fast corner of each mode, on the
# routed layout as it stands and the parasitics that the last whole sign-off extracted
.PHONY: worst-paths

PATHS_DIR      ?= $(BUILD)/paths
PARASITICS_DIR ?= $(BUILD)/signoff/$(DESIGN)/parasitics
PATHS_RUNS     := func_setup_SS func_hold_FF shift_setup_SS shift_hold_FF
paths-word      = $(word $(1),$(subst _, ,$*))

worst-paths: $(PATHS_RUNS:%=$(PATHS_DIR)/%.txt)

$(PATHS_DIR)/%.txt: scripts/worst_paths.tcl $(SLOW_LIBS) $(FAST_LIBS) FORCE
	@mkdir -p $(@D)
	@echo "paths: $(call paths-word,1) mode, $(call paths-word,2) at $(call paths-word,3)"
	PATHS_SDC=$(CONSTRAINTS_DIR)/$(call paths-word,1).sdc PATHS_CHECK=$(call paths-word,2) PATHS_THROUGH='$(PATHS_THROUGH)' \
	PATHS_LIBS='$(if $(filter SS,$(call paths-word,3)),$(SLOW_LIBS),$(FAST_LIBS)) $(MACRO_LIBS)' \
	PATHS_DEF=$(FINAL_DEF) PATHS_SPEF=$(PARASITICS_DIR)/$(call paths-word,3).spef \
	PATHS_SUMMARY=$@ PATHS_REPORT=$(PATHS_DIR)/$*.rpt \
		openroad -no_init -no_splash -exit -threads $(THREADS) scripts/worst_paths.tcl > $(PATHS_DIR)/$*.log 2>&1 \
		|| { tail -20 $(PATHS_DIR)/$*.log; exit 1; }

# Pictures of the final layout, cells by unit and signal wires
picture: $(FINAL_DEF)
	python3 scripts/picture.py --def $(FINAL_DEF) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --threads 2 \
		--placed $(LAYOUT_DIR)/placed.png --routed $(LAYOUT_DIR)/routed.png > $(LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

# Skew and insertion delay of each clock domain on the final database
clocks: $(FINAL_ODB)
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$< $(call run-layout,$(CHECK_DIR),check_clock,scripts/check_clock.tcl)

# Placed design: the placement stage writes its DEF beside its database
$(PLACED_DEF): $(LAYOUT_DIR)/place.odb ;

$(PLACED_NETLIST): $(LAYOUT_DIR)/place.odb
	@echo "layout: netlist of the placed design"
	INPUT_DB=$< NETLIST_OUT=$@ $(call run-layout,$(LAYOUT_DIR),export,tools/export.tcl,$(LAYOUT_THREADS))

place: $(PLACED_DEF) $(PLACED_NETLIST)

# Equivalence of the placed netlist and the RTL
$(eval $(call stamp-rule,equivalence,design.json $(RTL_FILES) $(PLACED_NETLIST) tools/equivalence_job.py tools/tools.mk,$(TOOL_VERSIONS)))

$(EQUIV_DIR)/passed: $(STAMPS)/equivalence.sha256 $(SLOW_LIBS)
	@echo "equivalence: placed netlist against the RTL"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(run-reference)
	$(run-equivalence)
	@touch $@

equivalence: $(EQUIV_DIR)/passed

# Testbench runs
$(eval $(call stamp-rule,bench,design.json $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS) tools/tools.mk,$(TOOL_VERSIONS)))

$(BENCH_DIR)/obj/bench: $(STAMPS)/bench.sha256
	@echo "bench: building $(BENCH_TOP)"
	@mkdir -p $(BENCH_DIR)
	$(build-bench)

# Run every bench run of design.json from folder $(1), naming each after $(2)
define bench-runs
@failed=0; for run in $(BENCH_RUNS); do \
	args=$${run//,/ }; log=$(1)/$${run//[^a-z0-9_=]/_}.log; \
	$(call run-bench-in,$(1),$$args) > $$log 2>&1 || true; \
	if grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
		echo "$(2): $$args passed"; \
	else \
		echo "$(2): $$args FAILED, see $$log"; failed=1; \
	fi; \
	grep -h '^FIGURE' $$log | sed 's/^/$(2): /' || true; \
done; exit $$failed
endef

bench: $(BENCH_DIR)/obj/bench
	$(call bench-runs,$(BENCH_DIR),bench)

# Four-state run: no control output may be unknown after reset
fourstate:
	$(run-fourstate)

# Sign-off checks that CI runs
signoff-ci:
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(THREADS) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff/ci

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Floorplan and scan targets of the placed design and the flow's settings, and the macro places
# of an earlier release where FLOORPLAN_REFERENCE names its DEF
CHECK_DEF ?= $(PLACED_DEF)
FLOORPLAN_REFERENCE ?=

check: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --flow flow \
		$(if $(FLOORPLAN_REFERENCE),--macros-from $(FLOORPLAN_REFERENCE))

# Model test of release 1.0, in a folder of its own
.PHONY: model-test

model-test:
	BUILD_DIR=$(abspath $(BUILD)/model_test) tests/model/run.sh

ci: synth place equivalence signoff-ci early check eco-signoff-ci model-test eco-model-test metal-model-test grade-signoff-ci \
	lanes3-signoff-ci spares-signoff-ci metal-signoff-ci power-signoff-ci

clean:
	rm -rf $(SYNTH_DIR) $(RULES_DIR) $(LAYOUT_DIR) $(EQUIV_DIR) $(BENCH_DIR) $(CHECK_DIR) $(STAMPS) $(BUILD)/lib \
		$(BUILD)/views $(BUILD)/paths $(BUILD)/bench_lanes* $(BUILD)/synth_lanes*

# Project's own checks on the final layout
.PHONY: rules-count rules-count-fault scan-shift vt checks signoff whole-signoff

rules-count: $(FINAL_ODB)
	@mkdir -p $(CHECK_DIR)
	COUNT_DB=$< $(call run-layout,$(CHECK_DIR),count_rules,scripts/rules/count_rules.tcl) | grep '^Count:'

# The counter on a copy of the final layout with a 0.2 um M5 wire on the core_clk root, which must
# count one clock violation more than the final stage found, at the planted wire
rules-count-fault: $(FINAL_ODB) tests/cases/rules_short_trunk_drop.tcl
	@mkdir -p $(CHECK_DIR)
	INPUT_DB=$< OUTPUT_DB=$(CHECK_DIR)/short_trunk_drop.odb \
		$(call run-layout,$(CHECK_DIR),short_trunk_drop,tests/cases/rules_short_trunk_drop.tcl)
	@COUNT_DB=$(CHECK_DIR)/short_trunk_drop.odb $(call run-layout,$(CHECK_DIR),count_short_trunk_drop,scripts/rules/count_rules.tcl) \
		> $(CHECK_DIR)/short_trunk_drop.txt 2>&1 || true
	@before=$$(sed -n 's/^Count: clock \([0-9]*\)$$/\1/p' $(REPORTS_DIR)/rules.rpt); \
	after=$$(sed -n 's/^Count: clock \([0-9]*\)$$/\1/p' $(CHECK_DIR)/short_trunk_drop.txt); \
	[ -n "$$before" ] && [ -n "$$after" ] || { echo "rules: a clock count is missing, see $(CHECK_DIR)/short_trunk_drop.txt"; exit 1; }; \
	grep '^Count: clock trunk core_clk on M5 at 72.996 107.988 73.020 108.212$$' $(CHECK_DIR)/short_trunk_drop.txt \
		|| { echo "rules: the counter did not report the planted wire"; exit 1; }; \
	[ $$after = $$((before + 1)) ] || { echo "rules: clock count $$after on the copy against $$before"; exit 1; }; \
	echo "rules: the counter found the 0.2 um M5 trunk wire, clock count $$before to $$after, as it must"

scan-shift: $(FINAL_ODB)
	$(call run-scan-shift,$<,$(CHECK_DIR)/scan)

vt: $(FINAL_DEF)
	python3 scripts/check_vt.py --def $(FINAL_DEF)

# Run every own check on the layout as built, without rebuilding it, and name those that fail. The
# views go first: they follow the final layout's content, so a new layout is never checked against old views.
OWN_CHECKS := rules-count clocks fourstate scan-shift vt check abstract check-models

checks:
	@failed=""; \
	echo "checks: make views"; \
	$(MAKE) --no-print-directory -o $(FINAL_ODB) -o $(LAYOUT_DIR)/place.odb -j 4 views || failed=" views"; \
	for check in $(OWN_CHECKS); do \
		echo "checks: make $$check"; \
		$(MAKE) --no-print-directory -o $(FINAL_ODB) -o $(LAYOUT_DIR)/place.odb $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS: views $(OWN_CHECKS)"

# Whole sign-off runs take much of the machine's memory, so each holds one of SIGNOFF_SLOTS locks that
# every build folder shares. Runs that write runs/signoff.csv (SIGNOFF_FLAGS=--record) take one at a time.
# With more slots than one, a run starts only SIGNOFF_STAGGER_S after the last one started and with
# SIGNOFF_FREE_GB of memory free, since a run's first minutes take the most (25 GB at 61,000 cells, r24).
SIGNOFF_SLOTS ?= 1
export SIGNOFF_STAGGER_S ?= 600
export SIGNOFF_FREE_GB ?= 26
SIGNOFF_LOCK  ?= build/.signoff.lock
signoff-slots  = $(if $(filter --record,$(SIGNOFF_FLAGS)),1,$(SIGNOFF_SLOTS))
signoff-slot   = scripts/signoff_slot.sh $(signoff-slots) $(SIGNOFF_LOCK)

# Run the whole sign-off of release 1.0 once its layout is built, and keep its exit status
whole-signoff: gds
	$(MAKE) --no-print-directory -j 4 views
	@mkdir -p $(BUILD)/signoff
	@echo "signoff: whole run into $(BUILD)/signoff/$(DESIGN)"
	$(signoff-slot) signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) \
		--out $(BUILD)/signoff/$(DESIGN) && status=0 || status=$$?; echo $$status > $(BUILD)/signoff/$(DESIGN).status

# Sign-off of every release, naming whatever fails; SIGNOFF_FLAGS=--record writes every run's figures
# to runs/signoff.csv. release-defs goes first and alone: it builds every release's layout from its own
# synthesis and holds each final DEF to its sum, and the later releases share release 1.0's layout and
# release 1.1's patched copy. Each release's steps then run in order in signoff-RELEASE: its whole
# sign-off, own checks and port slack check, and its own fault cases and tests. make -j N signoff runs
# the releases side by side.
#
# A later release joins from its own make include, with the steps that its signoff-RELEASE runs and
# the configuration whose status file its whole run writes:
#   SIGNOFF_RELEASES += 1.5
#   SIGNOFF_STEPS_1.5 := metal-whole-signoff metal-checks ...
#   SIGNOFF_CONFIGS  += $(DESIGN)_1_5
SIGNOFF_RELEASES  := 1.0 1.1 1.2 1.3 1.4
SIGNOFF_FIRST     := release-defs
SIGNOFF_STEPS_1.0 := whole-signoff checks check-sdc model-test
SIGNOFF_STEPS_1.1 := eco-whole-signoff eco-checks eco-check-sdc eco-bench-cross eco-model-test eco-except-check
SIGNOFF_STEPS_1.2 := grade-whole-signoff grade-checks grade-check-sdc
SIGNOFF_STEPS_1.3 := lanes3-whole-signoff lanes3-checks lanes3-check-sdc lanes3-check-fault lanes3-fab-reset-fault
SIGNOFF_STEPS_1.4 := spares-whole-signoff spares-checks spares-check-sdc spares-check-spares spares-check-spares-fault \
	spares-check-clock-nets spares-check-clock-nets-fault
SIGNOFF_STEPS      = $(SIGNOFF_FIRST) $(foreach release,$(SIGNOFF_RELEASES),$(SIGNOFF_STEPS_$(release)))
SIGNOFF_CONFIGS    = $(DESIGN) $(DESIGN)_1_1 $(GRADE_NAME) $(L3_NAME) $(SP_NAME)

# Each step's log and exit status, and the run's memory samples; a dry run (make -n) keeps none
SIGNOFF_RESULTS    := $(BUILD)/signoff/steps
SIGNOFF_MEMORY_LOG := $(BUILD)/signoff/memory.log
dry-run            := $(findstring n,$(firstword -$(MAKEFLAGS)))
signoff-record      = $(if $(dry-run),/dev/null,$(SIGNOFF_RESULTS)/$(1))
duration            = $$((($(1)) / 3600)) h $$((($(1)) % 3600 / 60)) min

# Run step $(1) in a make of its own, with each line of its output led by $(2), and keep its log and status
define signoff-step
echo "$(2): make $(1)"; \
$(MAKE) --no-print-directory $(1) 2>&1 | tee $(call signoff-record,$(1).log) | sed -u 's/^/[$(2)] /' \
	&& status=0 || status=$$?; \
echo $$status > $(call signoff-record,$(1).status); \
[ $$status = 0 ] || failed="$$failed $(1)";
endef

.PHONY: signoff-first

# The steps that go first and alone, then one release's steps in order, each naming those that fail
signoff-first:
	+@failed=""; $(foreach step,$(SIGNOFF_FIRST),$(call signoff-step,$(step),signoff)) \
	[ -z "$$failed" ]

signoff-1.%: FORCE
	+@start=$$SECONDS; failed=""; \
	for step in $(SIGNOFF_STEPS_1.$*); do \
		$(call signoff-step,$$step,1.$*) \
	done; \
	echo "signoff-1.$*: $(call duration,SECONDS - start)$${failed:+, failed:$$failed}"; \
	echo $$((SECONDS - start)) > $(call signoff-record,release-1.$*.seconds); \
	[ -z "$$failed" ]

# The memory log starts and stops with the run, and its peak is printed at the end
signoff:
	@rm -rf $(SIGNOFF_RESULTS) $(SIGNOFF_CONFIGS:%=$(BUILD)/signoff/%.status)
	@mkdir -p $(SIGNOFF_RESULTS)
	@date +%s > $(SIGNOFF_RESULTS)/start
	@scripts/memory_log.sh start $(SIGNOFF_MEMORY_LOG) $$PPID > /dev/null 2>&1 & echo $$! > $(SIGNOFF_RESULTS)/memory_log.pid
	-$(MAKE) --no-print-directory signoff-first
	-$(MAKE) --no-print-directory -k $(SIGNOFF_RELEASES:%=signoff-%)
	@kill $$(cat $(SIGNOFF_RESULTS)/memory_log.pid) 2> /dev/null || true; \
	seconds=$$(( $$(date +%s) - $$(cat $(SIGNOFF_RESULTS)/start) )); \
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		[ "$$(cat $(SIGNOFF_RESULTS)/$$step.status 2> /dev/null)" = 0 ] || failed="$$failed $$step"; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do \
		status=$$(cat $(BUILD)/signoff/$$config.status 2> /dev/null || echo "not run"); \
		echo "signoff: $$config sign-off exit status $$status"; \
		[ "$$status" = 0 ] || failed="$$failed $$config"; \
	done; \
	for release in $(SIGNOFF_RELEASES); do \
		if release_seconds=$$(cat $(SIGNOFF_RESULTS)/release-$$release.seconds 2> /dev/null); then \
			echo "signoff: release $$release steps took $(call duration,release_seconds)"; \
		else \
			echo "signoff: release $$release steps not run"; \
		fi; \
	done; \
	echo "signoff: wall time $(call duration,seconds) at make $(or $(filter -j%,$(MAKEFLAGS)),-j1) with $(signoff-slots) whole-run slot(s)"; \
	echo "signoff: $$(scripts/memory_log.sh peak $(SIGNOFF_MEMORY_LOG)), see $(SIGNOFF_MEMORY_LOG)"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF TARGET FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF TARGET PASS: $(SIGNOFF_STEPS)"

# Hand-off views
include views.mk
include lanes.mk
include eco.mk
include grade.mk
include lanes3.mk
include lanes3_bench.mk
include spares.mk
include metal_src.mk
include metal.mk
include power_src.mk
include power.mk

# The final DEFs of releases 1.0 to 1.6, which make must rebuild byte for byte
RELEASE_SUMS := runs/release-defs.sha256

.PHONY: release-defs

release-defs: $(LAYOUT_DIR)/final.def $(ECO_LAYOUT)/final.def
	$(MAKE) --no-print-directory -o $(LAYOUT_DIR)/final.def grade-gds
	$(MAKE) --no-print-directory lanes3-gds
	$(MAKE) --no-print-directory -o $(LAYOUT_DIR)/final.def spares-gds
	$(MAKE) --no-print-directory metal-gds
	$(MAKE) --no-print-directory -o $(LAYOUT_DIR)/final.def power-gds
	@cd $(BUILD) && sha256sum --check --strict $(CURDIR)/$(RELEASE_SUMS) \
		|| { echo "RELEASE DEFS DIFFER from $(RELEASE_SUMS)"; exit 1; }
