include = ["signoff/rid_imager.limits.toml", "signoff/rid_imager.common.toml"]
design = "design.json"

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
