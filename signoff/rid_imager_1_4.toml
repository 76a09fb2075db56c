include = ["signoff/rid_imager.limits.toml", "signoff/rid_imager.common.toml"]
name = "rid_imager_1_4"
design = "$build/spares/design.json"

[vars]
build = "build"

# Release 1.4's own synthesis and layout, from release 1.1's patched sources, with spare cells
[files]
synth = "$build/spares/synth/rid_imager.v"
def = "$build/spares/layout/final.def"
gds = "$build/spares/layout/final.gds"

# Release 1.0's routed layout, whose outline and pins release 1.4 keeps
[frozen]
start = "$build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 drops into the same place on the chip as release 1.0, so its outline, pin positions and pin order stay"

# Hold margin at the fast corner in both modes
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

# Hand-off views of release 1.4, kept in spares/views and rebuilt by make spares-views ahead of the whole run
[[rebuilt]]
committed = "spares/views/rid_imager.lef"
built = "$build/spares/views/rid_imager.lef"

[[rebuilt]]
committed = "spares/views/rid_imager_*.lib"
built = "$build/spares/views/rid_imager_*.lib"

[[rebuilt]]
committed = "spares/views/*.sdc"
built = "$build/spares/views/*.sdc"
