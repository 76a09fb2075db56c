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
	$(signoff-slot) signoff run signoff/$(SP_NAME).toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) \
		--out $(BUILD)/signoff/$(SP_NAME) && status=0 || status=$$?; echo $$status > $(BUILD)/signoff/$(SP_NAME).status

# Release 1.4's design and bench checks, for CI
spares-signoff-ci: $(SP_DESIGN)
	signoff run signoff/$(SP_NAME).toml -D build=$(BUILD) -j $(THREADS) --only design,bench --out $(BUILD)/signoff/spares-ci

# Spare table, spare check and clock net check of the routed layout; each check has a fault case
# that passes only when the check refuses a copy with one fault in it
SP_DEF     := $(SP_BUILD)/layout/final.def
SP_REPORTS := $(SP_BUILD)/layout/reports
SP_TILES   := $(SP_REPORTS)/spare_tiles.txt
SP_CHECK   := $(SP_BUILD)/check
SP_LEFS     = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

.PHONY: spares-spare-table spares-check-spares spares-check-clock-nets spares-check-spares-fault \
	spares-check-clock-nets-fault spares-picture-marked

$(SP_REPORTS)/spare_table.txt: $(SP_DEF) scripts/spare_table.py scripts/check_floorplan.py scripts/scan_chains.py
	python3 scripts/spare_table.py --def $< --lef $(SP_LEFS) --out $@ --marked $(SP_REPORTS)/spare_cells.txt

spares-spare-table: $(SP_REPORTS)/spare_table.txt

spares-check-spares: $(SP_DEF) $(SP_TILES)
	python3 scripts/check_spares.py --def $< --lef $(SP_LEFS) --tiles $(SP_TILES)

spares-check-clock-nets: $(SP_DEF)
	python3 scripts/check_clock_nets.py --def $< --lef $(SP_LEFS)

spares-check-spares-fault: $(SP_DEF) $(SP_TILES) tests/cases/spare_open_input.py
	@mkdir -p $(SP_CHECK)
	python3 tests/cases/spare_open_input.py $< $(SP_CHECK)/spare_open_input.def
	@if python3 scripts/check_spares.py --def $(SP_CHECK)/spare_open_input.def --lef $(SP_LEFS) --tiles $(SP_TILES) \
		> $(SP_CHECK)/spare_open_input.log 2>&1; then \
		echo "spares: the spare check passed an open spare input, see $(SP_CHECK)/spare_open_input.log"; exit 1; fi
	@grep '^FAIL  ties' $(SP_CHECK)/spare_open_input.log
	@echo "spares: the spare check refused the open spare input, as it must"

spares-check-clock-nets-fault: $(SP_DEF) tests/cases/clock_net_mixed.py
	@mkdir -p $(SP_CHECK)
	python3 tests/cases/clock_net_mixed.py $< $(SP_CHECK)/clock_net_mixed.def --lef $(SP_LEFS)
	@if python3 scripts/check_clock_nets.py --def $(SP_CHECK)/clock_net_mixed.def --lef $(SP_LEFS) \
		> $(SP_CHECK)/clock_net_mixed.log 2>&1; then \
		echo "spares: the clock net check passed a register on a clock gate's net, see $(SP_CHECK)/clock_net_mixed.log"; exit 1; fi
	@grep '^CLOCK NETS FAIL' $(SP_CHECK)/clock_net_mixed.log
	@echo "spares: the clock net check refused the register on a clock gate's net, as it must"

# Picture of the routed layout with the spare cells marked
spares-picture-marked: $(SP_REPORTS)/spare_table.txt
	python3 scripts/picture.py --def $(SP_DEF) --lef $(SP_LEFS) --threads 2 --marked $(SP_REPORTS)/spare_cells.txt \
		--mark-label "spare cells" --eco $(SP_BUILD)/layout/spares.png > $(SP_BUILD)/layout/spares_picture.log 2>&1 \
		|| { tail -20 $(SP_BUILD)/layout/spares_picture.log; exit 1; }

# Congestion map of the placed layout, from a global route with the routing stage's layers and reserve
SP_CONGESTION := $(SP_BUILD)/layout/congestion

.PHONY: spares-congestion

$(SP_CONGESTION).png: $(SP_BUILD)/layout/place.def scripts/congestion_map.tcl $(SP_BUILD)/rules/rules.tcl
	@echo "congestion: global route of $<"
	CONGESTION_DEF=$< CONGESTION_IMAGE=$@ CONGESTION_SUMMARY=$(SP_CONGESTION).txt \
	CONGESTION_TITLE='$(DESIGN) release 1.4, placed' RULES_DIR=$(SP_BUILD)/rules NUM_CORES=4 \
		openroad -no_init -no_splash -exit scripts/congestion_map.tcl > $(SP_CONGESTION).log 2>&1 \
		|| { tail -20 $(SP_CONGESTION).log; exit 1; }

spares-congestion: $(SP_CONGESTION).png
	@cat $(SP_CONGESTION).txt
