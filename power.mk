# Release 1.6: release 1.5's function with memory and register clock gates, laid out anew in release 1.0's outline

PW_NAME   := $(DESIGN)_1_6
PW_LAYOUT := $(PW_DIR)/layout
PW_DEF    := $(PW_LAYOUT)/final.def
PW_REPORTS := $(PW_LAYOUT)/reports

# Run a target of the release's rules on release 1.6: its sources, settings, build folder and views
power-make = $(MAKE) --no-print-directory BUILD=$(PW_DIR) \
	RTL_FILES='$(PW_RTL_FILES)' BENCH_FILES='$(PW_BENCH_FILES)' BENCH_RUNS='$(PW_RUNS)' BENCH_PERIOD_NS=$(PW_PERIOD) \
	DESIGN_FILE=$(PW_DESIGN) VIEWS_COMMITTED=$(PW_HOME)/views FLOW_SETTINGS=$(PW_HOME)/settings.mk \
	FLOORPLAN_REFERENCE=$(LAYOUT_DIR)/final.def PARASITICS_DIR=$(BUILD)/signoff/$(PW_NAME)/parasitics

PW_TARGETS := synth place floorplan cts route eco gds picture clocks equivalence fourstate check \
	views views-commit views-sums check-sdc worst-paths rules-count rules-count-fault scan-shift vt

.PHONY: $(PW_TARGETS:%=power-%) power-whole-signoff power-signoff-ci

# Release 1.0's final DEF gives the pins and the macro places that release 1.6 keeps
$(PW_TARGETS:%=power-%): power-%: $(PW_DESIGN) $(LAYOUT_DIR)/final.def
	$(power-make) $*

# Whole sign-off of release 1.6
power-whole-signoff: $(PW_DESIGN) $(LAYOUT_DIR)/final.def
	$(power-make) gds
	$(power-make) -j 4 views
	@mkdir -p $(BUILD)/signoff
	@echo "signoff: whole run into $(BUILD)/signoff/$(PW_NAME)"
	$(signoff-slot) signoff run signoff/$(PW_NAME).toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) \
		--out $(BUILD)/signoff/$(PW_NAME) && status=0 || status=$$?; echo $$status > $(BUILD)/signoff/$(PW_NAME).status

# Release 1.6's design and bench checks, for CI
power-signoff-ci: $(PW_DESIGN)
	signoff run signoff/$(PW_NAME).toml -D build=$(BUILD) -j $(THREADS) --only design,bench --out $(BUILD)/signoff/power-ci

# Own checks of the routed layout, with the spare and clock net checks of release 1.4 and the
# gating slack of every clock gate on the whole run's parasitics
PW_TILES     := $(PW_REPORTS)/spare_tiles.txt
PW_CHECK     := $(PW_DIR)/check
PW_SIGNOFF   := $(BUILD)/signoff/$(PW_NAME)

.PHONY: power-check-spares power-check-clock-nets power-check-spares-fault power-spare-table power-gating-slack \
	power-table power-picture-gates

$(PW_TILES): $(PW_DEF) ;

power-check-spares: $(PW_DEF) $(PW_TILES)
	python3 scripts/check_spares.py --def $< --lef $(SP_LEFS) --tiles $(PW_TILES)

power-check-clock-nets: $(PW_DEF)
	python3 scripts/check_clock_nets.py --def $< --lef $(SP_LEFS)

power-check-spares-fault: $(PW_DEF) $(PW_TILES) tests/cases/spare_open_input.py
	@mkdir -p $(PW_CHECK)
	python3 tests/cases/spare_open_input.py $< $(PW_CHECK)/spare_open_input.def
	@if python3 scripts/check_spares.py --def $(PW_CHECK)/spare_open_input.def --lef $(SP_LEFS) --tiles $(PW_TILES) \
		> $(PW_CHECK)/spare_open_input.log 2>&1; then \
		echo "power: the spare check passed an open spare input, see $(PW_CHECK)/spare_open_input.log"; exit 1; fi
	@grep '^FAIL  ties' $(PW_CHECK)/spare_open_input.log
	@echo "power: the spare check refused the open spare input, as it must"

$(PW_REPORTS)/spare_table.txt: $(PW_DEF) scripts/spare_table.py scripts/check_floorplan.py scripts/scan_chains.py
	python3 scripts/spare_table.py --def $< --lef $(SP_LEFS) --out $@ --marked $(PW_REPORTS)/spare_cells.txt

power-spare-table: $(PW_REPORTS)/spare_table.txt

