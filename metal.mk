# Release 1.5: the metal-only change on release 1.4's routed database

MT_NAME     := $(DESIGN)_1_5
MT_HOME     := metal
MT_SETTINGS := $(MT_HOME)/settings.mk
MT_BUILD    := $(BUILD)/metal
MT_LAYOUT   := $(MT_BUILD)/layout
MT_REPORTS  := $(MT_LAYOUT)/reports
MT_BASE     := $(SP_BUILD)/layout

include $(MT_SETTINGS)

run-metal = INPUT_DB=$(1) OUTPUT_DB=$(2) REPORTS_DIR=$(MT_REPORTS) SPARE_TABLE=$(SP_REPORTS)/spare_table.txt \
	METAL_REGISTERS=$(METAL_REGISTERS) METAL_REACH_UM=$(METAL_REACH_UM) METAL_BOTTOM_LAYER=$(METAL_BOTTOM_LAYER) \
	METAL_TOP_LAYER=$(METAL_TOP_LAYER) METAL_NETS=$(MT_REPORTS)/metal_nets.txt RULES_DIR=$(SP_BUILD)/rules

.PHONY: metal-base metal-layout metal-gds

# Release 1.4's layout, where it is not yet built
$(MT_BASE)/final.def:
	$(MAKE) --no-print-directory spares-gds

$(MT_BASE)/final.odb: $(MT_BASE)/final.def ;

# Release 1.4's final DEF, held to the sum it was released with
$(MT_BUILD)/base.sha256: $(MT_BASE)/final.def $(RELEASE_SUMS)
	@mkdir -p $(@D)
	@grep ' spares/layout/final.def$$' $(RELEASE_SUMS) > $@.new || { echo "metal: $(RELEASE_SUMS) has no sum of release 1.4"; exit 1; }
	@cd $(BUILD) && sha256sum --check --strict $(abspath $@.new) \
		|| { echo "metal: release 1.4's final DEF differs from its released sum"; rm -f $(abspath $@.new); exit 1; }
	@mv $@.new $@

metal-base: $(MT_BUILD)/base.sha256

# Connect the spares on release 1.4's database and take off the changed nets' wiring
$(eval $(call stamp-rule,metal_edit,flow/metal_edit.tcl $(MT_SETTINGS) $(MT_BUILD)/base.sha256 $(SP_REPORTS)/spare_table.txt $(FUNC_SDC) tools/tools.mk,$(TOOL_VERSIONS) $(METAL_THREADS)))

$(MT_LAYOUT)/edit.odb: $(STAMPS)/metal_edit.sha256 $(SLOW_LIBS)
	@echo "metal: connecting the spares on release 1.4's database"
	@mkdir -p $(MT_REPORTS)
	$(call run-metal,$(MT_BASE)/final.odb,$@) OUTPUT_DEF=$(MT_LAYOUT)/edit.def SDC_FILE=$(FUNC_SDC) \
		$(call run-layout,$(MT_LAYOUT),metal_edit,flow/metal_edit.tcl,$(METAL_THREADS))

# Route the changed nets in a scratch session that holds every other net
$(eval $(call stamp-rule,metal_route,flow/metal_route.tcl $(MT_SETTINGS) $(STAMPS)/metal_edit.sha256 tools/tools.mk,$(TOOL_VERSIONS) $(METAL_THREADS)))

$(MT_LAYOUT)/scratch.def: $(STAMPS)/metal_route.sha256 $(MT_LAYOUT)/edit.odb
	@echo "metal: routing the changed nets"
	$(call run-metal,,) INPUT_DEF=$(MT_LAYOUT)/edit.def OUTPUT_DEF=$@ \
		$(call run-layout,$(MT_LAYOUT),metal_route,flow/metal_route.tcl,$(METAL_THREADS))

# Splice their wiring into the patched DEF, then make the final database from it
$(eval $(call stamp-rule,metal_splice,scripts/splice_def.py $(MT_SETTINGS) $(STAMPS)/metal_route.sha256,))

$(MT_LAYOUT)/spliced.def: $(STAMPS)/metal_splice.sha256 $(MT_LAYOUT)/scratch.def
	python3 scripts/splice_def.py --base $(MT_LAYOUT)/edit.def --routed $(MT_LAYOUT)/scratch.def --nets $(MT_REPORTS)/metal_nets.txt \
		--tech-lef $(TECH_LEF) --layers $(METAL_LAYERS) --out $@ --report $(MT_REPORTS)/metal_wiring.txt

