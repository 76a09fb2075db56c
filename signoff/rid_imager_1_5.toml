include = ["signoff/rid_imager.limits.toml", "signoff/rid_imager.common.toml"]
name = "rid_imager_1_5"
design = "$build/metal/src/design.json"

[vars]
build = "build"

# Release 1.5's sources resynthesized, and the layout that the metal-only stage leaves
[files]
synth = "$build/metal/synth/rid_imager.v"
def = "$build/metal/layout/final.def"
gds = "$build/metal/layout/final.gds"

# Release 1.4's routed layout, held to its released sum before the stage starts
[frozen]
start = "$build/spares/layout/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
# The layers named here stay as released: the change may rewire M1 to M5 and V1 to V4 only, so the
# clock trunks, the reserved M7 tracks and the power grid are release 1.4's
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.5 is made in the metal layers alone, so that chips on release 1.4's base masks can take it; spare pins are on M1 and are reached from M2"

# Targets of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# About eight spare gates, with the lane pointer, take 16 nets with the ties that lose a load
[[goal]]
figure = "nets_rerouted"
max = 24

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.015

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.015

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

# Hand-off views of release 1.5, kept in metal/views and rebuilt by make metal-views ahead of the whole run
[[rebuilt]]
committed = "metal/views/rid_imager.lef"
built = "$build/metal/views/rid_imager.lef"

[[rebuilt]]
committed = "metal/views/rid_imager_*.lib"
built = "$build/metal/views/rid_imager_*.lib"

[[rebuilt]]
committed = "metal/views/*.sdc"
built = "$build/metal/views/*.sdc"
