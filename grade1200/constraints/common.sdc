# Port environment, derates and clock crossings

# Drive every input, clocks included, and load every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories further, since their Liberty is a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Egress committed pointer, core_clk to fab_clk
# Bound the Gray-coded committed pointer to one core_clk period into the
# first stage of its synchronizer, so that successive codes cannot mix.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_egress.u_write.commit_gray*] -to [get_pins u_egress.u_read.u_commit_sync.stage1*/D]
# Skip hold on the committed pointer, because the synchronizer takes any value.
set_false_path -hold -from [get_cells u_egress.u_write.commit_gray*] -to [get_pins u_egress.u_read.u_commit_sync.stage1*/D]

# Egress read pointer, fab_clk to core_clk
# Bound the Gray-coded read pointer the same way into its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_egress.u_read.read_gray*] -to [get_pins u_egress.u_write.u_read_sync.stage1*/D]
# Skip hold on the read pointer, because the synchronizer takes any value.
set_false_path -hold -from [get_cells u_egress.u_read.read_gray*] -to [get_pins u_egress.u_write.u_read_sync.stage1*/D]

# Egress slot headers, core_clk to fab_clk
# Bound the slot headers to one core_clk period into the AXI4-Stream side.
# A header is read only after the synchronized committed pointer shows its
# slot, some fab_clk cycles after it settled, and stays until the slot is freed.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_egress.u_write.slot_header*] -to [get_clocks fab_clk]
# Skip hold on the slot headers, since they stand still while they are read.
set_false_path -hold -from [get_cells u_egress.u_write.slot_header*] -to [get_clocks fab_clk]