$(eval $(call stamp-rule,metal_final,flow/metal_final.tcl flow/rule_count.tcl scripts/rules/count_rules.tcl $(MT_LAYOUT)/spliced.def tools/tools.mk,$(TOOL_VERSIONS) $(METAL_THREADS)))

$(MT_LAYOUT)/final.odb: $(STAMPS)/metal_final.sha256 $(SP_BUILD)/rules/rules.tcl
	@echo "metal: final database"
	$(call run-metal,,$@) INPUT_DEF=$(MT_LAYOUT)/spliced.def \
		$(call run-layout,$(MT_LAYOUT),metal_final,flow/metal_final.tcl,$(METAL_THREADS))

$(MT_LAYOUT)/final.def: $(MT_LAYOUT)/final.odb ;

$(MT_LAYOUT)/final.gds: $(MT_LAYOUT)/final.def scripts/stream_gds.py
	@echo "metal: streaming the GDS"
	python3 scripts/stream_gds.py --def $< --out $@ > $(MT_LAYOUT)/gds.log 2>&1 || { tail -20 $(MT_LAYOUT)/gds.log; exit 1; }

metal-layout: $(MT_LAYOUT)/final.odb
metal-gds: $(MT_LAYOUT)/final.gds

# Views, own checks, worst paths and port slack check of release 1.5's layout, by the rules of release 1.4
MT_VIEWS  := $(MT_BUILD)/views
MT_USED    = $(shell awk '!/^#/ && $$2 ~ /^spare_/ {print $$2}' $(MT_REPORTS)/metal_changes.txt 2>/dev/null | sort -u)
metal-make = $(MAKE) --no-print-directory FINAL_DIR=$(MT_LAYOUT) VIEWS_DIR=$(MT_VIEWS) CHECK_DIR=$(MT_BUILD)/check \
	CHECK_DEF=$(MT_LAYOUT)/final.def DESIGN_FILE=$(MS_DESIGN) FOURSTATE_DIR=$(MT_BUILD)/fourstate \
	VIEWS_COMMITTED=$(MT_HOME)/views FLOORPLAN_REFERENCE=$(LAYOUT_DIR)/final.def PATHS_DIR=$(MT_BUILD)/paths \
	PARASITICS_DIR=$(BUILD)/signoff/$(MT_NAME)/parasitics

MT_TARGETS := views views-commit views-sums check-sdc worst-paths rules-count scan-shift vt clocks check

.PHONY: $(MT_TARGETS:%=metal-%) metal-checks metal-paths-through metal-whole-signoff

$(MT_TARGETS:%=metal-%): metal-%: $(MT_LAYOUT)/final.gds $(MS_DESIGN)
	$(metal-make) $*

# Own checks, with the spare check that reads the change report
metal-checks: $(MT_LAYOUT)/final.gds $(MS_DESIGN)
	$(metal-make) checks OWN_CHECKS='$(OWN_CHECKS) metal-check-spares'

# Worst paths through the spares that the change uses
metal-paths-through: $(MT_LAYOUT)/final.gds
	$(metal-make) worst-paths PATHS_DIR=$(MT_BUILD)/paths_through PATHS_THROUGH='$(MT_USED)'

# Whole sign-off of release 1.5
metal-whole-signoff: $(MT_LAYOUT)/final.gds $(MS_DESIGN) $(MS_NETLIST)
	$(metal-make) -j 4 views
	@mkdir -p $(BUILD)/signoff
	@echo "signoff: whole run into $(BUILD)/signoff/$(MT_NAME)"
	$(signoff-slot) signoff run signoff/$(MT_NAME).toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) \
		--out $(BUILD)/signoff/$(MT_NAME) && status=0 || status=$$?; echo $$status > $(BUILD)/signoff/$(MT_NAME).status

# The stage's checks must refuse a wrong enable and wiring above M5: the enable's inverse taken in
# place of the enable, and a changed net with an M6 wire in the routed DEF
MT_FAULTS := $(MT_BUILD)/faults

.PHONY: metal-enable-fault metal-splice-fault

