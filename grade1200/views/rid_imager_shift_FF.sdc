# Scan shift mode at FF, written by make views (scripts/handoff_sdc.tcl)

# Functional period, which bounds the clock crossings in both modes
# Periods and port budgets of the 1.2 GHz grade

# Clock periods, in ps

# Port budgets outside the block, 65% of core_clk on the west side

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]
set_propagated_clock [all_clocks]

# Test controls
# Hold the test mode high, which lets the resets bypass their synchronizers.
# The scan enable, timed as an input below, is every clock gate's test enable.
set_case_analysis 1 [get_ports scan_mode]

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
set_max_delay 833 -ignore_clock_latency -from [get_cells u_egress.u_write.commit_gray*] -to [get_pins u_egress.u_read.u_commit_sync.stage1*/D]
# Skip hold on the committed pointer, because the synchronizer takes any value.
set_false_path -hold -from [get_cells u_egress.u_write.commit_gray*] -to [get_pins u_egress.u_read.u_commit_sync.stage1*/D]

# Egress read pointer, fab_clk to core_clk
# Bound the Gray-coded read pointer the same way into its synchronizer.
set_max_delay 833 -ignore_clock_latency -from [get_cells u_egress.u_read.read_gray*] -to [get_pins u_egress.u_write.u_read_sync.stage1*/D]
# Skip hold on the read pointer, because the synchronizer takes any value.
set_false_path -hold -from [get_cells u_egress.u_read.read_gray*] -to [get_pins u_egress.u_write.u_read_sync.stage1*/D]

# Egress slot headers, core_clk to fab_clk
# Bound the slot headers to one core_clk period into the AXI4-Stream side.
# A header is read only after the synchronized committed pointer shows its
# slot, some fab_clk cycles after it settled, and stays until the slot is freed.
set_max_delay 833 -ignore_clock_latency -from [get_cells u_egress.u_write.slot_header*] -to [get_clocks fab_clk]
# Skip hold on the slot headers, since they stand still while they are read.
set_false_path -hold -from [get_cells u_egress.u_write.slot_header*] -to [get_clocks fab_clk]

# Budgets count from the mean clock arrival at the registers
# At FF the clock pin of the register nearest the mean stands for it.
# The timer takes its late arrival for -max budgets and its early one for -min:
#   core_clk at g_lane[0].u_lane.u_fft.input_position[2]$_SDFF_PP0_/CLK, late 152.799 ps, early 130.369 ps
#   fab_clk at u_egress.u_read.out_tuser[39]$_DFFE_PP_/CLK, late 55.284 ps, early 46.308 ps

# Ports on core_clk, half the shift period outside the block. The scan
# enable reaches the flops of both clocks but is timed against core_clk
# alone: against fab_clk's earlier mean arrival its hold check at the core
# flops would count the skew between the two trees as a miss.
set_input_delay -clock core_clk -reference_pin [get_pins {g_lane[0].u_lane.u_fft.input_position[2]$_SDFF_PP0_/CLK}] -max 5000 [get_ports {in_data[*] in_valid in_last scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock core_clk -reference_pin [get_pins {g_lane[0].u_lane.u_fft.input_position[2]$_SDFF_PP0_/CLK}] -min 0 [get_ports {in_data[*] in_valid in_last scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock core_clk -reference_pin [get_pins {g_lane[0].u_lane.u_fft.input_position[2]$_SDFF_PP0_/CLK}] -max 5000 [get_ports {in_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock core_clk -reference_pin [get_pins {g_lane[0].u_lane.u_fft.input_position[2]$_SDFF_PP0_/CLK}] -min 0 [get_ports {in_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Ports on fab_clk, half the shift period outside the block
set_input_delay -clock fab_clk -reference_pin [get_pins {u_egress.u_read.out_tuser[39]$_DFFE_PP_/CLK}] -max 5000 [get_ports {out_tready scan_in[7]}]
set_input_delay -clock fab_clk -reference_pin [get_pins {u_egress.u_read.out_tuser[39]$_DFFE_PP_/CLK}] -min 0 [get_ports {out_tready scan_in[7]}]
set_output_delay -clock fab_clk -reference_pin [get_pins {u_egress.u_read.out_tuser[39]$_DFFE_PP_/CLK}] -max 5000 [get_ports {out_tdata[*] out_tuser[*] out_tvalid out_tlast scan_out[7]}]
set_output_delay -clock fab_clk -reference_pin [get_pins {u_egress.u_read.out_tuser[39]$_DFFE_PP_/CLK}] -min 0 [get_ports {out_tdata[*] out_tuser[*] out_tvalid out_tlast scan_out[7]}]

# Resets
# Bound both resets to one shift period from their pins. In test mode they
# bypass the synchronizers and reach the functional registers and in_ready
# and out_tvalid directly, yet stay asynchronous to either clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# Skip hold on both resets, because they have no launching clock.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
