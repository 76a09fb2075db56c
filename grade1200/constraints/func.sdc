# Functional mode

source [file join [file dirname [info script]] period.sdc]

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# Test controls
# Hold the scan enable low, since functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]
# Hold the test mode low, so that the resets pass through their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Ingress, core_clk
set ingress [at_mean_arrival core_clk]
set_input_delay {*}$ingress -max $ingress_budget [get_ports {in_data[*] in_valid in_last}]
set_input_delay {*}$ingress -min 0 [get_ports {in_data[*] in_valid in_last}]
set_output_delay {*}$ingress -max $ingress_budget [get_ports in_ready]
set_output_delay {*}$ingress -min 0 [get_ports in_ready]

# Egress, fab_clk
set egress [at_mean_arrival fab_clk]
set_input_delay {*}$egress -max $egress_budget [get_ports out_tready]
set_input_delay {*}$egress -min 0 [get_ports out_tready]
set_output_delay {*}$egress -max $egress_budget [get_ports {out_tdata[*] out_tuser[*] out_tvalid out_tlast}]
set_output_delay {*}$egress -min 0 [get_ports {out_tdata[*] out_tuser[*] out_tvalid out_tlast}]

# Scan chains 0 to 6, core_clk, held to the ingress budget
set_input_delay {*}$ingress -max $ingress_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$ingress -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$ingress -max $ingress_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$ingress -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Scan chain 7, fab_clk, held to the egress budget
set_input_delay {*}$egress -max $egress_budget [get_ports {scan_in[7]}]
set_input_delay {*}$egress -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$egress -max $egress_budget [get_ports {scan_out[7]}]
set_output_delay {*}$egress -min 0 [get_ports {scan_out[7]}]

# Resets
# Bound both resets to one core_clk period from their pins. They are
# asynchronous to both clocks, and fab_rst_n also reaches a core_clk
# synchronizer for the egress write side.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# Skip hold on both resets, because they have no launching clock.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