metal-enable-fault: $(MT_BUILD)/base.sha256 $(SP_REPORTS)/spare_table.txt $(SLOW_LIBS)
	@mkdir -p $(MT_FAULTS)/reports
	@inverse=$$(awk '$$1 == "inverse" {print $$2; exit}' $(MT_REPORTS)/metal_enable.txt); \
	test -n "$$inverse" || { echo "metal: no inverse of the enable in $(MT_REPORTS)/metal_enable.txt"; exit 1; }; \
	if $(call run-metal,$(MT_BASE)/final.odb,$(MT_FAULTS)/edit.odb) REPORTS_DIR=$(MT_FAULTS)/reports \
		OUTPUT_DEF=$(MT_FAULTS)/edit.def SDC_FILE=$(FUNC_SDC) METAL_ENABLE=$$inverse \
		$(call run-layout,$(MT_FAULTS),enable_fault,flow/metal_edit.tcl,$(METAL_THREADS)) > $(MT_FAULTS)/enable_fault.out 2>&1; then \
		echo "metal: the stage took $$inverse as the load enable"; exit 1; fi; \
	grep "does not act as the load enable" $(MT_FAULTS)/enable_fault.out \
		|| { tail -5 $(MT_FAULTS)/enable_fault.out; echo "metal: the stage failed, but not on the enable"; exit 1; }
	@echo "metal: the stage refused the enable's inverse, as it must"

metal-splice-fault: $(MT_LAYOUT)/spliced.def tests/cases/metal_wire_on_m6.py
	@mkdir -p $(MT_FAULTS)
	python3 tests/cases/metal_wire_on_m6.py $(MT_LAYOUT)/scratch.def $(MT_FAULTS)/scratch_m6.def \
		$$(awk '!/^#/ {print $$1; exit}' $(MT_REPORTS)/metal_nets.txt)
	@if python3 scripts/splice_def.py --base $(MT_LAYOUT)/edit.def --routed $(MT_FAULTS)/scratch_m6.def \
		--nets $(MT_REPORTS)/metal_nets.txt --tech-lef $(TECH_LEF) --layers $(METAL_LAYERS) --out $(MT_FAULTS)/spliced.def \
		--report $(MT_FAULTS)/wiring.txt > $(MT_FAULTS)/splice_fault.log 2>&1; then \
		echo "metal: the splice took a wire on M6"; exit 1; fi
	@grep "has wiring on M6" $(MT_FAULTS)/splice_fault.log
	@echo "metal: the splice refused the wire on M6, as it must"

# Spare check of the changed layout: the spares of the stage's change report connected as it says, and
# every other spare free as in release 1.4. Its fault case leaves one used spare out of a copy of the report.
MT_CHANGES := $(MT_REPORTS)/metal_changes.txt

.PHONY: metal-check-spares metal-check-spares-fault

$(MT_CHANGES): $(MT_LAYOUT)/edit.odb ;

metal-check-spares: $(MT_LAYOUT)/final.def $(SP_TILES) $(MT_CHANGES)
	python3 scripts/check_spares.py --def $< --lef $(SP_LEFS) --tiles $(SP_TILES) --changes $(MT_CHANGES)

metal-check-spares-fault: $(MT_LAYOUT)/final.def $(SP_TILES) $(MT_CHANGES) tests/cases/spare_report_missing.py
	@mkdir -p $(MT_FAULTS)
	python3 tests/cases/spare_report_missing.py $(MT_CHANGES) $(MT_FAULTS)/spare_report_missing.txt
	@if python3 scripts/check_spares.py --def $< --lef $(SP_LEFS) --tiles $(SP_TILES) \
		--changes $(MT_FAULTS)/spare_report_missing.txt > $(MT_FAULTS)/spare_report_missing.log 2>&1; then \
		echo "metal: the spare check passed a used spare missing from the report, see $(MT_FAULTS)/spare_report_missing.log"; exit 1; fi
	@grep '^FAIL  used spares .* but not in the report' $(MT_FAULTS)/spare_report_missing.log
	@echo "metal: the spare check refused the used spare missing from the report, as it must"

include metal_records.mk

# Release 1.5's steps in make signoff: its whole run, own checks and port slack, the cross benches,
# the stage's fault cases, the spare table, then the model test, the spare check and the mask list,
# each with its fault case, and the worst paths through the used spares on the whole run's parasitics
SIGNOFF_RELEASES  += 1.5
SIGNOFF_STEPS_1.5 := metal-whole-signoff metal-checks metal-check-sdc metal-bench-cross metal-enable-fault \
	metal-splice-fault metal-spare-table metal-model-test metal-model-test-fault metal-check-spares \
	metal-check-spares-fault metal-mask-list metal-mask-list-fault metal-paths-through
SIGNOFF_CONFIGS   += $(MT_NAME)
