include = ["signoff/rid_imager_1200.limits.toml", "signoff/rid_imager.shared.toml"]
name = "rid_imager_1200"
design = "$build/grade1200/design.json"

[vars]
build = "build"

# The grade's own synthesis and layout, from release 1.1's patched sources
[files]
synth = "$build/grade1200/synth/rid_imager.v"
def = "$build/grade1200/layout/final.def"
gds = "$build/grade1200/layout/final.gds"

# Modes, with the grade's constraints
[[mode]]
name = "func"
sdc = ["grade1200/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade1200/constraints/shift.sdc"]

# Scan ports in functional mode, held to the budget of their chain's clock
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]

# Release 1.0's routed layout, whose outline and pins the grade keeps
[frozen]
start = "$build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the same place on the chip as release 1.0, so its outline, pin positions and pin order stay"

# Hold margin at the fast corner in both modes
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

# Hand-off views of the grade, kept in grade1200/views and rebuilt by make grade-views ahead of the whole run
[[rebuilt]]
committed = "grade1200/views/rid_imager.lef"
built = "$build/grade1200/views/rid_imager.lef"

[[rebuilt]]
committed = "grade1200/views/rid_imager_*.lib"
built = "$build/grade1200/views/rid_imager_*.lib"

[[rebuilt]]
committed = "grade1200/views/*.sdc"
built = "$build/grade1200/views/*.sdc"
