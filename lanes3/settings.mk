# Flow settings of the three-lane derivative

# Layout: the thread count that the release was laid out at, which its layout depends on
LAYOUT_THREADS := 8

# Floorplan: the outline that the first synthesis sized (52% starting utilization, 1.5:1), held from then on, in um
export DIE_AREA  := 0 0 177.282 264.06
export CORE_AREA := 2.16 2.16 175.122 261.9

# Clock tree: trunk pins of one net at least 2 um apart, as in release 1.2, since the router joined two closer ones by a jog on M2
export CTS_TRUNK_PIN_GAP := 2.0

# Clock tree: the cells whose trunk pins are clear stay put while the others are legalized, and cells
# left unclear are moved again, up to three passes and eight rows away, since the first layout's
# router reached five trunk pins by jogs below M6 (run r19)
export CTS_TRUNK_PASSES := 3
export CTS_TRUNK_REACH  := 8
# The middle lane's macros stand in columns that hold cells above and below them, so only the core
# grid's straps, not the macros' own, may band the tree's trunk pins
export CTS_TRUNK_CORE_STRAPS := 1
