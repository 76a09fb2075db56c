# Release 1.5: sources of the metal-only change

MS_HOME        := metal
MS_DIR         := $(BUILD)/metal
MS_SRC         := $(MS_DIR)/src
MS_DESIGN      := $(MS_SRC)/design.json
MS_TEST_PATCH  := eco/restart/model_test.patch
MS_PATCHES     := $(filter-out $(MS_TEST_PATCH),$(sort $(wildcard eco/restart/*.patch)))
MS_COPIED      := $(RTL_FILES) $(BENCH_FILES)
MS_RTL_FILES   := $(addprefix $(MS_SRC)/,$(RTL_FILES))
MS_BENCH_FILES := $(addprefix $(MS_SRC)/,$(BENCH_FILES))
MS_SYNTH_DIR   := $(MS_DIR)/synth
MS_NETLIST     := $(MS_SYNTH_DIR)/$(DESIGN).v
MS_BENCH_DIR   := $(MS_DIR)/bench

read-metal-design = $(shell python3 -c 'import json; design = json.load(open("$(MS_HOME)/design.json")); print($(1))')
MS_PERIOD      := $(call read-metal-design,design["clocks"][0]["period_ns"])
MS_RUNS        := $(call read-metal-design," ".join(r.replace(" ", ",") for r in design["bench"]["plusargs"]))

.PHONY: metal-src metal-synth metal-bench metal-bench-cross metal-signoff-ci

# Release 1.1's patched copy with the restart patches, and a design file that points at it
$(eval $(call stamp-rule,metal_src,$(STAMPS)/eco_src.sha256 $(MS_PATCHES) $(MS_HOME)/design.json eco/relocate_design.py,))

$(MS_DESIGN): $(STAMPS)/metal_src.sha256 $(ECO_DESIGN)
	@echo "metal: patching release 1.1's patched copy with $(notdir $(MS_PATCHES))"
	@rm -rf $(MS_SRC) && mkdir -p $(MS_SRC)
	@cd $(ECO_SRC) && cp --parents $(MS_COPIED) $(abspath $(MS_SRC))/
	@for patch in $(MS_PATCHES); do patch -s -p1 -d $(MS_SRC) < $$patch || exit 1; done
	cp $(MS_HOME)/design.json $@
	python3 eco/relocate_design.py $@ --folder $(MS_SRC)

$(MS_RTL_FILES) $(MS_BENCH_FILES): $(MS_DESIGN) ;

metal-src: $(MS_DESIGN)

# Synthesis of the patched copy, as release 1.1's copy is synthesized
$(eval $(call stamp-rule,metal_synth,$(STAMPS)/metal_src.sha256 $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(MACRO_LIBS),$(TOOL_VERSIONS) $(SYNTH_SETTINGS)))

$(MS_NETLIST): SYNTH_DIR := $(MS_SYNTH_DIR)
$(MS_NETLIST): SYNTH_NETLIST := $(MS_NETLIST)
$(MS_NETLIST): $(STAMPS)/metal_synth.sha256 $(MS_DESIGN)
	@echo "metal: synthesis of the patched copy"
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(MS_RTL_FILES) > $(SYNTH_DIR)/files.txt
	$(run-synthesis)

metal-synth: $(MS_NETLIST)

# Every run of release 1.5's bench, built without C++ optimization as the cross benches are
$(eval $(call stamp-rule,metal_bench,$(BENCH_MODELS) $(MS_RTL_FILES) $(MS_BENCH_FILES) tools/tools.mk,$(TOOL_VERSIONS)))

$(MS_BENCH_DIR)/obj/bench: private RTL_FILES := $(MS_RTL_FILES)
$(MS_BENCH_DIR)/obj/bench: private BENCH_FILES := $(MS_BENCH_FILES)
$(MS_BENCH_DIR)/obj/bench: $(STAMPS)/metal_bench.sha256
	@echo "metal: building release 1.5's bench"
	@mkdir -p $(MS_BENCH_DIR)
	@start=$$SECONDS; $(call build-bench-quick-in,$(MS_BENCH_DIR)); \
		echo "metal: built release 1.5's bench in $$((SECONDS - start)) s"

# Print the time of each run too, since the sign-off asks for all runs together within 40 s
metal-bench: private BENCH_RUNS := $(MS_RUNS)
metal-bench: private BENCH_PERIOD_NS := $(MS_PERIOD)
metal-bench: $(MS_BENCH_DIR)/obj/bench
	$(call bench-runs,$(MS_BENCH_DIR),metal-bench)
	@grep -H 'walltime' $(MS_BENCH_DIR)/*.log | sed -E 's|.*/_(.*)\.log:.* walltime ([0-9.]+) s.*|metal-bench: \1 ran for \2 s|; s|__| |'

# Each release's bench must fail on the other release's sources: release 1.4's bench, which is
# release 1.1's patched one, on release 1.5's sources, and release 1.5's bench on release 1.1's
# patched sources, which release 1.4 takes unchanged
MS_CROSS_DIR                    := $(MS_DIR)/cross
MS_CROSS_BENCHES                := release_1_4_bench release_1_5_bench
MS_CROSS_RUNS_release_1_4_bench := +test=config,+seed=1 +test=random,+seed=3
MS_CROSS_RUNS_release_1_5_bench := +test=geometry,+seed=1 +test=config,+seed=1
MS_CROSS_NAME_release_1_4_bench := release 1.4's bench
MS_CROSS_NAME_release_1_5_bench := release 1.5's bench

# Sources of each cross bench

MS_CROSS_RTL_release_1_4_bench   = $(MS_RTL_FILES)
MS_CROSS_BENCH_release_1_4_bench = $(ECO_BENCH_FILES)
MS_CROSS_RTL_release_1_5_bench   = $(ECO_RTL_FILES)
MS_CROSS_BENCH_release_1_5_bench = $(MS_BENCH_FILES)

# Build one cross bench again whenever the content of a file that it compiles changes
define metal-cross-build
$(eval $(call stamp-rule,metal_cross_$(1),$(BENCH_MODELS) $(MS_CROSS_RTL_$(1)) $(MS_CROSS_BENCH_$(1)) tools/tools.mk,$(TOOL_VERSIONS)))
$(MS_CROSS_DIR)/$(1)/obj/bench: private RTL_FILES := $(MS_CROSS_RTL_$(1))
$(MS_CROSS_DIR)/$(1)/obj/bench: private BENCH_FILES := $(MS_CROSS_BENCH_$(1))
$(MS_CROSS_DIR)/$(1)/obj/bench: $(STAMPS)/metal_cross_$(1).sha256
	@echo "metal: building $(MS_CROSS_NAME_$(1)) on the other release's sources"
	@mkdir -p $(MS_CROSS_DIR)/$(1)
	@start=$$$$SECONDS; $$(call build-bench-quick-in,$(MS_CROSS_DIR)/$(1)); \
		echo "metal: built $(MS_CROSS_NAME_$(1)) in $$$$((SECONDS - start)) s"
endef
$(foreach bench,$(MS_CROSS_BENCHES),$(eval $(call metal-cross-build,$(bench))))

# Release 1.1's cross-run prints the first errors of a run that fails and counts only the
# bench's own errors, so that a run that crashes catches nothing
metal-bench-cross: private ECO_CROSS_DIR := $(MS_CROSS_DIR)
metal-bench-cross: $(MS_CROSS_BENCHES:%=$(MS_CROSS_DIR)/%/obj/bench)
	@missed=""; \
	$(foreach bench,$(MS_CROSS_BENCHES),caught=0; \
		$(foreach run,$(MS_CROSS_RUNS_$(bench)),$(call cross-run,$(bench),$(run))) \
		[ $$caught = 1 ] || missed="$$missed $(bench)";) \
	if [ -n "$$missed" ]; then echo "METAL BENCH CROSS FAIL: no run failed for$$missed"; exit 1; fi; \
	echo "METAL BENCH CROSS PASS: each bench fails on the other release's design"

# Model test of release 1.5: release 1.1's patched test with the restart cases of MS_TEST_PATCH on
# top, run from a copy beside release 1.5's model. The patch stays out of MS_PATCHES, so that a
# change to the test leaves the release's synthesis and layout alone.
MS_MODEL_FILE  := $(MS_SRC)/$(MODEL_FILE)
MS_MODEL_TEST  := $(MS_DIR)/model_test
MS_MODEL_FAULT := $(MS_DIR)/model_test_fault
MS_TEST_PATCHES = $(ECO_TEST_PATCH) $(MS_TEST_PATCH)

.PHONY: metal-model-test metal-model-test-fault

metal-model-test: $(MS_DESIGN)
	$(call model-test-copy,$(MS_MODEL_TEST),$(MS_MODEL_FILE),$(MS_TEST_PATCHES),metal)
	$(call model-test-run,$(MS_MODEL_TEST))

# The same test beside release 1.1's model, which has no restart, must fail in its restart cases
metal-model-test-fault: $(ECO_DESIGN)
	$(call model-test-copy,$(MS_MODEL_FAULT),$(ECO_MODEL_FILE),$(MS_TEST_PATCHES),metal)
	@if $(call model-test-run,$(MS_MODEL_FAULT)) > $(MS_MODEL_FAULT)/model_test.log 2>&1; then \
		echo "metal: release 1.5's model test passed on release 1.1's model, see $(MS_MODEL_FAULT)/model_test.log"; exit 1; fi
	@grep '^restart: [0-9]* checks failed' $(MS_MODEL_FAULT)/model_test.log \
		|| { tail -5 $(MS_MODEL_FAULT)/model_test.log; echo "metal: the model test failed, but not in its restart cases"; exit 1; }
	@echo "metal: release 1.5's model test refused release 1.1's model, as it must"

# Release 1.5's design and bench checks, for CI
metal-signoff-ci: $(MS_DESIGN)
	signoff run signoff/$(DESIGN)_1_5.toml -D build=$(BUILD) -j $(THREADS) --only design,bench --out $(BUILD)/signoff/metal-ci
