# Sign-off settings of every release and speed grade

# Memories, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a synchronizer in each clock domain that they reach"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "in test mode the resets bypass their synchronizers and are held steady while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.u_write.commit_gray", "u_egress.u_read.read_gray"]
reason = "Gray-coded slot pointers, which change one bit at a time, into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_egress.u_write.slot_header"]
reason = "slot headers are read only once the synchronized committed pointer shows their slot, and stand still until it is freed"

[power]
workload = "test=workload"
