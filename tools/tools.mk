# Tool commands

# Versions, which every stamp takes in
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version; poppy --version; verilator --version)

# Synthesis settings
SYNTH_EFFORT      ?= high
SYNTH_LEAK_PRICE  ?= 0.04
SYNTH_LATE_DERATE ?= 1.08
SYNTH_MAX_SLVT    ?= 28
SYNTH_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*
SYNTH_SETTINGS     = $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_LATE_DERATE) $(SYNTH_MAX_SLVT) $(SYNTH_DONT_USE)

# Synthesize the block from the files that design.json lists
define run-synthesis
SYNTH_TOP='$(DESIGN)' \
SYNTH_FILES='$(SYNTH_DIR)/files.txt' \
SYNTH_CELL_LIBS='$(SLOW_LIBS)' \
SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
SYNTH_LEFS='$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)' \
SYNTH_RC='$(PLATFORM_DIR)/setRC.tcl' \
SYNTH_SDC='$(FUNC_SDC)' \
SYNTH_SDC_DIR='$(SIGNOFF_HOME)' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' \
SYNTH_LATE_DERATE='$(SYNTH_LATE_DERATE)' \
SYNTH_MAX_SLVT='$(SYNTH_MAX_SLVT)' \
SYNTH_EFFORT='$(SYNTH_EFFORT)' \
SYNTH_THREADS='$(THREADS)' \
SYNTH_NETLIST='$(SYNTH_NETLIST)' \
SYNTH_REPORTS='$(SYNTH_DIR)/reports' \
SYNTH_STAGES='$(SYNTH_DIR)/stages' \
gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
endef

# Run one layout script, logging into a folder, at thread count $(4), or at THREADS without one
define run-layout
NUM_CORES=$(or $(4),$(THREADS)) laypnr -no_init -no_splash -exit -threads $(or $(4),$(THREADS)) -log $(1)/$(2).log $(3)
endef

# Write the reference of the RTL, with the scan outputs that only the layout drives left out
define run-reference
gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) 2>&1 | tee $(EQUIV_DIR)/reference.log
endef

# Prove the placed netlist equal to the RTL
define run-equivalence
python3 tools/equivalence_job.py --folder $(EQUIV_DIR) --top $(DESIGN) --netlist $(PLACED_NETLIST) \
	--stages $(SYNTH_DIR)/stages --clocks 'core_clk fab_clk' --held scan_en=0 --removed scan_out \
	--threads $(THREADS) $(SLOW_LIBS) $(MACRO_LIBS)
cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml 2>&1 | tee eqcheck.log
endef

# Prove netlist $(3) of one release equal to another release's RTL files $(2), in folder $(1), with
# the netlist's clock gates taken as enables of the reference's registers. The instances of cell $(4),
# where given, become wires from their clock to their gated clock.
define run-release-equivalence
gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	--findings $(1)/in/ref.findings -o $(1)/in/ref.v $(2) 2>&1 | tee $(1)/reference.log
python3 tools/equivalence_job.py --folder $(1) --top $(DESIGN) --netlist $(3) --clocks 'core_clk fab_clk' \
	--held scan_en=0 --removed scan_out --gates-as-enables $(if $(4),--shorted $(4)) --threads $(THREADS) \
	$(SLOW_LIBS) $(MACRO_LIBS)
cd "$$(realpath $(1))" && eqcheck --config job.yaml 2>&1 | tee eqcheck.log
endef

# Print the first output that a failed equivalence run in log $(1) found different, where it matches $(2)
equivalence-difference = grep -m 1 'Found difference for PO: .*$(2)' $(1)

# Build the testbench as sign-off does into folder $(1), with the further options $(2)
define build-bench-in
verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	--x-initial unique --x-assign unique -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' --top-module $(BENCH_TOP) $(2) \
	-Mdir $(1)/obj -o bench $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(1)/build.log 2>&1 \
	|| { tail -40 $(1)/build.log; exit 1; }
endef
# BENCH_BUILD = quick builds make bench's bench without C++ optimization, as below. The three-lane
# derivative sets it: its bench is release 1.1's, whose -O1 build took 95 minutes under load
BENCH_BUILD ?= full
build-bench = $(call build-bench-in,$(BENCH_DIR),$(if $(filter quick,$(BENCH_BUILD)),$(BENCH_QUICK_FLAGS)))

# Build it without C++ optimization into folder $(1), for short runs (the later -MAKEFLAGS wins).
# Release 1.1's bench compiles to one coroutine of about a million lines, which takes half an hour
# at -O1 and three minutes at -O0, and the split options leave a coroutine whole.
BENCH_QUICK_FLAGS := -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0'
build-bench-quick-in = $(call build-bench-in,$(1),$(BENCH_QUICK_FLAGS))

# Build it with LANES = $(1) into folder $(2), without C++ optimization. BENCH_SETS_LANES
# lets the bench hand its LANES to the block, which the sign-off build never does.
build-bench-lanes = $(call build-bench-in,$(2),-GLANES=$(1) +define+BENCH_SETS_LANES $(BENCH_QUICK_FLAGS))

# Run the testbench of folder $(1) once, with the plusargs $(2)
define run-bench-in
$(1)/obj/bench +verilator+seed+1 $(2) +period_ns=$(BENCH_PERIOD_NS)
endef

# Router settings that only the layout tool has: pins the clock trunks to their layers
ROUTE_HOOK := tools/route_hook.tcl

# Four-state run of one short bench case, with the sources of DESIGN_FILE
define run-fourstate
DESIGN_FILE=$(DESIGN_FILE) tools/fourstate.sh $(FOURSTATE_DIR)
endef

# Scan shift simulation of every chain, on the netlist of a layout database
define run-scan-shift
THREADS=$(THREADS) tools/scan_shift.sh $(1) $(2)
endef

# Synthesize with LANES = $(1), into the SYNTH_DIR and SYNTH_NETLIST of the calling rule
define run-synthesis-lanes
SYNTH_PARAMETERS='LANES=$(1)' $(run-synthesis)
endef

# Write the cell and register counts of synthesis folder $(1)
define count-synthesis
awk '$$1 == "cells" || $$1 == "registers"' $(1)/reports/results.txt > $(1)/cells.txt
endef

# Timing settings of the layout tool for the hand-off models
MODEL_HOOK := tools/model_hook.tcl
