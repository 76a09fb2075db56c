# Other lane counts

LANE_COUNTS        := 1 3
LANE_BENCH_TARGETS := $(LANE_COUNTS:%=bench-lanes%)
LANE_SYNTH_TARGETS := $(LANE_COUNTS:%=synth-lanes%)
LANE_BENCHES       := $(LANE_COUNTS:%=$(BUILD)/bench_lanes%/obj/bench)
LANE_NETLISTS      := $(LANE_COUNTS:%=$(BUILD)/synth_lanes%/$(DESIGN).v)

.PHONY: $(LANE_BENCH_TARGETS) $(LANE_SYNTH_TARGETS)

# Testbench builds, one folder for each lane count
$(foreach count,$(LANE_COUNTS),$(eval $(call stamp-rule,bench_lanes$(count),design.json $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS) tools/tools.mk lanes.mk,$(TOOL_VERSIONS) $(count))))

$(LANE_BENCHES): $(BUILD)/bench_lanes%/obj/bench: $(STAMPS)/bench_lanes%.sha256
	@echo "bench-lanes$*: building $(BENCH_TOP) with LANES = $*"
	@mkdir -p $(BUILD)/bench_lanes$*
	$(call build-bench-lanes,$*,$(BUILD)/bench_lanes$*)

# Run every bench run of design.json and give the workload's throughput
$(LANE_BENCH_TARGETS): bench-lanes%: $(BUILD)/bench_lanes%/obj/bench
	$(call bench-runs,$(BUILD)/bench_lanes$*,bench-lanes$*)

# Synthesis, one folder for each lane count
$(foreach count,$(LANE_COUNTS),$(eval $(call stamp-rule,synth_lanes$(count),design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk lanes.mk $(SLOW_LIBS) $(MACRO_LIBS),$(TOOL_VERSIONS) $(SYNTH_SETTINGS) $(count))))

$(foreach count,$(LANE_COUNTS),$(eval $(BUILD)/synth_lanes$(count)/$(DESIGN).v: SYNTH_DIR := $(BUILD)/synth_lanes$(count)))
$(foreach count,$(LANE_COUNTS),$(eval $(BUILD)/synth_lanes$(count)/$(DESIGN).v: SYNTH_NETLIST := $(BUILD)/synth_lanes$(count)/$(DESIGN).v))

$(LANE_NETLISTS): $(BUILD)/synth_lanes%/$(DESIGN).v: $(STAMPS)/synth_lanes%.sha256
	@echo "synth-lanes$*: $(words $(RTL_FILES)) files with LANES = $*"
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	$(call run-synthesis-lanes,$*)
	$(call count-synthesis,$(SYNTH_DIR))

# Give the counts, macros included
$(LANE_SYNTH_TARGETS): synth-lanes%: $(BUILD)/synth_lanes%/$(DESIGN).v
	@sed 's/^/synth-lanes$*: /' $(BUILD)/synth_lanes$*/cells.txt
