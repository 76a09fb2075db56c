# Flow settings of release 1.6

# Layout: the thread count that the release is laid out at, which its layout depends on
LAYOUT_THREADS := 8

# Floorplan: release 1.0's die and core, in um
export DIE_AREA  := 0 0 146.178 217.62
export CORE_AREA := 2.16 2.16 144.018 215.46

# Clock tree: trunk pins of one net at least 2 um apart, as in release 1.2
export CTS_TRUNK_PIN_GAP := 2.0

# Pins: release 1.0's, copied from its final DEF
export PINS_DEF = $(FLOORPLAN_REFERENCE)

# Placement: spare groups after the first global placement, as in release 1.4
export SPARE_SCRIPT := flow/spares.tcl

# Placement: each memory clock gate beside its macro's clock pin
PLACE_EXTRA_STAGES := memory_gates

# Clock tree: each memory clock gate fed from a trunk net, never from a register's leaf net
CTS_EXTRA_STAGES := memory_clocks

# Routing: trunk nets that the router took below M6 near a strap, mended on the routed database
ROUTE_EXTRA_STAGES := trunk_repair

# Timing repair on the routed database: setup to 20 ps, over the sign-off goal of 15 ps, since the
# port paths into the ingress ready register carry hold buffers
export ECO_SETUP_MARGIN := 20

# Final: stop on any manufacturability rule count
export RULE_COUNT_STOP := 1
