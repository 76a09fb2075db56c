include = ["signoff/rid_imager_1_6.limits.toml", "signoff/rid_imager.common.toml"]
name = "rid_imager_1_6"
design = "$build/power/src/design.json"

[vars]
build = "build"

# Release 1.6's own synthesis and layout, from release 1.5's patched sources with the power patches
[files]
synth = "$build/power/synth/rid_imager.v"
def = "$build/power/layout/final.def"
gds = "$build/power/layout/final.gds"

# Release 1.0's routed layout, whose outline and pins release 1.6 keeps
[frozen]
start = "$build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 drops into the same place on the chip as release 1.0, so its outline, pin positions and pin order stay"

# Margins of releases 1.4 and 1.5 in both modes: setup at the slow corner, hold at the fast one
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

# Hand-off views of release 1.6, kept in power/views and rebuilt by make power-views ahead of the whole run
[[rebuilt]]
committed = "power/views/rid_imager.lef"
built = "$build/power/views/rid_imager.lef"

[[rebuilt]]
committed = "power/views/rid_imager_*.lib"
built = "$build/power/views/rid_imager_*.lib"

[[rebuilt]]
committed = "power/views/*.sdc"
built = "$build/power/views/*.sdc"
