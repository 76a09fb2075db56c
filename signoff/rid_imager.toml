include = ["signoff/rid_imager.limits.toml", "signoff/rid_imager.common.toml"]
design = "design.json"

# Tool time-outs ten times the stock ones, for a design of this size; the mutant proofs' own
# processor-time limits stay at 20 s and 15 s (run r21)
patience = 10

[vars]
build = "build"

[files]
synth = "$build/synth/rid_imager.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# Hand-off views, kept in views/ and rebuilt by make views ahead of the whole run
[[rebuilt]]
committed = "views/rid_imager.lef"
built = "$build/views/rid_imager.lef"

[[rebuilt]]
committed = "views/rid_imager_*.lib"
built = "$build/views/rid_imager_*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$build/views/*.sdc"
