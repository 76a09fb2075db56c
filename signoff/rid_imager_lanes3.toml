include = ["signoff/rid_imager_lanes3.limits.toml", "signoff/rid_imager.common.toml"]
name = "rid_imager_lanes3"
design = "$build/lanes3/src/design.json"

[vars]
build = "build"

# The derivative's own synthesis and layout, from release 1.1's patched sources at LANES = 3,
# under the released modes and constraints
[files]
synth = "$build/lanes3/synth/rid_imager.v"
def = "$build/lanes3/layout/final.def"
gds = "$build/lanes3/layout/final.gds"

# Hold margin at the fast corner in both modes
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

# Hand-off views of the derivative, kept in lanes3/views and rebuilt by make lanes3-views ahead of the whole run
[[rebuilt]]
committed = "lanes3/views/rid_imager.lef"
built = "$build/lanes3/views/rid_imager.lef"

[[rebuilt]]
committed = "lanes3/views/rid_imager_*.lib"
built = "$build/lanes3/views/rid_imager_*.lib"

[[rebuilt]]
committed = "lanes3/views/*.sdc"
built = "$build/lanes3/views/*.sdc"
