# Release 1.6: sources of the power recovery

PW_HOME        := power
PW_DIR         := $(BUILD)/power
PW_SRC         := $(PW_DIR)/src
PW_DESIGN      := $(PW_SRC)/design.json
PW_PATCHES     := $(sort $(wildcard eco/power/*.patch))
PW_TABLE_RTL   := eco/table/rtl.patch
PW_TABLE_BENCH := eco/table/bench.patch
PW_RTL_FILES   := $(addprefix $(PW_SRC)/,$(RTL_FILES))
PW_BENCH_FILES := $(addprefix $(PW_SRC)/,$(BENCH_FILES))

read-power-design = $(shell python3 -c 'import json; design = json.load(open("$(PW_HOME)/design.json")); print($(1))')
PW_PERIOD      := $(call read-power-design,design["clocks"][0]["period_ns"])
PW_RUNS        := $(call read-power-design," ".join(r.replace(" ", ",") for r in design["bench"]["plusargs"]))

.PHONY: power-src

# Release 1.5's patched copy with the power patches and the window-table repair, and a design file
# that points at it
$(eval $(call stamp-rule,power_src,$(STAMPS)/metal_src.sha256 $(PW_PATCHES) $(PW_TABLE_RTL) $(PW_TABLE_BENCH) \
	$(PW_HOME)/design.json eco/relocate_design.py,))

$(PW_DESIGN): $(STAMPS)/power_src.sha256 $(MS_DESIGN)
	@echo "power: patching release 1.5's patched copy with $(PW_PATCHES) $(PW_TABLE_RTL) $(PW_TABLE_BENCH)"
	@rm -rf $(PW_SRC) && mkdir -p $(PW_SRC)
	@cd $(MS_SRC) && cp --parents $(MS_COPIED) $(abspath $(PW_SRC))/
	@for patch in $(PW_PATCHES) $(PW_TABLE_RTL) $(PW_TABLE_BENCH); do patch -s -p1 -d $(PW_SRC) < $$patch || exit 1; done
	cp $(PW_HOME)/design.json $@
	python3 eco/relocate_design.py $@ --folder $(PW_SRC)

$(PW_RTL_FILES) $(PW_BENCH_FILES): $(PW_DESIGN) ;

power-src: $(PW_DESIGN)

# Release 1.6's testbench and the benches across releases, each built without C++ optimization as
# release 1.5's are. Release 1.5's bench must pass on release 1.6's sources, release 1.6's
# geometry reset run on release 1.5's sources too, and that run must fail on a copy of release
# 1.6 whose geometry gate stays shut through the core reset.
PW_BENCH_DIR  := $(PW_DIR)/benches
PW_FAULT      := tests/cases/geometry_gate_no_reset.patch
PW_FAULT_SRC  := $(PW_DIR)/fault/src
PW_RESET_RUN  := +test=geometry_reset,+seed=1
PW_TABLE_RUN  := +test=table_reset,+seed=1
PW_BENCHES    := release_1_6 release_1_5_on_1_6 release_1_6_on_1_5 gate_fault table_unrepaired

PW_BENCH_RTL_release_1_6          = $(PW_RTL_FILES)
PW_BENCH_TB_release_1_6           = $(PW_BENCH_FILES)
PW_BENCH_RUNS_release_1_6         = $(PW_RUNS)
PW_BENCH_RTL_release_1_5_on_1_6   = $(PW_RTL_FILES)
PW_BENCH_TB_release_1_5_on_1_6    = $(MS_BENCH_FILES)
PW_BENCH_RUNS_release_1_5_on_1_6  = $(MS_RUNS)
PW_BENCH_RTL_release_1_6_on_1_5   = $(MS_RTL_FILES)
PW_BENCH_TB_release_1_6_on_1_5    = $(PW_BENCH_FILES)
PW_BENCH_RUNS_release_1_6_on_1_5  = $(PW_RESET_RUN)
PW_BENCH_RTL_gate_fault           = $(addprefix $(PW_FAULT_SRC)/,$(RTL_FILES))
PW_BENCH_TB_gate_fault            = $(PW_BENCH_FILES)
PW_BENCH_RUNS_gate_fault          = $(PW_RESET_RUN)
PW_BENCH_RTL_table_unrepaired     = $(addprefix $(PW_UNREPAIRED_SRC)/,$(RTL_FILES))
PW_BENCH_TB_table_unrepaired      = $(PW_BENCH_FILES)
PW_BENCH_RUNS_table_unrepaired    = $(PW_TABLE_RUN)

.PHONY: power-bench power-bench-cross power-gate-fault

# Release 1.6's sources with the fault patch
$(PW_FAULT_SRC)/design.json: $(PW_DESIGN) $(PW_FAULT)
	@rm -rf $(PW_FAULT_SRC) && mkdir -p $(PW_FAULT_SRC)
	@cd $(PW_SRC) && cp --parents $(RTL_FILES) $(abspath $(PW_FAULT_SRC))/
	patch -s -p1 -d $(PW_FAULT_SRC) < $(PW_FAULT)
	@cp $(PW_DESIGN) $@

$(addprefix $(PW_FAULT_SRC)/,$(RTL_FILES)): $(PW_FAULT_SRC)/design.json ;

# Release 1.6's sources before the window-table repair, and release 1.5's sources with it, which
# the equivalence below takes as its reference
PW_UNREPAIRED_SRC := $(PW_DIR)/unrepaired/src
PW_REFERENCE_SRC  := $(PW_DIR)/reference/src

$(PW_UNREPAIRED_SRC)/design.json: $(PW_DESIGN)
	@rm -rf $(PW_UNREPAIRED_SRC) && mkdir -p $(PW_UNREPAIRED_SRC)
	@cd $(PW_SRC) && cp --parents $(RTL_FILES) $(abspath $(PW_UNREPAIRED_SRC))/
	patch -s -R -p1 -d $(PW_UNREPAIRED_SRC) < $(PW_TABLE_RTL)
	@cp $(PW_DESIGN) $@

$(PW_REFERENCE_SRC)/design.json: $(MS_DESIGN) $(PW_TABLE_RTL)
	@rm -rf $(PW_REFERENCE_SRC) && mkdir -p $(PW_REFERENCE_SRC)
	@cd $(MS_SRC) && cp --parents $(RTL_FILES) $(abspath $(PW_REFERENCE_SRC))/
	patch -s -p1 -d $(PW_REFERENCE_SRC) < $(PW_TABLE_RTL)
	@cp $(MS_DESIGN) $@

$(addprefix $(PW_UNREPAIRED_SRC)/,$(RTL_FILES)): $(PW_UNREPAIRED_SRC)/design.json ;
$(addprefix $(PW_REFERENCE_SRC)/,$(RTL_FILES)): $(PW_REFERENCE_SRC)/design.json ;

# Build one bench again whenever the content of a file that it compiles changes
define power-bench-build
$(eval $(call stamp-rule,power_bench_$(1),$(BENCH_MODELS) $(PW_BENCH_RTL_$(1)) $(PW_BENCH_TB_$(1)) tools/tools.mk,$(TOOL_VERSIONS)))
$(PW_BENCH_DIR)/$(1)/obj/bench: private RTL_FILES := $(PW_BENCH_RTL_$(1))
$(PW_BENCH_DIR)/$(1)/obj/bench: private BENCH_FILES := $(PW_BENCH_TB_$(1))
$(PW_BENCH_DIR)/$(1)/obj/bench: $(STAMPS)/power_bench_$(1).sha256
	@echo "power: building bench $(1)"
	@mkdir -p $(PW_BENCH_DIR)/$(1)
	@start=$$$$SECONDS; $$(call build-bench-quick-in,$(PW_BENCH_DIR)/$(1)); \
		echo "power: built bench $(1) in $$$$((SECONDS - start)) s"
endef
$(foreach bench,$(PW_BENCHES),$(eval $(call power-bench-build,$(bench))))

# Print the time of each run too, since the sign-off asks for all runs together within 40 s
power-bench: private BENCH_RUNS := $(PW_RUNS)
power-bench: private BENCH_PERIOD_NS := $(PW_PERIOD)
power-bench: $(PW_BENCH_DIR)/release_1_6/obj/bench
	$(call bench-runs,$(PW_BENCH_DIR)/release_1_6,power-bench)
	@grep -H 'walltime' $(PW_BENCH_DIR)/release_1_6/*.log | sed -E 's|.*/_(.*)\.log:.* walltime ([0-9.]+) s.*|power-bench: \1 ran for \2 s|; s|__| |'

power-bench-cross: private BENCH_PERIOD_NS := $(PW_PERIOD)
power-bench-cross: $(PW_BENCH_DIR)/release_1_5_on_1_6/obj/bench $(PW_BENCH_DIR)/release_1_6_on_1_5/obj/bench
	@failed=0; \
	$(foreach bench,release_1_5_on_1_6 release_1_6_on_1_5,\
		$(MAKE) --no-print-directory power-bench-runs PW_RUN_BENCH=$(bench) || failed=1;) \
	if [ $$failed = 1 ]; then echo "POWER BENCH CROSS FAIL: a bench failed on the other release's sources"; exit 1; fi; \
	echo "POWER BENCH CROSS PASS: release 1.5's bench on release 1.6, and the geometry reset run on release 1.5"

# One bench's runs, for the targets above
.PHONY: power-bench-runs
power-bench-runs: private BENCH_RUNS = $(PW_BENCH_RUNS_$(PW_RUN_BENCH))
power-bench-runs: private BENCH_PERIOD_NS := $(PW_PERIOD)
power-bench-runs:
	$(call bench-runs,$(PW_BENCH_DIR)/$(PW_RUN_BENCH),power-bench-$(PW_RUN_BENCH))

# The geometry reset run on the faulty copy must fail with an error of the bench
power-gate-fault: private BENCH_PERIOD_NS := $(PW_PERIOD)
power-gate-fault: $(PW_BENCH_DIR)/gate_fault/obj/bench
	@log=$(PW_BENCH_DIR)/gate_fault/geometry_reset.log; \
	$(call run-bench-in,$(PW_BENCH_DIR)/gate_fault,$(subst $(comma), ,$(PW_RESET_RUN))) > $$log 2>&1 || true; \
	if grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS'; then \
		echo "power: the geometry reset run passed with the geometry gate shut through the reset, see $$log"; exit 1; fi; \
	grep -m 3 '^ERROR at' $$log | sed 's/^/    /' || { echo "power: the run ended without an error of the bench, see $$log"; exit 1; }; \
	echo "power: the geometry reset run failed on the gate that stays shut through the reset, as it must"

# The window-table reset run must fail on release 1.6's sources before the repair, on the check of
# frames 4 and 5, which read the entry that the port took before the core reset
.PHONY: power-table-fault power-table-lanes3

power-table-fault: private BENCH_PERIOD_NS := $(PW_PERIOD)
power-table-fault: $(PW_BENCH_DIR)/table_unrepaired/obj/bench
	@log=$(PW_BENCH_DIR)/table_unrepaired/table_reset.log; \
	$(call run-bench-in,$(PW_BENCH_DIR)/table_unrepaired,$(subst $(comma), ,$(PW_TABLE_RUN))) > $$log 2>&1 || true; \
	if grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS'; then \
		echo "power: the window-table reset run passed before the repair, see $$log"; exit 1; fi; \
	grep -m 3 '^ERROR at.*table_reset: frame [45] of track' $$log | sed 's/^/    /' \
		|| { echo "power: the run failed, but not on frames 4 and 5, see $$log"; exit 1; }; \
	echo "power: the window-table reset run failed before the repair, as it must"

# The same run at three lanes, which must pass on the repaired sources and fail before the repair
PW_LANES3_BENCHES := table_lanes3 table_lanes3_unrepaired
PW_BENCH_RTL_table_lanes3            = $(PW_RTL_FILES)
PW_BENCH_RTL_table_lanes3_unrepaired = $(addprefix $(PW_UNREPAIRED_SRC)/,$(RTL_FILES))

define power-bench-lanes3-build
$(eval $(call stamp-rule,power_bench_$(1),$(BENCH_MODELS) $(PW_BENCH_RTL_$(1)) $(PW_BENCH_FILES) tools/tools.mk,$(TOOL_VERSIONS)))
$(PW_BENCH_DIR)/$(1)/obj/bench: private RTL_FILES := $(PW_BENCH_RTL_$(1))
$(PW_BENCH_DIR)/$(1)/obj/bench: private BENCH_FILES := $(PW_BENCH_FILES)
$(PW_BENCH_DIR)/$(1)/obj/bench: $(STAMPS)/power_bench_$(1).sha256
	@echo "power: building bench $(1) at three lanes"
	@mkdir -p $(PW_BENCH_DIR)/$(1)
	$$(call build-bench-lanes,3,$(PW_BENCH_DIR)/$(1))
endef
$(foreach bench,$(PW_LANES3_BENCHES),$(eval $(call power-bench-lanes3-build,$(bench))))

power-table-lanes3: private BENCH_PERIOD_NS := $(PW_PERIOD)
power-table-lanes3: private BENCH_RUNS := $(PW_TABLE_RUN)
power-table-lanes3: $(PW_LANES3_BENCHES:%=$(PW_BENCH_DIR)/%/obj/bench)
	$(call bench-runs,$(PW_BENCH_DIR)/table_lanes3,power-table-lanes3)
	@log=$(PW_BENCH_DIR)/table_lanes3_unrepaired/table_reset.log; \
	$(call run-bench-in,$(PW_BENCH_DIR)/table_lanes3_unrepaired,$(subst $(comma), ,$(PW_TABLE_RUN))) > $$log 2>&1 || true; \
	if grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS'; then \
		echo "power: the three-lane window-table reset run passed before the repair, see $$log"; exit 1; fi; \
	grep -m 3 '^ERROR at.*table_reset: frame [45] of track' $$log | sed 's/^/    /' \
		|| { echo "power: the three-lane run failed, but not on frames 4 and 5, see $$log"; exit 1; }; \
	echo "power: the three-lane window-table reset run passed with the repair and failed before it, as it must"

# The window-table reset run of release 1.6's testbench on the sources of earlier releases: release
# 1.0's, release 1.1's patched copy (the RTL of releases 1.2 to 1.4, and of release 1.3 at three
# lanes) and release 1.5's. Each must fail on frames 4 and 5, which shows the fault in that release.
PW_EARLIER_BENCHES := table_on_1_0 table_on_1_1 table_on_1_3 table_on_1_5
PW_EARLIER_RTL_table_on_1_0 = $(RTL_FILES)
PW_EARLIER_RTL_table_on_1_1 = $(ECO_RTL_FILES)
PW_EARLIER_RTL_table_on_1_3 = $(ECO_RTL_FILES)
PW_EARLIER_RTL_table_on_1_5 = $(MS_RTL_FILES)
PW_EARLIER_LANES_table_on_1_3 = 3

define power-bench-earlier-build
$(eval $(call stamp-rule,power_bench_$(1),$(BENCH_MODELS) $(PW_EARLIER_RTL_$(1)) $(PW_BENCH_FILES) tools/tools.mk,$(TOOL_VERSIONS)))
$(PW_BENCH_DIR)/$(1)/obj/bench: private RTL_FILES := $(PW_EARLIER_RTL_$(1))
$(PW_BENCH_DIR)/$(1)/obj/bench: private BENCH_FILES := $(PW_BENCH_FILES)
$(PW_BENCH_DIR)/$(1)/obj/bench: $(STAMPS)/power_bench_$(1).sha256 $(ECO_DESIGN) $(MS_DESIGN)
	@echo "power: building bench $(1)"
	@mkdir -p $(PW_BENCH_DIR)/$(1)
	$$(call build-bench-lanes,$(or $(PW_EARLIER_LANES_$(1)),2),$(PW_BENCH_DIR)/$(1))
endef
$(foreach bench,$(PW_EARLIER_BENCHES),$(eval $(call power-bench-earlier-build,$(bench))))

.PHONY: power-table-earlier

power-table-earlier: private BENCH_PERIOD_NS := $(PW_PERIOD)
power-table-earlier: $(PW_EARLIER_BENCHES:%=$(PW_BENCH_DIR)/%/obj/bench)
	@failed=0; for bench in $(PW_EARLIER_BENCHES); do \
		log=$(PW_BENCH_DIR)/$$bench/table_reset.log; \
		$(call run-bench-in,$(PW_BENCH_DIR)/$$bench,$(subst $(comma), ,$(PW_TABLE_RUN))) > $$log 2>&1 || true; \
		if grep -q '^ERROR at.*table_reset: frame [45] of track' $$log && ! grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS'; then \
			echo "power: $$bench: the port took the entry beat, and frames 4 and 5 read the old entry"; \
			grep -m 1 '^ERROR at.*table_reset: frame [45] of track' $$log | sed 's/^/    /'; \
		else \
			echo "power: $$bench: no frame 4 or 5 failure, see $$log"; failed=1; \
		fi; \
	done; exit $$failed

# Release 1.6's synthesized netlist against release 1.5's RTL with the window-table repair, with the
# clock gates taken as enables.
# The equivalence tool compares a macro at its pins, where a gated clock differs from release 1.5's,
# so the whole netlist fails (power-equivalence-1-5-whole, kept to show it). With the memory gates
# made wires, the register gates are proved as enables (power-equivalence-1-5).
PW_EQUIV_DIR := $(PW_DIR)/equivalence_1_5
PW_MEMORY_GATE := ICGx8DC_ASAP7_75t_R

.PHONY: power-equivalence-1-5 power-equivalence-1-5-whole power-equivalence-run

# One job into folder PW_EQUIV_RUN, with the cell PW_EQUIV_SHORTED made wires where it is given
power-equivalence-run: $(PW_DIR)/synth/$(DESIGN).v $(PW_REFERENCE_SRC)/design.json $(SLOW_LIBS)
	@rm -rf $(PW_EQUIV_RUN) && mkdir -p $(PW_EQUIV_RUN)/in
	$(call run-release-equivalence,$(PW_EQUIV_RUN),$(addprefix $(PW_REFERENCE_SRC)/,$(RTL_FILES)),$(PW_DIR)/synth/$(DESIGN).v,$(PW_EQUIV_SHORTED))

power-equivalence-1-5:
	@echo "power: release 1.6's netlist, memory gates as wires, against release 1.5's RTL with the table repair"
	$(MAKE) --no-print-directory power-equivalence-run PW_EQUIV_RUN=$(PW_EQUIV_DIR) PW_EQUIV_SHORTED=$(PW_MEMORY_GATE)

power-equivalence-1-5-whole:
	@echo "power: release 1.6's whole netlist against release 1.5's RTL with the table repair, which must differ at a macro clock pin"
	@mkdir -p $(PW_EQUIV_DIR)_whole
	@if $(MAKE) --no-print-directory power-equivalence-run PW_EQUIV_RUN=$(PW_EQUIV_DIR)_whole/job PW_EQUIV_SHORTED= \
		> $(PW_EQUIV_DIR)_whole/run.log 2>&1; then \
		echo "power: the whole netlist passed, so the macro clock pins are no longer gated"; exit 1; fi
	@$(call equivalence-difference,$(PW_EQUIV_DIR)_whole/run.log,u_macro\.[rw]*clk)
	@echo "power: the whole netlist differs at a macro clock pin, as the gates make it"