# Setup and hold slack of every clock gate's enable at SS, on the whole run's parasitics
power-gating-slack: $(PW_DEF)
	@mkdir -p $(PW_CHECK)
	GATING_DEF=$(PW_DEF) GATING_SPEF=$(PW_SIGNOFF)/parasitics/SS.spef GATING_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	GATING_SDC=$(FUNC_SDC) GATING_REPORT=$(PW_REPORTS)/gating_slack.txt RULES_DIR=$(PW_DIR)/rules \
		openroad -no_init -no_splash -exit -threads $(THREADS) scripts/gating_slack.tcl > $(PW_CHECK)/gating_slack.log 2>&1 \
		&& status=0 || status=$$?; grep '^Gating slack' $(PW_CHECK)/gating_slack.log; exit $$status

# Access rates and power by group and by memory, against release 1.5's whole run
# In make signoff the two whole runs go side by side, so wait up to four hours for release 1.5's to end.
power-table: $(PW_SIGNOFF)/report.json
	@for wait in $$(seq 720); do [ -f $(BUILD)/signoff/$(MT_NAME).status ] && break; sleep 20; done; \
	[ -f $(BUILD)/signoff/$(MT_NAME).status ] || { echo "power: release 1.5's whole run has not ended"; exit 1; }
	python3 scripts/power_table.py --before $(BUILD)/signoff/$(MT_NAME) --after $(PW_SIGNOFF) --names 1.5 1.6 \
		--out $(PW_REPORTS)/power_table.rst

# Picture of the routed layout with the memory clock gates marked
power-picture-gates: $(PW_DEF)
	awk '$$1 == "-" && $$3 ~ /^ICGx8DC_/ {gsub(/\\/, "", $$2); print "added", $$2}' $(PW_DEF) > $(PW_REPORTS)/memory_gates.txt
	@[ $$(wc -l < $(PW_REPORTS)/memory_gates.txt) = 30 ] || { echo "power: $(PW_DEF) has no 30 memory gates"; exit 1; }
	python3 scripts/picture.py --def $(PW_DEF) --lef $(SP_LEFS) --threads 2 --marked $(PW_REPORTS)/memory_gates.txt \
		--mark-label "memory clock gates" --eco $(PW_LAYOUT)/memory_gates.png > $(PW_LAYOUT)/gates_picture.log 2>&1 \
		|| { tail -20 $(PW_LAYOUT)/gates_picture.log; exit 1; }

# Own checks, then the spare and clock net checks, which read this build folder's paths, naming any that fail
power-checks: $(PW_DESIGN) $(LAYOUT_DIR)/final.def
	@failed=""; \
	$(power-make) checks || failed=" checks"; \
	for check in power-check-spares power-check-clock-nets; do \
		echo "power: make $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "POWER CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "POWER CHECKS PASS: checks power-check-spares power-check-clock-nets"

# Release 1.6's steps in make signoff: its whole run, own checks and port slack, the rule counter's
# fault, the benches across releases, the gate fault and the window-table runs, the equivalence with
# release 1.5's RTL, the spare checks and table, the gating slack and the power table on the whole run
SIGNOFF_RELEASES  += 1.6
SIGNOFF_STEPS_1.6 := power-whole-signoff power-checks power-clocks-fault power-rules-count-fault power-check-sdc \
	power-bench-cross power-gate-fault power-table-fault power-table-lanes3 power-table-earlier \
	power-equivalence-1-5 power-equivalence-1-5-whole power-check-spares-fault power-spare-table \
	power-gating-slack power-table
SIGNOFF_CONFIGS   += $(PW_NAME)

# The clock check on a copy whose first memory gate has the lane gates' small cell must fail on that pin's
# slew. The copy's pins no longer meet the routed wires, so it takes the whole run's parasitics.
.PHONY: power-clocks-fault

power-clocks-fault: $(PW_LAYOUT)/final.odb tests/cases/clock_weak_memory_gate.tcl
	@mkdir -p $(PW_CHECK)
	INPUT_DB=$< OUTPUT_DB=$(PW_CHECK)/weak_memory_gate.odb \
		$(call run-layout,$(PW_CHECK),weak_memory_gate,tests/cases/clock_weak_memory_gate.tcl)
	@if CHECK_DB=$(PW_CHECK)/weak_memory_gate.odb CHECK_SPEF=$(PW_SIGNOFF)/parasitics/SS.spef RULES_DIR=$(PW_DIR)/rules \
		$(call run-layout,$(PW_CHECK),check_clock_weak,scripts/check_clock.tcl) > $(PW_CHECK)/weak_memory_gate.log 2>&1; then \
		echo "power: the clock check passed a memory gate of the small cell, see $(PW_CHECK)/weak_memory_gate.log"; exit 1; fi
	@grep 'memory pin slew worst .* MISSED' $(PW_CHECK)/weak_memory_gate.log
	@echo "power: the clock check refused the slow edge at the macro clock pin, as it must"
