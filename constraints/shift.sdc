# Scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# Test controls
# Hold the test mode high, which lets the resets bypass their synchronizers.
# The scan enable, timed as an input below, is every clock gate's test enable.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Ports on core_clk, half the shift period outside the block. The scan
# enable reaches the flops of both clocks but is timed against core_clk
# alone: against fab_clk's earlier mean arrival its hold check at the core
# flops would count the skew between the two trees as a miss.
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {in_data[*] in_valid in_last scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {in_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports on fab_clk, half the shift period outside the block
set fab [at_mean_arrival fab_clk]
set fab_inputs [get_ports {out_tready scan_in[7]}]
set fab_outputs [get_ports {out_tdata[*] out_tuser[*] out_tvalid out_tlast scan_out[7]}]
set_input_delay {*}$fab -max 5000 $fab_inputs
set_input_delay {*}$fab -min 0 $fab_inputs
set_output_delay {*}$fab -max 5000 $fab_outputs
set_output_delay {*}$fab -min 0 $fab_outputs

# Resets
# Bound both resets to one shift period from their pins. In test mode they
# bypass the synchronizers and reach the functional registers and in_ready
# and out_tvalid directly, yet stay asynchronous to either clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# Skip hold on both resets, because they have no launching clock.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
