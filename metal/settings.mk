# Flow settings of release 1.5

# Layout: the thread count that the release was built at
METAL_THREADS := 8

# Changed registers: the three bits of the cell number and the lane pointer at two lanes
METAL_REGISTERS := 4

# Spares: the reach of the plan around each changed register, in um
METAL_REACH_UM := 25

# Routing of the changed nets: M2 to M5, with M1 pins reached through V1
METAL_BOTTOM_LAYER := M2
METAL_TOP_LAYER    := M5
METAL_LAYERS       := M1,M2,M3,M4,M5,V1,V2,V3,V4
