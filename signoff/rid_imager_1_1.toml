include = ["signoff/rid_imager.limits.toml", "signoff/rid_imager.common.toml"]
name = "rid_imager_1_1"
design = "$build/eco/src/design.json"

[vars]
build = "build"

# The patched copy's synthesis and the layout that the rounding ECO leaves
[files]
synth = "$build/eco/synth/rid_imager.v"
def = "$build/eco/layout/final.def"
gds = "$build/eco/layout/final.gds"

# Release 1.0's routed layout, which make rebuilds, is the start
[frozen]
start = "$build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The old cones' gates that the new cones leave without a load: the release's shifters, enable
# multiplexers and buffers. eco/frozen_except.py writes the list between the markers from the cells
# that the ECO stage's report rounding_cells.txt gives as removed (make eco-except), and
# make eco-except-check fails when the two differ.
# begin except list
except = [
    "_062227_", "_062278_", "_062279_", "_063763_", "_063764_", "_063765_", "_063766_", "_063767_",
    "_063768_", "_063769_", "_063770_", "_063771_", "_063772_", "_063773_", "_063774_", "_063775_",
    "_063776_", "_063777_", "_063778_", "_063779_", "_063780_", "_063781_", "_063782_", "_063783_",
    "_063784_", "_063785_", "_063786_", "_063787_", "_063788_", "_063789_", "_063790_", "_063791_",
    "_063792_", "_063793_", "_063794_", "_063795_", "_063796_", "_063797_", "_063798_", "_063799_",
    "_063800_", "_063801_", "_063802_", "_063803_", "_063804_", "_063805_", "_063806_", "_063807_",
    "_063808_", "_063809_", "_063810_", "_063811_", "_063812_", "_063813_", "_063814_", "_063815_",
    "_063816_", "_063817_", "_063818_", "_063819_", "_063820_", "_063821_", "_063822_", "_063823_",
    "_063824_", "_063825_", "_063826_", "_063827_", "_063828_", "_063829_", "_063830_", "_063889_",
    "_064287_", "_064288_", "_064289_", "_064290_", "_064291_", "_064292_", "_064293_", "_064294_",
    "_064295_", "_064296_", "_064297_", "_064298_", "_064299_", "_064300_", "_064301_", "_068249_",
    "_068254_", "_068263_", "_068264_", "_068277_", "_068283_", "_068284_", "_068285_", "_068674_",
    "_068675_", "_068676_", "_068677_", "_068678_", "_077056_", "_077057_", "_077138_", "_077172_",
    "_077212_", "_077246_", "_077247_", "_077248_", "_077249_", "_077250_", "_077251_", "_077252_",
    "_077253_", "_077254_", "_077255_", "_077256_", "_077257_", "_077258_", "_077259_", "_077260_",
    "_077846_", "_077847_", "_077848_", "_077849_", "_077880_", "_077881_", "_077891_", "_077919_",
    "_077927_", "_077928_", "_077934_", "_077943_", "_077944_", "_077945_", "_077946_", "_079609_",
    "_079610_", "_079611_", "_079612_", "_079613_", "_079614_", "_079615_", "_079616_", "_079617_",
    "_079618_", "_079619_", "_079620_", "_079621_", "_079625_", "_079626_", "_079627_", "_079628_",
    "_079629_", "_079630_", "_079631_", "_079632_", "_079633_", "_079634_", "_079635_", "_079636_",
    "_079637_", "_079638_", "_080661_", "_080662_", "_080663_", "_080664_", "_080684_", "_080685_",
    "_080686_", "_080687_", "_080688_", "_080689_", "_080690_", "_080710_", "_080711_", "_080749_",
    "_080750_", "_080751_", "_080752_", "_080753_", "_080754_", "_080755_", "_080756_", "_080757_",
    "_080841_", "_080842_", "_080843_", "_080844_", "_080845_", "_080846_", "_080847_", "_080848_",
    "_080849_", "_080950_", "_080951_", "_080952_", "_080980_", "_081118_", "_082159_", "_082160_",
    "_082161_", "_086163_", "_086180_", "_086181_", "_086182_", "_086183_", "_086184_", "_086452_",
    "_086453_", "_087213_", "_087344_", "_087634_", "_087635_", "_087636_", "_087637_", "_087638_",
    "_087639_", "_087640_", "_087641_", "_087642_", "_087643_", "_087644_", "_087645_", "_087647_",
    "_087648_", "_087649_", "_087650_", "_087651_", "_087652_", "_087653_", "_087654_", "_087655_",
    "_087656_", "_088148_", "_088154_", "_088155_", "_088156_", "_088157_", "_088158_", "_088196_",
    "_088197_", "_088284_", "_088285_", "_088286_", "_088287_", "_088317_", "_088318_", "_088319_",
    "_088320_", "_088340_", "_088341_", "_088342_", "_088343_", "_088344_", "_088345_", "_088346_",
    "_088347_", "_088348_", "_088349_", "_088350_", "_088355_", "_088356_", "_088363_", "_088364_",
    "_088365_", "_088366_", "_088367_", "_088372_", "_088373_", "_088375_", "_093298_", "_093527_",
    "_093528_", "_093529_", "_093790_", "rebuffer1021", "rebuffer1054", "rebuffer1064", "rebuffer3262", "rebuffer3263",
    "rebuffer3587", "rebuffer3818", "rebuffer3843", "rebuffer3844", "rebuffer971", "rebuffer992",
]
# end except list
reason = "the ECO sweeps the gates of the changed registers' old cones once nothing reads them"

# Targets of the ECO
[[goal]]
figure = "cells_moved"
max = 0

# The release's cones of the 64 registers (409 cells), the rounding (at most 284 cells for four
# bin paths, in the specification's Output scaling) and a tenth of that for repair buffers
[[goal]]
figure = "cells_added"
max = 760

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

# Hand-off views of release 1.1, kept in eco/views and rebuilt by make eco-views ahead of the whole run
[[rebuilt]]
committed = "eco/views/rid_imager.lef"
built = "$build/eco/views/rid_imager.lef"

[[rebuilt]]
committed = "eco/views/rid_imager_*.lib"
built = "$build/eco/views/rid_imager_*.lib"

[[rebuilt]]
committed = "eco/views/*.sdc"
built = "$build/eco/views/*.sdc"
